# Detailed route of either level on its global route's guides.
set level $::env(LEVEL)
if {$level eq "rsd_top"} {
  source [file join [file dirname [info script]] top_load.tcl]
} else {
  source [file join [file dirname [info script]] load.tcl]
}

set ::clock_tree_built 1
load_checkpoint 6_1_global_route

# The layers are those of the global route. The thread count is pinned,
# because the router's result depends on it. The top takes eight threads:
# its first pass took 18 to 28 minutes on four.
set_thread_count [dict get {rsd_channel 4 rsd_top 8} $level]
set drc_report $reports/6_2_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $reports/6_2_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# The router's last pass must leave no violation.
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
puts "route: $violations violations left by the router"
if {$violations} {
  error "route: $violations violations in $drc_report"
}

# The ASAP7 technology LEF gives no antenna rules, so there is nothing to
# repair, and the check is kept to show that.
check_antennas -report_file $reports/6_2_antennas.txt
if {![design_is_routed -verbose]} {
  error "route: some nets are not routed"
}

save_checkpoint 6_2_detail_route
