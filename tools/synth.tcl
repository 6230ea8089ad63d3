# ==============================================================================
# synth.tcl    gatesyn script: rxl_top at the slow corner
# ==============================================================================
# Words: netlist, SDC, report folder, then the RTL files in compile order.

lassign $argv netlist sdc report_dir
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets the units; all three flavours are free to map.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAMs come last so that the cell libraries set the units.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}

# ------------------------------------------------------------------------------
# Cells barred
# ------------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are swapped in after
# the floorplan. The thin xp and x1p cells crowd the pins, and clock gates come
# only from the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the register
# by register checks pair them and a scan chain shifts what the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top rxl_top {*}$sources

# Each clock mux is built alone behind its own ports, so that its cell stays
# at the clock root and no logic is merged into it.
set_keep_hierarchy -ports rxl_clk_mux

read_sdc -read_dir /opt/signoff $sdc

# The regional gates are instantiated kit cells, kept as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
  error "no clock gate cells found"
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

synthesize

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
file mkdir $report_dir
report_results          > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate         > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# SLVT is held under a quarter of the cells, as the specification asks.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set summary [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)  other %d" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $slvt_share}] \
  [dict get $counts other]]
puts $summary
set channel [open $report_dir/synth_flavours.txt w]
puts $channel $summary
close $channel
if {$slvt_share >= 0.25} {
  error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is at or over 25%"
}

write_netlist -flat $netlist
