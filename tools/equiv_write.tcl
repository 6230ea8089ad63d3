# ==============================================================================
# equiv_write.tcl    netlist of a layout database for eqcheck
# ==============================================================================
# The database and the netlist come in EQUIV_DATABASE and EQUIV_NETLIST.

read_db $::env(EQUIV_DATABASE)

# Taps, fillers and decaps have no signal pin and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
