# The top's clock branches and their balance, shared by the clock stage,
# the balance on the extracted route and the clock breakdown report.
# Needs top_clock.tcl (arrival, average) and a timed design.

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers that the tree builder makes are named clkbuf_* and clkload*; the
# top's own trunk, gate and balance buffers are named for what they do;
# every other buffer on a clock path was added by a later repair.
proc buffer_kind {name} {
  switch -glob $name {
    clkbuf_* - clkload* { return tree }
    partition_clock_* - *_clock_delay_* - port_clock_pad_* - clock_pad_* - clock_tap_* { return balance }
    default { return repair }
  }
}

# For a clock pin: the clock gate above it (or core_clk) and the buffers
# between, nearest first.
proc trace_up {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      error "clock: [[$iterm getInst] getName] has an open clock pin"
    }
    if {[$net getBTermCount]} {
      return [list [[lindex [$net getBTerms] 0] getName] $buffers]
    }
    set driver [clock_driver_of $net]
    if {$driver eq ""} {
      error "clock: the clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$inst getName] $buffers]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "clock: [$inst getName] ($master) drives the clock net [$net getName]"
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# The top's own registers and banks on core_clk, one item each: instance,
# its clock pin (odb), its arrival at the corner.
proc top_sinks {corner} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsd_channel"} continue
    lappend sinks [list $inst $iterm [arrival $pin $corner]]
  }
  return $sinks
}

# A chain of COUNT buffers between a net's driver and the PINS given,
# placed at their centroid. Returns the buffers.
proc clock_pad {name pins count master} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set feed [[lindex $pins 0] getNet]
  set made {}
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
    lappend made $buffer
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed
  }
  return $made
}

# The clock pins of the top's own registers and banks on core_clk.
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] ne "rsd_channel"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc place_clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# One segment of the trunk from (x0, y) to (x1, y): a buffer at its far
# end, and repeaters at equal steps where it is longer than MAX um.
proc trunk_segment {name master feed x0 x1 y max} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pieces [expr {max(1, int(ceil(abs($x1 - $x0) / double($max * $dbu))))}]
  for {set index 1} {$index < $pieces} {incr index} {
    set feed [place_clock_buffer ${name}_repeater_$index $master $feed [expr {$x0 + ($x1 - $x0) * $index / double($pieces)}] $y]
  }
  return [place_clock_buffer $name $master $feed $x1 $y]
}

# The top's trunk: a one-dimensional H-tree along the band from the
# core_clk pin at its centre, to TAPS taps at equal spacing (a power of
# two), every tap reached through the same buffers and the same wire
# length. Returns a list of {net x} for the taps.
proc build_top_trunk {master x_low x_high centre y taps max} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set nodes [list [list [place_clock_buffer clock_trunk_root $master $port_net $centre $y] $centre]]
  set width [expr {double($x_high - $x_low)}]
  set level 0
  while {[llength $nodes] < $taps} {
    incr level
    set count [expr {2 * [llength $nodes]}]
    set next {}
    set index 0
    foreach node $nodes {
      lassign $node feed x
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $width / (2 * $count)}]
        set kind [expr {2 * [llength $nodes] == $taps ? "clock_tap" : "clock_trunk_$level"}]
        lappend next [list [trunk_segment ${kind}_$index $master $feed $x $child_x $y $max] $child_x]
        incr index
      }
    }
    set nodes $next
  }
  return $nodes
}

proc nearest_tap {taps x} {
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign $tap net tap_x
    if {abs($tap_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  return $best
}

# Every clock gate that core_clk feeds ungated, every leaf driver above an
# ungated register or bank, and every register or bank on the port's own
# net, moves to its nearest tap; the tree buffers left without a load
# go. Returns the counts of gates, drivers and pins moved and buffers
# removed.
proc refeed_top_sinks {taps} {
  set block [ord::get_db_block]
  set moved_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    if {[lindex [trace_up $clk] 0] ne "core_clk"} continue
    lassign [$clk getAvgXY] found x y
    $clk disconnect
    $clk connect [nearest_tap $taps $x]
    incr moved_gates
  }
  set moved_drivers 0
  set moved_pins 0
  set done [dict create]
  foreach iterm [top_clock_pins] {
    if {[lindex [trace_up $iterm] 0] ne "core_clk"} continue
    set net [$iterm getNet]
    if {[$net getBTermCount]} {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect [nearest_tap $taps $x]
      incr moved_pins
      continue
    }
    set driver [[clock_driver_of $net] getInst]
    if {[dict exists $done [$driver getName]]} continue
    dict set done [$driver getName] 1
    set input [$driver findITerm A]
    lassign [$input getAvgXY] found x y
    $input disconnect
    $input connect [nearest_tap $taps $x]
    incr moved_drivers
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount])} continue
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return [list $moved_gates $moved_drivers $moved_pins $removed]
}

