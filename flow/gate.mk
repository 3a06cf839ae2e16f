GATE_BUILD ?= build/gate$(if $(filter b,$(REVISION)),_revb)
GATE_STAGE ?= 6_final
GATE_THREADS ?= 4
GATE_SIMULATOR ?= verilator
GATE_SLICE_DB ?= $(SLICE_RESULTS)/$(GATE_STAGE).odb
GATE_TOP_DB ?= $(if $(filter 6_final,$(GATE_STAGE)),$(TOP_FINAL_RESULTS),$(TOP_RESULTS))/$(GATE_STAGE).odb
GATE_SLICE_CHAINS ?= $(SLICE_REPORTS)/scan_chains.txt
GATE_TOP_CHAINS ?= $(TOP_BUILD)/reports/asap7/snoop_filter/base/scan_chains.txt
GATE_NETLISTS = $(GATE_BUILD)/netlists/$(GATE_STAGE)

.PHONY: gate-netlists scan-shift scan-shift-slice scan-shift-top flat-timing

# NETLISTS
# Written from each level's database, without taps and fillers. Nothing here is committed.
$(GATE_NETLISTS)/filter_slice.v: $(GATE_SLICE_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

$(GATE_NETLISTS)/snoop_filter.v: $(GATE_TOP_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

gate-netlists: $(GATE_NETLISTS)/filter_slice.v $(GATE_NETLISTS)/snoop_filter.v

# SCAN SHIFT
# Verilator by default, from three starts. GATE_SIMULATOR=icarus checks in four states instead,
# in 9 to 12 minutes at the slice.
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(GATE_NETLISTS)/filter_slice.v
	tclsh scripts/scan_shift.tcl -level filter_slice -out $(GATE_BUILD)/scan_shift/filter_slice \
		-simulator $(GATE_SIMULATOR) -threads $(GATE_THREADS) -slice_netlist $< -slice_report $(GATE_SLICE_CHAINS)

scan-shift-top: $(GATE_NETLISTS)/filter_slice.v $(GATE_NETLISTS)/snoop_filter.v
	tclsh scripts/scan_shift.tcl -level snoop_filter -out $(GATE_BUILD)/scan_shift/snoop_filter \
		-simulator $(GATE_SIMULATOR) -threads $(GATE_THREADS) -slice_netlist $(GATE_NETLISTS)/filter_slice.v -slice_report $(GATE_SLICE_CHAINS) \
		-top_netlist $(GATE_NETLISTS)/snoop_filter.v -top_report $(GATE_TOP_CHAINS)

# FLAT TIMING
# One corner a session. Each level's SPEF is taken from its sign-off run where that exists,
# else from the flow's final report, unless FLAT_TOP_SPEF and FLAT_SLICE_SPEF name one. A placed
# netlist is timed with ideal clocks.
GATE_SLICE_SIGNOFF ?= build/signoff/$(basename $(notdir $(SLICE_SIGNOFF_CONFIG)))
GATE_TOP_SIGNOFF ?= build/signoff/$(basename $(notdir $(TOP_SIGNOFF_CONFIG)))
FLAT_PARASITICS ?= spef
FLAT_CLOCK_TREE_BUILT ?= $(if $(filter 1_% 2_% 3_%,$(GATE_STAGE)),0,1)
flat_spef = $(firstword $(wildcard $(1)/parasitics/$(if $(filter slow,$(3)),SS,FF).spef) $(wildcard $(2)/6_final.spef))

FLAT_TARGETS = $(foreach corner,slow fast,$(foreach mode,func shift,flat-timing-$(corner)-$(mode)))
.PHONY: $(FLAT_TARGETS)

flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-timing-%: $(GATE_NETLISTS)/filter_slice.v $(GATE_NETLISTS)/snoop_filter.v
	FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_NETLIST=$(GATE_NETLISTS)/snoop_filter.v FLAT_SLICE_NETLIST=$(GATE_NETLISTS)/filter_slice.v \
	FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(call flat_spef,$(GATE_TOP_SIGNOFF),$(TOP_FINAL_RESULTS),$(word 1,$(subst -, ,$*)))) \
	FLAT_SLICE_SPEF=$(or $(FLAT_SLICE_SPEF),$(call flat_spef,$(GATE_SLICE_SIGNOFF),$(SLICE_RESULTS),$(word 1,$(subst -, ,$*)))) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
	FLAT_REPORT_DIR=$(GATE_BUILD)/flat_timing/$(GATE_STAGE)/$* \
	sta -no_init -no_splash -threads $(GATE_THREADS) -exit scripts/flat_timing.tcl
