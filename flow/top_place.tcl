source [file join [file dirname [info script]] top_load.tcl]

load_checkpoint 3_pdn
set block [ord::get_db_block]

# Nets that join only partition pins cross the channels, where no rows
# lie, so no buffer may be put on them. Nets from a port get their buffer
# in the south strip or the band, next to the pin.
set plain_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0 || [$net getBTermCount] > 0} {
    continue
  }
  set plain 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rsd_channel"} {
      set plain 0
      break
    }
  }
  if {$plain} {
    $net setDoNotTouch 1
    incr plain_nets
  }
}
puts "place: $plain_nets nets join only partition pins"

# tie cells, one per load
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# The scan enable is kept whole through global placement, whose timing
# mode would otherwise string it with buffers, and gets its tree later.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density
save_checkpoint 4_1_global_place
report_stage 4_1_global_place

# chains
# The partition chains are strung in the RTL, scan_in[c] through chain c
# of each partition in turn to scan_out[c]. The top's own flops form the
# chains that the settings give each clock, cut into bands from south to
# north and run from west to east, from the scan_in pins at the north-west
# corner to the scan_out pins at the north-east corner.
source [file join [file dirname [info script]] clock_port.tcl]
proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

# A chain takes the flops of one clock gate in a row, from west to east,
# and the gates and the ungated flops in the order of their mean x. Strung
# by place alone, a chain crossed between gated branches at every few
# flops, and the tree's spread between them became hold misses on the scan
# paths (447 of 1,023 at the fast corner after the tree).
proc by_branch {flops} {
  set branches {}
  foreach flop $flops {
    set gate ""
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [[$iterm getInst] getName]
      }
    }
    dict lappend branches $gate $flop
  }
  set order {}
  dict for {gate members} $branches {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [$flop getLocation] 0}]] / [llength $members]}]
    lappend order [list $x $gate]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $order] {
    lappend sorted {*}[lsort -command by_x [dict get $branches [lindex $entry 1]]]
  }
  return $sorted
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port $inst]
    if {![dict exists $scan_domains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }
}

set summary [open $reports/scan_chains.txt w]
dict for {clock chains} $scan_domains {
  set flops [lsort -command by_y [dict get $domains $clock]]
  set count [llength $flops]
  set first 0
  set index 0
  foreach chain $chains {
    incr index
    set last [expr {$count * $index / [llength $chains]}]
    set band [by_branch [lrange $flops $first [expr {$last - 1}]]]
    set first $last

    # A chain never ends on a synchronizer's first stage, because that
    # flop may go metastable when it captures.
    set closing [lindex $band end]
    if {[string match $sync_first_stage [$closing getName]]} {
      set others [lmap flop $band {expr {[string match $sync_first_stage [$flop getName]] ? [continue] : $flop}}]
      if {![llength $others]} {
        error "scan: chain $chain holds synchronizer first stages alone"
      }
      set closing [lindex $others end]
      set band [concat [lsearch -all -inline -not -exact $band $closing] [list $closing]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $band {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The RTL ties scan_out low until the chain takes it over. The tie and
    # any buffer behind it then drive nothing and are removed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set dropped [$port getNet]
    $port connect $previous
    while {$dropped ne "NULL" && [$dropped getBTermCount] == 0 && [$dropped getITermCount] == 1} {
      set driver [[lindex [$dropped getITerms] 0] getInst]
      set dropped "NULL"
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set dropped [$input getNet]
        }
      }
      set output [[$driver getFirstOutput] getNet]
      odb::dbInst_destroy $driver
      if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
        odb::dbNet_destroy $output
      }
    }
    puts $summary "chain $chain $clock [llength $band] flops: [join [lmap flop $band {$flop getName}] { }]"
    puts "scan: chain $chain on $clock holds [llength $band] flops"
  }
}
close $summary

