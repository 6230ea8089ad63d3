# ==============================================================================
# eco.mk    functional ECO: patched RTL synthesis and layout stage
# ==============================================================================
# Include from the top Makefile after tools.mk, whose LATE_LAYOUT, RESULTS and
# SYNTH_TOOL it uses. The ECO's sources come from make eco-src.

ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/asap7/rxl_top/$(ECO_VARIANT)
ECO_NETLIST := $(ROOT)/build/eco/synth/rxl_top.v
ECO_PATCH   := $(ROOT)/build/eco/patch.tcl
ECO_VIEWS   := $(ROOT)/build/rxl_top_eco
ECO_RTL      = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/eco/design.json'))['files']))"))

ECO_LAYOUT   = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) eco-flow-step

.PHONY: eco-synth eco-layout eco-final eco-flow-step

# One step of the flow on the ECO's variant
eco-flow-step:
	$(LATE_LAYOUT) $(STEP)

# The patched RTL through the release's own synthesis script
eco-synth:
	mkdir -p $(dir $(ECO_NETLIST))
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl $(ECO_NETLIST).new $(FUNC_SDC) \
	  $(dir $(ECO_NETLIST)) $(ECO_RTL) 2>&1 | tee $(dir $(ECO_NETLIST))/synth.log
	mv $(ECO_NETLIST).new $(ECO_NETLIST)

# The routed release 1.1 database, as the flow's routed stage left it, takes
# the patch; the final stage and the GDS then run on the ECO's variant.
eco-layout:
	test -s $(BASE_RESULTS)/5_route.odb
	test -s $(ECO_PATCH)
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/rxl_top/$(ECO_VARIANT) $(BUILD)/reports/asap7/rxl_top/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	ECO_PATCH_TCL=$(ECO_PATCH) $(ECO_LAYOUT) \
	  STEP='run RUN_SCRIPT=$(ROOT)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco'
	test -s $(ECO_RESULTS)/5_route.odb

eco-final:
	$(ECO_LAYOUT) STEP='do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report'
	$(ECO_LAYOUT) STEP=do-gds
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_NETLIST) $(ECO_VIEWS)/synth.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/final.gds
