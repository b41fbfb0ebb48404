# The top's clock balanced again on the extracted route: the clock stage
# balanced its leaves on estimated wires, and the routed wires move them
# (in release 1.0 the west partitions came 13 to 22 ps later than the east
# ones once routed, where the clock stage had them within 1 ps). Each
# pass extracts the routed wires, measures every leaf of the top and each
# partition's registers at both corners, pads what is early with buffers
# ahead of its driver, and routes again only the nets that changed.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# One pass a session, from BALANCE_INPUT to BALANCE_OUTPUT, on the
# input's parasitics from flow/extract.tcl.
set input $::env(BALANCE_INPUT)
set output $::env(BALANCE_OUTPUT)
set ::clock_tree_built 1
load_checkpoint $input
set block [ord::get_db_block]

# The target is the latest routed leaf, the banks 30 ps before it. A leaf
# gets the nearest whole number of BUFx2 to its gap, each 19 to 20 ps at
# SS on the routed wires of the first trial, so that it lands within 10 ps
# of the target: in that trial a rule of at least one buffer for any gap
# over 8 ps took the leaves 10 ps from the target to 14 ps after it and
# set a later target for the next pass. A partition more than 40 ps early
# at SS and more than 13 ps early at FF gets one BUFx2 at its clock pin
# (about 20 ps at SS and 11 ps at FF).
set tolerance 10
set bank_lead 30
set step 20
set report [open $reports/${output}.balance.txt w]
proc say {line} {
  puts $::report $line
  puts $line
}

proc state {title} {
  lassign [leaf_summary ss] leaves low high register_low register_high mean
  say [format "%s: %d leaves, their means at SS from %.1f to %.1f ps; registers and banks from %.1f to %.1f ps (spread %.1f ps), mean %.1f ps" \
    $title $leaves $low $high $register_low $register_high [expr {$register_high - $register_low}] $mean]
  lassign [leaf_summary ff] leaves ff_low ff_high ff_register_low ff_register_high
  say [format "  at FF registers and banks from %.1f to %.1f ps (spread %.1f ps)" $ff_register_low $ff_register_high \
    [expr {$ff_register_high - $ff_register_low}]]
  foreach corner {ss ff} {
    dict for {inst figures} [lindex [measure $corner] end] {
      say [format "  %s %s: registers %+.1f ps from the top's mean" $corner $inst [lindex $figures 1]]
    }
  }
  return [list $low $high $register_low $register_high]
}

foreach corner {ss ff} {
  read_spef -corner $corner $build/$input.spef
}
read_constraints
lassign [state "routed"] low high register_low register_high
set ss [lindex [measure ss] end]
set ff [lindex [measure ff] end]
# A pass that finds the targets met with room routes nothing: the spread
# within 55 ps and every partition from 43 ps to 1 ps before the top's mean
# at both corners.
set inside 1
dict for {inst figures} $ss {
  foreach offset [list [lindex $figures 1] [lindex [dict get $ff $inst] 1]] {
    if {$offset < -43.0 || $offset > -1.0} {
      set inside 0
    }
  }
}
if {$inside && $register_high - $register_low <= 55.0} {
  say "targets met: the routed database goes on unchanged"
  close $report
  file copy -force $build/$input.odb $build/$output.odb
  exit
}

set start [clock seconds]
eco_begin

# The leaves are padded only where the spread exceeds 55 ps, 5 ps inside
# the specification's 60 ps: in trial I the ECO and the final extraction
# moved the spread by 0.1 ps. Padding raises the top's mean and so moves
# every partition earlier against it: in run J the second pass padded 88
# leaves at a spread of 47.3 ps, which raised the mean by 8.8 ps and took
# u_channel3 from 39.0 to 47.7 ps before it, out of its window, and in
# run K the second pass padded 123 leaves at a spread of 51.7 ps.
if {$register_high - $register_low > 55.0} {
  set added [balance_leaves ss $high $tolerance $step BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L clock_pad_$output $bank_lead nearest]
} else {
  say [format "spread %.1f ps is within 55 ps: the leaves stay as they are" [expr {$register_high - $register_low}]]
  set added 0
}

# The partitions are judged against the top's mean after the padding: in
# run S the first pass took the delay buffers out of two partitions that
# were 1.5 to 1.9 ps after the mean at FF, while its padding raised the
# mean by 21.6 ps at SS, and three partitions ended 48.7 to 60.3 ps before
# it. The offsets are therefore read again on the padded netlist before
# any partition is judged.
if {$added} {
  set ss [lindex [measure ss] end]
  set ff [lindex [measure ff] end]
  foreach corner {ss ff} {
    dict for {inst figures} [set $corner] {
      say [format "  %s %s: registers %+.1f ps from the top's mean once padded" $corner $inst [lindex $figures 1]]
    }
  }
}
set partitions_early {}
dict for {inst figures} $ss {
  if {[lindex $figures 1] < -40.0 && [lindex [dict get $ff $inst] 1] < -13.0} {
    lappend partitions_early $inst
  }
}

# A partition after the top's mean at either corner gives back the last
# delay buffer that the clock stage put at its pin, since padding can only
# add delay.
set released 0
dict for {inst figures} $ss {
  if {[lindex $figures 1] <= 0.0 && [lindex [dict get $ff $inst] 1] <= 0.0} continue
  set pin [[$block findInst $inst] findITerm core_clk]
  set driver [[clock_driver_of [$pin getNet]] getInst]
  if {![string match ${inst}_clock_delay_buffer_* [$driver getName]]} {
    say "$inst is after the top's mean with no delay buffer to take out"
    continue
  }
  set feed [[$driver findITerm A] getNet]
  set net [$pin getNet]
  set driver_name [$driver getName]
  $pin disconnect
  $pin connect $feed
  if {[$net getITermCount] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  say "$inst: its clock delay buffer $driver_name taken out"
  incr released
}
foreach inst $partitions_early {
  clock_pad clock_pad_${output}_$inst [list [[$block findInst $inst] findITerm core_clk]] 1 BUFx2_ASAP7_75t_L
  incr added
}
say [format "target %.1f ps at SS, %d buffers" $high $added]
if {!$added && !$released} {
  say "nothing to balance: the routed database goes on unchanged"
  close $report
  file copy -force $build/$input.odb $build/$output.odb
  exit
}
set nets [eco_route $output 8]
say [format "%d nets routed again; placement and route in %d s" $nets [expr {[clock seconds] - $start}]]
save_checkpoint $output
close $report
report_cells $output
