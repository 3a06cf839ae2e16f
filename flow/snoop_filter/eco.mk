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

top-eco: top-finish
	$(MAKE) --no-print-directory top-eco-run

top-eco-run:
	sum=$$(cat $(TOP_ECO_INPUTS) | sha1sum | cut -c1-40); \
	if [ -f $(TOP_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(TOP_ECO_RESULTS)/eco.sha1 2>/dev/null)" = "$$sum" ]; then \
		echo "top-eco: results current"; exit 0; \
	fi; \
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/asap7/snoop_filter/eco $(TOP_BUILD)/reports/asap7/snoop_filter/eco \
		$(TOP_BUILD)/objects/asap7/snoop_filter/eco; \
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
