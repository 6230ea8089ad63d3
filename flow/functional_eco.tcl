# ==============================================================================
# functional_eco.tcl    release 1.2 gates on the routed release 1.1
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
load_timing_modes

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO: [dict size $start_cells] cells in the start database"

proc is_filler {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

proc is_register_master {master_name} {
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master_name]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# New gates and moved loads
# ------------------------------------------------------------------------------
# The patch file holds the gates of the resynthesised netlist that the routed
# one lacks, and the nets whose loads they take.
set moved_pins 0
set old_nets {}

proc eco_move_loads {old_name new_name} {
  set old [get_nets $old_name]
  set loads {}
  foreach pin [get_pins -of_objects $old] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  if {[llength $loads] == 0} {
    error "net $old_name has no loads to move"
  }
  foreach pin $loads {
    disconnect_pin $old_name $pin
    connect_pin $new_name $pin
  }
  incr ::moved_pins [llength $loads]
  lappend ::old_nets $old_name
  puts "ECO: [llength $loads] loads of $old_name moved to $new_name"
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_PATCH_TCL)
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "ECO: [llength $new_cells] new cells, $moved_pins loads moved"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Gates behind the old nets that now drive nothing go, and their inputs' drivers
# are looked at in turn. Registers stay whatever they drive.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set empty_nets {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_has_loads $net]} {
    continue
  }
  lappend empty_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_register_master $master_name]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net \
            && [net_has_loads [$output getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set input_net [$input getNet]
        if {[$input_net getSigType] ni {POWER GROUND}} {
          lappend queue [$input_net getName]
        }
      }
    }
    lappend removed_cells "[$inst getName] $master_name"
    delete_instance [get_cells [$inst getName]]
  }
}

# Nets left with no pins lose their wires with them.
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed_cells] dead cells removed"
foreach line $removed_cells {
  puts "ECO:   removed $line"
}

# ------------------------------------------------------------------------------
# Placement of the new gates
# ------------------------------------------------------------------------------
# Each new gate takes the filler and decap sites nearest the middle of the
# cells it connects to. Only those fill cells go; no other start cell moves.
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] connects to no placed cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fill cells by row, sorted along it
set fill_rows {}
foreach inst [$block getInsts] {
  if {![is_filler [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] [$inst getOrient]]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

# Each fill cell taken away counts as 5 um of distance.
set fill_penalty 5000
set removed_fill {}

foreach inst $new_cells {
  lassign [connected_centre $inst] aim_x aim_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {y fills} $fill_rows {
    # runs of abutting fill cells
    set runs {}
    set run {}
    foreach fill $fills {
      lassign $fill x fill_width
      if {[llength $run] && [lindex $run end 0] + [lindex $run end 1] != $x} {
        lappend runs $run
        set run {}
      }
      lappend run $fill
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach run $runs {
      # start at a fill cell, so that as few as possible go
      set count [llength $run]
      for {set first 0} {$first < $count} {incr first} {
        set x [lindex $run $first 0]
        set covered 0
        set last $first
        while {$last < $count && $covered < $width} {
          set covered [expr {$covered + [lindex $run $last 1]}]
          incr last
        }
        if {$covered < $width} {
          break
        }
        set cost [expr {abs($x - $aim_x) + abs($y - $aim_y) + $fill_penalty * ($last - $first)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $run [lindex $run 0 3]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no fill run is wide enough for [$inst getName]"
  }
  lassign $best x y run orient
  foreach fill $run {
    lassign $fill fill_x fill_width fill_name
    if {$fill_x < $x + $width && $fill_x + $fill_width > $x} {
      lappend removed_fill "$fill_name [[[$block findInst $fill_name] getMaster] getName]"
      odb::dbInst_destroy [$block findInst $fill_name]
    }
  }
  # the row's fill list loses the cells just removed
  set kept {}
  foreach fill [dict get $fill_rows $y] {
    if {[$block findInst [lindex $fill 2]] ne "NULL"} {
      lappend kept $fill
    }
  }
  dict set fill_rows $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s %s at (%.3f, %.3f) %s, %.1f um from the middle of its nets" \
          [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
          $orient [expr {(abs($x - $aim_x) + abs($y - $aim_y)) / 1000.0}]]
}
puts "ECO: [llength $removed_fill] fill cells removed under the new gates"
foreach line $removed_fill {
  puts "ECO:   fill $line"
}

# The leftover sites get fill again, and the new gates their supplies.
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Nets with a new pin lose their wires and are routed again; the rest keep
# theirs.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------
set moved 0
set gone 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne $state} {
    incr moved
    puts "ECO: start cell $name changed from $state to $now"
  }
}
puts "ECO: start cells moved or resized $moved, removed $gone"
if {$moved} {
  error "$moved start cells moved or changed"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
clear_hold_margins
orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_functional_eco.spef
read_spef $::env(RESULTS_DIR)/5_5_functional_eco.spef
report_stage_slack 5_5_functional_eco
foreach inst $new_cells {
  set name [$inst getName]
  report_checks -through [get_pins $name/*] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins $name/*] -path_delay min -format full_clock_expanded
}
