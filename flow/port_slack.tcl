# ==============================================================================
# port_slack.tcl    port slacks of the routed block, one corner and mode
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
set libraries [setting CHECK_LIBS]
set netlist   [setting CHECK_NETLIST]
set spef      [setting CHECK_SPEF]
set sdc       [setting CHECK_SDC]
set out_dir   [setting CHECK_OUT]
foreach library $libraries {
  require_file Liberty $library
}
require_file netlist $netlist
require_file parasitics $spef
require_file constraints $sdc

# ------------------------------------------------------------------------------
# Routed block as signed off
# ------------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design rxl_top
read_spef $spef

# Constraints written out by the sign-off's timer give times in ns.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC_NS)] && $::env(CHECK_SDC_NS)} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
}
read_sdc $sdc
set_cmd_units -time ps -capacitance fF -resistance kohm
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# The SDC asks for clock arrivals before its last loads are set, and the
# timer keeps the nets reduced from then on. Reading the SPEF again times the
# port nets with their final loads.
read_spef $spef

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Worst slack and the budgets' reference
# ------------------------------------------------------------------------------
# The budgets count from the register nearest the mean clock arrival. Its
# late and early arrival are written out, so that the model's constraints can
# add them to the same budgets.
set file [open [file join $out_dir reference.tsv] w]
puts $file [format "worst\tsetup\t%.3f" [worst_slack -max]]
puts $file [format "worst\thold\t%.3f" [worst_slack -min]]
# Constraints written out by a timer already name their reference pins and
# carry no budget helper, so they give no reference here.
if {[info commands at_mean_arrival] eq ""} {
  close $file
  puts "no budget helper in $sdc, references not written"
  set file {}
}
foreach clock [expr {$file eq "" ? {} : [all_clocks]}] {
  set name [get_full_name $clock]
  set edge [at_mean_arrival $name]
  set at [lsearch -exact $edge -reference_pin]
  if {$at < 0} {
    error "no reference pin for $name"
  }
  set pin [lindex $edge [expr {$at + 1}]]
  puts $file [format "reference\t%s\t%s\t%.3f\t%.3f" $name [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {$file ne ""} {
  close $file
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------
# The slack at a port is the worst over every path through it. Clock ports
# carry the whole design's, and ports held by case analysis a meaningless one,
# so both are left out. A port that meets no cell (htrans[0]) would show a
# slack against no check at all, so it is listed without one.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

set file [open [file join $out_dir ports.tsv] w]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  if {[dict exists $clock_ports $port] || [sta::pin_sim_logic_value [sta::get_port_pin_error port $object]] in {0 1}} continue
  set net [get_nets -quiet $port]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    puts $file "$port\t[get_property $object direction]\t-\t-"
    continue
  }
  set setup [slack_text [get_property $object slack_max]]
  set hold  [slack_text [get_property $object slack_min]]
  puts $file "$port\t[get_property $object direction]\t$setup\t$hold"
}
close $file
puts "wrote [file join $out_dir ports.tsv] and reference.tsv"
