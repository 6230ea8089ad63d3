# ==============================================================================
# metal_eco_load.tcl    spliced DEF back into a routed database
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_5_eco_routed.def

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
set list_file [open $::env(RESULTS_DIR)/5_5_eco_nets.txt]
set names {}
foreach line [split [read $list_file] "\n"] {
  if {[llength $line] == 2 && [lindex $line 1] ne "open"} {
    lappend names [lindex $line 0]
  }
}
close $list_file

set layers {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "changed net $name is missing or has no wire"
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set used {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr used [[$shape getTechVia] getName]
    } else {
      dict incr used [[$shape getTechLayer] getName]
    }
  }
  puts "ECO load: $name [llength [$net getITerms]] pins, [format %.2f [expr {[[$net getWire] getLength] / 1000.0}]] um, shapes $used"
}

source $::env(ECO_HOOKS)
set faults [eco_wiring_faults]
puts "ECO load: $faults wiring faults"
if {$faults != 0} {
  error "the spliced wiring has $faults faults"
}

write_db $::env(RESULTS_DIR)/5_route.odb
