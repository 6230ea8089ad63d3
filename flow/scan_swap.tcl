# ==============================================================================
# scan_swap.tcl    plain flops to mux-D scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The enable reaches every scan flop from the port; the repair after global
# placement builds its buffer tree.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQNx1..x3 and SDFHx1..x3 share CLK, D and QN, so each flop is rebuilt in
# place under the same name with its nets. odb swaps only between masters with
# the same pins, hence the new instance.
set plain_patterns $::env(SCAN_PLAIN_FLOPS)
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Flops with an asynchronous clear are the reset synchroniser stages, which stay
# plain too; any other plain flop has no scan twin and stops the step.
set left_plain 0
set reset_stages 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name] || [string match ASYNC_DFF* $master_name]} {
    incr reset_stages
  } elseif {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    incr left_plain
  }
}
puts "scan flops swapped: $swapped; synchroniser stages left plain: [llength $kept]; reset synchroniser stages: $reset_stages"
foreach name $kept {
  puts "  plain: $name"
}
if {$left_plain != [llength $kept]} {
  error "[expr {$left_plain - [llength $kept]}] plain flops or latches have no scan twin"
}
