# ==============================================================================
# cts.tcl    SRAM and scan clocks, then repair behind the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] sclk_balance.tcl]
source [file join [file dirname [info script]] capture_clock.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins on their class trees
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, fed from the net of its class tree whose
# arrival brings the pin in SRAM_CLOCK_EARLY ps ahead of the region's earliest
# register. The early edge buys hold on the SRAM inputs. The buffer stands at
# the tap's load nearest the SRAM and drives the long wire itself, so that the
# tap's other registers keep their arrival.
set early    $::env(SRAM_CLOCK_EARLY)
set sram_buf $::env(SRAM_CLOCK_BUFFER)
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_of {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
# Tree nets and load places that should bring the SRAM pin nearest the aim,
# counting 45 ps for the buffer and 0.2 ps a micron for its wire; a far tap
# costs 0.05 ps a micron more. The best few, one place a net, come back.
proc sram_taps {nets x y aim count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scored {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [late_arrival [pin_of [$driver getInst] [[$driver getMTerm] getName]]]
    set best ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      set reach    [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
      set expected [expr {$arrival + 45.0 + 0.2 * $reach}]
      set cost     [expr {abs($expected - $aim) + 0.05 * $reach}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $load_x $load_y]
      }
    }
    if {$best ne ""} {
      lappend scored $best
    }
  }
  return [lrange [lsort -real -index 0 $scored] 0 [expr {$count - 1}]]
}

# Region arrivals are taken once, before any SRAM is hung.
foreach entry $::sram_clock_gates {
  set gate_name [lindex $entry 1]
  if {![info exists region_late($gate_name)]} {
    lassign [clock_tree_below $gate_name] nets sinks srams
    lassign [arrival_range $sinks] region_early($gate_name) region_late($gate_name)
  }
}

# The estimate above only ranks the taps: the best ten are tried on the
# timer, with the buffer at the tap and halfway to the SRAM, and the one kept
# brings the pin nearest the aim without making the region's last register
# later.
foreach entry $::sram_clock_gates {
  lassign $entry sram_name gate_name
  set sram [$block findInst $sram_name]
  lassign [clock_tree_below $gate_name] nets sinks srams
  set aim [expr {$region_early($gate_name) - $early}]

  set box   [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set taps  [sram_taps $nets $pin_x $pin_y $aim 10]

  lassign [lindex $taps 0] cost tap load_x load_y
  [$sram findITerm clk] connect $tap
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $sram_buf \
                -load_pins [pin_of $sram clk] -location [list [expr {$load_x / double($dbu)}] \
                [expr {$load_y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock]]]
  set input [$buffer findITerm A]

  set best ""
  foreach candidate $taps {
    lassign $candidate cost tap load_x load_y
    $input disconnect
    $input connect $tap
    foreach share {0.0 0.5} {
      set buffer_x [expr {round($load_x + $share * ($pin_x - $load_x))}]
      set buffer_y [expr {round($load_y + $share * ($pin_y - $load_y))}]
      $buffer setLocation $buffer_x $buffer_y
      estimate_parasitics -placement
      set arrival [late_arrival [pin_of $sram clk]]
      set late    [lindex [arrival_range $sinks] 1]
      set score   [expr {abs($arrival - $aim) + 2 * max(0, $late - $region_late($gate_name))}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $tap $buffer_x $buffer_y $arrival]
      }
    }
  }
  lassign $best score tap buffer_x buffer_y arrival
  $input disconnect
  $input connect $tap
  $buffer setLocation $buffer_x $buffer_y
  estimate_parasitics -placement

  # A pin still well ahead of the aim loses skew for nothing, so weaker
  # buffers are tried at the chosen place and the nearest to the aim is kept.
  set master_name $sram_buf
  if {$arrival < $aim - 5} {
    foreach slower $::env(SRAM_CLOCK_SLOW_BUFFERS) {
      $buffer swapMaster [[ord::get_db] findMaster $slower]
      estimate_parasitics -placement
      set slower_arrival [late_arrival [pin_of $sram clk]]
      if {abs($slower_arrival - $aim) < abs($arrival - $aim)} {
        set arrival     $slower_arrival
        set master_name $slower
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
  }
  puts [format "%s on %s with %s, %.1f ps against an aim of %.1f ps" $sram_name [$tap getName] \
          $master_name $arrival $aim]
}
detailed_placement

# ------------------------------------------------------------------------------
# Input capture registers
# ------------------------------------------------------------------------------
set capture_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in {lclk hclk sclk lrst_n hresetn test_mode scan_en}} continue
  lappend capture_ports [$bterm getName]
}
clock_capture_registers $capture_ports
detailed_placement

# ------------------------------------------------------------------------------
# sclk
# ------------------------------------------------------------------------------
# sclk is held low in func mode, so the tree builder leaves its net alone. It
# runs from the west edge to both clock muxes, so it gets a buffer at the pin
# and one beside the lclk mux.
set sclk_net [[$block findBTerm sclk] getNet]
# The lclk mux sits behind the port buffer and any root buffer of the tree.
set lclk_cells {}
set nets [list [[$block findBTerm lclk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lappend lclk_cells [$inst getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set far_pins {}
foreach iterm [$sclk_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $lclk_cells} {
    lappend far_pins [pin_of $inst [[$iterm getMTerm] getName]]
    lassign [$inst getLocation] mux_x mux_y
  }
}
if {[llength $far_pins] == 0} {
  error "sclk does not reach the lclk mux"
}
insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins $far_pins \
  -location [list [expr {$mux_x / 1000.0}] [expr {($mux_y + 1000) / 1000.0}]] \
  -buffer_name sclk_mux -net_name sclk_mux
set sclk_box [[$block findBTerm sclk] getBBox]
insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -net [get_nets [$sclk_net getName]] \
  -location [list [expr {([$sclk_box xMax] + 2000) / 1000.0}] [expr {[$sclk_box yMin] / 1000.0}]] \
  -buffer_name sclk_pin -net_name sclk_pin
detailed_placement

# ------------------------------------------------------------------------------
# Clock port buffers kept
# ------------------------------------------------------------------------------
foreach port {lclk hclk} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match ${port}_port* [[[lindex $loads 0] getInst] getName]]} {
    error "$port no longer meets its port buffer alone"
  }
}

# ------------------------------------------------------------------------------
# Constraints again
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which the SDC
# can only find once the tree is built, so both modes are read again here.
load_timing_modes
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# hclk tree delayed in shift
# ------------------------------------------------------------------------------
balance_sclk $::env(SCLK_DELAY_BUFFER) 24
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
report_stage_slack 4_cts_before_repair
# Setup is repaired first and hold afterwards, on the sized design. Replayed on
# r10a's tree with its hold buffers taken out, hold repair alone needed 3,875
# buffers where the joint repair had put in 6,407.
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage_slack 4_cts
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt
