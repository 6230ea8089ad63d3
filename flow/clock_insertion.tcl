# ==============================================================================
# clock_insertion.tcl    clock insertion by region, one corner and mode
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

set_thread_count 2

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {label path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$label '$path' is missing or empty"
  }
}

# ------------------------------------------------------------------------------
# Corner, mode and inputs
# ------------------------------------------------------------------------------
set corner [setting VIEWS_CORNER ""]
switch -- $corner {
  SS      { set libraries $::env(SLOW_LIB_FILES) }
  FF      { set libraries $::env(FAST_LIB_FILES) }
  default { error "VIEWS_CORNER must be SS or FF, not '$corner'" }
}
set mode [setting VIEWS_MODE ""]
if {$mode ni {func shift}} {
  error "VIEWS_MODE must be func or shift, not '$mode'"
}

set database [setting VIEWS_DB $::env(RESULTS_DIR)/6_final.odb]
set spef     [setting VIEWS_SPEF [file rootname $database].spef]
set sdc      [setting VIEWS_SDC ""]
set out_dir  [setting VIEWS_OUT ""]
if {$out_dir eq ""} {
  error "VIEWS_OUT is not set"
}
foreach library $libraries {
  require_file Liberty $library
}
require_file database $database
require_file parasitics $spef
require_file constraints $sdc

# ------------------------------------------------------------------------------
# Routed design as signed off
# ------------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

file mkdir $out_dir
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock insertion by region
# ------------------------------------------------------------------------------
# The regions are found by walking the netlist from lclk and hclk and below
# each gate, as the clock report does. In shift the same pins are timed from
# sclk, which both clock muxes pass.
set region_names {u_gate_ing ingress u_gate_req Req u_gate_snp Snp u_gate_rsp Rsp u_gate_dat Dat u_gate_eg egress}

proc region_pins {sinks srams} {
  set flops {}
  set gates {}
  foreach sink $sinks {
    set inst [[ord::get_db_block] findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $sink
    } else {
      lappend flops $sink
    }
  }
  return [list $flops $srams $gates]
}

set regions {}
lassign [clock_tree_from [[$block findBTerm lclk] getNet]] nets sinks srams
lassign [region_pins $sinks $srams] flops srams gates
lappend regions lclk ungated $flops $srams
set lclk_flops $flops
set lclk_srams $srams
foreach gate [lsort $gates] {
  set gate_name [string range $gate 0 end-4]
  lassign [clock_tree_below $gate_name] nets sinks srams
  lassign [region_pins $sinks $srams] flops srams
  set region [lindex [split $gate_name .] 0]
  if {[dict exists $region_names $region]} {
    set region [dict get $region_names $region]
  }
  lappend regions lclk $region $flops $srams
  lappend lclk_flops {*}$flops
  lappend lclk_srams {*}$srams
}
lappend regions lclk all $lclk_flops $lclk_srams
lassign [clock_tree_from [[$block findBTerm hclk] getNet]] nets sinks srams
lassign [region_pins $sinks $srams] hclk_flops hclk_srams
lappend regions hclk all $hclk_flops $hclk_srams
if {$mode eq "shift"} {
  lappend regions both all [concat $lclk_flops $hclk_flops] [concat $lclk_srams $hclk_srams]
}

set clock [get_full_name [lindex [all_clocks] 0]]
set file [open [file join $out_dir insertion.tsv] w]
foreach {tree region flops srams} $regions {
  set arrivals {}
  foreach name [concat $flops $srams] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$name has no arrival of $clock in $mode"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "$tree $region has no clock pins"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $mode \
                [expr {$mode eq "func" ? $tree : $clock}] [string map {both all} $tree] $region \
                [llength $flops] [llength $srams] [lindex $arrivals 0] [lindex $arrivals end] $mean \
                [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $file
puts "wrote [file join $out_dir insertion.tsv]"
