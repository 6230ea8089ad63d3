# ==============================================================================
# config.mk    flow settings of rxl_top on asap7
# ==============================================================================

export DESIGN_NAME     = rxl_top
export DESIGN_NICKNAME = rxl_top
export PLATFORM        = asap7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The flow starts from the synthesised netlist; the RTL list, in the compile
# order of design.json, only feeds its dependencies.
export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; \
                       print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))"))
export SDC_FILE      = $(FLOW_ROOT)/constraints/rxl_top_func.sdc

# The tree and repair steps read the SDC again after the tree is built, when
# SDC_FILE is no longer set.
export RXL_SDC_FILE  = $(SDC_FILE)

# Shift mode is timed beside func from the tree on, so that its hold misses
# are repaired too.
export RXL_SHIFT_SDC_FILE = $(FLOW_ROOT)/constraints/rxl_top_shift.sdc

# All three flavours stay free for sizing (synthesis holds SLVT under 25% of the
# cells). LVT comes first because the platform takes taps, fill, ties and the
# hold buffer from the first flavour.
export ASAP7_USE_VT  = LVT RVT SLVT

# Steps that read a single corner read the slow one, where the targets lie.
export CORNER        = WC

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Repair sees setup at SS and hold at FF together. The SRAMs have one typical
# view, used at both corners under the SDC's 10% derate.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so this one overrides it.
# DFFHQx4 and DFFLQx4 have no scan twin; the rest is the platform's list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Sized at the frozen RTL (QUEUES = 8): 10,357 um2 of cells and 15,098 um2 of
# SRAMs (LEF areas) over 0.52 ask for 48,952 um2, taken as a 2:1 core with the
# south edge long, 312.660 x 156.330 um (5790 sites by 579 rows, 52.1%).
# The core sits 1.08 um inside the die, on the site and row grid.
export DIE_AREA  = 0 0 314.820 158.490
export CORE_AREA = 1.080 1.080 313.740 157.410

# The outline check stands in the footprint hook, which also tells the flow
# that the pins are placed by the pin order rather than by the pin placer.
export FOOTPRINT_TCL       = $(FLOW_ROOT)/flow/floorplan.tcl
export FLOOR_UTILIZATION   = 52
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl

# Synchroniser stages stay plain flops: a scan mux in front of a first stage
# would feed it from the chain as well as from the other domain. Every
# rxl_sync instance is named u_sync_*; the reset synchronisers have
# asynchronous clears and have no scan twin anyway.
export SCAN_PLAIN_FLOPS    = *u_sync_*

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macro_place.tcl

# Channels face the SRAM pin edges: 14 um where two 256x128 edges meet, 12 um
# where a 256x32 column shares the channel, 10 um for the lone edge at the east
# end. Back to back edges keep 2 um.
export SRAM_CHANNELS       = 14 12 10
export SRAM_HALO           = 2

# Stacked macros keep a gap of 20 M4 tracks. Abutted, the router left M4
# spacing markers where the lower macro's top pin meets the upper one's edge.
export SRAM_STACK_GAP      = 0.96

# Cells are kept out of each channel mouth to this depth below the row by a
# soft blockage. Filled, the Rsp mouth ran one track over the adjusted
# capacity at global route.
export CHANNEL_MOUTH_DEPTH = 8

# Rows stop 2 um short of every SRAM edge, the halo of the plan.
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl

# Pins follow the grid: with M4 pins already on the west edge the grid
# generator cannot join the rails beside them to the M5 straps.
export POST_PDN_TCL        = $(FLOW_ROOT)/flow/pins.tcl
export PIN_ORDER_FILE      = $(FLOW_ROOT)/flow/rxl_top.pins

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups are placed and locked once the grid, taps and pins exist, ahead of
# the first global placement. Pins are placed by then, so the flow skips its
# global placement without I/O, and its hook is the earliest point.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/spare_cells.tcl
export SPARE_PREFIX    = spare_

# Master, count and the input level of least leakage, per group
export SPARE_GROUP     = INVx1_ASAP7_75t_R    3 high \
                         NAND2x1_ASAP7_75t_R  1 low  \
                         NOR2x1_ASAP7_75t_R   2 high \
                         OR3x1_ASAP7_75t_R    1 high \
                         AOI21x1_ASAP7_75t_R  1 high \
                         OAI21x1_ASAP7_75t_R  1 low  \
                         AO32x1_ASAP7_75t_R   1 high \
                         XOR2x1_ASAP7_75t_R   1 high \
                         DFFHQNx1_ASAP7_75t_R 1 high
export SPARE_TIE_CELLS = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L

