# ==============================================================================
# metal_eco.tcl    spare cells take the patch on the routed base
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO: [dict size $start_cells] cells in the start database"

# Nets whose pins change, and whether each keeps its wires: a net that only
# gains a load keeps them and gets a branch, any other is routed anew.
set changed {}

proc mark_changed {name keep} {
  if {![dict exists $::changed $name] || !$keep} {
    dict set ::changed $name $keep
  }
}

proc signal_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "net $name is a supply"
  }
  return $net
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------
# One load moves to another net, made here if it is new
proc eco_move_pin {instance_name pin_name net_name} {
  set inst [$::block findInst $instance_name]
  if {$inst eq "NULL"} {
    error "no cell $instance_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "$instance_name has no input $pin_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed [$old getName] 0
  mark_changed $net_name 0
  puts "ECO: $instance_name/$pin_name moves from [$old getName] to $net_name"
}

proc spare_group {name} {
  if {![regexp {^(.*)_[a-z0-9]+_[0-9]+$} $name -> group]} {
    error "spare $name has no group in its name"
  }
  return $group
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {_(high|low)$} [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Points a spare connects to: the drivers of its input nets and the loads of
# its output net, ports included
proc spare_aims {output_name connections} {
  set aims {}
  foreach {pin value} $connections {
    if {$value in {high low}} {
      continue
    }
    set net [signal_net $value]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend aims [pin_point $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend aims [port_point $bterm]
      }
    }
  }
  set net [$::block findNet $output_name]
  if {$net eq "NULL"} {
    return $aims
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend aims [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend aims [port_point $bterm]
    }
  }
  return $aims
}

# The free spare of the master with the least wire to the points it joins,
# taken as the sum of Manhattan distances
proc eco_use_spare {label master_name output_pin output_name connections} {
  set aims [spare_aims $output_name $connections]
  set ranked {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match "${::prefix}*" [$inst getName]]} {
      continue
    }
    if {![spare_is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length 0
    foreach aim $aims {
      set length [expr {$length + abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1])}]
    }
    lappend ranked [list $length [$inst getName]]
  }
  if {![llength $ranked]} {
    error "no free spare $master_name for $label"
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry [lrange $ranked 0 2] {
    puts [format "ECO: %s candidate %s, %.1f um of wire to %d points" $label [lindex $entry 1] \
      [expr {[lindex $entry 0] / double($::dbu)}] [llength $aims]]
  }
  set name  [lindex $ranked 0 1]
  set inst  [$::block findInst $name]
  set group [spare_group $name]
  set ties [list [signal_net ${group}_high] [signal_net ${group}_low]]

  # The spare and its group's ties are dont_touch against the repairs.
  $inst setDoNotTouch 0
  foreach tie $ties {
    $tie setDoNotTouch 0
  }

  foreach {pin value} $connections {
    set iterm [$inst findITerm $pin]
    if {$value in {high low}} {
      set target [signal_net ${group}_$value]
    } else {
      set target [signal_net $value]
    }
    set now [$iterm getNet]
    if {$now eq $target} {
      continue
    }
    $iterm disconnect
    mark_changed [$now getName] 0
    $iterm connect $target
    mark_changed [$target getName] [expr {[$target getWire] ne "NULL"}]
    puts "ECO: $name/$pin moves from [$now getName] to [$target getName]"
  }
  # A net between two spares is made here
  if {[$::block findNet $output_name] eq "NULL"} {
    [odb::dbNet_create $::block $output_name] setSigType SIGNAL
  }
  set output [$inst findITerm $output_pin]
  $output connect [signal_net $output_name]
  mark_changed $output_name 0
  $inst setDoNotTouch 1
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  puts "ECO: $label is $name ($master_name) in group $group, driving $output_name"
  lappend ::used_spares [list $name $master_name $group $label]
}

set used_spares {}
source $::env(ECO_PATCH_TCL)

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------
# A metal-only change: every cell, fill included, stays as it was.
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "start cell $name was removed"
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne $state} {
    incr moved
    puts "ECO: start cell $name changed from $state to $now"
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the patch moved, resized or added cells"
}
set spare_file [open $::env(RESULTS_DIR)/5_5_eco_spares.txt w]
foreach entry $used_spares {
  puts $spare_file [join $entry " "]
}
close $spare_file
puts "ECO: [llength $used_spares] spares used"

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# Nets routed anew lose their wires here. The list goes to the routing step,
# which holds every other wire.
# A net left with its driver alone loses its wires and stays open.
set list_file [open $::env(RESULTS_DIR)/5_5_eco_nets.txt w]
dict for {name keep} $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    set how open
  } elseif {$keep} {
    set how branch
  } else {
    set how anew
  }
  if {$how ne "branch" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list_file "$name $how"
  puts "ECO: net $name: [dict get {open "left open without wires" branch "keeps its wires and gets a branch" anew "is routed anew"} $how]"
}
close $list_file

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_patched.odb
write_def $::env(RESULTS_DIR)/5_5_eco_patched.def
