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
# The ECO's checks run on its own variant of the flow.
FLOW_VARIANT ?= base
BASE_RESULTS := $(BUILD)/results/asap7/rxl_top/base
RESULTS      := $(BUILD)/results/asap7/rxl_top/$(FLOW_VARIANT)

LAYOUT = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
         OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(NETLIST) FLOW_VARIANT=$(FLOW_VARIANT) \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

# The floorplan and placement hooks and the flow settings clear every stage
# when their content changes.
PLACE_INPUTS := $(addprefix $(ROOT)/flow/,config.mk floorplan.tcl macro_place.tcl pdn.tcl pins.tcl \
                rxl_top.pins scan_swap.tcl scan_stitch.tcl spare_cells.tcl)

# A stage's stamp follows a checksum of its inputs, which is rewritten only
# when their content changes, so a checkout that only touches dates redoes
# nothing.
.PHONY: force
$(BUILD)/stamps/%.sum: force
	mkdir -p $(@D)
	sha256sum $(sort $($(call stage_inputs,$*))) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

stage_inputs = $(shell echo $(1) | tr a-z A-Z)_INPUTS

$(BUILD)/stamps/place: $(BUILD)/stamps/place.sum
	mkdir -p $(@D)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

.PHONY: layout-floorplan layout-place layout-defs
layout-floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(BUILD)/stamps/place
	$(LAYOUT) floorplan

layout-place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(BUILD)/stamps/place
	$(LAYOUT) place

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
# wiring and pins, which would hide the cells.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)

.PHONY: layout-picture
layout-picture: $(BUILD)/placed.png

# The supply pins are the M9 straps, which would hide the rest as well.
PICTURE_FILTER := awk '/^SPECIALNETS/,/^END SPECIALNETS/ { next } \
                  /^    - (VDD|VSS) \+ NET/ { skip = 1; next } \
                  skip && (/^    - / || /^END PINS/) { skip = 0 } !skip'

$(BUILD)/placed.png: $(BUILD)/def/3_5_place_dp.def
	$(PICTURE_FILTER) $< > $(BUILD)/def/picture.def
	printf 'read_lef %s\n' $(PICTURE_LEFS) > $(BUILD)/def/picture.tcl
	printf 'read_def %s\nsave_image -resolution 0.15 %s\n' $(BUILD)/def/picture.def $@ >> $(BUILD)/def/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(BUILD)/def/picture.tcl > $(BUILD)/def/picture.log 2>&1

# ------------------------------------------------------------------------------
# Slack at placement
# ------------------------------------------------------------------------------
.PHONY: layout-timing
layout-timing: $(BUILD)/reports/timing_place.txt

$(BUILD)/reports/timing_place.txt: $(RESULTS)/3_place.odb $(ROOT)/flow/report_timing.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$< TIMING_SDC=$(FUNC_SDC) \
	  $(LAYOUT_TOOL) -exit $(ROOT)/flow/report_timing.tcl > $@.new 2>&1
	mv $@.new $@
	grep -E '^(wns|tns|worst slack)' $@

# ------------------------------------------------------------------------------
# Clock tree to final views
# ------------------------------------------------------------------------------
# The tree builder trades skew for slack unless -max_skew bounds it; 60 ps
# leaves 20 of the 80 ps limit to routing. SLVT buffers and clusters of 30
# sinks keep lclk insertion near 300 ps at SS.
CTS_OPTIONS := -max_skew 60 -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
               -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The router's hold repair also pads ends that meet the margin narrowly unless
# told to keep nothing in hand there; r11 carried about 730 such buffers.
export HOLD_REPAIR_ARGS := -hold_missed_only

LATE_LAYOUT = $(LAYOUT) CTS_ARGS='$(CTS_OPTIONS)'

# A stage is redone, with all after it, when one of its own inputs changes: its
# stamp is rebuilt and clears the stage's results. The layout's own make then
# redoes what is missing.
STAMPS := $(BUILD)/stamps

SHIFT_SDC    := $(ROOT)/constraints/rxl_top_shift.sdc
CTS_INPUTS   := $(addprefix $(ROOT)/flow/,config.mk wire_rc.tcl cts_pre.tcl cts.tcl clock_tree.tcl modes.tcl \
                sclk_balance.tcl capture_clock.tcl) \
                $(SHIFT_SDC) $(STAMPS)/cts_options
GRT_INPUTS   := $(addprefix $(ROOT)/flow/,global_route.tcl global_route_check.tcl modes.tcl) $(SHIFT_SDC)
ECO_INPUTS   := $(addprefix $(ROOT)/flow/,eco.tcl modes.tcl) $(SHIFT_SDC)
FINAL_INPUTS := $(addprefix $(ROOT)/flow/,final_report.tcl final_check.tcl)

$(STAMPS)/cts_options: force
	mkdir -p $(@D)
	echo '$(CTS_OPTIONS) $(HOLD_REPAIR_ARGS)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/cts.sum: $(STAMPS)/cts_options

$(STAMPS)/cts: $(STAMPS)/cts.sum
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(STAMPS)/grt: $(STAMPS)/grt.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

$(STAMPS)/eco: $(STAMPS)/eco.sum
	rm -f $(RESULTS)/5_route.* $(RESULTS)/6_*
	touch $@

$(STAMPS)/final: $(STAMPS)/final.sum
	rm -f $(RESULTS)/6_*
	touch $@

