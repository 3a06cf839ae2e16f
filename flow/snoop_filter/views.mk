.PHONY: top-final top-abstract top-handoff top-bumps

# FINAL LAYOUT
# The views, checks and sign-off read the routed top of TOP_FINAL_VARIANT: swap, the flow's routed
# top after its threshold swap, base, the flow's alone, or eco, from the routing ECO on it
# (flow/snoop_filter/eco.mk).
TOP_FINAL_VARIANT ?= swap
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/snoop_filter/$(TOP_FINAL_VARIANT)

top-final: $(if $(filter eco,$(TOP_FINAL_VARIANT)),top-eco,$(if $(filter swap,$(TOP_FINAL_VARIANT)),top-swap,top-finish))

# ABSTRACT
# The LEF leaves the M7 reservation open. Each corner's timing view is written in a session of
# its own, since with both corners loaded the fast view takes the slow clock-to-output.
top-abstract: top-final
	mkdir -p $(TOP_BUILD)/abstract
	for corner in slow typical fast; do \
		$(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=flow/snoop_filter/write_abstract.tcl CORNERS=$$corner \
			ABSTRACT_DIR=$(abspath $(TOP_BUILD))/abstract RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# HAND-OFF VIEWS
# The routed top's GDS, netlist, parasitics, abstract and timing views, and each mode's constraints
# written against the routed tree.
top-handoff: top-abstract
	mkdir -p $(HANDOFF)/snoop_filter
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.def $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.spef \
		$(TOP_BUILD)/abstract/snoop_filter.lef $(TOP_BUILD)/abstract/snoop_filter_*.lib \
		$(HANDOFF)/snoop_filter/
	for mode in func shift; do \
		$(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=flow/common/write_mode_sdc.tcl CORNERS=slow \
			MODE_SDC=constraints/snoop_filter/$$mode.sdc HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/snoop_filter/snoop_filter_$$mode.sdc \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	$(call handoff_reports,snoop_filter,build/signoff/$(basename $(notdir $(TOP_SIGNOFF_CONFIG))),$(TOP_BUILD)/reports/asap7/snoop_filter/base/pin_order.txt)

# BUMPS
# The sign-off configuration's power sources, written again for comparison with the committed ones.
top-bumps: top-final
	BUMP_DB=$(TOP_FINAL_RESULTS)/6_final.odb openroad -exit -no_splash scripts/bump_sources.tcl \
		| sed -n '/^# Written/,$$p' > $(TOP_BUILD)/bump_sources.toml

