# B0: the aging guidance's hold uncertainty and transition limit, as an ECO on A0's routed database

# A0's final database is the timing ECO's, or the routed flow's
# (make b0 B0_FROM=base).
# B0 is made in two rounds, each in a flow variant of its own. The first round's variant ends
# in _b0_1; the second round's, which holds B0's final database, in _b0.
B0_FROM      ?= $(A0_VARIANT)
B0_1_VARIANT := $(B0_FROM)_b0_1
B0_VARIANT   := $(B0_FROM)_b0
A0_RESULTS   := $(WORK)/results/asap7/lanner_pifo/$(B0_FROM)
B0_1_RESULTS := $(WORK)/results/asap7/lanner_pifo/$(B0_1_VARIANT)
B0_1_LOGS    := $(WORK)/logs/asap7/lanner_pifo/$(B0_1_VARIANT)
B0_1_REPORTS := $(WORK)/reports/asap7/lanner_pifo/$(B0_1_VARIANT)
B0_RESULTS   := $(WORK)/results/asap7/lanner_pifo/$(B0_VARIANT)
B0_LOGS      := $(WORK)/logs/asap7/lanner_pifo/$(B0_VARIANT)
B0_REPORTS   := $(WORK)/reports/asap7/lanner_pifo/$(B0_VARIANT)

b0_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))
B0_1_ORFS = $(call b0_orfs,$(B0_1_VARIANT))
B0_ORFS   = $(call b0_orfs,$(B0_VARIANT))

# Margins of the ECO stage over B0's own figures. B0's SDC already holds 10 ps of hold
# uncertainty, and the stage reads the extracted SPEF at both corners, so 5 ps of hold margin
# covers the gap to sign-off's extraction without buffering the array's short paths. B0's setup
# constraints are A0's, which A0 meets with 8.4 ps to spare (run 024): A0's margin of 10 ps
# would send every path between 0 and 10 ps through repair again, and each repaired net through
# the route, while B0 routes only the nets that it changes and every other net keeps the
# extraction that the repair reads. 5 ps is the setup aim of A0's swap step.
B0_SETUP_MARGIN = 5
B0_HOLD_MARGIN  = 5

# Parasitics of A0's final database: sign-off's own extraction unless named
B0_PARASITICS := $(WORK)/b0_parasitics
B0_SPEF_SLOW ?= $(B0_PARASITICS)/parasitics/SS.spef
B0_SPEF_FAST ?= $(B0_PARASITICS)/parasitics/FF.spef
A0_STAMP     := $(if $(filter $(A0_VARIANT),$(B0_FROM)),$(A0_FINAL)/swap.stamp,$(RESULTS)/final.stamp)

B0_INPUTS = eco/b0.mk eco/b0.tcl eco/b0_guides.tcl constraints/b0_func.sdc constraints/func.sdc \
	flow/eco_swap.tcl flow/eco_upsize.tcl flow/eco_swap.mk flow/eco.tcl flow/eco_start.tcl \
	flow/eco_constants.tcl flow/eco_place.tcl flow/eco.mk flow/pre_global_route.tcl

.PHONY: b0-parasitics b0-edit b0-route b0-mend b0-swap b0-2-edit b0-2-route b0-2-mend b0 b0-signoff b0-check-macros-grid b0-check-scan b0-check-layout b0-work-list

b0-parasitics: $(if $(filter $(A0_VARIANT),$(B0_FROM)),eco,final)
	$(call signoff_parasitics,$(B0_FROM),$(A0_STAMP),$(B0_PARASITICS))