# scan enable tree
# The scan enable reaches every scan flop, clock gate and partition along
# the whole band. Left to repair it became a string of 16 buffers from the
# north centre, 600 ps too slow for the flow's free scan enable. Each 48 um
# stretch of the band gets its own buffer among its loads instead, each
# partition pin gets one of its own, because the partition spends 300 ps
# inside on its own tree, and only those buffers hang on the port's net.
$scan_enable setDoNotTouch 0
set stretch [expr {round(48.0 * [$block getDbUnitsPerMicron])}]
set stretches {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  if {[[[$iterm getInst] getMaster] getName] eq "rsd_channel"} {
    dict lappend stretches [[$iterm getInst] getName] $iterm
  } else {
    dict lappend stretches [expr {(([$box xMin] + [$box xMax]) / 2) / $stretch}] $iterm
  }
}
set tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set band_bottom [tcl::mathfunc::min {*}[lmap row [band_rows] {[$row getBBox] yMin}]]
set band_top [[$block getCoreArea] yMax]
dict for {index loads} $stretches {
  set buffer [odb::dbInst_create $block $tree_buffer scan_en_tree_buffer_$index]
  set net [odb::dbNet_create $block scan_en_tree_$index]
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set y [expr {min(max($y / [llength $loads], $band_bottom), $band_top)}]
  $buffer setLocation [expr {$x / [llength $loads]}] $y
  $buffer setPlacementStatus PLACED
}
puts "place: the scan enable drives [dict size $stretches] tree buffers"

require_constrained
save_checkpoint 4_2_scan_chains
report_stage 4_2_scan_chains

# Every port gets its own buffer at the pin, then slew,
# capacitance and fanout are repaired.
buffer_ports -inputs -outputs
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length

# Repair can take a port's buffer away from its pin, as it did with
# ring_rst_n's, whose only cell stood 78 um off. Such a port gets a new
# buffer at its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set reach [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
set rebuffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] in {POWER GROUND} || [$port getName] in {core_clk ring_clk scan_en} || [$net isDoNotTouch]} continue
  set pin [[lindex [$port getBPins] 0] getBBox]
  set near 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2) <= $reach} {
      set near 1
    }
  }
  if {$near} continue
  set name [string map {[ _ ] _} [$port getName]]_port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr rebuffered
}
puts "place: $rebuffered ports buffered again at their pins"
save_checkpoint 4_3_repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained
save_checkpoint 4_4_detail_place
report_stage 4_4_detail_place
report_design_area

# static drop estimate
# Each partition counts with its logic power from its own placed database
# and 5 mW for each of its three memories, each bank with 5 mW. M8 and M9
# get the extraction rules' resistance, which the platform leaves out and
# without which the analysis stops. The analysis puts a macro's whole
# current on one node at its centre, so the drop is reported apart for
# the top's own cells and for those nodes, which overstate it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set channel [open $abstract/rsd_channel_tt.power_mw]
set partition_mw [expr {[string trim [read $channel]] + 3 * 5.0}]
close $channel
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rsd_channel {set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $partition_mw}]}
    fakeram7_128x64 {set_pdnsim_inst_power -inst [$inst getName] -power 5e-3}
  }
}
set summary [open $reports/4_4_detail_place.drop.txt w]
puts $summary [format "partitions at %.1f mW each, banks at 5 mW, other cells at the default activity" $partition_mw]
foreach net {VDD VSS} {
  set voltages $reports/4_4_detail_place.$net.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -corner ss -voltage_file $voltages
  set log [utl::teeStringEnd]
  regexp {Supply voltage\s*:\s*(\S+)} $log -> supply
  set worst [dict create cells 0.0 macros 0.0]
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set inst [$block findInst [lindex $fields 0]]
    set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macros" : "cells"}]
    set drop [expr {abs($supply - [lindex $fields end])}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
    }
  }
  close $channel
  if {$net eq "VDD"} {
    set nominal $supply
  }
  set line [format "%s: worst drop %.2f%% at the cells, %.2f%% at the lumped macro nodes" $net \
    [expr {100 * [dict get $worst cells] / $nominal}] [expr {100 * [dict get $worst macros] / $nominal}]]
  puts $summary $line
  puts "place: $line"
}
close $summary
