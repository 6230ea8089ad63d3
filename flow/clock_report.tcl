# ==============================================================================
# clock_report.tcl    clock tree figures and limits, one corner
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

set_thread_count 2

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Limits (ps, %)
# ------------------------------------------------------------------------------
set max_insertion    [setting CLOCK_MAX_INSERTION 350]
set max_skew         [setting CLOCK_MAX_SKEW 80]
set min_gated_pct    [setting CLOCK_MIN_GATED_PCT 85]
set min_enable_slack [setting CLOCK_MIN_ENABLE_SLACK 0]

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------
# One corner a session: with both loaded, the arrival at a pin is the latest
# over the corners, which mixes the trunk of one with the leaves of the other.
set corner [setting CLOCK_CORNER ""]
switch -- $corner {
  SS      { set libraries $::env(SLOW_LIB_FILES) }
  FF      { set libraries $::env(FAST_LIB_FILES) }
  default { error "CLOCK_CORNER must be SS or FF, not '$corner'" }
}
foreach library $libraries {
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
set report_file [setting CLOCK_REPORT $::env(REPORTS_DIR)/clock_$corner.txt]
set database    [setting CLOCK_DB $::env(RESULTS_DIR)/6_final.odb]
read_db $database
set block [ord::get_db_block]

set spef [setting CLOCK_SPEF [file rootname $database].spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  # No extraction came with the database, so it is extracted here with the
  # kit's rules and kept beside the report.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics "$spef (extracted here with $::env(RCX_RULES))"
}

# Port budgets in the SDC count from the tree's mean arrival, which the SDC
# only takes once this is set.
set ::clock_tree_built 1
read_sdc $::env(RXL_SDC_FILE)
set_propagated_clock [all_clocks]

set lines    {}
set rows     {}
set verdicts {}
set failures 0

proc verdict {pass text} {
  lappend ::verdicts "[expr {$pass ? {PASS} : {FAIL}}]  $text"
  if {!$pass} {
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Sinks and regions
# ------------------------------------------------------------------------------
# Splits the register pins of a walk into gate clock pins and flop clock pins.
# Any other pin that the walk ends on is a clock reaching data and is failed.
proc split_sinks {label sinks} {
  set block [ord::get_db_block]
  set flops {}
  set gates {}
  foreach sink $sinks {
    set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
    set pin_name  [string range $sink [expr {[string last / $sink] + 1}] end]
    set master    [[[$block findInst $inst_name] getMaster] getName]
    if {$pin_name ne "CLK"} {
      verdict 0 "$label reaches $sink, which is no clock pin"
    } elseif {[string match ICG* $master]} {
      lappend gates $sink
    } else {
      lappend flops $sink
    }
  }
  return [list $flops $gates]
}

# Adds a table row and returns the earliest and latest late arrival. The
# earliest early arrival is shown beside them but not judged.
proc region_row {mode clock region flops srams} {
  if {![llength $flops]} {
    verdict 0 "$mode $clock $region has no flop clock pins"
    return {}
  }
  set pins [concat $flops $srams]
  lassign [arrival_range $pins] earliest latest
  set early ""
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_min_rise]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  lappend ::rows [format "%-6s %-6s %-10s %6d %6d %9.1f %9.1f %6.1f %9.1f" $mode $clock $region \
                    [llength $flops] [llength $srams] $earliest $latest [expr {$latest - $earliest}] $early]
  return [list $earliest $latest]
}

# Flops and SRAMs of the block, to hold the walks to. A spare flop whose
# clock pin is still on its tie cell is no sink of any tree and stays out of
# the count; once an ECO clocks it, it counts like any other flop.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set block_flops 0
set tied_spares 0
set block_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend block_srams [$inst getName]
  } elseif {[is_clock_sink $master] && ![string match ICG* $master]} {
    set driver NULL
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set driver [[$clock_pin getNet] getFirstOutput]
    }
    if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]] && $driver ne "NULL"
        && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied_spares
    } else {
      incr block_flops
    }
  }
}

# ------------------------------------------------------------------------------
# lclk
# ------------------------------------------------------------------------------
set region_names {u_gate_ing ingress u_gate_req Req u_gate_snp Snp u_gate_rsp Rsp u_gate_dat Dat u_gate_eg egress}

