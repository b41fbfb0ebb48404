source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc figure {name value} {
  puts [format "%-34s %s" $name $value]
}

# targets of the specification
set targets [dict get {
  rsd_channel {utilization 0.54 top_layer M6 chains 8}
  rsd_top {utilization {} top_layer M7 chains 11 channel_width 12.0}
} $level]

# the placed database, and the floorplan that it started from
set placed [file normalize $::env(CHECK_ODB)]
set started [file join [file dirname $placed] 2_1_floorplan.odb]
foreach path [list $placed $started] {
  if {![file exists $path]} {
    error "check: $path is missing"
  }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $started
set block [[$start_db getChip] getBlock]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::micron} }
proc area {box} { expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]} }

# starting utilization: cells and macros over the core, taps left out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set used [expr {$used + [area [$inst getBBox]]}]
  }
  return [expr {$used / [area [$block getCoreArea]]}]
}
set start [utilization $block]
figure "starting utilization" [format "%.1f%%" [expr {100 * $start}]]
set target [dict get $targets utilization]
if {$target ne ""} {
  figure "  flow setting" [format "%.1f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $target) > 1e-6} {
    miss "the flow starts at [expr {100 * $utilization}]%, not [expr {100 * $target}]%"
  }
  if {abs($start - $target) > 0.01} {
    miss [format "starting utilization %.1f%% is more than a point from %.0f%%" [expr {100 * $start}] [expr {100 * $target}]]
  }
}

