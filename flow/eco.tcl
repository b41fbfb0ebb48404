# ECO on the routed database: extract the routed wires, time both
# corners, and repair what is short of the stage's targets, rerouting only
# the nets whose pins changed. With nothing to repair, the routed database
# goes on unchanged, byte for byte.
set level $::env(LEVEL)
if {$level eq "rsd_top"} {
  source [file join [file dirname [info script]] top_load.tcl]
  source [file join [file dirname [info script]] boundary_hold.tcl]
} else {
  source [file join [file dirname [info script]] load.tcl]
}
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Targets in ps. The partition keeps 6 ps of hold, because flat timing
# across the hierarchy reads hold inside a block 4 to 6 ps worse than the
# block alone. The top keeps 5 ps: since the ECO routes only what it
# touches, the new hold buffers' wires are first known once routed, and in
# run J a repair to 2 ps came out at -0.2 ps on a bank's write data input.
set setup_target 0
set hold_target [dict get {rsd_channel 6 rsd_top 5} $level]
# A round repairs hold once it reads less than ECO_HOLD_TRIGGER, the
# target unless set, and then repairs up to the target. The top's last
# round at the fast corner acts on a miss alone.
set hold_trigger $hold_target
if {[info exists ::env(ECO_HOLD_TRIGGER)]} {
  set hold_trigger $::env(ECO_HOLD_TRIGGER)
}

# A pass may load the fast corner alone. The port budgets then count from
# the register nearest the mean at that corner, as in sign-off, and not
# from the one nearest it at both corners.
#
# Hold is judged at the corners in ECO_HOLD_CORNERS, all loaded ones
# unless set: after a pass at the fast corner alone, the pass on both
# judges hold at the slow one.
set corners {ss ff}
set input 6_2_detail_route
set output 6_3_eco
foreach {name variable} {ECO_CORNERS corners ECO_INPUT input ECO_OUTPUT output ECO_HOLD_CORNERS hold_corners} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {![info exists hold_corners]} {
  set hold_corners $corners
}
proc hold_slack {} {
  return [tcl::mathfunc::min {*}[lmap corner $::hold_corners {worst_slack -min -corner $corner}]]
}
if {$corners ne {ss ff}} {
  source [file join [file dirname [info script]] one_corner.tcl]
}

# The SDC takes the register nearest the mean clock arrival as the
# reference of the port budgets, so it is read once the extracted
# parasitics are in, as sign-off reads it. Read before them, it took a
# register 11.8 ps later at the fast corner than sign-off's, and the
# flow's hold at scan_in[8] read +5.7 ps where sign-off read -6.1 ps.
set ::clock_tree_built 1
# ECO_RESUME is set by scripts/eco_run.sh for a new session after the
# router stopped on a pin without an access point: the session starts from
# the database that the stopped one saved before its route, with the
# repairs made, and only routes (eco_route_again in eco_route.tcl).
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {!$resume} {
  file delete $build/${output}_access.pins
}
rename read_constraints read_constraints_later
proc read_constraints {} {}
load_checkpoint [expr {$resume ? "${output}_preroute" : $input}]
rename read_constraints {}
rename read_constraints_later read_constraints
set block [ord::get_db_block]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}

# The closure report wants both corners, so a pass on one writes its
# worst paths alone.
proc report_pass {name} {
  if {$::corners eq {ss ff}} {
    report_closure $name extracted
    return
  }
  set report $::reports/$name.timing.txt
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
}