# The leaves: the top's registers and banks on one clock net, with the
# gate above them.
proc leaf_table {corner} {
  set table [dict create]
  foreach sink [top_sinks $corner] {
    lassign $sink inst iterm at
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $table $name]} {
      dict set table $name gate [lindex [trace_up $iterm] 0]
      dict set table $name pins {}
      dict set table $name arrivals {}
    }
    dict with table $name {
      lappend pins $iterm
      lappend arrivals $at
    }
  }
  return $table
}

# Buffers for a gap: rounded up to at least one where later rounds follow
# on estimated wires, and to the nearest where one pass on the routed wires
# must land within half a buffer of the target.
proc chain_length {gap step rounding} {
  if {$rounding eq "nearest"} {
    return [expr {int(round($gap / $step))}]
  }
  return [expr {max(1, int($gap / $step))}]
}

# One round of balance at the gates: each gate whose latest leaf comes
# more than TOLERANCE ps before TARGET gets a chain at its clock pin, one
# buffer for each STEP ps of the gap.
proc balance_gates {corner target tolerance step master prefix} {
  set block [ord::get_db_block]
  set latest [dict create]
  dict for {name leaf} [leaf_table $corner] {
    set gate [dict get $leaf gate]
    if {$gate eq "core_clk"} continue
    set mean [average [dict get $leaf arrivals]]
    if {![dict exists $latest $gate] || [dict get $latest $gate] < $mean} {
      dict set latest $gate $mean
    }
  }
  set added 0
  dict for {gate mean} $latest {
    set gap [expr {$target - $mean}]
    if {$gap <= $tolerance} continue
    set count [expr {max(1, int($gap / $step))}]
    incr added [llength [clock_pad ${prefix}_[incr ::clock_pad_count] [list [[$block findInst $gate] findITerm CLK]] $count $master]]
  }
  return $added
}

# One round of balance at the leaves: each leaf whose mean comes more
# than TOLERANCE ps before TARGET (MACRO_LEAD ps less for a leaf of
# memories alone) gets a chain ahead of its driver, or, where
# a gate drives it or its driver feeds more than its registers, between the
# driver and its registers.
proc balance_leaves {corner target tolerance step master strong prefix {macro_lead 0} {rounding up}} {
  set added 0
  dict for {name leaf} [leaf_table $corner] {
    set leaf_target $target
    if {[llength [lmap pin [dict get $leaf pins] {expr {[[[$pin getInst] getMaster] isBlock] ? [continue] : 1}}]] == 0} {
      set leaf_target [expr {$target - $macro_lead}]
    }
    set gap [expr {$leaf_target - [average [dict get $leaf arrivals]]}]
    if {$gap <= $tolerance} continue
    set count [chain_length $gap $step $rounding]
    if {!$count} continue
    set net [[ord::get_db_block] findNet $name]
    set driver [[clock_driver_of $net] getInst]
    # A driver that also feeds other buffers or gates keeps its input,
    # since a chain there would delay their leaves too.
    set pins [dict get $leaf pins]
    if {[regexp {^BUF} [[$driver getMaster] getName]] && [$net getITermCount] == [llength $pins] + 1} {
      set made [clock_pad ${prefix}_[incr ::clock_pad_count] [list [$driver findITerm A]] $count $master]
    } else {
      set made [clock_pad ${prefix}_[incr ::clock_pad_count] $pins $count $strong]
    }
    incr added [llength $made]
  }
  return $added
}

# The leaves' means at a corner: lowest, highest, and the spread of every
# register and bank.
proc leaf_summary {corner} {
  set means {}
  set all {}
  dict for {name leaf} [leaf_table $corner] {
    lappend means [average [dict get $leaf arrivals]]
    lappend all {*}[dict get $leaf arrivals]
  }
  return [list [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [average $all]]
}
set ::clock_pad_count 0
