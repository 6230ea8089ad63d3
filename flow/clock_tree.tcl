# ==============================================================================
# clock_tree.tcl    clock tree walks and stage reports
# ==============================================================================

# Masters that end a clock walk
set ::clock_sink_masters {DFF* SDF* ASYNC* DHL* DLL* ICG* fakeram*}

proc is_clock_sink {master} {
  foreach pattern $::clock_sink_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Walk below a net
# ------------------------------------------------------------------------------
# Returns the nets of the tree, the register and gate clock pins it reaches and
# the SRAM clock pins, as three lists. Nets that only feed SRAM buffers are
# left out of the first list, so that no SRAM taps another's buffer.
proc clock_tree_from {root} {
  set nets {}
  set sinks {}
  set srams {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock* [[$driver getInst] getName]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match fakeram* $master]} {
        lappend srams $name
      } elseif {[is_clock_sink $master]} {
        lappend sinks $name
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $sinks $srams]
}

proc clock_tree_below {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  return [clock_tree_from [[$gate findITerm GCLK] getNet]]
}

# Earliest and latest late arrival over pins, in ps
proc arrival_range {pins} {
  set earliest ""
  set latest   ""
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

# ------------------------------------------------------------------------------
# Slack of a stage
# ------------------------------------------------------------------------------
# Setup and hold at each corner of the session, in ps, printed and written to
# REPORTS_DIR/NAME_slack.rpt.
proc report_stage_slack {name} {
  set lines {}
  foreach scene [sta::get_scenes] {
    set scene_name [$scene name]
    foreach {check kind} {max setup min hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
      lappend lines [format "%-28s %-6s %-6s worst %9.1f ps  total %11.1f ps" \
                       $name $scene_name $kind $worst $total]
    }
  }
  set file [open $::env(REPORTS_DIR)/${name}_slack.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------
# Late insertion and spread of each region at the session's worst corner, the
# arrival at each gate's clock pin, and each SRAM against its region.
proc report_clock_tree {file_name} {
  set block [ord::get_db_block]
  set lines {}
  set all_lclk {}

  foreach port {lclk hclk} {
    set root [[$block findBTerm $port] getNet]
    lassign [clock_tree_from $root] nets sinks srams
    set gates {}
    set registers {}
    foreach sink $sinks {
      if {[string match *u_gate_*/CLK $sink]} {
        lappend gates $sink
      } else {
        lappend registers $sink
      }
    }
    lassign [arrival_range $registers] earliest latest
    lappend lines [format "%-10s %-16s %6d pins  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
                     $port ungated [llength $registers] $earliest $latest [expr {$latest - $earliest}]]
    if {$port eq "lclk"} {
      lappend all_lclk $earliest $latest
    }
    if {[llength $gates]} {
      lassign [arrival_range $gates] gate_early gate_late
      lappend lines [format "%-10s %-16s %6d pins  arrival   %6.1f to %6.1f ps  spread %5.1f ps" \
                       $port "gate clock pins" [llength $gates] $gate_early $gate_late \
                       [expr {$gate_late - $gate_early}]]
    }
    foreach gate [lsort $gates] {
      set gate_name [string range $gate 0 end-4]
      lassign [clock_tree_below $gate_name] nets sinks srams
      lassign [arrival_range $sinks] earliest latest
      lappend all_lclk $earliest $latest
      set region [lindex [split $gate_name .] 0]
      lappend lines [format "%-10s %-16s %6d pins  insertion %6.1f to %6.1f ps  skew %5.1f ps  gate clock %6.1f ps" \
                       $port $region [llength $sinks] $earliest $latest [expr {$latest - $earliest}] \
                       [get_property [get_pins $gate] arrival_max_rise]]
      foreach sram [lsort $srams] {
        set arrival [get_property [get_pins $sram] arrival_max_rise]
        lappend all_lclk $arrival
        lappend lines [format "%-10s %-16s %-48s arrival %6.1f ps, %5.1f ps before the region's first register" \
                         $port $region $sram $arrival [expr {$earliest - $arrival}]]
      }
    }
  }
  set all_lclk [lsort -real $all_lclk]
  lappend lines [format "lclk over all registers and SRAMs: insertion %6.1f to %6.1f ps, skew %5.1f ps" \
                   [lindex $all_lclk 0] [lindex $all_lclk end] [expr {[lindex $all_lclk end] - [lindex $all_lclk 0]}]]

  set file [open $file_name w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
