# ==============================================================================
# capture_clock.tcl    input capture registers clocked early
# ==============================================================================

# Input budgets count from the register nearest the mean clock arrival, at its
# early arrival, while the capture register's check takes its late arrival.
# The two branches share only the root, so every input register clocked at the
# mean needs some 35 ps of data delay at FF that a port buffer and its wire do
# not give. Capture registers are therefore hung on their own buffers from a
# higher net of the same branch, INPUT_CLOCK_EARLY ps ahead of the mean, inside
# the sign-off's window for port registers.

# Registers whose data pin lies at most CAPTURE_DEPTH cells behind an input
# port, found on the netlist
proc capture_registers {ports depth} {
  set found [dict create]
  set seen  [dict create]
  set queue {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend queue [list $net 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin in {D SI}} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      if {[is_clock_sink $master] || $level >= $depth} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

# Nets above a leaf net through clock buffers only, nearest first. A clock
# gate or mux ends the climb, so that no register leaves its gate.
proc buffer_ancestors {net} {
  set nets {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend nets $net
  }
  return $nets
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"] arrival_max_rise]
}

proc mean_register_arrival {clock {property arrival_max_rise}} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"]
    if {$clock ni [lmap c [get_property $pin clocks] { get_name $c }]} continue
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc clock_capture_registers {ports} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set early $::env(INPUT_CLOCK_EARLY)
  set cell  $::env(CAPTURE_CLOCK_BUFFER)
  set candidates [capture_registers $ports $::env(CAPTURE_DEPTH)]

  # Until the tree is read again the input delays count from the ideal edge,
  # so the means of the early and late register arrivals turn the slacks into
  # the ones the budgets will give. A register moves if hold at its data pin
  # would miss the flow margin and setup keeps the early edge and 200 ps more
  # in hand. Registers deep behind the pins, such as the wait lookup of the
  # ingress, lost up to 50 ps more to the routing and the ECO's port buffers
  # than the placed estimate showed, so they stay on the tree.
  foreach clock {lclk hclk} {
    set early_mean($clock) [mean_register_arrival $clock arrival_min_rise]
    set late_mean($clock)  [mean_register_arrival $clock arrival_max_rise]
  }
  set registers {}
  foreach inst $candidates {
    set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/D"]
    set clocks [lmap c [get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"] clocks] { get_name $c }]
    if {[llength $clocks] != 1 || ![info exists early_mean($clocks)]} continue
    set hold  [expr {[get_property $pin slack_min] + $early_mean($clocks)}]
    set setup [expr {[get_property $pin slack_max] - $late_mean($clocks)}]
    if {$hold < $::env(FLOW_HOLD_MARGIN) && $setup > $early + 200} {
      lappend registers $inst
    }
  }
  puts "[llength $registers] of [llength $candidates] registers behind inputs need hold and have setup to spare"

  # Registers by leaf net and clock
  set leaves [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    set clocks [get_property [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"] clocks]
    if {[llength $clocks] != 1} continue
    dict lappend leaves [list [$net getName] [get_name [lindex $clocks 0]]] $inst
  }
  foreach clock [lsort -unique [lmap key [dict keys $leaves] { lindex $key 1 }]] {
    set aim($clock) [expr {[mean_register_arrival $clock] - $early}]
  }

  # Each group gets a buffer at its centre, first on its own leaf
  set groups {}
  set index 0
  dict for {key members} $leaves {
    lassign $key net_name clock
    set x 0
    set y 0
    set pins {}
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"]
    }
    set x [expr {$x / [llength $members] / double($dbu)}]
    set y [expr {$y / [llength $members] / double($dbu)}]
    set leaf [$block findNet $net_name]
    set before [pin_arrival [lindex $members 0] CLK]
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins \
                  -location [list $x $y] -buffer_name capture_clock_$index \
                  -net_name capture_clock_$index]]]
    lappend groups [list $buffer $leaf $clock [lindex $members 0] $before]
    incr index
  }
  estimate_parasitics -placement

  # The buffer's own delay, read on its leaf, picks the ancestor to hang it on
  set placed {}
  foreach group $groups {
    lassign $group buffer leaf clock member before
    set driver [$leaf getFirstOutput]
    set delay [expr {[pin_arrival $member CLK] - [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]}]
    set ancestors [concat [list $leaf] [buffer_ancestors $leaf]]
    set level 0
    set best ""
    foreach net $ancestors {
      set source [$net getFirstOutput]
      set expected [expr {[pin_arrival [$source getInst] [[$source getMTerm] getName]] + $delay}]
      if {$best eq "" || abs($expected - $aim($clock)) < $best} {
        set best [expr {abs($expected - $aim($clock))}]
        set chosen $level
      }
      incr level
    }
    lappend placed [list $buffer $clock $member $before $ancestors $chosen [expr {[llength $ancestors] - 1}]]
  }

  # A few rounds on the timer: a group still late by more than 5 ps climbs one
  # level, and one that went more than 5 ps past the aim steps back and stays
  # below that level. Routing moved groups up to 7 ps further than placement
  # showed, and the window ends 20 ps beyond the aim.
  for {set round 0} {$round < 4} {incr round} {
    foreach entry $placed {
      lassign $entry buffer clock member before ancestors level
      set input [$buffer findITerm A]
      set net [lindex $ancestors $level]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
    }
    estimate_parasitics -placement
    set changed 0
    set next {}
    foreach entry $placed {
      lassign $entry buffer clock member before ancestors level top
      set arrival [pin_arrival $member CLK]
      if {$arrival < $aim($clock) - 5 && $level > 0} {
        incr level -1
        set top $level
        incr changed
      } elseif {$arrival > $aim($clock) + 5 && $level < $top} {
        incr level
        incr changed
      }
      lappend next [list $buffer $clock $member $before $ancestors $level $top]
    }
    set placed $next
    if {!$changed} break
  }
  foreach entry $placed {
    lassign $entry buffer clock member before ancestors level
    set input [$buffer findITerm A]
    set net [lindex $ancestors $level]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement

  # A group that gained under 5 ps goes back to its leaf, and its buffer out.
  # Taking buffers out moves the others a little, so the check repeats.
  set kept $placed
  set dropped_count 0
  for {set round 0} {$round < 3} {incr round} {
    set dropped {}
    set next {}
    foreach entry $kept {
      lassign $entry buffer clock member before ancestors
      if {[pin_arrival $member CLK] > $before - 5} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $ancestors 0]
        lappend dropped [get_cells [$buffer getName]]
      } else {
        lappend next $entry
      }
    }
    set kept $next
    if {![llength $dropped]} break
    remove_buffers {*}$dropped
    estimate_parasitics -placement
    incr dropped_count [llength $dropped]
  }
  puts "$dropped_count capture buffers gained under 5 ps and were taken out"

  # A leaf buffer whose registers all moved is left driving nothing, and goes
  set emptied 0
  foreach entry $kept {
    lassign $entry buffer clock member before ancestors
    set leaf [lindex $ancestors 0]
    if {[llength [$leaf getITerms]] > 1 || [llength [$leaf getBTerms]] > 0} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
    incr emptied
  }
  if {$emptied} {
    estimate_parasitics -placement
  }
  puts "$emptied leaf buffers left without registers were taken out"

  set registers_moved 0
  foreach entry $kept {
    lassign $entry buffer clock member before
    set count [llength [[[$buffer findITerm Y] getNet] getITerms]]
    incr registers_moved [expr {$count - 1}]
    puts [format "%s: %d registers of %s at %.1f ps, %.1f ps before, aim %.1f ps" [$buffer getName] \
            [expr {$count - 1}] $clock [pin_arrival $member CLK] $before $aim($clock)]
  }
  puts "[llength $kept] capture buffers clock $registers_moved input registers early"
}
