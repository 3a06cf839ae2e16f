SHELL := /bin/bash
THREADS ?= 8

export PROJECT_ROOT := $(CURDIR)

.PHONY: all test ci ci-layout check-function check-function-slice check-function-top signoff signoff-build-a \
	signoff-build-b top-final-b signoff-judge-a signoff-judge handoff slice-handoff clean

all: test

# CONTINUOUS INTEGRATION
# The function checks of each level and the placed slice with its early constraint run go side
# by side: four mutant jobs a level and the flow's own threads fill the machine's cores. The bench's
# listed RTL faults come first (about two minutes).
test: ci

ci:
	$(MAKE) --no-print-directory check-bench-faults check-bench-faults-case
	$(MAKE) --no-print-directory -j 3 check-function-slice check-function-top ci-layout

# One flow run at a time, since the top's synthesis reads the slice's abstract.
ci-layout:
	$(MAKE) --no-print-directory slice-check-floorplan
	$(MAKE) --no-print-directory slice-early
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory top-early

# FUNCTION
# Mutants take about 25 minutes at the slice on four cores and 12 at the top, so the slice gets six.
check-function: check-function-slice check-function-top

check-function-slice:
	mkdir -p build/signoff/ci
	signoff run signoff/filter_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci/filter_slice

check-function-top:
	mkdir -p build/signoff/ci
	signoff run signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci/snoop_filter

# SIGN-OFF
# Both revisions of both levels from their sources to GDS, the sign-off command on each, then the
# project's own checks. Rev B starts from Rev A's synthesized netlists, so Rev A's slice and top
# synthesis come first; the Rev A top and the whole of Rev B then build side by side up to global
# routing. Detailed routing of a top takes up to 25 GB, so the two tops route one after the other,
# and Rev A's sign-off runs beside Rev B's routing. At 7 threads a top's routing took as much memory
# (21 GB in its second pass, top_route_9 at 4325597), so two side by side do not fit in 48 GB either. Every run keeps its own thread count (the slice
# 12, the top 8 and 14 for routing), so the results do not depend on what runs beside it. Every step
# runs even after a failure, and the target fails if any did.
signoff:
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=6_final REVISION=a
	$(MAKE) --no-print-directory top-synth REVISION=a
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-build-a signoff-build-b || status=1; \
	$(MAKE) --no-print-directory top-final REVISION=a || status=1; \
	$(MAKE) --no-print-directory -j 2 top-final-b signoff-judge-a || status=1; \
	$(MAKE) --no-print-directory signoff-judge REVISION=b || status=1; \
	exit $$status

signoff-build-a:
	$(MAKE) --no-print-directory top-grt REVISION=a

signoff-build-b:
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=6_final REVISION=b
	$(MAKE) --no-print-directory top-grt REVISION=b

top-final-b:
	$(MAKE) --no-print-directory top-final REVISION=b

# Beside a top's detailed routing (14 threads), sign-off keeps to four jobs.
signoff-judge-a:
	$(MAKE) --no-print-directory signoff-judge REVISION=a SIGNOFF_JOBS=4

SIGNOFF_JOBS ?= 8

signoff-judge:
	status=0; \
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k check-own scan-shift flat-timing || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and constraints of each level, from the routed
# databases that the sign-off build leaves.
HANDOFF = build/handoff/rev_$(REVISION)

handoff:
	$(MAKE) --no-print-directory slice-handoff top-handoff REVISION=a
	$(MAKE) --no-print-directory slice-handoff top-handoff REVISION=b
	$(MAKE) --no-print-directory compare-pins

# Each level's sign-off timing reports at SS and FF in both modes, its IR reports, its sign-off
# verdict and its pin order come from its sign-off run and its floorplan.
define handoff_reports
	mkdir -p $(HANDOFF)/$(1)/timing $(HANDOFF)/$(1)/ir
	for mode in func shift; do for corner in SS FF; do for report in setup hold; do \
		cp $(2)/timing/$$mode/$$corner/$$report.rpt $(HANDOFF)/$(1)/timing/$(1)_$${mode}_$${corner}_$$report.rpt || exit 1; \
	done; done; done
	cp $(2)/ir/VDD.voltage.csv $(2)/ir/VSS.voltage.csv $(2)/ir/VDD.log $(2)/ir/VSS.log $(HANDOFF)/$(1)/ir/
	cp $(2)/report.json $(HANDOFF)/$(1)/$(1)_signoff_report.json
	cp $(3) $(HANDOFF)/$(1)/$(1)_pin_order.txt
endef

slice-handoff:
	mkdir -p $(HANDOFF)/filter_slice
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
		$(SLICE_BUILD)/abstract/filter_slice.lef $(SLICE_BUILD)/abstract/filter_slice_*.lib \
		$(HANDOFF)/filter_slice/
	$(call handoff_reports,filter_slice,build/signoff/$(basename $(notdir $(SLICE_SIGNOFF_CONFIG))),$(SLICE_BUILD)/reports/asap7/filter_slice/base/pin_order.txt)
	for mode in func shift; do \
		$(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_mode_sdc.tcl CORNERS=slow \
			MODE_SDC=constraints/filter_slice/$$mode.sdc HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice_$$mode.sdc \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done

include flow/filter_slice/flow.mk
include flow/snoop_filter/flow.mk
include flow/snoop_filter/eco.mk
include flow/snoop_filter/views.mk
include flow/checks.mk
include flow/gate.mk
include flow/pins.mk
include model/murphi/model.mk

clean:
	rm -rf build/*
