# ==============================================================================
# equiv_stages.tcl    synthesis rerun that keeps its stages for eqcheck
# ==============================================================================
# Words: stages folder, word-level reference, then the words of synth.tcl.

lassign $argv stages_dir words_file
set argv [lrange $argv 2 end]

# The stages do not change the netlist, and neither does the thread count, so
# this run must give the flow's netlist byte for byte.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages_dir -words $::words_file {*}$args
}

rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
  set_thread_count_plain $::env(EQUIV_THREADS)
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
