FLOW_HOME ?= /opt/orfs/flow
comma := ,

# REVISIONS
# REVISION=b builds the narrower Rev B outline (config.mk) from the same scripts, in a build folder
# of its own, on Rev A's synthesized netlist.
REVISION ?= a
SLICE_BUILD ?= $(if $(filter b,$(REVISION)),build/filter_slice_revb,build/filter_slice)
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/filter_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports/asap7/filter_slice/base
SLICE_REV_A_RESULTS = build/filter_slice/results/asap7/filter_slice/base
SLICE_SIGNOFF_CONFIG = signoff/filter_slice$(if $(filter b,$(REVISION)),_revb).toml

# ORFS runs one job at a time (its floorplan rules race under -j) from the project root, so that the flow SDC finds the mode SDCs by relative path.
# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
SLICE_FLOW = $(MAKE) -j 1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/filter_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) \
	REVISION=$(REVISION) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish slice-check-floorplan slice-timing slice-abstract slice-early slice-clean

# STAGE INPUTS
# Each stage keeps its results while its inputs' content, and every earlier stage's, is unchanged.
SLICE_SYNTH_INPUTS_a = rtl/sf_pkg.sv rtl/filter_slice.sv $(sort $(wildcard rtl/slice_*.sv)) \
	rtl/sf_table_ram.sv rtl/sf_clock_gate.sv constraints/filter_slice/flow.sdc \
	constraints/filter_slice/func.sdc flow/filter_slice/config.mk flow/filter_slice/flow.mk
SLICE_SYNTH_INPUTS_b = $(addprefix $(SLICE_REV_A_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) \
	flow/filter_slice/config.mk flow/filter_slice/flow.mk
SLICE_STAGE_INPUTS = \
	1_synth=$(subst $(eval) ,$(comma),$(SLICE_SYNTH_INPUTS_$(REVISION))) \
	2_floorplan=flow/filter_slice/floorplan.tcl,flow/filter_slice/pins.tcl,flow/filter_slice/pdn.tcl,flow/common/scan_swap.tcl \
	3_place=flow/filter_slice/place_repair.tcl,flow/common/scan_stitch.tcl \
	4_cts=flow/common/pre_cts.tcl,flow/common/post_cts.tcl \
	5_route= \
	6_finish=

# STAGES
# Rev B takes Rev A's netlist and constraints as they are, with the clock period that synthesis
# read, so that the flow only builds its database from them.
netlist_copy = mkdir -p $(2) && for file in clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc; do \
	test -f $(2)/$$file || cp $(1)/$$file $(2)/$$file || exit 1; done

slice-synth:
	$(if $(filter b,$(REVISION)),test -f $(SLICE_REV_A_RESULTS)/1_2_yosys.v || $(MAKE) --no-print-directory slice-synth REVISION=a)
	tclsh flow/common/stage_sums.tcl $(SLICE_BUILD) asap7 filter_slice $(SLICE_STAGE_INPUTS)
	$(if $(filter b,$(REVISION)),$(call netlist_copy,$(SLICE_REV_A_RESULTS),$(SLICE_RESULTS)))
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

slice-finish: slice-route
	$(SLICE_FLOW) finish

# CHECKS
slice-check-floorplan: slice-place
	SLICE_CONFIG=flow/filter_slice/config.mk \
	SLICE_FLOORPLAN=$(SLICE_RESULTS)/2_floorplan.odb \
	SLICE_PLACED=$(SLICE_RESULTS)/3_place.odb \
	SLICE_SCAN_REPORT=$(SLICE_REPORTS)/scan_chains.txt \
	SLICE_UTILIZATION_LIMIT=$(if $(filter b,$(REVISION)),56.0,51.0) \
	openroad -exit -no_splash -threads 6 scripts/check_floorplan.tcl

slice-timing: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=flow/filter_slice/report_timing.tcl CORNERS=slow \
		TIMING_STAGE=3_place TIMING_SDC=constraints/filter_slice/func.sdc RUN_LOG_NAME_STEM=timing_3_place

slice-early: slice-place
	signoff run $(SLICE_SIGNOFF_CONFIG) --early $(SLICE_RESULTS)/3_place.odb --out $(SLICE_BUILD)/early

# ABSTRACT
# Each corner's timing view is written in a session of its own. The continuous integration's top
# reads the placed slice's views; the sign-off build writes them from the routed slice.
SLICE_ABSTRACT_STAGE ?= 3_place

slice-abstract: $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),slice-finish,slice-place)
	mkdir -p $(SLICE_BUILD)/abstract
	for corner in slow typical fast; do \
		$(SLICE_FLOW) run RUN_SCRIPT=flow/filter_slice/write_abstract.tcl CORNERS=$$corner \
			ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_DIR=$(CURDIR)/$(SLICE_BUILD)/abstract \
			RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

slice-clean:
	rm -rf $(SLICE_BUILD)/results $(SLICE_BUILD)/logs $(SLICE_BUILD)/objects $(SLICE_BUILD)/reports