odb::dbDatabase_destroy $start_db
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
figure "die" [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
figure "core" [format "%.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
figure "placed utilization" [format "%.1f%%" [expr {100 * [utilization $block]}]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
figure "cells over rows" [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# keep-outs
# Every macro carries a halo of the flow's size, and no row and no placed
# cell reaches into it.
figure "macro halo" "$macro_halo um"
if {$macro_halo <= 0} {
  miss "the flow gives the macros no halo"
}
set keep_outs {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  foreach side {xMin yMin xMax yMax} {
    if {[um [$halo $side]] < $macro_halo - 1e-3} {
      miss "[$inst getName] has a halo of [um [$halo $side]] um on one side"
    }
  }
  lappend keep_outs [list $inst \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set unplaced [llength [lmap cell $cells {expr {[$cell isPlaced] ? [continue] : $cell}}]]
figure "unplaced cells" $unplaced
if {$unplaced} {
  miss "$unplaced cells are not placed"
}
set intruders 0
foreach keep_out $keep_outs {
  lassign $keep_out inst x0 y0 x1 y1
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      incr rows
    }
  }
  if {$rows} {
    miss "$rows rows reach into the halo of [$inst getName]"
  }
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
}
figure "cells inside macro halos" $intruders
if {$intruders} {
  miss "$intruders cells lie inside macro halos"
}

# pins
# Each port's pin must lie on the named die edge, within the stretch given
# as fractions of that edge from its west or south end.
set width [um [$die dx]]
set height [um [$die dy]]
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "check: no port $name"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "check: port $name has no single placed pin"
  }
  return [[lindex $pins 0] getBBox]
}
proc edge_of {box} {
  set die $::die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc along {box edge} {
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::die dx]}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::die dy]}]
}
proc ports {pattern} {
  set names [lsort -dictionary [lmap bterm [$::block getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  if {![llength $names]} {
    error "check: no port matches $pattern"
  }
  return $names
}
proc hold_pins {pattern edge from to} {
  set wrong {}
  foreach name [ports $pattern] {
    set box [pin_of $name]
    set side [edge_of $box]
    set place [along $box $side]
    if {$side ne $edge || $place < $from || $place > $to} {
      lappend wrong "$name ($side, [format %.2f $place])"
    }
  }
  figure "pins $pattern" [format "%d on %s %.2f-%.2f" [llength [ports $pattern]] $edge $from $to]
  if {[llength $wrong]} {
    miss "[llength $wrong] pins of $pattern are off the $edge edge between $from and $to: [lrange $wrong 0 4]"
  }
}
proc hold_order {names} {
  set last -1
  foreach name $names {
    set box [pin_of $name]
    set place [expr {[$box xMin] + [$box xMax]}]
    if {$place <= $last} {
      miss "$name is out of bit order"
      return
    }
    set last $place
  }
}

if {$level eq "rsd_channel"} {
  hold_pins eq_* south 0.0 0.5
  hold_pins dec_* north 0.5 1.0
  hold_pins cfg_* north 0.0 1.0
  hold_pins scan_en north 0.0 1.0
  hold_pins core_* north 0.4 0.6
  hold_pins scan_in* west 0.0 1.0
  hold_pins scan_out* east 0.0 1.0
  hold_order [concat [ports eq_data*]]
} else {
  hold_pins eq_* south 0.0 1.0
  hold_pins host_* north 0.4 0.6
  hold_pins core_clk north 0.45 0.55
  hold_pins core_rst_n north 0.0 1.0
  hold_pins scan_* north 0.0 1.0
  hold_pins ring_clk west 0.0 1.0
  hold_pins ring_rst_n west 0.0 1.0
  hold_pins ring_in_* west 0.0 1.0
  hold_pins ring_out_* east 0.0 1.0
}

# macros
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set by_master {}
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] $inst
  figure "macro [$inst getName]" [format "%s at %.3f %.3f" [$inst getOrient] \
    [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}
proc hold_macros {master count orient edge} {
  if {![dict exists $::by_master $master] || [llength [dict get $::by_master $master]] != $count} {
    miss "expected $count $master"
    return
  }
  foreach inst [dict get $::by_master $master] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      miss "[$inst getName] is [$inst getOrient], not $orient"
    }
    set gap [expr {$edge eq "west" ? [$box xMin] - [$::core xMin] : [$::core xMax] - [$box xMax]}]
    if {$gap != 0} {
      miss "[$inst getName] stands [um $gap] um off the core's $edge edge"
    }
  }
}

if {$level eq "rsd_channel"} {
  hold_macros fakeram7_128x64 2 MY west
  hold_macros fakeram7_256x32 1 R0 east
} else {
  # Partition c takes eq_valid[c] and stands c places from the west.
  # The port behind a pin, past the port's buffer once placement has put
  # one there.
  proc port_behind {iterm} {
    set net [$iterm getNet]
    if {![llength [$net getBTerms]]} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
          set net [[[$pin getInst] findITerm A] getNet]
        }
      }
    }
    return [lindex [$net getBTerms] 0]
  }
  set partitions {}
  foreach inst [dict get $by_master rsd_channel] {
    set port [port_behind [$inst findITerm eq_valid]]
    if {![regexp {^eq_valid\[(\d)\]$} [$port getName] -> channel]} {
      error "check: [$inst getName] eq_valid reaches no eq_valid port"
    }
    dict set partitions $channel $inst
  }
  set row [lmap channel [lsort [dict keys $partitions]] {dict get $partitions $channel}]
  if {[lsort [dict keys $partitions]] ne {0 1 2 3} || $row ne [lsort -command by_x $row]} {
    miss "the partitions do not stand in channel order from west to east"
  }
  set bottom [[[lindex $row 0] getBBox] yMin]
  for {set c 0} {$c < 4} {incr c} {
    set inst [lindex $row $c]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box yMin] != $bottom} {
      miss "[$inst getName] is not R0 in the row along the south edge"
    }
    if {$c > 0} {
      set gap [um [expr {[$box xMin] - [[[lindex $row [expr {$c - 1}]] getBBox] xMax]}]]
      figure "channel [expr {$c - 1}]-$c" [format "%.3f um" $gap]
      if {$gap <= 0 || $gap > [dict get $targets channel_width]} {
        miss "the channel west of [$inst getName] is $gap um wide"
      }
    }

    # eq_* straight under the partition's own pins, in bit order
    set names [concat "eq_valid" [lmap i [lsort -integer [lmap n [ports eq_data*] {
      expr {[regexp {\[(\d+)\]} $n -> i] ? $i : [continue]}
    }]] {expr {$i / 32 == $c ? "eq_data\[$i\]" : [continue]}}]]
    foreach name $names {
      set port [expr {$name eq "eq_valid" ? "eq_valid\[$c\]" : $name}]
      set inner [expr {$name eq "eq_valid" ? "eq_valid" : "eq_data\[[expr {[regexp -inline {\d+} $name] % 32}]\]"}]
      set outer [pin_of $port]
      set pin [[$inst findITerm $inner] getBBox]
      if {[$outer xMin] + [$outer xMax] != [$pin xMin] + [$pin xMax]} {
        miss "$port is not straight under [$inst getName]/$inner"
      }
    }
    hold_order [lrange $names 1 end]
  }

  # south strip
  # Rows between the south edge and the partitions' halo run under every
  # partition, for the eq_* input buffers and their hold buffers.
  set strip_top [expr {$bottom - round($macro_halo * $micron)}]
  set strip [lmap strip_row [$block getRows] {expr {[[$strip_row getBBox] yMax] <= $strip_top ? $strip_row : [continue]}}]
  figure "south strip" "[llength $strip] rows below [um $strip_top] um"
  foreach inst $row {
    set box [$inst getBBox]
    set under [lmap strip_row $strip {
      set row_box [$strip_row getBBox]
      expr {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] ? $strip_row : [continue]}
    }]
    if {![llength $under]} {
      miss "no row of the south strip runs under [$inst getName]"
    }
  }

  # Every port but the clocks meets buffers alone, and one buffer of its
  # own lies within 15 um of its pin. The scan enable feeds the buffers of
  # its tree along the band.
  set unbuffered {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in {core_clk ring_clk}} continue
    set port_cells [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
    if {![llength $port_cells] || [llength [lsearch -all -inline -not -glob [lmap port_cell $port_cells {[$port_cell getMaster] getName}] BUF*]]} {
      lappend unbuffered $name
      continue
    }
    if {[llength $port_cells] > 1} continue
    set port_buffer [lindex $port_cells 0]
    set port_pin [pin_of $name]
    set buffer_box [$port_buffer getBBox]
    set distance [expr {max(0, [$buffer_box xMin] - [$port_pin xMax], [$port_pin xMin] - [$buffer_box xMax]) + max(0, [$buffer_box yMin] - [$port_pin yMax], [$port_pin yMin] - [$buffer_box yMax])}]
    if {[um $distance] > 15.0} {
      lappend unbuffered $name
    }
  }
  figure "ports without a buffer at the pin" [llength $unbuffered]
  if {[llength $unbuffered]} {
    miss "[llength $unbuffered] ports have no buffer of their own within 15 um, [lrange $unbuffered 0 4] among them"
  }

  # one output bank above the east half of each partition, pins facing
  # the die centre
  set banks [expr {[dict exists $by_master fakeram7_128x64] ? [dict get $by_master fakeram7_128x64] : {}}]
  if {[llength $banks] != 4} {
    miss "expected 4 fakeram7_128x64, found [llength $banks]"
  }
  foreach inst $row {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set above [lmap bank $banks {
      set bank_box [$bank getBBox]
      expr {[$bank_box xMin] >= $middle && [$bank_box xMax] <= [$box xMax] && [$bank_box yMin] >= [$box yMax] ? $bank : [continue]}
    }]
    if {[llength $above] != 1} {
      miss "[llength $above] output banks stand above the east half of [$inst getName]"
      continue
    }
    set bank [lindex $above 0]
    set bank_box [$bank getBBox]
    set facing [expr {([$bank_box xMin] + [$bank_box xMax]) / 2 < [$die dx] / 2 ? "MY" : "R0"}]
    if {[$bank getOrient] ne $facing} {
      miss "[$bank getName] is [$bank getOrient], not $facing towards the centre"
    }
  }
}

