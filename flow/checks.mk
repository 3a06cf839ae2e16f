CHECKS_WORK ?= build/checks$(if $(filter b,$(REVISION)),_revb)
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_splash -threads $(CHECK_THREADS)

# INPUTS
CHECK_SLICE_SYNTH ?= $(SLICE_RESULTS)/1_synth.odb
CHECK_SLICE_FINAL ?= $(SLICE_RESULTS)/6_final.odb
CHECK_SLICE_PARASITICS ?= $(dir $(CHECK_SLICE_SIGNOFF))parasitics
CHECK_SLICE_SIGNOFF ?= build/signoff/$(basename $(notdir $(SLICE_SIGNOFF_CONFIG)))/report.json
CHECK_TOP_SYNTH ?= $(TOP_RESULTS)/1_synth.odb
CHECK_TOP_FLOORPLAN ?= $(TOP_RESULTS)/2_floorplan.odb
CHECK_TOP_FINAL ?= $(TOP_FINAL_RESULTS)/6_final.odb
CHECK_TOP_PARASITICS ?= $(dir $(CHECK_TOP_SIGNOFF))parasitics
CHECK_TOP_LEF ?= $(TOP_BUILD)/abstract/snoop_filter.lef
CHECK_TOP_SIGNOFF ?= build/signoff/$(basename $(notdir $(TOP_SIGNOFF_CONFIG)))/report.json
CHECK_RTL ?= rtl

.PHONY: check-own check-four-state check-top-utilization check-channels check-slvt check-m7 \
	check-clock-tree check-ir-sum check-ir-spread check-m4-pads check-cell-counts

# Every check runs, and the target fails if any of them failed.
check-own:
	$(MAKE) --no-print-directory -k check-four-state check-top-utilization check-channels \
		check-slvt check-m7 check-clock-tree check-ir-sum check-ir-spread check-m4-pads check-cell-counts

