PINS_HANDOFF ?= build/handoff
PINS_REPORT ?= build/checks/pins/compare_pins.txt

# INPUTS
# Each revision's hand-off views. The small files tests/cases/pins_*.lef and pins_*.def can be
# named here instead.
PINS_REV_A_TOP_LEF ?= $(PINS_HANDOFF)/rev_a/snoop_filter/snoop_filter.lef
PINS_REV_A_TOP_DEF ?= $(PINS_HANDOFF)/rev_a/snoop_filter/6_final.def
PINS_REV_A_SLICE_LEF ?= $(PINS_HANDOFF)/rev_a/filter_slice/filter_slice.lef
PINS_REV_A_SLICE_DEF ?= $(PINS_HANDOFF)/rev_a/filter_slice/6_final.def
PINS_REV_B_TOP_LEF ?= $(PINS_HANDOFF)/rev_b/snoop_filter/snoop_filter.lef
PINS_REV_B_TOP_DEF ?= $(PINS_HANDOFF)/rev_b/snoop_filter/6_final.def
PINS_REV_B_SLICE_LEF ?= $(PINS_HANDOFF)/rev_b/filter_slice/filter_slice.lef
PINS_REV_B_SLICE_DEF ?= $(PINS_HANDOFF)/rev_b/filter_slice/6_final.def

.PHONY: compare-pins

# REV A AGAINST REV B
compare-pins:
	mkdir -p $(dir $(PINS_REPORT))
	python3 scripts/compare_pins.py --report $(PINS_REPORT) \
		--rev-a-top-lef $(PINS_REV_A_TOP_LEF) --rev-a-top-def $(PINS_REV_A_TOP_DEF) \
		--rev-a-slice-lef $(PINS_REV_A_SLICE_LEF) --rev-a-slice-def $(PINS_REV_A_SLICE_DEF) \
		--rev-b-top-lef $(PINS_REV_B_TOP_LEF) --rev-b-top-def $(PINS_REV_B_TOP_DEF) \
		--rev-b-slice-lef $(PINS_REV_B_SLICE_LEF) --rev-b-slice-def $(PINS_REV_B_SLICE_DEF)