lassign [clock_tree_from [[$block findBTerm lclk] getNet]] lclk_nets lclk_sinks ungated_srams
lassign [split_sinks lclk $lclk_sinks] ungated_flops gate_pins
region_row func lclk ungated $ungated_flops $ungated_srams
if {[llength $ungated_srams]} {
  verdict 0 "[llength $ungated_srams] SRAM clock pins on the ungated tree, first [lindex $ungated_srams 0]"
}

set lclk_flops   $ungated_flops
set lclk_srams   $ungated_srams
set gated_flops  0
set clock_nets   $lclk_nets
set gate_arrival [dict create]
set gate_slack   [dict create]
foreach gate_pin [lsort $gate_pins] {
  set gate_name [string range $gate_pin 0 end-4]
  set unit      [lindex [split $gate_name .] 0]
  if {![dict exists $region_names $unit]} {
    verdict 0 "clock gate $gate_name is none of the six regional gates"
    continue
  }
  set region [dict get $region_names $unit]

  lassign [clock_tree_below $gate_name] nets sinks srams
  lappend clock_nets {*}$nets
  lassign [split_sinks $region $sinks] flops nested
  if {[llength $nested]} {
    verdict 0 "$region has clock gates below its own, first [lindex $nested 0]"
  }
  region_row func lclk $region $flops $srams
  lappend lclk_flops {*}$flops
  lappend lclk_srams {*}$srams
  incr gated_flops [llength $flops]

  # SRAMs of a class hang on that class gate.
  set class [string map {u_gate_ u_} $unit]
  foreach sram $srams {
    if {![string match $class.* $sram]} {
      verdict 0 "$sram hangs on the $region gate"
    }
  }

  dict set gate_arrival $gate_name [get_property [get_pins $gate_pin] arrival_max_rise]
  set enable [[$block findInst $gate_name] findITerm ENA]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    verdict 0 "$gate_name/ENA is not connected"
    continue
  }
  set slack [get_property [get_pins $gate_name/ENA] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    verdict 0 "$gate_name/ENA has no timed setup check (slack '$slack')"
    continue
  }
  dict set gate_slack $gate_name $slack
}
lassign [region_row func lclk all $lclk_flops $lclk_srams] lclk_earliest lclk_latest

# ------------------------------------------------------------------------------
# hclk
# ------------------------------------------------------------------------------
lassign [clock_tree_from [[$block findBTerm hclk] getNet]] hclk_nets hclk_sinks hclk_srams
lappend clock_nets {*}$hclk_nets
lassign [split_sinks hclk $hclk_sinks] hclk_flops hclk_gates
if {[llength $hclk_gates]} {
  verdict 0 "hclk reaches clock gates, first [lindex $hclk_gates 0]"
}
region_row func hclk all $hclk_flops $hclk_srams

# ------------------------------------------------------------------------------
# Parasitics of the clock nets
# ------------------------------------------------------------------------------
# Nets whose driver the timer lists as unannotated would be timed without
# wires, which flatters both insertion and skew.
proc check_annotation {mode nets} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    verdict 0 "$mode: annotation report not understood"
    return
  }
  set unannotated [dict create]
  foreach line [split $text \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set nets [lsort -unique $nets]
  set bare 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $unannotated "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]} {
      incr bare
    }
  }
  verdict [expr {$bare == 0}] \
    "$mode: $bare of [llength $nets] clock nets without parasitics ($count drivers of the design without)"
}

check_annotation func $clock_nets

# ------------------------------------------------------------------------------
# Judgement of func
# ------------------------------------------------------------------------------
set reached [expr {[llength $lclk_flops] + [llength $hclk_flops]}]
verdict [expr {$reached == $block_flops}] \
  "lclk and hclk reach $reached flop clock pins of the $block_flops flops placed ($tied_spares spare flops with tied clocks aside)"
verdict [expr {[llength $lclk_srams] == [llength $block_srams] && [llength $block_srams] > 0}] \
  "lclk reaches [llength $lclk_srams] SRAM clock pins of the [llength $block_srams] SRAMs placed"
verdict [expr {[dict size $gate_arrival] == 6}] \
  "[dict size $gate_arrival] regional gates found on lclk, 6 expected"

if {$lclk_latest ne ""} {
  verdict [expr {$lclk_latest <= $max_insertion}] \
    [format "lclk insertion %.1f ps at most %s ps, every flop and SRAM clock pin" $lclk_latest $max_insertion]
  set lclk_skew [expr {$lclk_latest - $lclk_earliest}]
  verdict [expr {$lclk_skew <= $max_skew}] \
    [format "lclk skew %.1f ps at most %s ps, every flop and SRAM clock pin" $lclk_skew $max_skew]
}

