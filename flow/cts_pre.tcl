# ==============================================================================
# cts_pre.tcl    clock root and SRAM clock pins before the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# lclk mux at its pin
# ------------------------------------------------------------------------------
# The placer left the mux some 50 um from the south-centre pin, and that wire
# cost about 30 ps of insertion. The cells on the port's net go to the first
# row under the pin and are legalised there.
set lclk_port [$block findBTerm lclk]
set pin_x [[$lclk_port getBBox] xCenter]
set bottom [[$block getCoreArea] yMin]
set root_cells {}
foreach iterm [[$lclk_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst in $root_cells} continue
  lappend root_cells $inst
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$pin_x - $width / 2}] $bottom
  puts "lclk root cell [$inst getName] moved under the pin"
}
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of their registers. Each clock pin is taken off its class gate here
# and hung on that gate's register tree after the tree is built.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [[$iterm getInst] getName]
    }
  }
  if {![string match *u_gate_* $gate]} {
    error "[$inst getName] is clocked by '$gate', not by a regional gate"
  }
  lappend ::sram_clock_gates [list [$inst getName] $gate]
  $clock_pin disconnect
}
puts "[llength $::sram_clock_gates] SRAM clock pins taken off the tree"
