# ==============================================================================
# abstract.tcl    timing model and LEF abstract, one corner and mode
# ==============================================================================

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
# Corner and inputs
# ------------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold at the top.
set corner [setting VIEWS_CORNER ""]
switch -- $corner {
  SS      { set libraries $::env(SLOW_LIB_FILES) }
  FF      { set libraries $::env(FAST_LIB_FILES) }
  default { error "VIEWS_CORNER must be SS or FF, not '$corner'" }
}

set database [setting VIEWS_DB $::env(RESULTS_DIR)/6_final.odb]
set spef     [setting VIEWS_SPEF [file rootname $database].spef]
set sdc      [setting VIEWS_SDC ""]
set out_dir  [setting VIEWS_DIR ""]
if {$out_dir eq ""} {
  error "VIEWS_DIR is not set"
}
foreach library $libraries {
  require_file Liberty $library
}
require_file database $database
require_file parasitics $spef
require_file constraints $sdc

# ------------------------------------------------------------------------------
# Routed design and parasitics
# ------------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

# Unused outputs (full adder carries, SRAM read bits) drive nets with no load,
# which have no wires and are listed as unannotated too. Every driver with a
# load must have its net extracted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation report not understood"
}
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    lappend bare $name
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
puts "parasitics: $unannotated unannotated drivers, [llength $bare] of them with a load"
if {[llength $bare]} {
  error "[llength $bare] drivers with a load have no parasitics in $spef, first [lindex $bare 0]"
}

# The SDC must set no driving cell. The model would carry the clock port
# driver's delay on every arc, and the top adds its own driver. Port budgets
# do not enter the model, so the SDC is read as before the tree, without
# reference pins.
set file [open $sdc]
set sdc_text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  error "$sdc sets driving cells, which the model would count into every arc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
set design  [$block getName]
set library [setting VIEWS_LIBRARY ${design}_$corner]
file mkdir $out_dir
set model [file join $out_dir $library.lib]
file delete -force $model
write_timing_model -library_name $library -cell_name $design $model
require_file "timing model" $model
puts "wrote $model"

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# Every layer in use is blocked over the whole die, so the top routes around
# the block and only reaches its pins.
set abstract [setting VIEWS_LEF ""]
if {$abstract ne ""} {
  file delete -force $abstract
  write_abstract_lef -bloat_occupied_layers $abstract
  require_file "LEF abstract" $abstract
  puts "wrote $abstract"
}
