# B0: the aging guidance's hold uncertainty and transition limit, as an ECO on A0's routed database

# B0 is made in two rounds, each in a flow variant of its own. The first round's variant ends
# in _b0_1; the second round's, which holds B0's final database, in _b0.
# The first round is in eco/b0_1.mk and the second in eco/b0_2.mk.
include eco/b0_1.mk

B0_VARIANT   := $(B0_FROM)_b0
B0_RESULTS   := $(WORK)/results/asap7/lanner_pifo/$(B0_VARIANT)
B0_LOGS      := $(WORK)/logs/asap7/lanner_pifo/$(B0_VARIANT)
B0_REPORTS   := $(WORK)/reports/asap7/lanner_pifo/$(B0_VARIANT)
B0_ORFS   = $(call b0_orfs,$(B0_VARIANT))

include eco/b0_2.mk

.PHONY: b0-parasitics b0-edit b0-route b0-mend b0-swap b0-2-edit b0-2-route b0-2-mend b0 b0-signoff b0-check-macros-grid b0-check-scan b0-check-layout b0-work-list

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