# FOUR-STATE RESET
# The kit ships Verilog models of its RVT cells only, so the ICG model is renamed to the LVT
# cell that the clock gate wrapper instantiates. The function is the same.
check-four-state:
	mkdir -p $(CHECKS_WORK)/four_state
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		> $(CHECKS_WORK)/four_state/asap7_seq_lvt.v
	iverilog -g2012 -s x_check_tb -o $(CHECKS_WORK)/four_state/x_check.vvp \
		$(CHECK_RTL)/sf_pkg.sv $(filter-out %/sf_pkg.sv,$(wildcard $(CHECK_RTL)/*.sv)) macros/*.sv \
		$(CHECKS_WORK)/four_state/asap7_seq_lvt.v tb/x_check_tb.sv
	timeout 600 vvp -n $(CHECKS_WORK)/four_state/x_check.vvp

# FLOORPLAN AT THE TOP
check-top-utilization:
	CHECK_DB=$(CHECK_TOP_FLOORPLAN) $(CHECK_OPENROAD) scripts/check_top_utilization.tcl

check-channels:
	CHECK_DB=$(CHECK_TOP_FINAL) $(CHECK_OPENROAD) scripts/check_channels.tcl

check-m7:
	CHECK_DB=$(CHECK_TOP_FINAL) CHECK_LEF=$(CHECK_TOP_LEF) $(CHECK_OPENROAD) scripts/check_m7_reserve.tcl

# CELLS
check-slvt:
	CHECK_SLICE_DB=$(CHECK_SLICE_FINAL) CHECK_TOP_DB=$(CHECK_TOP_FINAL) \
		$(CHECK_OPENROAD) scripts/check_slvt.tcl

# CHECK_CELL_SIZES may name a file of other derived sizes (tests/cases/cell_sizes_*.txt).
CHECK_CELL_SIZES ?=

check-cell-counts:
	CHECK_SLICE_DB=$(CHECK_SLICE_SYNTH) CHECK_TOP_DB=$(CHECK_TOP_SYNTH) CHECK_CELL_SIZES=$(CHECK_CELL_SIZES) \
		$(CHECK_OPENROAD) scripts/check_cell_counts.tcl

# CLOCK TREE
# Both levels are read routed, with the sign-off extraction, in OpenSTA as the flat timing reads
# them, one level and corner a session. The top is read flat, each partition copy with the
# slice's netlist and SPEF. Each netlist is written afresh from its database.
CLOCK_WORK = $(CHECKS_WORK)/clock_tree
# CHECK_CLOCK_LIMITS may name a file of other limits (tests/cases/clock_tree_*.txt).
CHECK_CLOCK_LIMITS ?=
CLOCK_CHECK = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl

check-clock-tree:
	rm -rf $(CLOCK_WORK)
	mkdir -p $(CLOCK_WORK)
	if test -f $(CHECK_SLICE_FINAL); then \
		NETLIST_DB=$(CHECK_SLICE_FINAL) NETLIST_OUT=$(CLOCK_WORK)/filter_slice.v \
			openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl; fi
	if test -f $(CHECK_TOP_FINAL); then \
		NETLIST_DB=$(CHECK_TOP_FINAL) NETLIST_OUT=$(CLOCK_WORK)/snoop_filter.v \
			openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl; fi
	failed=0; \
	for level in filter_slice snoop_filter; do \
		for corner in slow fast; do \
			CLOCK_CHECK_LEVEL=$$level CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_WORK=$(CLOCK_WORK)/$$level-$$corner \
			CLOCK_CHECK_LIMITS=$(CHECK_CLOCK_LIMITS) \
			CLOCK_CHECK_SLICE_DB=$(CHECK_SLICE_FINAL) CLOCK_CHECK_SLICE_NETLIST=$(CLOCK_WORK)/filter_slice.v \
			CLOCK_CHECK_SLICE_PARASITICS=$(CHECK_SLICE_PARASITICS) \
			CLOCK_CHECK_TOP_DB=$(CHECK_TOP_FINAL) CLOCK_CHECK_TOP_NETLIST=$(CLOCK_WORK)/snoop_filter.v \
			CLOCK_CHECK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) \
			$(CLOCK_CHECK) || failed=1; \
		done; \
	done; \
	test $$failed -eq 0

# IR DROP OF BOTH LEVELS
check-ir-sum:
	CHECK_SLICE_REPORT=$(CHECK_SLICE_SIGNOFF) CHECK_TOP_REPORT=$(CHECK_TOP_SIGNOFF) \
		tclsh scripts/check_ir_sum.tcl

# TOP IR DROP WITH THE PARTITIONS' CURRENT SPREAD
# Sign-off's analysis takes each partition's whole current at one node near its centre. This check
# solves the top's grid again with each partition cut into tiles that draw its power where its own
# placement puts it, along its own top straps, and judges that against the top's limit. The same
# solve with each partition whole (the point model) is run beside it for comparison, unjudged.
CHECK_IR_TILES ?= 8
CHECK_IR_LIMITS ?= signoff/snoop_filter.limits.toml
CHECK_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
CHECK_IR_SETTINGS = CHECK_DB=$(CHECK_TOP_FINAL) CHECK_POWER=$(dir $(CHECK_TOP_SIGNOFF))power/instances.tsv \
	CHECK_SLICE_REPORT=$(CHECK_SLICE_SIGNOFF) CHECK_CONFIG=signoff/snoop_filter.common.toml \
	CHECK_LIMITS=$(CHECK_IR_LIMITS) CHECK_TILES=$(CHECK_IR_TILES) \
	CHECK_POWER_MAP=$(CHECKS_WORK)/ir_spread/partition_power_map.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

check-ir-spread:
	mkdir -p $(CHECKS_WORK)/ir_spread
	python3 scripts/partition_power_map.py $(CHECK_SLICE_DEF) $(dir $(CHECK_SLICE_SIGNOFF))power/instances.tsv \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(CHECK_IR_TILES) $(CHECKS_WORK)/ir_spread/partition_power_map.txt
	status=0; \
	for net in VDD VSS; do \
		$(CHECK_IR_SETTINGS) CHECK_NET=$$net CHECK_MODEL=point CHECK_OUT=$(CHECKS_WORK)/ir_spread/$${net}_point \
			$(CHECK_OPENROAD) scripts/check_ir_spread.tcl > $(CHECKS_WORK)/ir_spread/$${net}_point.log 2>&1; \
		code=$$?; grep "^IR spread check [PF]" $(CHECKS_WORK)/ir_spread/$${net}_point.log || code=1; \
		test $$code -le 2 -a $$code -ne 1 || status=1; \
		$(CHECK_IR_SETTINGS) CHECK_NET=$$net CHECK_MODEL=spread CHECK_OUT=$(CHECKS_WORK)/ir_spread/$${net}_spread \
			$(CHECK_OPENROAD) scripts/check_ir_spread.tcl > $(CHECKS_WORK)/ir_spread/$${net}_spread.log 2>&1 || status=1; \
		grep "^IR spread check [PF]" $(CHECKS_WORK)/ir_spread/$${net}_spread.log || status=1; \
	done; \
	exit $$status

# M4 PADS ON THE PARTITIONS' SRAMS
# The top's DRC does not draw the supply pins of the SRAMs inside a partition, so the partition's via
# pads on them read as lone M4 shapes (M4.W.3). Every such marker must lie on one of those pins, and
# sign-off must judge no marker of another rule.
CHECK_M4_MARKERS ?= $(dir $(CHECK_TOP_SIGNOFF))drc/violations.txt

check-m4-pads:
	python3 scripts/check_m4_pads.py $(CHECK_M4_MARKERS) $(TOP_FINAL_RESULTS)/6_final.def \
		$(SLICE_RESULTS)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(CHECK_TOP_SIGNOFF)

# BUSY-SLICE FILLS
# The bench's fill_storm run alone, whose last phase sends one agent's fills all to a slice that
# looks up in every cycle (review row R12); the sign-off bench runs it too. The clock gate takes
# the kit's RVT model, renamed as for the four-state check.
.PHONY: bench-busy-slice
bench-busy-slice:
	mkdir -p $(CHECKS_WORK)/busy_slice
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		> $(CHECKS_WORK)/busy_slice/asap7_seq_lvt.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
		--top-module snoop_filter_tb -Mdir $(CHECKS_WORK)/busy_slice/obj \
		rtl/sf_pkg.sv $(wildcard rtl/sf_[!p]*.sv) $(wildcard rtl/s[!f]*.sv) $(wildcard rtl/[!s]*.sv) \
		macros/*.sv $(CHECKS_WORK)/busy_slice/asap7_seq_lvt.v model/sf_reference.sv tb/snoop_filter_tb.sv \
		>$(CHECKS_WORK)/busy_slice/build.log
	timeout 300 $(CHECKS_WORK)/busy_slice/obj/Vsnoop_filter_tb +test=fill_storm +period_ns=0.889 \
		| tee $(CHECKS_WORK)/busy_slice/run.log | grep -E "busy slice|FIGURE busy|ERROR|BENCH"
	grep -qx "BENCH PASS" $(CHECKS_WORK)/busy_slice/run.log

# BENCH FAULTS
# One-line faults of the RTL that the bench must catch at the top's ports (tests/faults), each
# applied to a copy of rtl/ and run in the runs it names; the unchanged RTL must pass those runs.
# The clock gate takes the kit's RVT model, renamed as for the four-state check.
# check-bench-faults-case runs a list whose fault its run cannot catch, and must fail.
BENCH_FAULTS ?= tests/faults/bench_faults.toml

.PHONY: check-bench-faults check-bench-faults-case
check-bench-faults:
	mkdir -p $(CHECKS_WORK)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		> $(CHECKS_WORK)/bench_faults_cells.v
	python3 scripts/bench_faults.py $(BENCH_FAULTS) $(CHECKS_WORK)/bench_faults \
		$(CHECKS_WORK)/bench_faults_cells.v $(CHECK_THREADS)

check-bench-faults-case:
	! $(MAKE) --no-print-directory check-bench-faults BENCH_FAULTS=tests/cases/bench_fault_uncaught.toml \
		CHECKS_WORK=$(CHECKS_WORK)/case
