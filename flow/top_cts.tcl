source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] boundary_hold.tcl]

load_checkpoint 4_4_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated as M5, where the tree is routed, and not by
# the kit's average clock wire, which has more than twice its resistance.
set_wire_rc -clock -layer M5

# The output banks stay on the tree builder's macro tree with the
# partitions and the clock gates. Most top flops sit behind clock gates,
# so the ungated register tree has few leaves, 50 to 200 um from the
# banks, and a bank hung on the nearest of them missed hold by 173 ps
# before repair, against 64 ps on the macro tree.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Gated branches keep leaves that reach registers up to 120 um away, which
# came out at up to 126 ps of clock slew at TT once routed, against 60 ps.
repair_clock_nets -max_wire_length 50

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set balance [open $reports/5_1_cts.balance.txt w]
report_balance $balance "after the tree builder"

# partition trunk
# The tree builder hangs the partitions on its macro tree with the clock
# gates, 296 ps down at the slow corner, which put their registers 14 ps
# after the top's mean. They get a trunk of their own from the clock port
# instead, along the band's second row: a buffer at the centre, one
# halfway to each pair and one between the two pins of each pair, so that
# all four are reached through equal lengths. The buffers that the tree
# builder had put on their way go with them.
set band_bottom [tcl::mathfunc::min {*}[lmap row [band_rows] {[$row getBBox] yMin}]]
set delay_master [[ord::get_db] findMaster $clock_buffer]
set trunk_y [expr {$band_bottom + [[[lindex [band_rows] 0] getBBox] dy]}]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set centre [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

proc trunk_buffer {name x feed} {
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [input_of $buffer] connect $feed
  [output_of $buffer] connect $net
  $buffer setLocation [expr {round($x)}] $::trunk_y
  $buffer setPlacementStatus PLACED
  return $net
}

set partition_pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rsd_channel" ? [$inst findITerm core_clk] : [continue]}}]]
set quarters [lmap pin $partition_pins {lindex [$pin getAvgXY] 1}]
set left {}
foreach pin $partition_pins {
  lappend left [[$pin getNet] getName]
  $pin disconnect
}
foreach name [lsort -unique $left] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [$net getITermCount] == 1 && ![$net getBTermCount]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set feed [[input_of $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
  }
}
set root [trunk_buffer partition_clock_root $centre [[$block findBTerm core_clk] getNet]]
foreach side {west east} pair {{0 1} {2 3}} {
  set half [expr {([lindex $quarters [lindex $pair 0]] + [lindex $quarters [lindex $pair 1]]) / 2}]
  set middle [trunk_buffer partition_clock_middle_$side [expr {($centre + $half) / 2}] $root]
  set feed [trunk_buffer partition_clock_$side $half $middle]
  foreach index $pair {
    [lindex $partition_pins $index] connect $feed
  }
}
detailed_placement
estimate_parasitics -placement
report_balance $balance "on the partitions' own trunk"

# the top's trunk and balance
# The tree builder hangs the clock gates on a tree of their own, whose
# arrivals at the gates' clock pins spread over 154 ps at the slow corner
# in release 1.0, and puts the 203 registers that no gate drives 15 to 22
# buffers deep (clock breakdown, runs/rsd_top-clock-1.1.rst). The top
# therefore gets a trunk of its own: a one-dimensional H-tree along the
# band's middle row from the core_clk pin at its centre, to eight taps
# 72 um apart, each reached through the same buffers and the same length,
# with a repeater wherever a stretch is longer than 60 um. Every clock gate
# that core_clk feeds and every leaf driver above an ungated register moves
# to its nearest tap; the tree builder's buffers above them go. The gates'
# own subtrees stay as the tree builder made them.
set band_ys [lsort -integer -unique [lmap row [band_rows] {expr {[[$row getBBox] yMin]}}]]
set top_trunk_y [lindex $band_ys [expr {[llength $band_ys] / 2}]]
set core [$block getCoreArea]
set top_taps [build_top_trunk $clock_buffer [$core xMin] [$core xMax] $centre $top_trunk_y 8 60]
lassign [refeed_top_sinks $top_taps] moved_gates moved_drivers moved_pins removed
puts $balance [format "the top's trunk: 8 taps; %d clock gates, %d leaf drivers and %d registers moved to their taps, %d tree buffers removed" \
  $moved_gates $moved_drivers $moved_pins $removed]
detailed_placement
estimate_parasitics -placement
report_balance $balance "on the top's own trunk"

# Every leaf then comes up to the latest leaf at the slow corner: first
# each gate, by a chain of buffers at its clock pin that brings its latest
# leaf there, then each leaf, by a chain ahead of its driver, in rounds
# until none is more than 8 ps early. A chain gets one BUFx2 for each
# 25 ps of the gap, which is more than one adds, so that no leaf is
# brought past the target.
#
# The output banks are brought to 30 ps before the target instead. Their
# write data inputs need about 50 ps of hold at every corner, which at the
# clock stage of release 1.0 cost four to five hold buffers on each of 256
# inputs, and the registers that launch them have setup to spare; the 30 ps
# stay within the spread's 60.
set bank_lead 30
lassign [leaf_summary ss] leaves earliest target
set pad_master BUFx2_ASAP7_75t_L
set added [balance_gates ss $target 12 25 $pad_master clock_pad_gate]
detailed_placement
estimate_parasitics -placement
puts $balance [format "gate round: target %.1f ps at SS, %d buffers" $target $added]
for {set round 1} {$round <= 8} {incr round} {
  set added [balance_leaves ss $target 8 25 $pad_master BUFx4_ASAP7_75t_L clock_pad_leaf $bank_lead]
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  lassign [leaf_summary ss] leaves low high register_low register_high
  puts $balance [format "leaf round %d: %d buffers; leaf means %.1f to %.1f ps, registers %.1f to %.1f ps" \
    $round $added $low $high $register_low $register_high]
}
report_balance $balance "after the top's balance"

# balance
# Each partition clock pin then gets tree buffers in front of it, one a
# round, until its registers are within the tolerance of the top's mean at
# the slow corner. A buffer that leaves them less than 2 ps before the
# top's mean at the fast corner is taken out again, because the eq_*
# inputs meet the partitions after their port buffers in the south strip
# alone. The partition keeps 25 ps of hold on those inputs for the clock's
# derate at the top.
set tolerance 12.0
set settled {}
for {set round 1} {$round <= 8} {incr round} {
  set added {}
  dict for {name figures} [lindex [measure ss] end] {
    lassign $figures at offset
    if {$offset >= -$tolerance || $name in $settled} continue
    set inst [$block findInst $name]
    set pin [$inst findITerm core_clk]
    set feed [$pin getNet]
    set count 1
    lassign [$pin getAvgXY] found x y
    set buffers {}
    for {set index 1} {$index <= $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master ${name}_clock_delay_buffer_${round}_$index]
      set net [odb::dbNet_create $block ${name}_clock_delay_${round}_$index]
      $net setSigType CLOCK
      [input_of $buffer] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [output_of $buffer] connect $net
      $buffer setLocation $x $band_bottom
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer $net
    }
    lappend added $name $pin $feed $buffers
  }
  if {![llength $added]} break
  detailed_placement
  estimate_parasitics -placement

  set fast [lindex [measure ff] end]
  set kept 0
  foreach {name pin feed buffers} $added {
    if {[lindex [dict get $fast $name] 1] <= -2.0} {
      incr kept
      continue
    }
    $pin disconnect
    $pin connect $feed
    foreach {buffer net} $buffers {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lappend settled $name
  }
  puts "clock: round $round keeps $kept of [expr {[llength $added] / 4}] partition clock delays"
  estimate_parasitics -placement
}
report_balance $balance "after balancing"

close $balance
puts [exec cat $reports/5_1_cts.balance.txt]

save_checkpoint 5_1_cts
report_closure 5_1_cts placement

# setup at the slow corner, then hold at both
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 10 -repair_tns 100
boundary_hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
require_constrained
save_checkpoint 5_2_cts_repair
report_closure 5_2_cts_repair placement
report_cells 5_2_cts_repair
