# ==============================================================================
# sclk_balance.tcl    hclk registers brought to the lclk ones in shift
# ==============================================================================

# In shift both clock muxes pass sclk. The hclk tree is far shallower than the
# lclk one, so its registers are clocked about 150 ps earlier and every path
# from hclk to lclk registers misses hold by about that much. Buffers ahead of
# the hclk mux's sclk inputs delay the hclk tree in shift alone, for as long as
# the total hold miss of both shift scenes falls. Func never sees them.

# First cell behind a port that is not a buffer
proc cell_behind {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lsort -unique [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]]
    if {[llength $loads] != 1} {
      error "$port reaches [llength $loads] loads on [$net getName], not one"
    }
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Total hold slack under zero at both shift scenes, in ps
proc shift_hold_total {} {
  set total 0.0
  foreach scene {shift_slow shift_fast} {
    set total [expr {$total + 1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]}]
  }
  return $total
}

# Buffers go in one at a time while the shift hold total improves; the one
# that makes it worse is taken back.
proc balance_sclk {buffer_cell limit} {
  set hclk_mux [cell_behind hclk]
  set sclk_buffer [[lindex [[[[ord::get_db_block] findBTerm sclk] getNet] getITerms] 0] getInst]
  if {![string match BUF* [[$sclk_buffer getMaster] getName]]} {
    error "sclk meets [$sclk_buffer getName] without its pin buffer"
  }

  # The hclk mux's sclk inputs share a net with the other loads of the sclk
  # pin buffer.
  set sclk_net [[$sclk_buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$hclk_mux getITerms] {
    if {[$iterm getNet] eq $sclk_net && ![$iterm isOutputSignal]} {
      lappend loads [get_pins "[$hclk_mux getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} {
    error "the sclk pin buffer does not reach the hclk mux"
  }

  lassign [$hclk_mux getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set best [shift_hold_total]
  puts [format "shift hold total before balancing: %.1f ps" $best]
  set count 0
  while {$count < $limit} {
    begin_trial
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
                  -buffer_name sclk_hclk_delay -net_name sclk_hclk_delay]
    estimate_parasitics -placement
    set total [shift_hold_total]
    if {$total <= $best} {
      end_trial -undo
      estimate_parasitics -placement
      break
    }
    end_trial -keep
    set_dont_touch $buffer
    set best $total
    incr count
    puts [format "shift hold total with %d buffers: %.1f ps" $count $total]
  }
  puts [format "%d buffers ahead of the hclk mux's sclk inputs" $count]
}
