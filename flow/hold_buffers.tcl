# ==============================================================================
# hold_buffers.tcl    hold buffers of a routed database by served end
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] modes.tcl]

foreach name {HOLD_DB_FILE HOLD_REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(HOLD_DB_FILE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# Hold repair names its cells hold<N>. Any other cell of that name, or a
# database without one, is an input this script does not understand.
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    error "$name is a $master, not a buffer"
  }
  dict set hold_cells $name $inst
}
if {[dict size $hold_cells] == 0} {
  error "$::env(HOLD_DB_FILE) holds no hold<N> buffers"
}

proc is_hold {inst} {
  return [dict exists $::hold_cells [$inst getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

proc is_sram {master} {
  return [string match fakeram* $master]
}

# Loads of a net other than its driver, as instance pins and ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Trees of hold buffers and the pins they feed
# ------------------------------------------------------------------------------
# A tree starts at a hold buffer whose input is not driven by another one.
# Its ends are the first register, SRAM or port pins behind it; a load on
# logic is followed through the logic, up to a bounded cone.
set cone_limit 64

proc ends_behind {pin} {
  set ends {}
  set seen {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue term]
    if {[$term getName] ne "" && [catch {$term getInst}]} {
      lappend ends [list port [$term getName]]
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$term getMTerm] getName]
    if {[is_sram $master] || [is_register $master]} {
      lappend ends [list [$inst getName] $pin_name $master]
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[dict size $seen] > $::cone_limit} {
      return {}
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue {*}[net_loads [$output getNet]]
      }
    }
  }
  return $ends
}

set trees {}
dict for {name inst} $hold_cells {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  set members {}
  set ends {}
  set wide 0
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    lappend members [$buffer getName]
    foreach load [net_loads [[$buffer findITerm Y] getNet]] {
      if {![catch {$load getInst}] && [is_hold [$load getInst]]} {
        lappend pending [$load getInst]
        continue
      }
      set behind [ends_behind $load]
      if {[llength $behind] == 0} {
        set wide 1
      }
      lappend ends {*}$behind
    }
  }
  dict set trees $name [dict create members $members ends [lsort -unique $ends] wide $wide]
}

# ------------------------------------------------------------------------------
# End classes
# ------------------------------------------------------------------------------
# Rank of each class where a tree feeds ends of several
set class_order {sram scan_in sync data port clock_gate other wide}

