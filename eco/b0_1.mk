# B0, first round: swaps at B0's limit, the repair on sign-off's extraction, a route of every
# data net with the clock wires kept, and the swaps, in the flow variant ending in _b0_1
#
# This file is among the first round's hashed inputs (B0_INPUTS), so a change to it builds the
# first round again (about 1 h 45 min at 12 threads, run 030). The second round's steps are in
# eco/b0_2.mk, and sign-off and the checks in eco/b0.mk, which no stamp hashes: a change to them
# keeps the first round's results.

# A0's final database is the timing ECO's, or the routed flow's
# (make b0 B0_FROM=base).
B0_FROM      ?= $(A0_VARIANT)
B0_1_VARIANT := $(B0_FROM)_b0_1
A0_RESULTS   := $(WORK)/results/asap7/lanner_pifo/$(B0_FROM)
B0_1_RESULTS := $(WORK)/results/asap7/lanner_pifo/$(B0_1_VARIANT)
B0_1_LOGS    := $(WORK)/logs/asap7/lanner_pifo/$(B0_1_VARIANT)
B0_1_REPORTS := $(WORK)/reports/asap7/lanner_pifo/$(B0_1_VARIANT)

b0_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))
B0_1_ORFS = $(call b0_orfs,$(B0_1_VARIANT))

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

B0_INPUTS = eco/b0_1.mk eco/b0.tcl eco/b0_guides.tcl constraints/b0_func.sdc constraints/func.sdc \
	flow/eco_swap.tcl flow/eco_upsize.tcl flow/eco_swap.mk flow/eco.tcl flow/eco_start.tcl \
	flow/eco_constants.tcl flow/eco_place.tcl flow/eco.mk flow/pre_global_route.tcl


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
# whole die is checked around them (flow/eco_route_tiles.tcl). On A0's final database that route
# ended at 173 router markers and 1,339 in the check, most of them corner spacing against held
# wires that the router does not see, and the mend of those nets diverged (run 026). Its swaps
# aim at its own transition limit.
B0_ROUTE ?= data
ECO_ROUTE_CHECK_b0 = flow/eco_route_tiles.tcl
b0-route: b0-edit
	$(call eco_route_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0,LANNER_ECO_REROUTE=data,$(if $(filter held,$(B0_ROUTE)),$(ECO_HELD_ROUTE)))

b0-mend: b0-route
	$(call eco_mend_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0)

b0-swap: b0-mend
	$(call eco_swap_step,$(B0_1_RESULTS),$(B0_1_ORFS),b0-swap,LANNER_SWAP_LIMIT=90)