# scan chains
# Each chain is followed from its scan_in port through buffers, scan flops
# and, at the top, the partitions' own chains, to the scan_out port.
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[[$inst getMaster] getName] eq "rsd_channel" && [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[successors $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
source [file join [file dirname [info script]] .. flow clock_port.tcl]

set plain {}
set flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    dict set flops [$inst getName] {}
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
figure "scan flops" [dict size $flops]
figure "plain flops" [llength $plain]
if {[llength $plain]} {
  miss "[llength $plain] flops are not scan flops: [lrange $plain 0 4]"
}

set chains [llength [ports scan_in*]]
figure "scan chains" $chains
if {$chains != [dict get $targets chains] || [llength [ports scan_out*]] != $chains} {
  miss "$chains scan chains, not [dict get $targets chains]"
}
set chain_domains {}
dict for {clock numbers} $scan_domains {
  foreach number $numbers {
    dict set chain_domains $number $clock
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set hops {}
  set clocks {}
  set last ""
  set end ""
  while {$end eq ""} {
    set next [successors $net]
    if {[llength $next] != 1} {
      miss "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}] ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {[string match *BTerm* $next]} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[is_scan_flop $inst]} {
      set name [$inst getName]
      if {![dict exists $flops $name]} {
        error "check: $name is no scan flop of this block"
      }
      dict lappend flops $name $chain
      dict set clocks [clock_port $inst] 1
      incr length
      set last $name
      set net [[$inst findITerm QN] getNet]
    } else {
      set pin [[$next getMTerm] getName]
      lappend hops "[$inst getName]/$pin"
      set last [$inst getName]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
    if {$net eq "NULL"} {
      miss "chain $chain stops at $last"
      break
    }
  }
  if {[llength $hops]} {
    figure "chain $chain" "through [llength $hops] partition chains and $length top flops"
  } else {
    figure "chain $chain" "$length flops on [join [dict keys $clocks] { and }]"
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at [expr {$end eq "" ? "nothing" : $end}]"
  }
  if {$level eq "rsd_top" && $chain < 8} {
    set expected [lmap inst $row {string cat [$inst getName] "/scan_in\[$chain\]"}]
    if {$hops ne $expected} {
      miss "chain $chain passes $hops, not $expected"
    }
  }
  if {$length} {
    if {![dict exists $chain_domains $chain] || [dict keys $clocks] ne [list [dict get $chain_domains $chain]]} {
      miss "chain $chain mixes or misses its clock domain: [dict keys $clocks]"
    }
    if {[string match $sync_first_stage $last]} {
      miss "chain $chain ends on the synchronizer stage $last"
    }
  }
}
set off 0
set twice 0
dict for {name on} $flops {
  if {[llength $on] == 0} {
    incr off
  } elseif {[llength $on] > 1} {
    incr twice
  }
}
figure "scan flops on no chain" $off
if {$off || $twice} {
  miss "$off scan flops are on no chain and $twice on more than one"
}

# routing layers
set top_layer [dict get $targets top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
figure "top signal layer" "$max_layer in the flow, level $stored in the database"
if {$max_layer ne $top_layer} {
  miss "the flow routes up to $max_layer, not $top_layer"
}
if {$stored != $top_level} {
  miss "the database routes up to level $stored, not $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] is above $top_layer"
      }
    }
  }
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
if {$high} {
  miss "$high signal wire shapes lie above $top_layer"
}

if {$misses} {
  puts "floorplan check of $level: $misses misses"
  exit 1
}
puts "floorplan check of $level: every target met"
