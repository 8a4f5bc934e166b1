# Lanner-PIFO on OpenROAD-flow-scripts, ASAP7

export DESIGN_NAME     = lanner_pifo
export DESIGN_NICKNAME = lanner_pifo
export PLATFORM        = asap7

export LANNER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LANNER_FLOW := $(LANNER_ROOT)/flow

# Sources
# sim/ holds the behavioral SRAM and clock-gate models, which must never be synthesized.
export VERILOG_FILES = $(sort $(wildcard $(LANNER_ROOT)/rtl/*.v))
export SDC_FILE      = $(LANNER_ROOT)/constraints/func.sdc

# Trial sizes
# Only trial runs pass DEPTH (make synth DEPTH=72). The chosen value is the RTL default.
ifneq ($(DEPTH),)
export VERILOG_TOP_PARAMS = DEPTH $(DEPTH)
endif

# SRAM macro, referenced in the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# Corners
# The macro has one typical view, so it stands in both corners (the SDC derates it by 10%).
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Every module is kept, so each cell's name starts with its unit's instance, which the
# floorplan reads to put units in their bands. LVT comes first, so flops and clock buffers
# are LVT. The stock adder map (FAx1, HAxp5) and ABC inside synth give slow arithmetic, so
# both are off. DFFHQx4 has no scan twin and is kept out by DONT_USE_CELLS, which the top
# Makefile passes on the command line because the platform overwrites it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export DFF_LIB_FILE            = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# Floorplan
# floorplan.tcl sizes the core from the netlist before the floorplan is initialized, and
# places the SRAMs, pins and the array region after it. The outline below is the one it
# computed from the depth-48 netlist at 48% (224.640 x 114.480 um of core), now frozen, so
# later netlists only move the bands inside it.
export DIE_AREA  = 0 0 228.960 118.800
export CORE_AREA = 2.160 2.160 226.800 116.640
export PRE_FLOORPLAN_TCL  = $(LANNER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANNER_FLOW)/post_floorplan.tcl
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT      = 2.0
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
export PDN_TCL               = $(LANNER_FLOW)/pdn.tcl

# Scan
# LANNER_SCAN_FREE is left unset, so placement times the functional mode as it is signed off,
# with scan_en held at 0. With it set, scan_en keeps its 555 ps input delay and its path to
# 8,000 SE pins becomes the worst one at the functional clock.
export SCAN_CHAINS = 8

# Placement
# Buffers that timing-driven placement keeps join no region, and the placer then holds them
# out of the array band, where most of them belong. Its repair therefore stays virtual, and
# buffering waits for repair_design after global placement. Outside the array region the
# cells fill 53% of the free area after scan, and at a target of 0.56 the placer diverged, so
# the target stands at 0.62.
# Routability mode is off. In run 012 the placer's own congestion estimate found 0.7% of its
# tiles over capacity in the overflow control strip, inflated 4 um2 of cells, and reverted to
# the placement it had before.
export PLACE_DENSITY          = 0.62
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement counts every cell one site wider on each side. Small pin-dense cells, such
# as the overflow's link-table read muxes, then spread further than flops do, and detailed
# placement has room beside them for the fanout trees and repair buffers that only come after
# global placement. Without the padding those buffers took the muxes' densest window from 43%
# at global placement to 61% (run 034), and the detailed route stopped there at 155 markers.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# The netlist with rank classes made the placer diverge (GPL-0305) at the stock step growth of
# 1.05, with or without timing-driven mode and at a target of 0.66 as well: the top level's
# wire length grew twentyfold once its overflow passed 0.2. At 1.03 it converged in 746
# iterations, until the netlist of commit 00d5878 did the same at 1.03 (run 034: from 349,007 um
# at iteration 640 and overflow 0.20 to 3,592,911 um at iteration 768, with no error), so the
# density penalty now grows by at most 2% an iteration.
export MAX_PLACE_STEP_COEF    = 1.02

export POST_GLOBAL_PLACE_TCL  = $(LANNER_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(LANNER_FLOW)/fanout_trees.tcl
export PRE_DETAIL_PLACE_TCL   = $(LANNER_FLOW)/place_repair.tcl

# Setup repair takes the worst 5% of the violating endpoints in its TNS pass. With all of them
# it spent more than 20 minutes on a path it could not improve.
export TNS_END_PERCENT = 5

# The last-gasp phase of setup repair ran for more than 20 minutes after global routing
# without a line of output, once the other phases had stopped gaining.
export SKIP_LAST_GASP = 1

# Routing
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Later stages
# Each stage's settings are in a file of their own, which only that stage's results depend on.
include $(LANNER_FLOW)/cts.mk
include $(LANNER_FLOW)/route.mk
include $(LANNER_FLOW)/final.mk
