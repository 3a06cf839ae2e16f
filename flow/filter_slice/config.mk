export DESIGN_NAME = filter_slice
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SLICE_FLOW_DIR = $(PROJECT_ROOT)/flow/filter_slice
COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/filter_slice.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice_*.sv)) \
                       $(PROJECT_ROOT)/rtl/sf_table_ram.sv \
                       $(PROJECT_ROOT)/rtl/sf_clock_gate.sv

# The flow SDC sources the functional one by a path from the project root, where make runs.
export SDC_FILE = $(PROJECT_ROOT)/constraints/filter_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# DFFHQx4 is added to DONT_USE_CELLS on make's command line (flow.mk), since the platform
# overwrites the variable. Every flop then maps to DFFHQN, which has a scan twin.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the slice's timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is 2552 sites by 548 rows. Its top edge is a multiple of 2.16 um, so the SRAMs placed
# flush with it keep their M4 pins on the 0.048 um track grid.
# Rev B (REVISION=b) takes 11.84 um, 4% of the Rev A block's width, from the partition: 2,333 sites.
ifeq ($(REVISION),b)
export DIE_AREA = 0 0 128.16 150.12
export CORE_AREA = 1.08 1.08 127.062 149.04
else
export DIE_AREA = 0 0 140 150.12
export CORE_AREA = 1.08 1.08 138.888 149.04
endif
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
# Rev B's grid adds M5 straps at the SRAM halos' edges (pdn.tcl); Rev A keeps the grid it was
# signed off with.
ifeq ($(REVISION),b)
export SRAM_EDGE_STRAPS = 1
endif
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export POST_RESIZE_TCL = $(SLICE_FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# CLOCK TREE
# The flow's own repair after the tree is skipped: flow/common/post_cts.tcl reads the SDC again
# with the tree built, so that the port budgets follow it, then repairs setup and hold. The
# hold margin covers flat timing, which reads hold inside a block a few picoseconds worse than
# the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export PROJECT_FLOW_SDC = $(SDC_FILE)
# The tree keeps the same number of levels across the clock gates, so that gated and free
# registers meet with little skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -balance_levels
export HOLD_SLACK_MARGIN = 10
# Rev B's denser core (55.4% against 50.7% at the start) left 89 pins of one 116-load net in a
# table's queue at up to 0.359 ns of slew against 0.32 (signoff_slice_revb_1), so Rev B's repair
# keeps a 20% slew margin. A 20 ps hold margin, tried for the one scan input that missed hold at
# FF by 2.4 ps there, stopped at the repair's buffer limit after the tree (5,866 hold buffers,
# RSZ-0060, slice_revb_4), so hold keeps Rev A's 10 ps margin.
ifeq ($(REVISION),b)
export SLEW_MARGIN = 20
endif
# Routing read a port path 2.7 ps worse than global routing had repaired it to (signoff_slice_6),
# so setup repair keeps a margin.
export SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# RUN
export NUM_CORES = 12
export OR_SEED = 1
