# ==============================================================================
# scan_stitch.tcl    scan chains by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set hclk_chain  [expr {$chain_count - 1}]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# The functional SDC is loaded, so each clock pin knows its clock: hclk flops
# take the last chain alone, lclk flops share the others.
set flops(lclk) {}
set flops(hclk) {}
foreach cell [get_cells *] {
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set clocks {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
  }
  set name [get_full_name $cell]
  if {"hclk" in $clocks && "lclk" ni $clocks} {
    lappend flops(hclk) $name
  } elseif {"lclk" in $clocks && "hclk" ni $clocks} {
    lappend flops(lclk) $name
  } else {
    error "scan flop $name has clocks '$clocks', not lclk or hclk alone"
  }
}

# Synchroniser stages are not scan flops, so no chain can end on one; a scan
# flop that matches their names means the swap went wrong.
foreach domain {lclk hclk} {
  foreach name $flops($domain) {
    foreach pattern $::env(SCAN_PLAIN_FLOPS) {
      if {[string match $pattern $name]} {
        error "synchroniser stage $name is a scan flop"
      }
    }
  }
}

proc centre_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs up its strip in 4 um bands, each band the other way round from
# the one before, so that each link reaches only a neighbour.
proc serpentine {names} {
  set band [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach name $names {
    lassign [centre_of $name] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cell driving a flop's clock pin: its clock gate, or the clock mux for an
# ungated flop, since the tree is not yet built
proc clock_region {name} {
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the clock pin of $name has no driver"
  }
  return [[$driver getInst] getName]
}

# A strip is chained one clock region after the other, each region in its own
# serpentine, with the regions in the order of their mean height. The region
# trees end up to 60 ps apart at the leaves, and in r10a 850 of the 942 scan
# hold buffers still needed served a link between two regions.
proc chain_order {names} {
  set regions {}
  foreach name $names {
    dict lappend regions [clock_region $name] $name
  }
  set keyed {}
  dict for {region members} $regions {
    set height 0.0
    foreach name $members {
      set height [expr {$height + [lindex [centre_of $name] 1]}]
    }
    lappend keyed [list [expr {$height / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[serpentine [lindex $entry 1]]
  }
  return $order
}

proc pin_distance {name port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign [centre_of $name] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# ------------------------------------------------------------------------------
# Last flops
# ------------------------------------------------------------------------------
# Every scan_out pin is on the west edge, but most strips lie far east of it,
# and the wire back from a strip's last flop missed the output budget in func
# mode. Each chain therefore ends on the free flop of its clock nearest its
# scan_out pin, taken before the strips are cut.
set lclk_chains $hclk_chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain == $hclk_chain ? "hclk" : "lclk"}]
  set port "scan_out\[$chain\]"
  set best ""
  foreach name $flops($domain) {
    set distance [pin_distance $name $port]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set last($chain) $best
  set flops($domain) [lsearch -all -inline -exact -not $flops($domain) $best]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# lclk flops are cut west to east into strips of equal count, so chain lengths
# differ by one flop at most.
set by_x {}
foreach name $flops(lclk) {
  lappend by_x [list [lindex [centre_of $name] 0] $name]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < $lclk_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $lclk_chains}]
  set members($chain) [chain_order [lrange $by_x $start [expr {$end - 1}]]]
  set start $end
}
set members($hclk_chain) [chain_order $flops(hclk)]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan_out is tied low in the RTL, behind port buffers. The sink nearest the
# tie cell takes the chain's last flop instead, and an unused tie goes.
proc drive_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink  $bterm
  set sink_net [$bterm getNet]
  while {1} {
    set driver [driver_of $sink_net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set sink [[$driver getInst] findITerm A]
      set sink_net [$sink getNet]
      continue
    }
    if {![string match TIE* [$master getName]]} {
      error "$name is driven by [[$driver getInst] getName], not by a tie cell"
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if {$driver ne "NULL" && [llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
    set tie [$driver getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $sink_net
  }

  # Port buffering passed the tied port by, so the pin gets its own buffer
  # here; dont_touch keeps the repairs from taking it out.
  if {$sink eq $bterm} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set box   [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::env(SCAN_OUT_BUFFER) -load_pins [get_ports $name] \
                  -location [list $x $y] -buffer_name scan_out_buffer -net_name scan_out_buffer]
  } else {
    set buffer [get_cells [[$sink getInst] getName]]
  }
  set_dont_touch $buffer
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names $members($chain)
  if {[llength $names] == 0} {
    error "scan chain $chain is empty"
  }
  set in_net [port_net "scan_in\[$chain\]"]

  # Start from the end nearer the chain's own scan_in pin.
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  lassign [centre_of [lindex $names 0]] x_first y_first
  lassign [centre_of [lindex $names end]] x_last y_last
  if {abs($x_last - $pin_x) + abs($y_last - $pin_y) < abs($x_first - $pin_x) + abs($y_first - $pin_y)} {
    set names [lreverse $names]
  }
  lappend names $last($chain)

  set previous $in_net
  foreach name $names {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      error "$name is already stitched"
    }
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $names]_$name"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_output "scan_out\[$chain\]" $previous
  set length($chain) [llength $names]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set shortest $total
set longest  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set reach [expr {[pin_distance $last($chain) "scan_out\[$chain\]"] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts [format "scan chain %d: %d flops, last flop %.1f um from scan_out" $chain $length($chain) $reach]
  if {$chain != $hclk_chain} {
    set shortest [expr {min($shortest, $length($chain))}]
    set longest  [expr {max($longest, $length($chain))}]
  }
}
if {$longest > 1.1 * $shortest} {
  error "lclk chains run from $shortest to $longest flops, more than 10% apart"
}
