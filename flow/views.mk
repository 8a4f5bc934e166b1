# Hand-off views of A0 and B0: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC

VIEWS            := $(WORK)/views
VIEWS_A0_RESULTS ?= $(A0_FINAL)
VIEWS_B0_RESULTS ?= $(B0_RESULTS)

VIEWS_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=views_$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(DEPTH),DEPTH=$(DEPTH))

# GDS, netlist and parasitics are the final stage's own files. ASAP7 has one set of extraction
# rules, so one SPEF serves every corner and is written under each corner's name. The LEF, each
# Liberty and each SDC come from a session of their own.
# $(1) revision, $(2) results folder, $(3) functional SDC, $(4) shift SDC
define build_views
	@set -e; \
	out=$(VIEWS)/$(1); \
	rm -rf $$out; \
	mkdir -p $$out; \
	cp $(2)/6_final.gds $$out/lanner_pifo.gds; \
	cp $(2)/6_final.v $$out/lanner_pifo.v; \
	for corner in SS TT FF; do \
	    cp $(2)/6_final.spef $$out/lanner_pifo_$$corner.spef; \
	done; \
	export LANNER_ODB=$(2)/6_final.odb LANNER_SPEF=$(2)/6_final.spef LANNER_OUT=$$out; \
	LANNER_VIEW=abstract $(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=abstract; \
	for corner in SS FF; do \
	    LANNER_VIEW=liberty LANNER_CORNER=$$corner LANNER_SDC=$(ROOT)/$(3) \
	        $(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=liberty_$$corner; \
	done; \
	LANNER_VIEW=sdc LANNER_CORNER=SS LANNER_MODE=func LANNER_SDC=$(ROOT)/$(3) \
	    $(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=sdc_func; \
	LANNER_VIEW=sdc LANNER_CORNER=SS LANNER_MODE=shift LANNER_SDC=$(ROOT)/$(4) \
	    $(call VIEWS_ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=sdc_shift; \
	for view in lanner_pifo.gds lanner_pifo.lef lanner_pifo.v lanner_pifo_SS.lib lanner_pifo_FF.lib \
	        lanner_pifo_SS.spef lanner_pifo_TT.spef lanner_pifo_FF.spef lanner_pifo_func.sdc lanner_pifo_shift.sdc; do \
	    [ -s $$out/$$view ] || { echo "views: $(1) has no $$view"; exit 1; }; \
	done; \
	echo "views: $(1) in $$out"
endef

.PHONY: views views-a0 views-b0

views: views-a0 views-b0

# Each revision's views come from its final database, which is built first unless another
# results folder is named (make views-a0 VIEWS_A0_RESULTS=...).
views-a0: $(if $(filter $(A0_FINAL),$(VIEWS_A0_RESULTS)),eco)
	$(call build_views,a0,$(VIEWS_A0_RESULTS),constraints/func.sdc,constraints/shift.sdc)

views-b0: $(if $(filter $(B0_RESULTS),$(VIEWS_B0_RESULTS)),b0)
	$(call build_views,b0,$(VIEWS_B0_RESULTS),constraints/b0_func.sdc,constraints/b0_shift.sdc)