if {[llength $lclk_flops]} {
  set gated_pct [expr {100.0 * $gated_flops / [llength $lclk_flops]}]
  verdict [expr {$gated_pct >= $min_gated_pct}] \
    [format "%.1f%% of lclk flops behind the six gates (%d of %d), at least %s%%" \
       $gated_pct $gated_flops [llength $lclk_flops] $min_gated_pct]
}

dict for {gate_name slack} $gate_slack {
  verdict [expr {$slack >= $min_enable_slack}] \
    [format "%s/ENA setup slack %.1f ps, at least %s ps" $gate_name $slack $min_enable_slack]
}

# ------------------------------------------------------------------------------
# Gate clock pins
# ------------------------------------------------------------------------------
set gate_lines {}
foreach gate_name [lsort [dict keys $gate_arrival]] {
  set slack [expr {[dict exists $gate_slack $gate_name] ? [format %.1f [dict get $gate_slack $gate_name]] : "none"}]
  lappend gate_lines [format "%-20s %-8s %14.1f %14s" $gate_name \
                        [dict get $region_names [lindex [split $gate_name .] 0]] \
                        [dict get $gate_arrival $gate_name] $slack]
}
set plan_line "none"
if {[dict size $gate_arrival]} {
  set arrivals [lsort -real [dict values $gate_arrival]]
  set spread   [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  lappend gate_lines [format "%-20s %-8s %14.1f" spread "" $spread]
  # The plan dropped its target for this spread, so it is reported for
  # information and leaves the exit status alone.
  set plan_line [format "INFO  gate clock pin spread %.1f ps (no target; plan section 6.3)" $spread]
}

# ------------------------------------------------------------------------------
# sclk in shift
# ------------------------------------------------------------------------------
# The first mode named takes the place of the default one and drops the func
# constraints, so shift is timed alone.
set func_lclk [dict create]
foreach pin [concat $lclk_flops $lclk_srams] {
  dict set func_lclk $pin 1
}

set_mode shift
read_sdc $::env(RXL_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

lassign [clock_tree_from [[$block findBTerm sclk] getNet]] sclk_nets sclk_sinks sclk_srams
lassign [split_sinks sclk $sclk_sinks] sclk_flops sclk_gates
foreach gate_pin $sclk_gates {
  lassign [clock_tree_below [string range $gate_pin 0 end-4]] nets sinks srams
  lappend sclk_nets {*}$nets
  lassign [split_sinks sclk $sinks] flops
  lappend sclk_flops {*}$flops
  lappend sclk_srams {*}$srams
}
set lclk_side {}
set hclk_side {}
foreach pin $sclk_flops {
  if {[dict exists $func_lclk $pin]} {
    lappend lclk_side $pin
  } else {
    lappend hclk_side $pin
  }
}
region_row shift sclk "lclk tree" $lclk_side $sclk_srams
region_row shift sclk "hclk tree" $hclk_side {}
region_row shift sclk all $sclk_flops $sclk_srams
check_annotation shift $sclk_nets
verdict [expr {[llength $sclk_flops] == $block_flops && [llength $sclk_srams] == [llength $block_srams]}] \
  "sclk reaches [llength $sclk_flops] flop and [llength $sclk_srams] SRAM clock pins in shift"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
lappend lines "Clock tree of [$block getName] at $corner" ""
lappend lines "database    $database"
lappend lines "parasitics  $parasitics"
lappend lines "modes       func ($::env(RXL_SDC_FILE))"
lappend lines "            shift ($::env(RXL_SHIFT_SDC_FILE))"
lappend lines "insertion   rise arrival at the clock pin in ps, late (Min, Max, Skew) and early"
lappend lines "            (Early) with the SDC's derates" ""
lappend lines [format "%-6s %-6s %-10s %6s %6s %9s %9s %6s %9s" Mode Clock Region Flops SRAMs \
                 Min Max Skew Early]
lappend lines {*}$rows ""
lappend lines [format "%-20s %-8s %14s %14s" Gate Region "CLK (ps)" "ENA slack (ps)"]
lappend lines {*}$gate_lines ""
lappend lines {*}$verdicts $plan_line ""
lappend lines [expr {$failures ? "FAIL  $failures of [llength $verdicts] checks failed" \
                                : "PASS  all [llength $verdicts] checks passed"}]

file mkdir [file dirname $report_file]
set file [open $report_file w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

if {$failures} {
  exit 1
}
