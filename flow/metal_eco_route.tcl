# ==============================================================================
# metal_eco_route.tcl    route the changed nets, every other wire held
# ==============================================================================

# The router moves neighbours to make way, whatever their wire type. In this
# session every net but the changed ones becomes a special net with its
# shapes as special wires, so that the router only routes around them. The
# session starts from the DEF, since the routed database cannot be read so.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_5_eco_patched.def

set block [ord::get_db_block]

set changed {}
set list_file [open $::env(RESULTS_DIR)/5_5_eco_nets.txt]
foreach line [split [read $list_file] "\n"] {
  if {[llength $line] == 2} {
    dict set changed [lindex $line 0] [lindex $line 1]
  }
}
close $list_file
if {![dict size $changed]} {
  error "no changed nets listed"
}

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName] has a via that is not a technology via"
      }
      set box [$shape getBox]
      odb::dbSBox_create $special $via [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held as special wires, $held_shapes shapes"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the changed nets are regular nets now, so only they are routed. They
# keep to ECO_NET_LAYERS, which holds the change off the upper layers. A net
# that gains a branch keeps its wires up to the top of ECO_ROUTING_LAYERS,
# above which the router would route it anew.
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
source $::env(ECO_HOOKS)
eco_hold_layers [dict keys $changed] $::env(ECO_NET_LAYERS)
global_route -verbose
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

dict for {name how} $changed {
  set net [$block findNet $name]
  if {$how ne "open" && [$net getWire] eq "NULL"} {
    error "changed net $name has no wire after routing"
  }
}
write_def $::env(RESULTS_DIR)/5_5_eco_scratch.def
