export DESIGN_NAME = snoop_filter
export PLATFORM = asap7

ifeq ($(PROJECT_ROOT),)
  PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
endif
TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/snoop_filter

# SOURCES
# filter_slice is a hardened block: its Liberty view below makes it a black box in synthesis.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/snoop_filter.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) \
                       $(PROJECT_ROOT)/rtl/sf_tracker_ram.sv \
                       $(PROJECT_ROOT)/rtl/sf_sync_2ff.sv \
                       $(PROJECT_ROOT)/rtl/sf_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/sf_clock_gate.sv

# The flow SDC sources the functional one by a path from the project root, where make runs.
export SDC_FILE = $(PROJECT_ROOT)/constraints/snoop_filter/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
# SLICE_ABSTRACT is the folder of the slice's abstract LEF and its slow and fast Liberty views.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(SLICE_ABSTRACT)/filter_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_ABSTRACT)/filter_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# DFFHQx4 is added to DONT_USE_CELLS on make's command line (flow.mk), since the platform
# overwrites the variable. Every flop then maps to DFFHQN, which has a scan twin.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(SLICE_ABSTRACT)/filter_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(SLICE_ABSTRACT)/filter_slice_fast.lib
# The typical corner serves only the top's timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                           $(SLICE_ABSTRACT)/filter_slice_typical.lib

# FLOORPLAN
# The core stands 2.16 um (40 sites, eight rows) inside the die, 5401 sites by 1362 rows, so the
# 4 um margins beside the partitions hold no rows once the tap step cuts the macro halos. The
# spine is 64 um high, 16 um more than planned, so that a cut through the tracker SRAMs keeps
# 36 um of every horizontal layer (runs top_grt_1 and top_grt_2, review row R20).
# Rev B (REVISION=b) gives the east 23.68 um, 8% of the Rev A width, to the NPU tile: 4,962 sites.
ifeq ($(REVISION),b)
export DIE_AREA = 0 0 272.32 372.24
export CORE_AREA = 2.16 2.16 270.108 369.90
else
export DIE_AREA = 0 0 296 372.24
export CORE_AREA = 2.16 2.16 293.814 369.90
endif
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/m7_reserve.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
# The macro placer finds every macro fixed and skips, but it first fails (MPL-0065) if placement
# blockages cover the partitions, so the keep-outs follow it.
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
# Rows keep 4 um from the partitions' sides, so the channels and margins beside them hold no
# cells, and 2 um from their pin edges along the spine.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# PLACEMENT
# The top's logic fills about half of the spine. A density of 0.65 keeps the snoop logic near
# its west pins, where 0.50 spread it along the whole spine.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(REPORTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# CLOCK TREE
# The partitions' clock pins and the tracker SRAMs are held off the tree and hung on it after it
# is built. The flow's own repair is skipped: the shared hook reads the SDC again with the tree
# built, so that the port budgets follow it, and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_clock_tree.tcl
export COMMON_PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_clock_tree.tcl
export COMMON_POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export PROJECT_FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PARTITION_CLOCK_LIMIT = 30
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_end.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# RUN
export NUM_CORES = 4
export OR_SEED = 1
