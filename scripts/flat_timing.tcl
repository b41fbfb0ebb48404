# usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl, with the
# FLAT_* variables that scripts/flat_timing.sh sets for one mode and corner
# Each session loads one corner, as sign-off does, so that no figure mixes
# the latencies of two corners.
set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
close [open $report w]

proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

proc slack_line {label value} {
  if {abs($value) > 1e20} {
    note "$label none"
  } else {
    note [format "%s %.1f" $label $value]
  }
}

note "mode $mode"
note "corner $corner"

# views
suppress_msg 1212
set lib_list [file join $root build/views/lib_$corner.list]
if {![file exists $lib_list]} {
  error "flat_timing: $lib_list is missing: run make views"
}
foreach lib [split [string trim [exec cat $lib_list]] \n] {
  read_liberty $lib
}

# netlists, the partition linked four times under the top
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rsd_top
set channels [lsort [lmap cell [get_cells -filter "ref_name == rsd_channel" *] {get_full_name $cell}]]
if {$channels ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  error "flat_timing: the top holds partitions '$channels', not u_channel0 to u_channel3"
}
note "netlist rsd_top $::env(FLAT_TOP_NETLIST)"
note "netlist rsd_channel $::env(FLAT_CHANNEL_NETLIST)"

# parasitics
# Each level's SPEF is extracted from its routing or estimated from its
# placement. A level with neither has wires of no delay at all.
foreach level {rsd_top rsd_channel} {
  set spef $::env(FLAT_[string toupper $level]_SPEF)
  if {$spef eq ""} {
    note "parasitics $level none: no SPEF, so its wires have no delay"
    continue
  }
  if {$level eq "rsd_top"} {
    read_spef $spef
  } else {
    foreach channel $channels {
      read_spef -path $channel $spef
    }
  }
  note "parasitics $level $::env(FLAT_[string toupper $level]_PARASITICS) $spef"
}

# Drivers that the SPEF misses, but for the tree's dummy loads, whose
# outputs are left open.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [get_nets -quiet -of_objects [get_pins $name]] ne "NULL"} {
    incr unannotated
  }
}
note "unannotated drivers $unannotated"

# constraints
# A level without a clock tree would give its whole clock fanout to one
# driver, so the clocks stay ideal everywhere until both levels have trees.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc [file join $root constraints/rsd_top_$mode.sdc]
if {$::clock_tree_built} {
  note "clocks propagated"
} else {
  note "clocks ideal: $::env(FLAT_CLOCK_NOTE)"
}

# A tighter core period shows that the check fails. The clock keeps its
# uncertainty.
if {$::env(FLAT_CORE_PERIOD) ne ""} {
  set period $::env(FLAT_CORE_PERIOD)
  create_clock -name core_clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports core_clk]
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
  }
}
note [format "core_clk period %.1f" [get_property [get_clocks core_clk] period]]

# whole design
slack_line "setup wns" [worst_slack -max]
slack_line "setup tns" [total_negative_slack -max]
slack_line "hold wns" [worst_slack -min]
slack_line "hold tns" [total_negative_slack -min]
foreach {check delay} {setup max hold min} {
  note "worst $check paths"
  report_checks -path_delay $delay -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
}

# worst paths across a partition boundary
set boundary [get_pins [lmap channel $channels {string cat $channel /*}]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack -group_path_count 1]
  slack_line "boundary $check wns" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
  note "boundary $check paths"
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end -digits 1 >> $report
  report_checks -path_delay $delay -through $boundary -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
}

note "end of report"
