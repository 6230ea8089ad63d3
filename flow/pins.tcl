# ==============================================================================
# pins.tcl    places the ports in the committed pin order
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------------------
set order_file $::env(PIN_ORDER_FILE)
set channel [open $order_file]
set entries {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 3 || [lindex $words 0] ni {south west centre}} {
    error "$order_file:$line_number: cannot read '$line'"
  }
  lappend entries [list [lindex $words 0] [lrange $words 1 end-1] [lindex $words end]]
}
close $channel

# A bus is taken bit by bit from bit 0; a name that matches no port stops the step.
proc bus_bits {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "${name}\[*\]"]
  }
  if {[llength $ports] == 0} {
    error "pin order names $name, which is no port of the design"
  }
  set bits {}
  foreach port $ports {
    set full [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $full -> index
    lappend bits [list $index $full]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set placed {}
foreach side {south west centre} {
  set pins($side) {}
}
foreach entry $entries {
  lassign $entry side layers name
  set index 0
  foreach bit [bus_bits $name] {
    if {[dict exists $placed $bit]} {
      error "pin order names $bit twice"
    }
    dict set placed $bit 1
    lappend pins($side) [list $bit [lindex $layers [expr {$index % [llength $layers]}]]]
    incr index
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports missing from the pin order: $missing"
}

# ------------------------------------------------------------------------------
# Track snapping
# ------------------------------------------------------------------------------
# The nearest track of the layer's own grid, across the pin's edge.
proc track_at {layer_name along position} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set dbu   [$tech getDbUnitsPerMicron]
  if {$along eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set step  [expr {[lindex $tracks 1] - $first}]
  set count [expr {round(($position * $dbu - $first) / double($step))}]
  return [expr {($first + $count * $step) / double($dbu)}]
}

proc pin_shape {layer_name} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(0.3, [$layer getArea] / double($dbu) / $dbu / $width)}]
  return [list $width [expr {ceil($length * 1000.0) / 1000.0}]]
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# The wide ports spread over the whole edge, with a 4 um gap at the centre for
# lclk so that the clock trunk starts from a clear pin.
set edge_margin 2.0
set centre_gap  4.0
set count [llength $pins(south)]
set step  [expr {($die_right - $die_left - 2 * $edge_margin - $centre_gap) / double($count - 1)}]
set centre_x [expr {($die_left + $die_right) / 2.0}]
set x [expr {$die_left + $edge_margin}]
foreach pin $pins(south) {
  lassign $pin name layer
  if {$x > $centre_x - $centre_gap / 2.0 && $x < $centre_x + $centre_gap / 2.0} {
    set x [expr {$x + $centre_gap}]
  }
  lassign [pin_shape $layer] width length
  place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
    -location [list [track_at $layer x $x] [expr {$die_bottom + $length / 2.0}]]
  set x [expr {$x + $step}]
}

foreach pin $pins(centre) {
  lassign $pin name layer
  lassign [pin_shape $layer] width length
  place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
    -location [list [track_at $layer x $centre_x] [expr {$die_bottom + $length / 2.0}]]
}

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------
# The register, reset and test ports end 90 um below the top, just under the
# SRAM row, beside the register unit in the north-west of the ingress band.
set west_step 0.4
set west_top  [expr {$die_top - 90.0}]
set y [expr {$west_top - $west_step * ([llength $pins(west)] - 1)}]
foreach pin $pins(west) {
  lassign $pin name layer
  lassign [pin_shape $layer] width length
  place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
    -location [list [expr {$die_left + $length / 2.0}] [track_at $layer y $y]]
  set y [expr {$y + $west_step}]
}

puts "pins placed: south [llength $pins(south)], centre [llength $pins(centre)], west [llength $pins(west)]"