# The database is copied into the variant's folder and B0's constraints are written beside it.
# Threshold-voltage swaps and stronger drivers in place come first (A0's swap step,
# flow/eco_swap.tcl, at B0's limit): they change no wire, so every data pin that they bring under
# the repair's slew aim is one net fewer for the repair to buffer and for the route to take. They
# aim where the repair aims (LANNER_ECO_SLEW_MARGIN under 90 ps): with the swap step's own 5%, the
# repair buffered the pins between the two aims (run 026). The held nets then
# get guides again (eco/b0_guides.tcl), and the ECO stage repairs and legalizes what is left as
# it does for A0. ORFS makes the final stage and the GDS from the routed database.
b0-edit: $(if $(filter $(B0_PARASITICS)/%,$(B0_SPEF_SLOW)),b0-parasitics,$(if $(filter $(A0_VARIANT),$(B0_FROM)),eco,final))
	@mkdir -p $(B0_1_RESULTS)
	@set -e; \
	stamp=$$( { sha256sum < $(A0_RESULTS)/6_final.odb; sha256sum $(B0_INPUTS); \
	            $(call spef_hash,$(B0_SPEF_SLOW)); $(call spef_hash,$(B0_SPEF_FAST)); \
	            echo "$(B0_SETUP_MARGIN) $(B0_HOLD_MARGIN)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(B0_1_RESULTS)/edit.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "b0-edit: inputs unchanged, results kept"; \
	else \
	    rm -rf $(B0_1_RESULTS)/* $(B0_1_LOGS) $(B0_1_REPORTS); \
	    for suffix in odb spef; do \
	        cp $(A0_RESULTS)/6_final.$$suffix $(B0_1_RESULTS)/6_0_routed.$$suffix; \
	    done; \
	    $(B0_1_ORFS) run RUN_SCRIPT=$(ROOT)/eco/b0.tcl RUN_LOG_NAME_STEM=7_0_b0_constraints; \
	    cp $(B0_1_RESULTS)/6_0_routed.odb $(B0_1_RESULTS)/6_1_route.odb; \
	    cp $(B0_1_RESULTS)/6_0_routed.sdc $(B0_1_RESULTS)/6_1_fill.sdc; \
	    LANNER_SWAP_LIMIT=90 LANNER_SWAP_MARGIN=$(LANNER_ECO_SLEW_MARGIN) \
	    LANNER_SWAP_SPEF_SLOW=$(B0_SPEF_SLOW) LANNER_SWAP_SPEF_FAST=$(B0_SPEF_FAST) \
	        $(B0_1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=7_0_b0_swap; \
	    mv $(B0_1_RESULTS)/6_1_fill.odb $(B0_1_RESULTS)/6_0_routed.odb; \
	    rm $(B0_1_RESULTS)/6_1_route.odb $(B0_1_RESULTS)/6_1_fill.sdc; \
	    $(B0_1_ORFS) run RUN_SCRIPT=$(ROOT)/eco/b0_guides.tcl RUN_LOG_NAME_STEM=7_0_b0_guides; \
	    LANNER_ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) LANNER_ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	    LANNER_ECO_SPEF_SLOW=$(B0_SPEF_SLOW) LANNER_ECO_SPEF_FAST=$(B0_SPEF_FAST) \
	        $(B0_1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_edit; \
	    echo $$stamp > $(B0_1_RESULTS)/edit.stamp; \
	fi

# B0 keeps the clock nets' wires and routes every data net again on the kept guides, as A0's
# first ECO round did in run 021 (0 markers after 14 iterations). With B0_ROUTE=held it routes
# only the nets that its edit changed, among held wires, as A0's second round does, and the
# whole die is checked around them (eco/b0_route_check.tcl). On A0's final database that route
# ended at 173 router markers and 1,339 in the check, most of them corner spacing against held
# wires that the router does not see, and the mend of those nets diverged (run 026). Its swaps
# aim at its own transition limit.
B0_ROUTE ?= data
ECO_ROUTE_CHECK_b0 = eco/b0_route_check.tcl
b0-route: b0-edit
	$(call eco_route_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0,LANNER_ECO_REROUTE=data,$(if $(filter held,$(B0_ROUTE)),$(ECO_HELD_ROUTE)))

b0-mend: b0-route
	$(call eco_mend_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0)

b0-swap: b0-mend
	$(call eco_swap_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0-swap,LANNER_SWAP_LIMIT=90)

# Second round, as A0's (flow/eco2.tcl and the held route, Makefile eco2-*), at B0's limit
# The route of every data net makes detours that the first round's estimate missed: run 028
# ended with 84 pins over 90 ps at SS in sign-off, and its swaps, with stronger drivers only
# where every wire stays, left 46 drivers over their 85.5 ps aim on the flow's extraction. The
# second round gives each such driver the weakest stronger cell of its kind that brings its loads
# under the aim with the extracted wire, lets the detailed placer find it room, routes only the
# nets that changed with every other wire held, checks them in windows around each and mends
# what the check finds. Its swap step is the first round's, at B0's limit.
B0_2_SETTINGS = LANNER_SWAP_LIMIT=90 LANNER_ECO_SPEF_SLOW=$(B0_RESULTS)/6_0_routed.spef \
	LANNER_ECO_SPEF_FAST=$(B0_RESULTS)/6_0_routed.spef
b0-2-edit: b0-swap
	$(call eco2_edit_step,$(B0_1_RESULTS),$(B0_RESULTS),$(B0_ORFS),$(B0_2_SETTINGS),b0-2-edit,$(B0_LOGS) $(B0_REPORTS))

b0-2-route: b0-2-edit
	$(call eco_route_step,$(B0_RESULTS),$(B0_ORFS),b0-2,LANNER_ECO_REROUTE=all,$(ECO_HELD_ROUTE))

b0-2-mend: b0-2-route
	$(call eco_mend_step,$(B0_RESULTS),$(B0_ORFS),b0-2)

b0: b0-2-mend
	$(call eco_swap_step,$(B0_RESULTS),$(B0_ORFS),b0,LANNER_SWAP_LIMIT=90)

# Sign-off of B0: the command with its own configuration, and the project's checks on B0's
# database. Every one of them runs, and the target fails if any failed.
b0-signoff: b0
	@status=0; \
	signoff run signoff/lanner_pifo_b0.toml -D a0=$(B0_FROM) -D b0=$(B0_VARIANT) || status=1; \
	for check in b0-check-macros-grid b0-check-scan b0-check-layout; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status

# SRAM places and supply wires, which [frozen] does not cover
b0-check-macros-grid:
	LANNER_START=$(A0_RESULTS)/6_final.odb LANNER_FINAL=$(B0_RESULTS)/6_final.odb \
	    openroad -no_init -no_splash -threads 1 -exit eco/check_macros_grid.tcl

b0-check-scan:
	python3 tests/scan/scan_shift.py $(B0_RESULTS)/6_final.odb --build $(WORK)/scan_check/$(B0_VARIANT)

b0-check-layout:
	LANNER_ODB=$(B0_RESULTS)/6_final.odb LANNER_SPEF=$(B0_RESULTS)/6_final.spef \
	    $(B0_ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout

# Work list: what B0's figures add on a routed database, timed with sign-off's layout and
# parasitics (its layout/ and parasitics/ folders) and the band edges of the floorplan log
B0_WORK_SIGNOFF  ?= $(WORK)/signoff/lanner_pifo
B0_WORK_LOG      ?= $(LOGS)/2_1_floorplan.log
b0-work-list:
	@set -e; \
	bands="$$(awk '/FLW-0705/ { print $$9 }' $(B0_WORK_LOG) | head -3 | tr '\n' ' ')"; \
	[ "$$(echo $$bands | wc -w)" -eq 3 ] || { echo "b0-work-list: no band edges in $(B0_WORK_LOG)"; exit 1; }; \
	for corner in slow fast; do \
	    spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    LANNER_ODB=$(B0_WORK_SIGNOFF)/layout/final.odb LANNER_SPEF=$(B0_WORK_SIGNOFF)/parasitics/$$spef.spef \
	    LANNER_SDC=$(ROOT)/constraints/b0_func.sdc LANNER_CORNER=$$corner LANNER_BANDS="$$bands" \
	    LANNER_OUT=$(WORK)/b0_work_list/$$spef \
	        $(B0_ORFS) run RUN_SCRIPT=$(ROOT)/eco/b0_work_list.tcl RUN_LOG_NAME_STEM=b0_work_list_$$spef; \
	done
