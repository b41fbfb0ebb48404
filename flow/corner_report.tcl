source [file join [file dirname [info script]] top_load.tcl]

# The final layout timed at one corner alone, as sign-off times it, so
# that the port budgets count from the register nearest the mean at that
# corner.
set corners $::env(CORNER)
source [file join [file dirname [info script]] one_corner.tcl]
# The SDC takes the register nearest the mean clock arrival as the
# reference of the port budgets, so it is read once the parasitics are
# in, as sign-off reads it. Read before them, it took a register 11.8 ps
# later at the fast corner than sign-off's, and hold at scan_in[8] read
# +5.7 ps where sign-off read -6.1 ps.
set ::clock_tree_built 1
rename read_constraints read_constraints_later
proc read_constraints {} {}
load_checkpoint 7_final
rename read_constraints {}
rename read_constraints_later read_constraints
read_spef -corner $corners $build/final_$corners.spef
read_constraints

set report $reports/7_final_$corners.timing.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
puts [format "final: %s alone, setup %.1f ps, hold %.1f ps" $corners [worst_slack -max] [worst_slack -min]]