proc end_class {end} {
  if {[lindex $end 0] eq "port"} {
    return port
  }
  lassign $end inst_name pin master
  if {[is_sram $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {$pin eq "SI"} {
    return scan_in
  }
  if {$pin eq "D" && [string match *u_sync_* $inst_name]} {
    return sync
  }
  if {$pin eq "D"} {
    return data
  }
  return other
}

# Names hold bus brackets, which get_pins and get_ports would read as patterns.
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc end_pin {end} {
  if {[lindex $end 0] eq "port"} {
    return [get_ports [literal [lindex $end 1]]]
  }
  return [get_pins [literal "[lindex $end 0]/[lindex $end 1]"]]
}

dict for {root tree} $trees {
  set classes {}
  foreach end [dict get $tree ends] {
    lappend classes [end_class $end]
  }
  if {[dict get $tree wide]} {
    lappend classes wide
  }
  set class other
  foreach candidate [lreverse $::class_order] {
    if {$candidate in $classes} {
      set class $candidate
    }
  }
  dict set trees $root class $class
  dict set trees $root mixed [expr {[llength [lsort -unique $classes]] > 1}]
}

# ------------------------------------------------------------------------------
# Slack without the buffers
# ------------------------------------------------------------------------------
# Every hold buffer is taken out and the ends are timed again in both modes at
# both corners on placement estimates, against sign-off's own uncertainty. A
# tree is needed in a scene where its worst end then falls under the flow's
# hold margin.
load_timing_modes
clear_hold_margins
set_mode func
set_propagated_clock [all_clocks]

set names [dict keys $hold_cells]
remove_buffers {*}[lmap name $names { get_cells $name }]
# A buffer between two ports cannot be taken out; it stays, and is named in
# the report.
set kept {}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
estimate_parasitics -placement

set end_pins {}
dict for {root tree} $trees {
  foreach end [dict get $tree ends] {
    dict set end_pins [get_full_name [end_pin $end]] 1
  }
}
set pin_list [lmap name [dict keys $end_pins] {
  expr {[string match */* $name] ? [get_pins [literal $name]] : [get_ports [literal $name]]}
}]

set scenes {fast slow shift_fast shift_slow}
set margin $::env(FLOW_HOLD_MARGIN)
set slack_of {}
set start_of {}
foreach scene $scenes {
  foreach path [find_timing_paths -to $pin_list -path_delay min -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slack_of $scene $pin] || $slack < [dict get $slack_of $scene $pin]} {
      dict set slack_of $scene $pin $slack
      if {$scene in {fast shift_fast}} {
        dict set start_of $scene $pin [get_full_name [get_property $path startpoint]]
      }
    }
  }
}
foreach scene $scenes {
  set timed [expr {[dict exists $slack_of $scene] ? [dict size [dict get $slack_of $scene]] : 0}]
  puts "$scene: $timed of [llength $pin_list] ends timed"
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# In shift sclk clocks every register, so a path between the lclk and hclk
# regions, which func does not time for hold, becomes a same-clock path. A
# register's region is the func clock at its clock pin.
proc func_clock {inst_name} {
  set clocks [get_property [get_pins [literal "$inst_name/CLK"]] clocks]
  return [lsort [lmap clock $clocks { get_name $clock }]]
}

proc launch_kind {end_pin_name start_pin_name} {
  if {![string match */* $start_pin_name]} {
    return "from port"
  }
  set start_inst [file dirname $start_pin_name]
  set end_inst   [file dirname $end_pin_name]
  if {[catch {func_clock $start_inst} start_clock] || [catch {func_clock $end_inst} end_clock]} {
    return "same region"
  }
  if {$start_clock ne $end_clock} {
    return "crossing"
  }
  return "same region"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set buffers_by_class {}
set trees_by_class {}
set mixed_by_class {}
set buffers_by_need {}
set buffers_by_kind {}
set buffers_by_scene {}
set report [open $::env(HOLD_REPORT_FILE) w]
set scene_names {fast "func FF" slow "func SS" shift_fast "shift FF" shift_slow "shift SS"}
dict for {root tree} $trees {
  set class [dict get $tree class]
  set count [llength [dict get $tree members]]
  set needed {}
  set timed 0
  set worst_pin ""
  set worst_func_pin ""
  foreach scene $scenes {
    set worst ""
    foreach end [dict get $tree ends] {
      set pin [get_full_name [end_pin $end]]
      if {![dict exists $slack_of $scene $pin]} continue
      set slack [dict get $slack_of $scene $pin]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        if {$scene eq "shift_fast"} {
          set worst_pin $pin
        } elseif {$scene eq "fast"} {
          set worst_func_pin $pin
        }
      }
    }
    if {$worst ne ""} {
      set timed 1
    }
    if {$worst ne "" && $worst < $margin} {
      lappend needed [dict get $scene_names $scene]
    }
  }
  # Shift no longer times D pins, so a data end falls back to its func FF path.
  set kind ""
  if {$class in {scan_in data} && $worst_pin ne "" && [dict exists $start_of shift_fast $worst_pin]} {
    set kind [launch_kind $worst_pin [dict get $start_of shift_fast $worst_pin]]
  } elseif {$class in {scan_in data} && $worst_func_pin ne "" && [dict exists $start_of fast $worst_func_pin]} {
    set kind [launch_kind $worst_func_pin [dict get $start_of fast $worst_func_pin]]
  }
  set label [expr {[llength $needed] ? [join $needed ", "] : "none"}]
  if {!$timed} {
    set label "untimed"
  }
  dict incr buffers_by_class $class $count
  dict incr trees_by_class $class
  if {[dict get $tree mixed]} {
    dict incr mixed_by_class $class
  }
  dict incr buffers_by_need "$class|$kind|$label" $count
  if {$kind ne ""} {
    dict incr buffers_by_kind "$class|$kind" $count
  }
  foreach scene_label $needed {
    dict incr buffers_by_scene "$class|$scene_label" $count
  }
}

puts $report "Hold buffers of $::env(HOLD_DB_FILE)"
puts $report [format "%d hold buffers in %d trees; a tree is needed where its worst end, timed without any hold buffer, falls under %s ps" \
  [dict size $hold_cells] [dict size $trees] $margin]
if {[llength $kept]} {
  puts $report "[llength $kept] buffers stayed in while the others were out: [join $kept { }]"
}
puts $report ""
puts $report [format "%-12s %8s %7s %7s %9s %9s %9s %9s" class buffers trees mixed "func FF" "func SS" "shift FF" "shift SS"]
foreach class $class_order {
  if {![dict exists $buffers_by_class $class]} continue
  set line [format "%-12s %8d %7d %7d" $class [dict get $buffers_by_class $class] \
              [dict get $trees_by_class $class] \
              [expr {[dict exists $mixed_by_class $class] ? [dict get $mixed_by_class $class] : 0}]]
  foreach scene_label {"func FF" "func SS" "shift FF" "shift SS"} {
    set key "$class|$scene_label"
    append line [format " %9d" [expr {[dict exists $buffers_by_scene $key] ? [dict get $buffers_by_scene $key] : 0}]]
  }
  puts $report $line
}
puts $report ""
puts $report "Buffers by the scenes that need their tree"
foreach key [lsort [dict keys $buffers_by_need]] {
  lassign [split $key |] class kind label
  puts $report [format "  %-12s %-12s %-40s %8d" $class $kind $label [dict get $buffers_by_need $key]]
}
puts $report ""
puts $report "Scan-in and data trees by the launch of their worst shift FF path, else func FF path"
foreach key [lsort [dict keys $buffers_by_kind]] {
  lassign [split $key |] class kind
  puts $report [format "  %-12s %-14s %8d" $class $kind [dict get $buffers_by_kind $key]]
}
close $report
puts "hold buffer report: $::env(HOLD_REPORT_FILE)"
