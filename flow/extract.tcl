# Parasitics of a routed database, in a session of its own: extraction
# drops the router's patches from the database in memory, so a session
# that goes on to route reads them from this SPEF instead.
set level $::env(LEVEL)
if {$level eq "rsd_top"} {
  source [file join [file dirname [info script]] top_load.tcl]
} else {
  source [file join [file dirname [info script]] load.tcl]
}
set input $::env(EXTRACT_INPUT)

set ::clock_tree_built 1
load_checkpoint $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$input.spef
