# ==============================================================================
# eco_picture.tcl    picture of the ECO's change by the register port
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Changed nets and used spares, highlighted over the placed cells
set list_file [open $::env(PICTURE_NETS)]
set nets {}
foreach line [split [read $list_file] "\n"] {
  if {[llength $line] == 2 && [lindex $line 1] ne "open"} {
    lappend nets [lindex $line 0]
  }
}
close $list_file
if {![llength $nets]} {
  error "no changed nets to draw"
}
# Every other wire is taken out of the picture, supplies included
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[lsearch -exact $nets [$net getName]] >= 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net destroySWires
}
foreach name $nets {
  select -type Net -name $name -highlight 0
}

set spare_file [open $::env(PICTURE_SPARES)]
foreach line [split [read $spare_file] "\n"] {
  if {[llength $line]} {
    select -type Inst -name [lindex $line 0] -highlight 1
  }
}
close $spare_file

save_image -area $::env(PICTURE_AREA) -resolution 0.02 $::env(PICTURE_OUT)
