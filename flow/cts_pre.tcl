# ==============================================================================
# cts_pre.tcl    clock root and SRAM clock pins before the tree
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------
# Port buffering leaves clock inputs out, so each clock port gets a buffer at
# its pin here, ahead of its clock mux. dont_touch keeps the tree builder and
# the repairs from taking it out again.
foreach port {lclk hclk} {
  set bterm [$block findBTerm $port]
  set box   [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) \
                -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
                -buffer_name ${port}_port -net_name ${port}_port]
  set_dont_touch $buffer
  puts "$port port buffer [get_full_name $buffer]"
}

# ------------------------------------------------------------------------------
# lclk mux at its pin
# ------------------------------------------------------------------------------
# The placer left the mux some 50 um from the south-centre pin, and that wire
# cost about 30 ps of insertion. The port buffer and the cells it drives go to
# the first row under the pin and are legalised there.
set lclk_port [$block findBTerm lclk]
set pin_x [[$lclk_port getBBox] xCenter]
set bottom [$core yMin]
set root_cells {}
foreach iterm [[$lclk_port getNet] getITerms] {
  set inst [$iterm getInst]
  lappend root_cells $inst
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend root_cells [$load getInst]
      }
    }
  }
}
foreach inst [lsort -unique $root_cells] {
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