# Manhattan distance (um) from any standard cell to the nearest group
export SPARE_REACH     = 14.5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# After the scan swap the cells fill about half of the free rows; 0.60 leaves
# room for repair buffers without pushing logic into the channel mouths.
export PLACE_DENSITY       = 0.60

# Chains are stitched by location once the first global placement is known.
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS         = 16

# Port buffering skips ports that are tied or under case analysis, so scan_out
# and the clock inputs get their buffers from the hooks.
export SCAN_OUT_BUFFER     = BUFx4_ASAP7_75t_R
export CLOCK_PORT_BUFFER   = BUFx8_ASAP7_75t_SL

# Inputs whose port buffer repair took out get a new one in the ECO, as do
# inputs with a load farther than PORT_BUFFER_REACH (um) from the pin.
export PORT_BUFFER         = BUFx4_ASAP7_75t_SL
export PORT_BUFFER_REACH   = 10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, which overstated insertion by about a third.
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/wire_rc.tcl

# The lclk mux moves to its pin and the SRAM clock pins leave the tree before
# it is built.
export PRE_CTS_TCL         = $(FLOW_ROOT)/flow/cts_pre.tcl

# Port budgets count from the mean clock arrival, which exists only after the
# tree: the repair after the tree runs in the hook, behind a fresh SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_ROOT)/flow/cts.tcl

# Each SRAM clock pin is hung on its class tree this many ps ahead of the
# region's earliest register, through a buffer of its own.
export SRAM_CLOCK_EARLY    = 20
export SRAM_CLOCK_BUFFER   = BUFx16f_ASAP7_75t_SL
# Weaker buffers for an SRAM whose best tap still brings its pin more than
# 5 ps ahead of the aim; an Rsp payload SRAM came 14.5 ps early at the tree
# and 33 ps ahead of its region at sign-off, which broke the skew limit.
export SRAM_CLOCK_SLOW_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# On the routed database an SRAM clock pin may stand at most this many ps
# ahead of the latest lclk pin, 10 ps inside the 80 ps skew limit; the Rsp
# payload SRAM came out 82.8 ps ahead at SS in r20d.
export SRAM_CLOCK_SKEW     = 70

# Input capture registers hang on buffers of their own, this many ps ahead of
# their clock's mean register arrival at SS. The sign-off allows port registers
# 55.5 ps either side of the mean on lclk. Registers up to CAPTURE_DEPTH cells
# behind an input count.
export INPUT_CLOCK_EARLY   = 35
export CAPTURE_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export CAPTURE_DEPTH       = 4

# sclk runs from the west edge to both clock muxes through two buffers.
export SCAN_CLOCK_BUFFER   = BUFx8_ASAP7_75t_SL

# In shift the hclk tree is delayed to the lclk one by a chain of these ahead
# of the hclk mux's sclk inputs.
export SCLK_DELAY_BUFFER   = BUFx2_ASAP7_75t_R

# The clock mux's select comes from a port, and the stock stage reports time
# paths through it without end. Each hook writes its own slack report instead.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Repair margins (ps)
# ------------------------------------------------------------------------------
# Sign-off extracts parasitics afresh. On r09's final layout its hold slack at
# FF was up to 6.4 ps below the flow's on the same end (median 0.4 ps), so
# every hold end keeps 7 ps over sign-off's requirement. The flow's modes add
# it to the clocks' hold uncertainty (flow/modes.tcl).
export FLOW_HOLD_MARGIN    = 7

# The repair's own hold margin stays just under 0. From 0 up, hold repair also
# pads ends that already meet the margin, which added 2,859 buffers to r09's
# ECO, where no end missed.
export HOLD_SLACK_MARGIN   = -0.01

# Extra hold margin on the SRAM inputs, on top of the one above. Sign-off
# times them on the same typical views and derates as the flow, and r09's
# 15 ps left every SRAM input 31.5 ps or more at FF.
export SRAM_HOLD_MARGIN    = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M1 holds the cell pins and M8/M9 the power mesh; signals use M2 to M7.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Layer adjustments, and the judgement before detailed routing: a global route
# with overflow stops the flow, and so does a setup miss beyond this (ps) after
# the repair on global routes.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route_check.tcl
export ROUTE_SETUP_LIMIT     = 25

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report; the hook sets them first and reports slack and the tree.
export PRE_FINAL_REPORT_TCL  = $(FLOW_ROOT)/flow/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_check.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# Thread count and placement seed are pinned so that reruns repeat and stay
# within the machine share.
export NUM_CORES           = 8
export OR_SEED             = 1
