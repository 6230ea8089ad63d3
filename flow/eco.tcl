# ==============================================================================
# eco.tcl    timing ECO on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
load_timing_modes

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# ------------------------------------------------------------------------------
# Slack on extracted wires
# ------------------------------------------------------------------------------
extract_routed 5_4_eco_before
report_stage_slack 5_4_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# An SRAM clock pin hung ahead of its region at the tree step can come out
# further ahead on extracted wires, where it sets the lclk skew. A pin more
# than SRAM_CLOCK_SKEW ps ahead of the latest lclk pin takes the strongest of
# the weaker buffers that brings it within, or the weakest of them. The hold
# repair below then sees the later edge at the SRAM inputs.
set lclk_pins {}
lassign [clock_tree_from [[$block findBTerm lclk] getNet]] nets sinks srams
lappend lclk_pins {*}$srams
foreach sink $sinks {
  set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
  if {[string match ICG* [[[$block findInst $inst_name] getMaster] getName]]} {
    lassign [clock_tree_below $inst_name] nets below below_srams
    lappend lclk_pins {*}$below {*}$below_srams
  } else {
    lappend lclk_pins $sink
  }
}
lassign [arrival_range $lclk_pins] earliest latest
set floor [expr {$latest - $::env(SRAM_CLOCK_SKEW)}]
puts [format "ECO: lclk pins %.1f to %.1f ps, SRAM clock pins held from %.1f ps" $earliest $latest $floor]

foreach inst [$block getInsts] {
  if {![string match sram_clock* [$inst getName]]} continue
  set sram_pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      set sram_pin "[[$iterm getInst] getName]/clk"
    }
  }
  if {$sram_pin eq ""} {
    error "[$inst getName] drives no SRAM clock pin"
  }
  set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
  if {$arrival >= $floor} continue

  set master_name [[$inst getMaster] getName]
  set chosen      $master_name
  set chosen_at   $arrival
  foreach slower $::env(SRAM_CLOCK_SLOW_BUFFERS) {
    $inst swapMaster [[ord::get_db] findMaster $slower]
    set slower_at [get_property [get_pins $sram_pin] arrival_max_rise]
    if {$slower_at > $latest} break
    set chosen    $slower
    set chosen_at $slower_at
    if {$slower_at >= $floor} break
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "ECO: %s at %.1f ps with %s, %.1f ps with %s" $sram_pin $arrival $master_name $chosen_at $chosen]
}

# Both modes hold scan_en constant, so no repair so far has seen the slew of
# its buffer tree, which sign-off checks all the same. It is left free for the
# design-rule repair on extracted wires.
global_route -start_incremental

# Setup repair can take an input's port buffer out where the port feeds a
# critical cone (lrx_valid into the ingress clock want), and sign-off wants a
# buffer between every port and its logic. Such a port gets a new buffer at
# its pin, which the later repairs keep.
#
# An input whose loads lie far from its pin gets one as well. The timing model
# lumps the pin's wire into a pin capacitance and times the wire from an ideal
# ramp, which read hold 6.2 ps optimistic on a scan input whose first hold
# buffer stood 100 um away. With a buffer at the pin the wire is inside the
# block's arcs.
set reach [expr {$::env(PORT_BUFFER_REACH) * 1000}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set masters {}
  foreach iterm [$net getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  if {$::env(CLOCK_PORT_BUFFER) in $masters} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - [$box xMin]) + abs($load_y - [$box yMin]) > $reach} {
      set bare 1
    }
  }
  if {!$bare} continue
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {([$box yMin] + 1000) / 1000.0}]] \
                -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  puts "ECO: port buffer [get_full_name $buffer] on [$bterm getName]"
}

unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement

# Nets of every new, resized or moved cell lose their wires and are routed
# again; the rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------------------
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
clear_hold_margins
orfs_write_db  $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_routed 5_4_eco
report_stage_slack 5_4_eco
report_clock_tree $::env(REPORTS_DIR)/5_4_clock_tree.rpt

# The final stage reads the ECO's result as the routed database.
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
