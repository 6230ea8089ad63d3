# ==============================================================================
# tools.mk    synthesis and layout runs
# ==============================================================================
# Include from the top Makefile, or run as make -f tools/tools.mk TARGET from
# the repository root.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= $(ROOT)/build/flow

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= $(shell command -v laypnr)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# RTL in the compile order of design.json
RTL      ?= $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
FUNC_SDC ?= $(ROOT)/constraints/rxl_top_func.sdc
NETLIST  := $(BUILD)/synth/rxl_top.v

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL) $(FUNC_SDC) $(ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl $@.new $(FUNC_SDC) \
	  $(@D) $(RTL) 2>&1 | tee $(@D)/synth.log
	mv $@.new $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The flow takes the netlist as its synthesis result. make -o keeps it from
# running its own synthesis, and a new netlist clears the stages after it.
RESULTS := $(BUILD)/results/asap7/rxl_top/base

LAYOUT = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
         OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(NETLIST) \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

.PHONY: layout-floorplan layout-place layout-cts layout-defs
layout-floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) floorplan

layout-place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) place

layout-cts: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) cts

# ------------------------------------------------------------------------------
# DEF of each stage
# ------------------------------------------------------------------------------
# Other tools cannot read laypnr's databases, so each stage is also kept as DEF.
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
          3_3_place_gp 3_4_place_resized 3_5_place_dp

layout-defs: $(STAGES:%=$(BUILD)/def/%.def)

$(BUILD)/def/%.def: $(RESULTS)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(@:.def=.tcl)
	$(LAYOUT_TOOL) -exit $(@:.def=.tcl) > $(@:.def=.log) 2>&1

# ------------------------------------------------------------------------------
# Placement picture
# ------------------------------------------------------------------------------
# laypnr draws no picture, so OpenROAD draws the placed DEF, less its supply
# wiring, which would hide the cells.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)

.PHONY: layout-picture
layout-picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/def/3_5_place_dp.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(BUILD)/def/picture.def
	printf 'read_lef %s\n' $(PICTURE_LEFS) > $(BUILD)/def/picture.tcl
	printf 'read_def %s\nsave_image -resolution 0.15 %s\n' $(BUILD)/def/picture.def $@ >> $(BUILD)/def/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(BUILD)/def/picture.tcl > $(BUILD)/def/picture.log 2>&1