# The input's parasitics come from flow/extract.tcl, run in a session of
# its own: extracting here would drop the router's patches from the
# wires that this session keeps.
if {!$resume} {
  foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
  }
}
read_constraints
# The top repairs hold across the partition boundary with the margin that
# boundary_hold.tcl gives its reason for.
if {$level eq "rsd_top"} {
  boundary_hold_margin
}
if {$resume} {
  eco_route_again $output [dict get {rsd_channel 4 rsd_top 8} $level]
} else {
  report_pass ${output}_before
  set setup [worst_slack -max]
  set hold [hold_slack]
  # The fanout count crashes the timer with one corner loaded, and fanout
  # does not depend on the corner, so the pass on both counts it.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$corners eq {ss ff}} {
    incr electrical [sta::max_fanout_violation_count]
  }
  puts [format "eco: %s at %s, before: setup %.1f ps, hold %.1f ps at %s; targets %s and %s ps, hold repaired below %s ps; %d slew, capacitance and fanout misses" \
    $input $corners $setup $hold $hold_corners $setup_target $hold_target $hold_trigger $electrical]

  if {$setup >= $setup_target && $hold >= $hold_trigger && !$electrical} {
    puts "eco: nothing to repair, the routed database goes on unchanged"
    file copy -force $build/$input.odb $build/$output.odb
    exit
  }

  # The endpoints short of the hold target at the judged corners.
  proc hold_short_endpoints {target} {
    set short [dict create]
    foreach corner $::hold_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $target] {
        dict set short [get_full_name [$path pin]] 1
      }
    }
    return [dict keys $short]
  }

  # repair_timing -hold can read an endpoint repaired whose path it left as
  # it was. In run L the second round at the fast corner put a buffer on the
  # other branch of the net that a bank's wd_in[0] hangs on; the unrouted
  # estimate of that net's load rose from 4.8 to 7.4 fF, which read the
  # endpoint at +6.5 ps, and once routed it was -0.6 ps again (sign-off's
  # one miss). So each endpoint that was short before the repair must now
  # be reached through a cell that the repair added; where no worst path at
  # a judged corner passes one, the endpoint gets a buffer at its own pin,
  # as long as its setup slack can take it.
  proc hold_mend {short} {
    set mended 0
    set left {}
    foreach pin_name $short {
      set slash [string last / $pin_name]
      if {$slash < 0} {
        lappend left "$pin_name (a port)"
        continue
      }
      set pin [get_pins $pin_name]
      set repaired 1
      foreach corner $::hold_corners {
        foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
          set through_new 0
          foreach path_pin [[$path path] pins] {
            set name [get_full_name $path_pin]
            set cut [string last / $name]
            if {$cut > 0 && ![dict exists $::cells_before [string range $name 0 [expr {$cut - 1}]]]} {
              set through_new 1
              break
            }
          }
          if {!$through_new} {
            set repaired 0
          }
        }
      }
      if {$repaired} continue
      # an endpoint without a setup check takes the buffer freely
      set setup_paths [find_timing_paths -to $pin -path_delay max]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
      set hold [tcl::mathfunc::min {*}[lmap corner $::hold_corners {
        get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack}]]
      if {$setup < 50} {
        lappend left [format "%s (setup %.1f ps)" $pin_name $setup]
        continue
      }
      incr mended
      insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
      set after [tcl::mathfunc::min {*}[lmap corner $::hold_corners {
        get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack}]]
      puts [format "eco: %s kept its path through the repair, hold %.1f ps by the estimate; buffered at its pin, %.1f ps (setup %.1f ps)" \
        $pin_name $hold $after $setup]
    }
    puts "eco: [llength $short] endpoints short before the hold repair, $mended buffered at their pins where the repair left their paths as they were"
    foreach item $left {
      puts "eco: left as the repair made it: $item"
    }
  }
  set eco_hold_buffer BUFx2_ASAP7_75t_L

  eco_begin
  # Long nets get a buffer every 100 um: the top's cfg_valid runs 430 um from
  # one inverter at the band's centre to all four partitions and kept 347 ps
  # of slew through repair at global route.
  if {$electrical} {
    if {[info exists max_fanout]} {
      set_max_fanout $max_fanout [current_design]
    }
    repair_design -max_wire_length 100
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[hold_slack] < $hold_trigger} {
    set hold_short [hold_short_endpoints $hold_target]
    set ::cells_before [dict create]
    foreach cell [get_cells *] {
      dict set ::cells_before [get_full_name $cell] 1
    }
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent 10
    hold_mend $hold_short
  }

  # Only the nets that the repair touched lose their wires and are routed
  # again; the rest of the route stays.
  eco_route $output [dict get {rsd_channel 4 rsd_top 8} $level]
}

# Extraction drops the router's patches, so the database is written first.
save_checkpoint $output
extract ${output}_after
report_pass $output
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %.1f ps at %s" [worst_slack -max] [worst_slack -min] [hold_slack] $hold_corners]
report_cells $output
