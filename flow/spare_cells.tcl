# ==============================================================================
# spare_cells.tcl    spare cell groups for metal-only ECOs
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set reach  [expr {round($::env(SPARE_REACH) * $dbu)}]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# SPARE_GROUP holds triples of master, count and the level that ties every
# input. The two tie cells sit in the middle of the group, which keeps the tie
# nets short.
set members {}
foreach {master_name count level} $::env(SPARE_GROUP) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  if {$level ni {high low}} {
    error "spare $master_name is tied '$level', not high or low"
  }
  regexp {^([A-Za-z0-9]+?)(x[0-9p]+)?_} $master_name -> kind
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list $master [string tolower $kind]_$index $level]
  }
}
lassign $::env(SPARE_TIE_CELLS) high_name low_name
set high_master [$db findMaster $high_name]
set low_master  [$db findMaster $low_name]
if {$high_master eq "NULL" || $low_master eq "NULL"} {
  error "spare tie cells $::env(SPARE_TIE_CELLS) are not in the libraries"
}
set middle [expr {[llength $members] / 2}]
set members [linsert $members $middle [list $low_master tielo {}] [list $high_master tiehi {}]]

set group_width 0
foreach member $members {
  incr group_width [[lindex $member 0] getWidth]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Rows below the SRAM row form the band. Rows above its foot are split by
# their span: the strip west of the row, and any pocket between or under the
# SRAMs. Channels carry no rows, so they form no region.
set row_foot ""
set row_west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$row_foot eq "" || [$box yMin] < $row_foot} {
    set row_foot [$box yMin]
  }
  if {$row_west eq "" || [$box xMin] < $row_west} {
    set row_west [$box xMin]
  }
}
if {$row_foot eq ""} {
  error "no SRAM placed: spare regions need the macro row"
}

set row_height ""
set site_width ""
set region_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
  if {[$box yMax] <= $row_foot} {
    set key band
  } else {
    set key "[$box xMin] [$box xMax]"
  }
  dict lappend region_rows $key $row
}

set regions {}
set pocket 0
dict for {key rows} $region_rows {
  set x0 ""
  foreach row $rows {
    set box [$row getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$key eq "band"} {
    set name band
  } elseif {$x1 <= $row_west} {
    set name west
  } else {
    set name [expr {$pocket ? "pocket$pocket" : "pocket"}]
    incr pocket
  }
  lappend regions [list $name $x0 $y0 $x1 $y1 $rows]
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------
# Groups stand in rows of groups 2 x SPARE_REACH apart along x and SPARE_REACH
# apart along y, every other row shifted by half a pitch, so that each group
# serves a diamond of the reach in Manhattan distance. The outer rows of
# groups lie on the region's edges. A region no wider than the reach takes
# one column, with rows of groups up to 2 x reach less its width apart.
proc lattice {x0 y0 x1 y1 reach row_height} {
  set width  [expr {$x1 - $x0}]
  set bottom [expr {$y0 + $row_height / 2.0}]
  set height [expr {$y1 - $y0 - $row_height}]
  set points {}
  if {$width <= $reach} {
    set count [expr {max(1, int(ceil($height / double(2 * $reach - $width))))}]
    for {set k 0} {$k <= $count} {incr k} {
      lappend points [list [expr {$x0 + $width / 2.0}] [expr {$bottom + $k * $height / double($count)}]]
    }
    return $points
  }
  set columns [expr {max(1, int(ceil($width / double(2 * $reach))))}]
  set lines   [expr {max(1, int(ceil($height / double($reach))))}]
  set pitch_x [expr {$width / double($columns)}]
  set pitch_y [expr {$height / double($lines)}]
  for {set k 0} {$k <= $lines} {incr k} {
    set y [expr {$bottom + $k * $pitch_y}]
    if {$k % 2 == 0} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {$x0 + ($i + 0.5) * $pitch_x}] $y]
      }
    } else {
      for {set i 0} {$i <= $columns} {incr i} {
        lappend points [list [expr {$x0 + $i * $pitch_x}] $y]
      }
    }
  }
  return $points
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Occupied spans per row height: every placed cell so far (taps), the SRAMs
# and the hard blockages. Soft blockages at the channel mouths stay open to
# spares, whose only nets are the two short tie nets.
proc occupy {table y0 y1 x0 x1} {
  upvar $table spans
  set height $::spare_row_height
  set base   $::spare_row_base
  for {set y [expr {$base + (($y0 - $base) / $height) * $height}]} {$y < $y1} {incr y $height} {
    dict lappend spans $y [list $x0 $x1]
  }
}

