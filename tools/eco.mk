# ==============================================================================
# eco.mk    metal-only ECO: patched RTL synthesis and layout stage
# ==============================================================================
# Include from the top Makefile after tools.mk, whose LATE_LAYOUT, RESULTS and
# SYNTH_TOOL it uses. The ECO's sources come from make eco-src.

ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/asap7/rxl_top/$(ECO_VARIANT)
ECO_NETLIST := $(ROOT)/build/eco/synth/rxl_top.v
ECO_PATCH   := $(ROOT)/build/eco/patch.tcl
ECO_VIEWS   := $(ROOT)/build/rxl_top_eco
ECO_SDC     := $(ROOT)/build/eco/src/constraints/rxl_top_func.sdc
ECO_RTL      = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/eco/design.json'))['files']))"))

# Routing of the changed nets: the layers of new wires, and the top layer of
# wires that a net keeps when it only gains a branch
ECO_NET_LAYERS     := M2-M4
ECO_ROUTING_LAYERS := M2-M6

ECO_LAYOUT   = ECO_HOOKS=$(ROOT)/tools/eco_hooks.tcl $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
               eco-flow-step

.PHONY: eco-synth eco-layout eco-final eco-flow-step

# One step of the flow on the ECO's variant
eco-flow-step:
	$(LATE_LAYOUT) $(STEP)

# The patched RTL through the release's own synthesis script and the ECO's
# constraints
eco-synth:
	mkdir -p $(dir $(ECO_NETLIST))
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl $(ECO_NETLIST).new $(ECO_SDC) \
	  $(dir $(ECO_NETLIST)) $(ECO_RTL) 2>&1 | tee $(dir $(ECO_NETLIST))/synth.log
	mv $(ECO_NETLIST).new $(ECO_NETLIST)

# The base's routed database takes the patch on its spare cells; the changed
# nets are routed with every other wire held, spliced into the patched DEF and
# read back. The final stage and the GDS then run on the ECO's variant.
eco-layout:
	test -s $(BASE_RESULTS)/5_route.odb
	test -s $(ECO_PATCH)
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/rxl_top/$(ECO_VARIANT) $(BUILD)/reports/asap7/rxl_top/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_start.odb
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	ECO_PATCH_TCL=$(ECO_PATCH) $(ECO_LAYOUT) \
	  STEP='run RUN_SCRIPT=$(ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_5_metal_eco'
	ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) $(ECO_LAYOUT) \
	  STEP='run RUN_SCRIPT=$(ROOT)/flow/metal_eco_route.tcl RUN_LOG_NAME_STEM=5_5_metal_eco_route'
	$(PYTHON) $(ROOT)/scripts/def_splice.py $(ECO_RESULTS)/5_5_eco_patched.def $(ECO_RESULTS)/5_5_eco_scratch.def \
	  $(ECO_RESULTS)/5_5_eco_nets.txt $(ECO_RESULTS)/5_5_eco_routed.def
	$(ECO_LAYOUT) STEP='run RUN_SCRIPT=$(ROOT)/flow/metal_eco_load.tcl RUN_LOG_NAME_STEM=5_5_metal_eco_load'
	cp $(ECO_RESULTS)/5_5_eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	test -s $(ECO_RESULTS)/5_route.odb

eco-final:
	$(ECO_LAYOUT) STEP='do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report'
	$(ECO_LAYOUT) STEP=do-gds
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_NETLIST) $(ECO_VIEWS)/synth.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/final.gds
	cp $(ECO_RESULTS)/5_5_eco_spares.txt $(ECO_VIEWS)/spares_used.txt
