# ==============================================================================
# floorplan.tcl    outline check against the planned utilisation
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Starting utilisation
# ------------------------------------------------------------------------------
# Cell plus SRAM area of the synthesised netlist over the core. The outline was
# sized for 52% at the first synthesis; a later netlist that lands far from it
# needs a new outline rather than a quiet change of density.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, cells %.0f um2, SRAMs %.0f um2, utilisation %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]

set target $::env(FLOOR_UTILIZATION)
if {abs($utilization - $target) > 8.0} {
  error [format "utilisation %.1f%% is far from the planned %s%%: size the outline again" \
    $utilization $target]
}