set ::spare_row_height $row_height
set ::spare_row_base   [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  occupy occupied [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy occupied [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Left end of the free span of one row nearest to want, or "" if none fits
proc nearest_start {row want width spans site_width} {
  set box  [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    set kept {}
    foreach piece $free {
      lassign $piece start end
      if {$right <= $start || $left >= $end} {
        lappend kept $piece
        continue
      }
      if {$left > $start} {
        lappend kept [list $start $left]
      }
      if {$right < $end} {
        lappend kept [list $right $end]
      }
    }
    set free $kept
  }
  set origin [$box xMin]
  set best ""
  foreach piece $free {
    lassign $piece start end
    set first [expr {$origin + int(ceil(($start - $origin) / double($site_width))) * $site_width}]
    set last  [expr {$origin + int(floor(($end - $width - $origin) / double($site_width))) * $site_width}]
    if {$last < $first} continue
    set snapped [expr {$origin + int(round(($want - $origin) / double($site_width))) * $site_width}]
    set x [expr {min(max($snapped, $first), $last)}]
    if {$best eq "" || abs($x - $want) < abs($best - $want)} {
      set best $x
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set placed_groups 0
set farthest 0
set area 0
foreach region $regions {
  lassign $region region_name x0 y0 x1 y1 rows
  set points [lattice $x0 $y0 $x1 $y1 $reach $row_height]
  set number 0
  foreach point $points {
    lassign $point x y
    set want [expr {round($x - $group_width / 2.0)}]

    # The row and start nearest the lattice point, by Manhattan distance
    set by_distance {}
    foreach row $rows {
      set box [$row getBBox]
      lappend by_distance [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row]
    }
    set best_cost ""
    foreach entry [lsort -real -index 0 $by_distance] {
      lassign $entry dy row
      if {$best_cost ne "" && $dy >= $best_cost} break
      set box [$row getBBox]
      set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
      set start [nearest_start $row $want $group_width $spans $site_width]
      if {$start eq ""} continue
      set cost [expr {$dy + abs($start - $want)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_row $row
        set best_start $start
      }
    }
    if {$best_cost eq ""} {
      error [format "no free span for a spare group near (%.2f, %.2f) um in region %s" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region_name]
    }
    set farthest [expr {max($farthest, $best_cost)}]

    set group [format "%s%s_%02d" $prefix $region_name $number]
    set box    [$best_row getBBox]
    set orient [$best_row getOrient]
    set high_net [odb::dbNet_create $block ${group}_high]
    set low_net  [odb::dbNet_create $block ${group}_low]
    set x $best_start
    foreach member $members {
      lassign $member master suffix level
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {$suffix eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $high_net
        } elseif {$suffix eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [expr {$level eq "high" ? $high_net : $low_net}]
        }
      }

      # The tree builder stops on a flop marked dont_touch, so only the
      # combinational spares and the ties are held against the repairs.
      if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    occupy occupied [$box yMin] [$box yMax] $best_start $x
    incr number
  }
  puts [format "spare region %-7s %7.2f to %7.2f x %7.2f to %7.2f um: %d groups" $region_name \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $number]
  incr placed_groups $number
}

global_connect

puts [format "spare groups: %d of %d cells each, %.1f um2 in all, %.2f um wide; farthest from its lattice point %.2f um" \
  $placed_groups [llength $members] [expr {$area / double($dbu) / $dbu}] \
  [expr {$group_width / double($dbu)}] [expr {$farthest / double($dbu)}]]