.PHONY: layout-cts layout-grt layout-route layout-eco layout-final layout-gds layout-views

layout-cts: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/place $(STAMPS)/cts
	$(LATE_LAYOUT) cts

# Global route, then the judgement: no global route of the stage may end over
# the adjusted capacity (GRT-9010), and the hook writes 'route' into the
# verdict only with setup within ROUTE_SETUP_LIMIT.
VERDICT := $(BUILD)/reports/asap7/rxl_top/base/5_1_grt_verdict.rpt
GRT_LOG := $(BUILD)/logs/asap7/rxl_top/base/5_1_grt.log

layout-grt: layout-cts $(STAMPS)/grt
	$(LATE_LAYOUT) grt
	test -s $(GRT_LOG)
	! grep 'GRT-9010' $(GRT_LOG)
	grep -qx route $(VERDICT) || { cat $(VERDICT); exit 1; }

layout-route: layout-grt
	$(LATE_LAYOUT) $(RESULTS)/5_3_fillcell.odb

# ECO on the routed database; its result stands in for the flow's 5_route.odb,
# which the final stage reads.
layout-eco: layout-route $(STAMPS)/eco
	test $(RESULTS)/5_route.odb -nt $(RESULTS)/5_3_fillcell.odb || { \
	  rm -f $(RESULTS)/5_route.odb; \
	  $(LATE_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	  test -f $(RESULTS)/5_route.odb; }

layout-final: layout-eco $(STAMPS)/final
	$(LATE_LAYOUT) $(BUILD)/logs/asap7/rxl_top/base/6_report.log

layout-gds: layout-final
	$(LATE_LAYOUT) gds

# Views for the sign-off command
VIEWS := $(ROOT)/build/rxl_top

layout-views: layout-gds late-defs $(BUILD)/routed.png
	mkdir -p $(VIEWS)
	cp $(NETLIST) $(VIEWS)/synth.v
	cp $(RESULTS)/6_final.def $(VIEWS)/final.def
	cp $(RESULTS)/6_final.gds $(VIEWS)/final.gds

# DEF of each later stage
LATE_STAGES := 4_1_cts 5_1_grt 5_2_route 5_route

.PHONY: late-defs
late-defs: $(LATE_STAGES:%=$(BUILD)/def/%.def)

# Routed picture, drawn as the placed one is
$(BUILD)/routed.png: $(RESULTS)/6_final.def
	mkdir -p $(BUILD)/def
	$(PICTURE_FILTER) $< > $(BUILD)/def/routed_picture.def
	printf 'read_lef %s\n' $(PICTURE_LEFS) > $(BUILD)/def/routed_picture.tcl
	printf 'read_def %s\nsave_image -resolution 0.15 %s\n' $(BUILD)/def/routed_picture.def $@ >> $(BUILD)/def/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(BUILD)/def/routed_picture.tcl > $(BUILD)/def/routed_picture.log 2>&1

# ------------------------------------------------------------------------------
# Placed database: legality, macros and supplies
# ------------------------------------------------------------------------------
.PHONY: layout-check
layout-check: $(RESULTS)/3_place.odb $(ROOT)/flow/check_placed.tcl
	mkdir -p $(BUILD)/reports
	CHECK_DB=$< $(LAYOUT_TOOL) -exit $(ROOT)/flow/check_placed.tcl 2>&1 | tee $(BUILD)/reports/check_placed.txt

# ------------------------------------------------------------------------------
# Hold buffers by the end they serve
# ------------------------------------------------------------------------------
# Runs in the layout's own setting, on the final database unless HOLD_DB names
# another routed one.
HOLD_DB     ?= $(RESULTS)/6_final.odb
HOLD_REPORT ?= $(BUILD)/reports/hold_buffers.txt

# Release 1.1 bound on the hold buffers of the final layout
HOLD_BUFFERS_MAX ?= 1500

.PHONY: hold-buffers
hold-buffers:
	mkdir -p $(dir $(HOLD_REPORT))
	rm -f $(HOLD_REPORT)
	HOLD_DB_FILE=$(abspath $(HOLD_DB)) HOLD_REPORT_FILE=$(abspath $(HOLD_REPORT)) \
	  $(LATE_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers
	test -s $(HOLD_REPORT)
	cat $(HOLD_REPORT)
	$(MAKE) --no-print-directory hold-buffer-bound

# The count of the report against the bound; the bad run must fail at a bound of 0
.PHONY: hold-buffer-bound hold-buffer-bound-bad
hold-buffer-bound:
	count=$$(sed -n 's/^\([0-9][0-9]*\) hold buffers in .*/\1/p' $(HOLD_REPORT)); \
	  test -n "$$count" || { echo "FAIL  no hold buffer count in $(HOLD_REPORT)"; exit 1; }; \
	  test $$count -le $(HOLD_BUFFERS_MAX) || { echo "FAIL  $$count hold buffers, over $(HOLD_BUFFERS_MAX)"; exit 1; }; \
	  echo "PASS  $$count hold buffers, at most $(HOLD_BUFFERS_MAX)"

hold-buffer-bound-bad:
	! $(MAKE) --no-print-directory hold-buffer-bound HOLD_BUFFERS_MAX=0 > $(HOLD_REPORT).bad 2>&1
	grep -q '^FAIL  [0-9]* hold buffers, over 0' $(HOLD_REPORT).bad
