.PHONY: top-eco top-eco-run

# ECO
# Closure on the routed database (flow/snoop_filter/eco.tcl): slew, setup and hold repair on
# sign-off's extraction of the routed top, then routing again from the repaired placement. Sign-off
# extracts the routed top first (signoff run --only parasitics). Its results form the variant
# "eco", which the final report and the GDS merge then finish. top-eco-run starts from the routed
# top in TOP_ECO_SOURCE without rebuilding it, and runs again whenever the content of its scripts,
# the routed top, its parasitics or the partition's abstract changes.
TOP_ECO_CORES ?= 14
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/snoop_filter/eco
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_ECO_PARASITICS = $(TOP_BUILD)/eco_parasitics
TOP_ECO_INPUTS = flow/snoop_filter/eco.tcl flow/snoop_filter/eco_abstract.tcl flow/snoop_filter/eco.mk \
	flow/snoop_filter/global_route.tcl flow/snoop_filter/global_route_end.tcl flow/snoop_filter/size_for_slew.tcl \
	$(TOP_ECO_SOURCE)/6_final.odb $(TOP_SLICE_ABSTRACT)/filter_slice.lef \
	$(TOP_SLICE_ABSTRACT)/filter_slice_slow.lib $(TOP_SLICE_ABSTRACT)/filter_slice_fast.lib $(TOP_SLICE_GDS)

# A variant on the routed top keeps its results while the content of its inputs is unchanged
# (the sum in its results folder); otherwise its folders are cleared and it runs again.
# $(call variant_guard,VARIANT,INPUTS) opens the recipe and defines sum for its last line.
variant_guard = sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ -f $(TOP_BUILD)/results/asap7/snoop_filter/$(1)/6_final.gds ] \
		&& [ "$$(cat $(TOP_BUILD)/results/asap7/snoop_filter/$(1)/$(1).sha1 2>/dev/null)" = "$$sum" ]; then \
		echo "top-$(1): results current"; exit 0; \
	fi; \
	rm -rf $(foreach folder,results logs reports objects,$(TOP_BUILD)/$(folder)/asap7/snoop_filter/$(1))

top-eco: top-finish
	$(MAKE) --no-print-directory top-eco-run

top-eco-run:
	$(call variant_guard,eco,$(TOP_ECO_INPUTS)); \
	signoff run $(TOP_SIGNOFF_CONFIG) -D variant=base --only parasitics -j 4 --out $(TOP_ECO_PARASITICS); \
	test -s $(TOP_ECO_PARASITICS)/parasitics/SS.spef && test -s $(TOP_ECO_PARASITICS)/parasitics/FF.spef && \
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/snoop_filter/eco.tcl NUM_CORES=$(TOP_ECO_CORES) \
		ECO_SOURCE=$(abspath $(TOP_ECO_SOURCE)) \
		ECO_SPEF_SLOW=$(abspath $(TOP_ECO_PARASITICS))/parasitics/SS.spef \
		ECO_SPEF_FAST=$(abspath $(TOP_ECO_PARASITICS))/parasitics/FF.spef \
		PROJECT_FLOW_DIR=$(CURDIR)/flow/snoop_filter ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 \
		RUN_LOG_NAME_STEM=6_eco && \
	$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/snoop_filter/eco_abstract.tcl RUN_LOG_NAME_STEM=6_eco_abstract && \
	$(TOP_FLOW) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) do-6_report do-gds && \
	echo $$sum > $(TOP_ECO_RESULTS)/eco.sha1

# THRESHOLD SWAP
# The last slew misses on the routed top are fixed by swapping their drivers to a faster threshold
# flavour of the same layout (flow/snoop_filter/eco_swap.tcl), judged on sign-off's own extraction.
# No wire changes, so the routed top needs only its final report and a new GDS. The results form
# the variant "swap", which views, checks and sign-off read; a top with no such pin passes through
# unchanged. top-swap-run runs again whenever the content of its scripts, constraints, the routed
# top or the partition's views changes.
.PHONY: top-swap top-swap-run
TOP_SWAP_RESULTS = $(TOP_BUILD)/results/asap7/snoop_filter/swap
TOP_SWAP_PARASITICS = $(TOP_BUILD)/swap_parasitics
TOP_SWAP_INPUTS = flow/snoop_filter/eco_swap.tcl flow/snoop_filter/eco_abstract.tcl flow/snoop_filter/eco.mk \
	flow/snoop_filter/final_report.tcl constraints/snoop_filter/flow.sdc constraints/snoop_filter/func.sdc \
	$(TOP_RESULTS)/6_final.odb $(TOP_SLICE_ABSTRACT)/filter_slice.lef \
	$(TOP_SLICE_ABSTRACT)/filter_slice_slow.lib $(TOP_SLICE_ABSTRACT)/filter_slice_fast.lib $(TOP_SLICE_GDS)

top-swap: top-finish
	$(MAKE) --no-print-directory top-swap-run

top-swap-run:
	$(call variant_guard,swap,$(TOP_SWAP_INPUTS)); \
	signoff run $(TOP_SIGNOFF_CONFIG) -D variant=base -D build=$(TOP_BUILD) --only parasitics -j 4 --out $(TOP_SWAP_PARASITICS); \
	test -s $(TOP_SWAP_PARASITICS)/parasitics/SS.spef && test -s $(TOP_SWAP_PARASITICS)/parasitics/FF.spef && \
	$(TOP_FLOW) FLOW_VARIANT=swap run RUN_SCRIPT=flow/snoop_filter/eco_swap.tcl \
		ECO_SOURCE=$(abspath $(TOP_RESULTS)) \
		ECO_SPEF_SLOW=$(abspath $(TOP_SWAP_PARASITICS))/parasitics/SS.spef \
		ECO_SPEF_FAST=$(abspath $(TOP_SWAP_PARASITICS))/parasitics/FF.spef \
		ECO_SLEW_TARGET=300 ECO_SLEW_LIMIT=320 RUN_LOG_NAME_STEM=6_swap && \
	$(TOP_FLOW) FLOW_VARIANT=swap run RUN_SCRIPT=flow/snoop_filter/eco_abstract.tcl RUN_LOG_NAME_STEM=6_swap_abstract && \
	$(TOP_FLOW) FLOW_VARIANT=swap NUM_CORES=$(TOP_ROUTE_CORES) do-6_report do-gds && \
	echo $$sum > $(TOP_SWAP_RESULTS)/swap.sha1
