FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(if $(filter b,$(REVISION)),build/snoop_filter_revb,build/snoop_filter)
TOP_SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
TOP_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 14
TOP_RESULTS = $(TOP_BUILD)/results/asap7/snoop_filter/base
TOP_REV_A_RESULTS = build/snoop_filter/results/asap7/snoop_filter/base
TOP_SIGNOFF_CONFIG = signoff/snoop_filter$(if $(filter b,$(REVISION)),_revb).toml
TOP_SLICE_VIEWS = filter_slice.lef filter_slice_slow.lib filter_slice_fast.lib filter_slice_typical.lib \
	filter_slice_slow.clock filter_slice_fast.clock

# ORFS runs one job at a time (its floorplan rules race under -j) from the project root, so that the flow SDC finds the mode SDCs by relative path.
# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
TOP_FLOW = $(MAKE) -j 1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/snoop_filter/config.mk \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	SLICE_ABSTRACT=$(abspath $(TOP_SLICE_ABSTRACT)) \
	SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	NUM_CORES=$(TOP_CORES) \
	REVISION=$(REVISION) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

comma := ,

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-timing \
	top-early top-clean

# STAGE INPUTS
# Each stage keeps its results while its inputs' content, and every earlier stage's, is unchanged.
# The slice's views count as synthesis inputs, since every later stage reads them.
TOP_SYNTH_INPUTS_a = rtl/sf_pkg.sv rtl/snoop_filter.sv $(sort $(wildcard rtl/top_*.sv)) \
	rtl/sf_tracker_ram.sv rtl/sf_sync_2ff.sv rtl/sf_reset_sync.sv rtl/sf_clock_gate.sv \
	constraints/snoop_filter/flow.sdc constraints/snoop_filter/func.sdc
TOP_SYNTH_INPUTS_b = $(addprefix $(TOP_REV_A_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc)
TOP_STAGE_INPUTS = \
	1_synth=$(subst $(eval) ,$(comma),$(TOP_SYNTH_INPUTS_$(REVISION)) \
		flow/snoop_filter/config.mk flow/snoop_filter/flow.mk \
		$(addprefix $(TOP_SLICE_ABSTRACT)/,$(TOP_SLICE_VIEWS))) \
	2_floorplan=$(subst $(eval) ,$(comma),$(addprefix flow/snoop_filter/,m7_reserve.tcl floorplan.tcl pins.tcl \
		keepouts.tcl pdn.tcl partition_straps.tcl post_pdn.tcl grid_mesh.tcl) flow/common/scan_swap.tcl) \
	3_place=flow/snoop_filter/scan_stitch.tcl,flow/snoop_filter/place_repair.tcl \
	4_cts=$(subst $(eval) ,$(comma),$(addprefix flow/snoop_filter/,pre_clock_tree.tcl post_clock_tree.tcl) \
		flow/common/pre_cts.tcl flow/common/post_cts.tcl) \
	5_route=flow/snoop_filter/global_route.tcl,flow/snoop_filter/global_route_end.tcl,flow/snoop_filter/size_for_slew.tcl,flow/snoop_filter/split_leaves.tcl \
	6_finish=flow/snoop_filter/final_report.tcl$(if $(wildcard $(TOP_SLICE_GDS)),$(comma)$(TOP_SLICE_GDS))

# SLICE VIEWS
# The top reads the slice's abstract, which the slice flow writes.
$(addprefix $(TOP_SLICE_ABSTRACT)/,$(TOP_SLICE_VIEWS)):
	$(MAKE) --no-print-directory slice-abstract

# STAGES
top-synth: $(addprefix $(TOP_SLICE_ABSTRACT)/,$(TOP_SLICE_VIEWS))
	$(if $(filter b,$(REVISION)),test -f $(TOP_REV_A_RESULTS)/1_2_yosys.v || $(MAKE) --no-print-directory top-synth REVISION=a)
	tclsh flow/common/stage_sums.tcl $(TOP_BUILD) asap7 snoop_filter $(TOP_STAGE_INPUTS)
	$(if $(filter b,$(REVISION)),$(call netlist_copy,$(TOP_REV_A_RESULTS),$(TOP_RESULTS)))
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

# Detailed routing takes most of the top's time, so it gets more threads. Results repeat only
# at the same thread counts.
top-route: top-grt
	$(TOP_FLOW) route NUM_CORES=$(TOP_ROUTE_CORES)

# The slice's GDS is merged into the top's. A missing one stops the merge.
top-finish: top-route
	$(TOP_FLOW) finish NUM_CORES=$(TOP_ROUTE_CORES)

# CHECKS
top-timing: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/snoop_filter/report_timing.tcl CORNERS=slow \
		TIMING_STAGE=3_place TIMING_SDC=constraints/snoop_filter/func.sdc RUN_LOG_NAME_STEM=timing_3_place

top-early: top-synth
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_BUILD)/early -j 4

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports
