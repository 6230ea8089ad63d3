# ==============================================================================
# check_placed.tcl    legality, macros and supplies of a placed database
# ==============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

# ------------------------------------------------------------------------------
# Standard-cell placement
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} result]} {
  miss "check_placement: $result"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each macro is fixed, inside the core, on the manufacturing grid, and clear
# of every other macro.
set core [$block getCoreArea]
set grid [expr {int(round(0.001 * $dbu))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    miss "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 17} {
  miss "[llength $macros] macros, 17 expected"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each supply net
# is one connected grid.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$open <= 5} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open > 5} {
  miss "[expr {$open - 5}] more supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    miss "check_power_grid $net: $result"
  }
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances checked, $misses misses"
if {$misses} {
  exit 1
}
