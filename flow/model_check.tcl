# ==============================================================================
# model_check.tcl    port slacks of a timing model against the block
# ==============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_file {label path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$label '$path' is missing or empty"
  }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set model     [setting CHECK_MODEL]
set library   [setting CHECK_LIBRARY]
set libraries [setting CHECK_LIBS]
set sdc       [setting CHECK_SDC]
set reference [setting CHECK_REFERENCE]
set block     [setting CHECK_BLOCK]
set ports     [setting CHECK_PORTS]
set sides     [setting CHECK_SIDES]
set optimism  [setting CHECK_OPTIMISM]
set pessimism [setting CHECK_PESSIMISM]
set skipped   [setting CHECK_SKIP]
set label     [setting CHECK_LABEL]
set out_dir   [setting CHECK_OUT]
foreach file [concat $model $libraries $sdc $reference $block] {
  require_file input $file
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Model in a top of its own
# ------------------------------------------------------------------------------
# The driver libraries come first, so that the session keeps their time unit.
foreach file $libraries {
  read_liberty $file
}
read_liberty $model
set cell [get_lib_cells -quiet $library/rxl_top]
if {$cell eq ""} {
  error "$model holds no cell rxl_top in library $library"
}

# The top has the block's ports, so that the block's SDC names them all.
set scalars {}
set buses   {}
foreach pin [get_lib_pins $library/rxl_top/*] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set scalars $bus $direction
  } elseif {$direction in {input output}} {
    dict set scalars $name $direction
  }
}
set declarations {}
set connections  {}
dict for {name direction} $scalars {
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
set top_file [file join $out_dir rxl_top_model.v]
set file [open $top_file w]
puts $file "module rxl_top_model ([join [dict keys $scalars] {, }]);"
puts $file [join $declarations \n]
puts $file "  rxl_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design rxl_top_model

# ------------------------------------------------------------------------------
# Block budgets at the model's ports
# ------------------------------------------------------------------------------
# The block's budgets count from its register nearest the mean clock arrival,
# which the model cannot name. The same budgets are given from the clock edge,
# with that register's arrival added to input delays and taken from output
# delays, late for -max and early for -min.
set offsets [dict create]
set file [open $reference]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    lassign $fields - clock pin late early
    dict set offsets $clock max $late
    dict set offsets $clock min $early
  }
}
close $file
if {![dict size $offsets]} {
  error "$reference has no reference arrivals"
}

proc offset_delay {command sign args} {
  set clock ""
  set sides {}
  set delay ""
  set words {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock          { set clock [lindex $args [incr at]]; lappend words -clock $clock }
      -reference_pin  { error "$command: the model has no reference pin" }
      -max - -min     { lappend sides [string range $word 1 end] }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          lappend words $word
        }
      }
    }
  }
  if {![dict exists $::offsets $clock]} {
    error "$command: no reference arrival for clock '$clock'"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set shifted [expr {$delay + $sign * [dict get $::offsets $clock $side]}]
    model_$command -$side {*}[linsert $words end-1 $shifted]
  }
}

rename set_input_delay  model_set_input_delay
rename set_output_delay model_set_output_delay
proc set_input_delay {args} {
  offset_delay set_input_delay 1 {*}$args
}
proc set_output_delay {args} {
  offset_delay set_output_delay -1 {*}$args
}

# The SDC's derates are kept. The model's setup and hold arcs carry them
# already, and its clock-to-output arcs do not, so the cell delay derates
# must reach those arcs here as they will at the top. block_model tells the
# SDC that no cell of the block is there to find.
set ::clock_tree_built 0
set ::block_model 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
write_sdc -no_timestamp [file join $out_dir model.sdc]

# ------------------------------------------------------------------------------
# Port slacks against the block's
# ------------------------------------------------------------------------------
proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

set block_slack [dict create]
set file [open $block]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] port direction setup hold
  dict set block_slack $port [list $setup $hold]
}
close $file

set rows    {}
set misses  {}
set compared 0
foreach port [dict keys $block_slack] {
  if {![string match $ports $port] || $port in $skipped} continue
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    lappend misses "$port is not a port of the model"
    continue
  }
  lassign [dict get $block_slack $port] block_setup block_hold
  set model_setup [slack_value [get_property $object slack_max]]
  set model_hold  [slack_value [get_property $object slack_min]]
  foreach side $sides {
    set index [expr {$side eq "setup" ? 0 : 1}]
    set block_value [lindex [list $block_setup $block_hold] $index]
    set model_value [lindex [list $model_setup $model_hold] $index]
    if {$block_value eq "-" && $model_value eq "-"} continue
    if {$block_value eq "-" || $model_value eq "-"} {
      lappend misses "$port $side slack $model_value ps in the model, $block_value ps in the block"
      continue
    }
    incr compared
    set difference [expr {$model_value - $block_value}]
    lappend rows [list $port $side $block_value $model_value $difference]
    if {$difference > $optimism || $difference < -$pessimism} {
      lappend misses [format "%s %s slack %.1f ps in the model, %.1f ps in the block" \
                        $port $side $model_value $block_value]
    }
  }
}
if {!$compared} {
  lappend misses "no port slack matching '$ports' compared"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set lines {}
set file [open [file join $out_dir compare.tsv] w]
foreach row [lsort -real -index 2 $rows] {
  puts $file [join $row \t]
}
close $file
foreach side $sides {
  set worst [lsort -real -index 2 [lsearch -all -inline -index 1 $rows $side]]
  if {![llength $worst]} continue
  set largest [lindex [lsort -real -decreasing [lmap row $worst {expr {abs([lindex $row 4])}}]] 0]
  lappend lines [format "%-12s %-6s %5d ports, largest difference %.1f ps" $label $side [llength $worst] $largest]
  lappend lines [format "  %-22s %10s %10s %8s" Port "Block (ps)" "Model (ps)" "Diff"]
  foreach row [lrange $worst 0 4] {
    lassign $row port - block_value model_value difference
    lappend lines [format "  %-22s %10.1f %10.1f %8.1f" $port $block_value $model_value $difference]
  }
}
foreach miss [lrange $misses 0 9] {
  lappend lines "FAIL  \[views\] $label $miss"
}
if {[llength $misses] > 10} {
  lappend lines "FAIL  \[views\] $label [expr {[llength $misses] - 10}] more findings"
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
lappend lines "$verdict  \[views\] $label model against the block, $compared slacks, [llength $misses] findings (model at most $optimism ps above and $pessimism ps below the block)"
set file [open [file join $out_dir report.txt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
