source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set session $::env(TARGETS_SESSION)
set_thread_count $threads

# one line a figure: verdict, name, figure, target
proc judge {name value low high unit {note ""}} {
  set verdict [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
  set target [expr {$low eq "-inf" ? "at most $high $unit" : "$low to $high $unit"}]
  puts [format "%-4s  %-50s %9.2f %-3s target %s%s" $verdict $name $value $unit $target \
    [expr {$note eq "" ? "" : ", $note"}]]
}

proc area {box dbu} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# standard cells alone: no taps, fill, memories or partitions
proc count_vts {block} {
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      error "targets: [$inst getName] is a [$master getName], of no known threshold"
    }
    dict incr counts $vt
  }
  return $counts
}

proc judge_slvt {block level} {
  set counts [count_vts $block]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    error "targets: $level has no standard cells"
  }
  judge "SLVT share, $level" [expr {100.0 * [dict get $counts SL] / $cells}] -inf 35 % \
    "[dict get $counts SL] of $cells cells"
}

proc read_views {corner} {
  source $::platform/liberty_suppressions.tcl
  foreach lef [read_list $::views/lef.list] {
    read_lef $lef
  }
  define_corners $corner
  foreach lib [read_list $::views/lib_$corner.list] {
    read_liberty -corner $corner $lib
  }
}

# the partition's timing models, which the top's clock balance reads too
set abstract_dir $root/build/abstract
if {[info exists ::env(TARGETS_ABSTRACT)]} {
  set abstract_dir [file normalize $::env(TARGETS_ABSTRACT)]
}
set abstract $abstract_dir

switch $session {
  floorplan {
    # starting utilization: the synthesized cells and the macros over the
    # core, as the floorplan sized it, taps left out
    set source [file normalize $::env(TARGETS_DB)]
    read_db $source
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
      set used [expr {$used + [area [$inst getBBox] $dbu]}]
    }
    set core [area [$block getCoreArea] $dbu]
    judge "starting utilization, rsd_channel" [expr {100 * $used / $core}] 53.5 54.5 % \
      [format "%.1f of %.1f um2 in [file tail $source]" $used $core]
  }

  channel {
    # The model is written with no port driver and no source latency, and
    # the routed partition is measured the same way.
    set corner $::env(TARGETS_CORNER)
    read_views $corner
    set source [file normalize $::env(TARGETS_DB)]
    read_db $source
    set ::clock_tree_built 1
    read_sdc $root/constraints/rsd_channel_views.sdc
    read_spef $::env(TARGETS_SPEF)
    set_clock_latency -source 0 [all_clocks]
    source $root/flow/top_clock.tcl

    sta::worst_slack_cmd max
    set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] {arrival $pin $corner}]
    set mean [average $arrivals]
    set inside [insertion_delay $corner]
    judge "$corner model insertion less register mean, rsd_channel" [expr {$inside - $mean}] -5 5 ps \
      [format "model %.1f ps, %d registers at %.1f ps" $inside [llength $arrivals] $mean]
    if {$corner eq "ss"} {
      judge_slvt [ord::get_db_block] rsd_channel
    }
  }

  top {
    source $root/flow/top_load.tcl
    set abstract $abstract_dir
    set ::clock_tree_built 1
    load_views
    set source [file normalize $::env(TARGETS_DB)]
    read_db $source
    read_constraints
    set parasitics $::env(TARGETS_PARASITICS)
    if {$parasitics eq "extracted"} {
      foreach corner {ss ff} {
        read_spef -corner $corner [file join [file dirname $source] final_$corner.spef]
      }
    } else {
      source $platform/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -$parasitics
    }
    source $root/flow/top_clock.tcl
    set note "[file tail $source], $parasitics parasitics"

    foreach corner {ss ff} {
      lassign [measure $corner] mean low high count inside partitions
      if {$corner eq "ss"} {
        judge "ss spread of the top's registers and banks" [expr {$high - $low}] 0 60 ps \
          [format "%d from %.1f to %.1f ps, %s" $count $low $high $note]
      }
      dict for {inst figures} $partitions {
        judge "$corner registers less top mean, $inst" [lindex $figures 1] -45 0 ps \
          [format "top mean %.1f ps, %s" $mean $note]
      }
    }

    # plain channels between neighbouring partitions
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rsd_channel" ? $inst : [continue]}}]]
    if {[llength $partitions] != 4} {
      error "targets: [llength $partitions] partitions in [file tail $source], not 4"
    }
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
      judge "channel [$west getName] to [$east getName]" $gap 0 12 um [file tail $source]
    }

    judge_slvt $block rsd_top
  }

  default {
    error "targets: unknown session $session"
  }
}
puts "targets: $session session complete"
