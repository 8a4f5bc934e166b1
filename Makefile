# Lanner-PIFO build: RTL to layout on OpenROAD-flow-scripts, and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
BUILD     ?= build
DEPTH     ?=

VARIANT := $(if $(DEPTH),depth$(DEPTH),base)
ROOT    := $(CURDIR)
WORK    := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/lanner_pifo/$(VARIANT)
LOGS    := $(WORK)/logs/asap7/lanner_pifo/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/lanner_pifo/$(VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))

STAGES := synth floorplan globalplace place cts grt route final
ECO_VARIANT := $(VARIANT)_eco
ECO2_VARIANT := $(VARIANT)_eco2
include flow/eco.mk
include flow/eco_swap.mk
ECO_RESULTS := $(WORK)/results/asap7/lanner_pifo/$(ECO_VARIANT)
# A0's rounds read this SDC again on the routed database, so that their port budgets count from
# the registers' mean clock arrival there, as sign-off's do (flow/eco_start.tcl).
ECO_SDC := constraints/func.sdc
ECO2_RESULTS := $(WORK)/results/asap7/lanner_pifo/$(ECO2_VARIANT)
OWN_CHECKS := check-scan check-xcheck check-layout check-floorplan-final

# Inputs of each stage, by content. Synthesis reads only some of the settings, so it hashes
# their values as ORFS sees them rather than the whole of config.mk, which the floorplan takes.
INPUTS_synth       = $(sort $(wildcard rtl/*.v)) constraints/func.sdc \
                     $(FLOW_HOME)/scripts/synth*.tcl $(FLOW_HOME)/platforms/asap7/config.mk
VARIABLES_synth    = DESIGN_NAME VERILOG_FILES VERILOG_TOP_PARAMS SDC_FILE CORNER LIB_FILES \
                     DFF_LIB_FILE ADDER_MAP_FILE LATCH_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL \
                     SYNTH_MINIMUM_KEEP_SIZE ABC_AREA DONT_USE_CELLS TIEHI_CELL_AND_PORT \
                     TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS ABC_DRIVER_CELL ABC_LOAD_IN_FF
INPUTS_floorplan   = flow/config.mk constraints/func.sdc flow/floorplan.tcl flow/post_floorplan.tcl \
                     flow/scan_replace.tcl flow/pdn.tcl \
                     $(FLOW_HOME)/scripts/floorplan.tcl $(FLOW_HOME)/scripts/macro_place*.tcl \
                     $(FLOW_HOME)/scripts/tapcell.tcl $(FLOW_HOME)/scripts/pdn.tcl
INPUTS_globalplace = flow/post_global_place.tcl flow/scan_stitch.tcl \
                     $(FLOW_HOME)/scripts/global_place*.tcl $(FLOW_HOME)/scripts/io_placement.tcl
INPUTS_place       = flow/fanout_trees.tcl flow/place_repair.tcl $(FLOW_HOME)/scripts/resize.tcl \
                     $(FLOW_HOME)/scripts/detail_place.tcl
INPUTS_cts         = flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/gated_leaves.tcl \
                     constraints/func.sdc \
                     $(FLOW_HOME)/scripts/cts.tcl
INPUTS_grt         = flow/route.mk flow/pre_global_route.tcl $(FLOW_HOME)/scripts/global_route.tcl
INPUTS_route       = flow/pre_detail_route.tcl $(FLOW_HOME)/scripts/detail_route.tcl \
                     $(FLOW_HOME)/scripts/fillcell.tcl
INPUTS_final       = flow/final.mk flow/pre_final_report.tcl $(FLOW_HOME)/scripts/density_fill.tcl \
                     $(FLOW_HOME)/scripts/final_report.tcl

# Results of each stage, as name patterns in the results, logs and reports folders
OWNS_synth       = 1_* clock_period.txt mem*.json synth_*
OWNS_floorplan   = 2_*
OWNS_globalplace = 3_1_* 3_2_* 3_3_* 3_global_place*
OWNS_place       = 3_4_* 3_5_* 3_place* 3_resizer* 3_detailed_place*
OWNS_cts         = 4_*
OWNS_grt         = 5_1_* route.guide congestion-*
OWNS_route       = 5_2_* 5_3_* 5_route* maze.log congestion_second_*
OWNS_final       = 6_*

INDEX_synth       = 1
INDEX_floorplan   = 2
INDEX_globalplace = 3
INDEX_place       = 4
INDEX_cts         = 5
INDEX_grt         = 6
INDEX_route       = 7
INDEX_final       = 8

from_stage = $(wordlist $(INDEX_$(1)),$(words $(STAGES)),$(STAGES))

.NOTPARALLEL:
.PHONY: all $(STAGES) clock-report eco-parasitics eco-edit eco-route eco-swap eco2-edit eco2-route eco2-mend eco2 eco signoff $(OWN_CHECKS) power-sources ci-flow ci-signoff ci-early ci-floorplan clean

all: place

# A stage runs again when the hash of its inputs, the previous stage's hash and the settings
# differs from the one stored beside its results. The settings are hashed with the checkout's
# and the build's paths taken out, so a new checkout of the same files keeps the results. A rerun first deletes the results of the
# stage and of every later one, so nothing downstream is left from older inputs. A lock keeps
# a second make out of the same results while a stage runs.
# $(1) stage, $(2) previous stage, $(3) ORFS targets
define run_stage
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	@set -e; \
	exec 9> $(RESULTS)/.lock; \
	flock -n 9 || { echo "$(1): another flow is running in $(RESULTS)"; exit 1; }; \
	stamp=$$( { $(if $(2),cat $(RESULTS)/$(2).stamp;) sha256sum $(INPUTS_$(1)); \
	            $(if $(VARIABLES_$(1)),$(ORFS) $(addprefix print-,$(VARIABLES_$(1))) \
	                | sed -e 's|$(ROOT)|<root>|g' -e 's|$(WORK)|<work>|g';) \
	            echo "$(VARIANT) $(DEPTH)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(RESULTS)/$(1).stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(1): inputs unchanged, results kept"; \
	else \
	    for folder in $(RESULTS) $(LOGS) $(REPORTS); do \
	        (cd $$folder && rm -rf $(foreach stage,$(call from_stage,$(1)),$(stage).stamp $(OWNS_$(stage)))); \
	    done; \
	    $(ORFS) $(3); \
	    echo $$stamp > $(RESULTS)/$(1).stamp; \
	fi
endef

synth:
	$(call run_stage,synth,,$(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,do-floorplan)

globalplace: floorplan
	$(call run_stage,globalplace,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: globalplace
	$(call run_stage,place,globalplace,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,place,do-cts)

grt: cts
	$(call run_stage,grt,cts,do-5_1_grt)

# The second repair round before detailed routing is a hook of that step alone, so it is set
# here rather than in flow/route.mk, which the global route reads.
route: grt
	$(call run_stage,route,grt,PRE_DETAIL_ROUTE_TCL=$(ROOT)/flow/pre_detail_route.tcl \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call run_stage,final,route,do-final do-gds)

# Timing ECO on the routed database, in a flow variant of its own whose final stage and GDS
# ORFS then makes from the repaired database
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))
ECO2_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO2_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))

# Sign-off's own extraction of a routed database, which an ECO reads. Sign-off takes its files
# from build/, so that link must lead to this build.
# $(1) layout variant, $(2) stamp of its final database, $(3) output folder
define signoff_parasitics
	@set -e; \
	[ "$$(realpath build)" = "$$(realpath $(WORK))" ] || \
	    { echo "parasitics: build/ does not lead to $(WORK)"; exit 1; }; \
	stamp=$$( { cat $(2); signoff --version; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(3)/parasitics.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "parasitics of $(1): inputs unchanged, results kept"; \
	else \
	    rm -f $(3)/parasitics.stamp; \
	    signoff run signoff/lanner_pifo.toml --only parasitics -D layout=$(1) --out $(3); \
	    test -s $(3)/parasitics/SS.spef && test -s $(3)/parasitics/FF.spef; \
	    echo $$stamp > $(3)/parasitics.stamp; \
	fi
endef

ECO_PARASITICS := $(WORK)/eco_parasitics
eco-parasitics: final
	$(call signoff_parasitics,$(VARIANT),$(RESULTS)/final.stamp,$(ECO_PARASITICS))

# The edits and their guides are kept in 6_0_edited.odb, so a new detailed route starts there.
# A SPEF is hashed without its date line.
spef_hash = grep -v '^\*DATE' $(1) | sha256sum
eco-edit: $(if $(filter $(ECO_PARASITICS)/%,$(LANNER_ECO_SPEF_SLOW)),eco-parasitics,final)
	@mkdir -p $(ECO_RESULTS)
	@set -e; \
	stamp=$$( { cat $(RESULTS)/final.stamp; \
	            sha256sum flow/eco.tcl flow/eco_start.tcl flow/eco_constants.tcl flow/eco_place.tcl \
	            flow/eco.mk flow/pre_global_route.tcl constraints/func.sdc; echo "$(ECO_SDC)"; \
	            $(call spef_hash,$(LANNER_ECO_SPEF_SLOW)); $(call spef_hash,$(LANNER_ECO_SPEF_FAST)); } \
	          | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(ECO_RESULTS)/edit.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "eco-edit: inputs unchanged, results kept"; \
	else \
	    rm -rf $(ECO_RESULTS)/* $(WORK)/logs/asap7/lanner_pifo/$(ECO_VARIANT) \
	        $(WORK)/reports/asap7/lanner_pifo/$(ECO_VARIANT); \
	    for suffix in odb sdc spef; do \
	        cp $(RESULTS)/6_final.$$suffix $(ECO_RESULTS)/6_0_routed.$$suffix; \
	    done; \
	    LANNER_ECO_SDC=$(ROOT)/$(ECO_SDC) $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_edit; \
	    echo $$stamp > $(ECO_RESULTS)/edit.stamp; \
	fi

# The route and the swaps are steps of their own: the routed database is kept as
# 6_1_route.odb with its extraction, so a change to the swaps starts there.
# $(1) results folder, $(2) ORFS command, $(3) name of the step in messages, $(4) its settings,
# $(5) its script and the files that the script sources (flow/eco_route.tcl unless named). A held
# route is checked by flow/eco_route_check.tcl, or by ECO_ROUTE_CHECK_ and the step's name.
eco_route_check = $(or $(ECO_ROUTE_CHECK_$(1)),flow/eco_route_check.tcl)
define eco_route_step
	@set -e; \
	stamp=$$( { cat $(1)/edit.stamp; sha256sum $(or $(5),flow/eco_route.tcl) $(if $(5),$(call eco_route_check,$(3))); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(1)/route.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(3)-route: inputs unchanged, results kept"; \
	else \
	    rm -f $(1)/route.stamp $(1)/mend.stamp $(1)/swap.stamp $(1)/6_1_* $(1)/6_final* \
	        $(1)/7_eco_*routed_nets.txt $(dir $(subst /results/,/reports/,$(1)/x))7_eco_*check.rpt; \
	    $(4) $(2) run RUN_SCRIPT=$(ROOT)/$(firstword $(or $(5),flow/eco_route.tcl)) RUN_LOG_NAME_STEM=7_2_eco_route; \
	    mv $(1)/6_1_fill.odb $(1)/6_1_route.odb; \
	    mv $(1)/6_1_fill.spef $(1)/6_1_route.spef; \
	    $(if $(5),$(2) run RUN_SCRIPT=$(ROOT)/$(call eco_route_check,$(3)) RUN_LOG_NAME_STEM=7_2_eco_route_check;) \
	    echo $$stamp > $(1)/route.stamp; \
	fi
endef

# The mend of a route that ended with markers: the nets in them are routed again with every other
# wire held (flow/eco_mend.tcl, flow/eco_route_held.tcl), the mended nets are checked in windows
# around them (flow/eco_route_check.tcl), and the route's own database is kept as
# 6_1_route_full.odb. With no marker it changes nothing. A held route's own markers come from the
# same check, since the router misses some against held wires.
# A mended net can meet another held wire on its new path, so while the check finds markers on
# the mended nets the mend runs again on its own result, up to ECO_MEND_PASSES passes, and the
# last pass's check fails on any marker left. A later pass works in a folder of its own
# (the variant's name with _mend and the pass), where the previous pass's database, its mended
# nets and its markers take the names that flow/eco_mend.tcl reads; its database then becomes
# the variant's 6_1_route.odb. Only the nets that the last pass routed can be in a new marker,
# since every other wire stayed as the previous check saw it.
# $(1) results folder, $(2) ORFS command, $(3) name of the step in messages. ECO_MEND_PREPARE_
# and that name give a script that prepares the route's database for each pass of the mend, if
# any: B0's first route edits clock wires that it does not route, and a mend of them needs their
# guides.
ECO_MEND_PREPARE_b0 = eco/b0_mend_guides.tcl
# The mended nets are checked around each (flow/eco_route_check.tcl), or over the whole die by
# ECO_MEND_CHECK_ and the step's name, for B0's thousands.
ECO_MEND_CHECK_b0 = flow/eco_route_tiles.tcl
# The mend's choice of nets is flow/eco_mend.tcl, and its route flow/eco_route_held.tcl, or
# ECO_MEND_SCRIPT_ and ECO_MEND_ROUTE_ with the step's name: B0's second round holds wires by
# their wire type and routes every net of a marker again on its own guides.
ECO_MEND_SCRIPT_b0-2 = flow/eco_mend_fixed.tcl
ECO_MEND_ROUTE_b0-2 = flow/eco_route_fixed.tcl
ECO_MEND_FILES = flow/eco_mend.tcl flow/eco_route_held.tcl flow/eco_route_finish.tcl flow/eco_route_check.tcl \
	flow/eco_wires_over.tcl
ECO_MEND_PASSES = 3
define eco_mend_step
	@set -e; \
	stamp=$$( { cat $(1)/route.stamp; sha256sum $(ECO_MEND_FILES) $(ECO_MEND_PREPARE_$(3)) $(ECO_MEND_CHECK_$(3)) $(ECO_MEND_ROUTE_$(3)) $(ECO_MEND_SCRIPT_$(3)); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(1)/mend.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(3)-mend: inputs unchanged, results kept"; \
	else \
	    rm -f $(1)/mend.stamp $(1)/swap.stamp $(1)/6_final*; \
	    if [ ! -f $(1)/6_1_route_full.odb ]; then \
	        mv $(1)/6_1_route.odb $(1)/6_1_route_full.odb; \
	        mv $(1)/6_1_route.spef $(1)/6_1_route_full.spef; \
	    fi; \
	    reports=$(dir $(subst /results/,/reports/,$(1)/x)); \
	    test -f $$reports/7_eco_drc.rpt || { echo "$(3)-mend: no marker report in $$reports"; exit 1; }; \
	    rm -rf $(1)_mend* $$(echo $$reports | sed 's,/$$,,')_mend* $(subst /results/,/logs/,$(1))_mend*; \
	    rm -f $$reports/7_eco_mend_check*.rpt; \
	    if cat $$reports/7_eco_drc.rpt $$reports/7_eco_check.rpt 2>/dev/null | grep -q 'violation type'; then \
	        pass=1; \
	        while :; do \
	            if [ $$pass = 1 ]; then \
	                $(if $(ECO_MEND_PREPARE_$(3)),$(2) run RUN_SCRIPT=$(ROOT)/$(ECO_MEND_PREPARE_$(3)) \
	                    RUN_LOG_NAME_STEM=7_2_eco_mend_prepare;) \
	                $(2) run RUN_SCRIPT=$(ROOT)/$(or $(ECO_MEND_SCRIPT_$(3)),flow/eco_mend.tcl) RUN_LOG_NAME_STEM=7_2_eco_mend; \
	                LANNER_ECO_ROUTE_INPUT=6_0_mended.odb $(2) run RUN_SCRIPT=$(ROOT)/$(or $(ECO_MEND_ROUTE_$(3)),flow/eco_route_held.tcl) \
	                    RUN_LOG_NAME_STEM=7_2_eco_mend_route; \
	                mv $(1)/6_1_fill.odb $(1)/6_1_route.odb; \
	                mv $(1)/6_1_fill.spef $(1)/6_1_route.spef; \
	            else \
	                folder=$(1)_mend$$pass; \
	                pass_reports=$$(echo $$reports | sed 's,/$$,,')_mend$$pass; \
	                mkdir -p $$folder $$pass_reports; \
	                cp $(1)/6_1_route.odb $$folder/6_1_route_full.odb; \
	                cp $(1)/6_0_routed.sdc $$folder/6_0_routed.sdc; \
	                cp $(1)/7_eco_mend_routed_nets.txt $$folder/7_eco_routed_nets.txt; \
	                cp $$reports/7_eco_mend_drc.rpt $$pass_reports/7_eco_drc.rpt; \
	                cp $$reports/7_eco_mend_check.rpt $$pass_reports/7_eco_check.rpt; \
	                $(if $(ECO_MEND_PREPARE_$(3)),$(2) FLOW_VARIANT=$$(basename $$folder) run \
	                    RUN_SCRIPT=$(ROOT)/$(ECO_MEND_PREPARE_$(3)) RUN_LOG_NAME_STEM=7_2_eco_mend_prepare;) \
	                $(2) FLOW_VARIANT=$$(basename $$folder) run RUN_SCRIPT=$(ROOT)/$(or $(ECO_MEND_SCRIPT_$(3)),flow/eco_mend.tcl) \
	                    RUN_LOG_NAME_STEM=7_2_eco_mend; \
	                LANNER_ECO_ROUTE_INPUT=6_0_mended.odb $(2) FLOW_VARIANT=$$(basename $$folder) run \
	                    RUN_SCRIPT=$(ROOT)/$(or $(ECO_MEND_ROUTE_$(3)),flow/eco_route_held.tcl) RUN_LOG_NAME_STEM=7_2_eco_mend_route; \
	                mv $$folder/6_1_fill.odb $(1)/6_1_route.odb; \
	                mv $$folder/6_1_fill.spef $(1)/6_1_route.spef; \
	                cp $$folder/7_eco_mend_routed_nets.txt $(1)/7_eco_mend_routed_nets.txt; \
	                cp $$pass_reports/7_eco_mend_drc.rpt $$reports/7_eco_mend_drc.rpt; \
	                mv $$reports/7_eco_mend_check.rpt $$reports/7_eco_mend_check_$$((pass - 1)).rpt; \
	            fi; \
	            strict=$$([ $$pass -ge $(ECO_MEND_PASSES) ] && echo 1 || echo 0); \
	            LANNER_CHECK_NETS=7_eco_mend_routed_nets.txt LANNER_CHECK_REPORT=7_eco_mend_check.rpt \
	            LANNER_CHECK_STRICT=$$strict $(2) run RUN_SCRIPT=$(ROOT)/$(or $(ECO_MEND_CHECK_$(3)),flow/eco_route_check.tcl) \
	                RUN_LOG_NAME_STEM=7_2_eco_mend_check$$([ $$pass = 1 ] || echo _$$pass); \
	            grep -q 'violation type' $$reports/7_eco_mend_check.rpt || break; \
	            echo "$(3)-mend: pass $$pass left markers on the mended nets, pass $$((pass + 1)) follows"; \
	            pass=$$((pass + 1)); \
	        done; \
	        echo "$(3)-mend: no marker on the mended nets after pass $$pass"; \
	    else \
	        cp $(1)/6_1_route_full.odb $(1)/6_1_route.odb; \
	        cp $(1)/6_1_route_full.spef $(1)/6_1_route.spef; \
	    fi; \
	    echo $$stamp > $(1)/mend.stamp; \
	fi
endef

define eco_swap_step
	@set -e; \
	stamp=$$( { cat $(1)/route.stamp; cat $(1)/mend.stamp 2>/dev/null || true; sha256sum flow/eco_swap.tcl flow/eco_upsize.tcl flow/eco_swap.mk; \
	            echo "$(4)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(1)/swap.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(3): inputs unchanged, results kept"; \
	else \
	    rm -f $(1)/swap.stamp $(1)/6_1_fill.odb $(1)/6_1_merged.gds $(1)/6_final*; \
	    $(4) LANNER_SWAP_SPEF_SLOW=$(1)/6_1_route.spef LANNER_SWAP_SPEF_FAST=$(1)/6_1_route.spef \
	        $(2) run RUN_SCRIPT=$(ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=7_3_eco_swap; \
	    $(2) do-6_report do-gds; \
	    cp $(1)/6_1_fill.sdc $(1)/6_final.sdc; \
	    echo $$stamp > $(1)/swap.stamp; \
	fi
endef

eco-route: eco-edit
	$(call eco_route_step,$(ECO_RESULTS),$(ECO_ORFS),eco,)

eco-swap: eco-route
	$(call eco_swap_step,$(ECO_RESULTS),$(ECO_ORFS),eco-swap,)

# Second round
# The first round's route makes detours of its own, so a few nets end over the slew aim that
# its repair had met with a margin (run 022: 2 pins at 126.9 ps at SS, on a net with 27 fF of
# wire, whose driver the swaps had already made SLVT; no stronger cell fits there in place).
# The second round gives such drivers the weakest stronger cell of their kind that brings their
# loads under the aim (flow/eco2.tcl), on the flow's extraction of the first round's final
# database, and routes only the nets that it changed, with every other wire held. The router's
# own incremental mode stalled at about 500 markers (run 022), and run 023's route of every
# signal net ended with one short against a supply via stack that no mend cleared. Every other
# wire is held by its wire type (flow/eco_route_fixed.tcl), as in B0's second round, so that the
# router checks its wires against them by every rule. The routed nets are checked in windows
# around them, and a marker's nets, with any wire over a cell at a marker, are routed again
# (flow/eco_mend_fixed.tcl). Held as special nets (flow/eco_route_held.tcl), a clock buffer
# moved under other nets' wires had no pin access that the mend could find (run 032), and held
# by wire type the route stayed at 34 markers around the moved buffers (run 033), so a net with a
# wire over a changed cell is routed again too (flow/eco_wires_over.tcl). Its swap step is the
# first round's.
ECO2_SETTINGS = LANNER_ECO_SPEF_SLOW=$(ECO2_RESULTS)/6_0_routed.spef LANNER_ECO_SPEF_FAST=$(ECO2_RESULTS)/6_0_routed.spef \
	LANNER_ECO_SDC=$(ROOT)/$(ECO_SDC)
# The edit of a second round: the previous round's final database is copied in and flow/eco2.tcl,
# or the script named, runs on it.
# $(1) previous round's results, $(2) results, $(3) ORFS command, $(4) settings, $(5) name of
# the step in messages, $(6) logs and reports to clear, $(7) the edit's script (flow/eco2.tcl
# unless named)
define eco2_edit_step
	@mkdir -p $(2)
	@set -e; \
	stamp=$$( { cat $(1)/swap.stamp; \
	            sha256sum $(or $(7),flow/eco2.tcl) flow/eco_upsize.tcl flow/eco_start.tcl flow/eco_constants.tcl \
	            flow/eco_place.tcl flow/eco_wires_over.tcl flow/eco.mk flow/pre_global_route.tcl; \
	            $(call spef_hash,$(1)/6_final.spef); echo "$(subst $(ROOT)/,,$(subst $(WORK)/,,$(4)))"; } \
	          | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(2)/edit.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(5): inputs unchanged, results kept"; \
	else \
	    rm -rf $(2)/* $(6); \
	    for suffix in odb sdc spef; do \
	        cp $(1)/6_final.$$suffix $(2)/6_0_routed.$$suffix; \
	    done; \
	    $(4) $(3) run RUN_SCRIPT=$(ROOT)/$(or $(7),flow/eco2.tcl) RUN_LOG_NAME_STEM=7_1_eco_edit; \
	    echo $$stamp > $(2)/edit.stamp; \
	fi
endef

eco2-edit: eco-swap
	$(call eco2_edit_step,$(ECO_RESULTS),$(ECO2_RESULTS),$(ECO2_ORFS),$(ECO2_SETTINGS),eco2-edit,$(WORK)/logs/asap7/lanner_pifo/$(ECO2_VARIANT) $(WORK)/reports/asap7/lanner_pifo/$(ECO2_VARIANT))

# The held route of run 033 left the moved link_group[5] buffer's parent net inside an SRAM's
# edge, among held wires at the SRAM's pins, and its mend did not converge (55 markers after 8
# iterations). The second round therefore routes every signal net again on the kept guides
# (ECO2_ROUTE=all), as the first round does; ECO2_ROUTE=held gives the held route and its mend.
ECO2_ROUTE ?= all
ECO_HELD_ROUTE = flow/eco_route_held.tcl flow/eco_route_finish.tcl
ECO_FIXED_ROUTE = flow/eco_route_fixed.tcl flow/eco_route_finish.tcl
ECO_MEND_SCRIPT_eco2 = flow/eco_mend_fixed.tcl
ECO_MEND_ROUTE_eco2 = flow/eco_route_fixed.tcl
eco2-route: eco2-edit
	$(call eco_route_step,$(ECO2_RESULTS),$(ECO2_ORFS),eco2,LANNER_ECO_REROUTE=all,$(if $(filter held,$(ECO2_ROUTE)),$(ECO_FIXED_ROUTE)))

eco2-mend: eco2-route
	$(call eco_mend_step,$(ECO2_RESULTS),$(ECO2_ORFS),eco2)

eco2: eco2-mend
	$(call eco_swap_step,$(ECO2_RESULTS),$(ECO2_ORFS),eco2,)

# The whole timing ECO
eco: eco2

# Sign-off
# A0's final database is the timing ECO's. The command judges the layout; the project's own
# checks cover what it doesn't measure. A0 is signed off and checked first; then B0 is built
# (its log in build/release/b0_build.log) and signed off. Every one of them
# runs, each log goes to build/release/, and one line for each result ends the output: the
# verdict of each sign-off run, and PASS or FAIL of each own check. The target fails unless every
# run gives SIGNOFF PASS and every check passes. The runs' figures go to runs/signoff.csv.
A0_VARIANT := $(ECO2_VARIANT)
A0_FINAL := $(ECO2_RESULTS)
A0_ORFS = $(ECO2_ORFS)
RELEASE := $(WORK)/release

# $(1) revision, $(2) configuration and its settings
define release_signoff
	signoff run $(2) -j $(NUM_CORES) --record > $(RELEASE)/$(1)_signoff.log 2>&1 || true; \
	verdict=$$(grep '^SIGNOFF ' $(RELEASE)/$(1)_signoff.log | tail -1); \
	echo "$(1) signoff run: $${verdict:-no verdict}" >> $(RELEASE)/summary.txt; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac;
endef

# $(1) revision, $(2) checks
define release_checks
	for check in $(2); do \
	    if $(MAKE) --no-print-directory $$check > $(RELEASE)/$(1)_$$check.log 2>&1; then \
	        echo "$(1) $$check: PASS" >> $(RELEASE)/summary.txt; \
	    else \
	        echo "$(1) $$check: FAIL" >> $(RELEASE)/summary.txt; status=1; \
	    fi; \
	done;
endef

signoff: eco
	@rm -rf $(RELEASE); mkdir -p $(RELEASE)
	@status=0; \
	$(call release_signoff,a0,signoff/lanner_pifo.toml -D layout=$(A0_VARIANT)) \
	$(call release_checks,a0,$(OWN_CHECKS)) \
	if $(MAKE) --no-print-directory b0 > $(RELEASE)/b0_build.log 2>&1; then \
	    echo "b0 build: PASS" >> $(RELEASE)/summary.txt; \
	else \
	    echo "b0 build: FAIL" >> $(RELEASE)/summary.txt; status=1; \
	fi; \
	$(call release_signoff,b0,signoff/lanner_pifo_b0.toml -D a0=$(B0_FROM) -D b0=$(B0_VARIANT)) \
	$(call release_checks,b0,b0-check-macros-grid b0-check-scan b0-check-layout) \
	cat $(RELEASE)/summary.txt; \
	exit $$status

check-scan:
	python3 tests/scan/scan_shift.py $(A0_FINAL)/6_final.odb --build $(WORK)/scan_check/final

check-xcheck:
	@mkdir -p $(WORK)/xcheck
	iverilog -g2005 -s xcheck_tb -o $(WORK)/xcheck/xcheck.vvp tests/xcheck/xcheck_tb.v \
	    $(sort $(wildcard rtl/*.v)) $(sort $(wildcard sim/*.v))
	vvp -n $(WORK)/xcheck/xcheck.vvp > $(WORK)/xcheck/xcheck.log
	@cat $(WORK)/xcheck/xcheck.log
	@grep -q '^XCHECK PASS' $(WORK)/xcheck/xcheck.log

check-layout:
	LANNER_ODB=$(A0_FINAL)/6_final.odb LANNER_SPEF=$(A0_FINAL)/6_final.spef \
	    $(A0_ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_layout.tcl \
	    RUN_LOG_NAME_STEM=check_layout

# Clock report (flow/clock_report.tcl) on the global route, or on the tree with CLOCK_STAGE=cts
CLOCK_STAGE ?= grt
CLOCK_DB_grt  := 5_1_grt
CLOCK_PARA_grt := global_routing
CLOCK_DB_cts  := 4_cts
CLOCK_PARA_cts := placement
clock-report:
	LANNER_ODB=$(CLOCK_DB_$(CLOCK_STAGE)).odb LANNER_SDC=$(CLOCK_DB_$(CLOCK_STAGE)).sdc \
	    LANNER_PARASITICS=$(CLOCK_PARA_$(CLOCK_STAGE)) $(ORFS) run \
	    RUN_SCRIPT=$(ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) > /dev/null
	@grep '^clock_report' $(LOGS)/clock_report_$(CLOCK_STAGE).log

# Feed points for the IR-drop check, from the power grid
power-sources: floorplan
	LANNER_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -exit flow/power_sources.tcl

check-floorplan-final:
	LANNER_ODB=$(A0_FINAL)/6_final.odb LANNER_LEGALIZED=1 $(ORFS) run \
	    RUN_SCRIPT=$(ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final

# CI: the flow through global placement, then its constraints in each mode, its SRAMs and
# its supplies are checked on the placed database
ci-flow: globalplace
	@for mode in func shift; do \
	    LANNER_MODE=$$mode LANNER_SDC=$(ROOT)/constraints/$$mode.sdc \
	    LANNER_ODB=$(RESULTS)/3_3_place_gp.odb \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode \
	        > /dev/null || { tail -30 $(LOGS)/ci_check_$$mode.log; exit 1; }; \
	    grep '^ci_check' $(LOGS)/ci_check_$$mode.log; \
	done

ci-signoff:
	signoff run signoff/lanner_pifo.toml --only lock,design,bench,mutants,coverage --out $(WORK)/signoff/ci-sources

ci-early: globalplace
	signoff run signoff/lanner_pifo.toml --early $(RESULTS)/3_3_place_gp.odb --out $(WORK)/signoff/ci-early

ci-floorplan: globalplace
	LANNER_ODB=$(RESULTS)/3_3_place_gp.odb LANNER_LEGALIZED=0 $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

clean:
	rm -rf $(WORK)

include eco/b0.mk
include flow/views.mk
