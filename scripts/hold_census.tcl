# The top's hold buffers, counted by what they serve and by the hold slack
# that they leave, and an estimate of how many the final clocks need.
#
# 1. Census on the extracted database: each buffer named hold* is followed
#    forward through further hold buffers to the pins that it drives, and
#    counted by the first of them (a bank's write data input, a register's
#    scan or data input, a logic gate's input, a port). The worst hold
#    slack of the paths through its output, at SS and at FF, is binned by
#    5 ps.
# 2. Estimate: every hold buffer is taken out in memory, the endpoints that
#    then miss hold by the flow's 5 ps target are counted by kind and by
#    where they are launched, and repair_timing -hold puts back what the
#    final clocks need at that target. Both sides of this step use
#    placement-estimated wires, since the taken-out buffers leave nets that
#    have no extracted parasitics; the database on disk is not changed.
#    The parasitics of a session can't be changed once the SPEF is read, so
#    each step is a session of its own.
#
# usage: env HOLD_DB=build/rsd_top/final.odb HOLD_STEP=census|estimate \
#          openroad -no_init -exit scripts/hold_census.tcl
# The census reads final_ss.spef and final_ff.spef from beside the database.
set ::env(LEVEL) rsd_top
source [file join [file dirname [info script]] .. flow top_load.tcl]
source [file join [file dirname [info script]] .. flow boundary_hold.tcl]
set source [file normalize $::env(HOLD_DB)]
set step $::env(HOLD_STEP)
if {$step ni {census estimate}} {
  error "census: unknown step $step"
}
set target 5
set_thread_count $threads
set ::clock_tree_built 1
load_views
read_db $source
read_constraints
if {$step eq "census"} {
  foreach corner {ss ff} {
    set spef [file join [file dirname $source] final_$corner.spef]
    if {![file exists $spef]} {
      error "census: $spef is missing"
    }
    read_spef -corner $corner $spef
  }
} else {
  # the wires and the cells of the flow's repair (flow/load.tcl)
  source $platform/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
  foreach vt {L R SL} {
    if {$vt ni $repair_vts} {
      set_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
    }
  }
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set holds [lmap inst [$block getInsts] {
  expr {[string match hold* [$inst getName]] ? $inst : [continue]}
}]
if {![llength $holds]} {
  error "census: no hold buffer in $source"
}
puts [format "census: %s, %d hold buffers; hold %.1f ps at SS, %.1f ps at FF (%s)" \
  [file tail $source] [llength $holds] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
  [dict get {census extracted estimate "placement wires"} $step]]

# the first pins beyond the chain of hold buffers that starts at inst
proc served {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$term getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      set next [$sink getInst]
      if {[string match hold* [$next getName]]} {
        lappend pins {*}[served $next]
      } else {
        lappend pins "[$next getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach port [[$term getNet] getBTerms] {
      lappend pins "port [$port getName]"
    }
  }
  return $pins
}
proc kind {pin} {
  if {[string match "port *" $pin] || ![string match */* $pin]} {
    return "output port"
  }
  set term [regsub {\[.*} [regsub {.*/} $pin {}] {}]
  # odb's names from the census, the timer's from the estimate
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {$inst ne "NULL"} {
    set name [[$inst getMaster] getName]
  } else {
    set name [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  }
  if {[string match fakeram* $name]} {
    return "bank $term"
  }
  if {$name eq "rsd_channel"} {
    return "partition $term"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return "register $term"
  }
  return "logic gate input"
}
if {$step eq "census"} {
  set kinds [dict create]
  set bins [dict create]
  foreach inst $holds {
    set pins [served $inst]
    set kind [expr {[llength $pins] ? [kind [lindex $pins 0]] : "nothing"}]
    dict incr kinds $kind
    set output [lindex [lmap term [$inst getITerms] {
      expr {[$term getIoType] eq "OUTPUT" ? "[$inst getName]/[[$term getMTerm] getName]" : [continue]}
    }] 0]
    set slacks {}
    foreach corner {ss ff} {
      set path [find_timing_paths -through [get_pins $output] -path_delay min -corner $corner]
      if {$path eq ""} {
        error "census: no hold path through $output at $corner"
      }
      lappend slacks [get_property $path slack]
    }
    lassign $slacks ss ff
    set corner [expr {$ss < $ff ? "SS" : "FF"}]
    set low [expr {5 * int(floor(min($ss, $ff) / 5.0))}]
    dict incr bins [format "%4d to %4d ps, binding at %s" $low [expr {$low + 5}] $corner]
  }
  puts "census: hold buffers by the first pin that they serve"
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "census:   %-22s %5d" $kind [dict get $kinds $kind]]
  }
  puts "census: hold buffers by the worst hold slack through them (extracted)"
  foreach bin [lsort -dictionary [dict keys $bins]] {
    puts [format "census:   %s %5d" $bin [dict get $bins $bin]]
  }

  exit
}

# 2. the estimate on placement wires. The final stage fixes the cells in
# place, which repair would not take out.
boundary_hold_margin
puts [format "estimate: with the %d hold buffers, hold %.1f ps at SS, %.1f ps at FF (placement wires)" \
  [llength $holds] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
foreach inst $holds {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
remove_buffers {*}[lmap inst $holds {$inst getName}]
set left [llength [lmap inst [$block getInsts] {
  expr {[string match hold* [$inst getName]] ? $inst : [continue]}
}]]
if {$left} {
  error "census: $left hold buffers were not taken out"
}
estimate_parasitics -placement
puts [format "estimate: without them, hold %.1f ps at SS, %.1f ps at FF" \
  [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set short [dict create]
set seen [dict create]
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target] {
    set pin [get_full_name [$path pin]]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set start [get_full_name [get_property $path startpoint]]
    set from [expr {[string match u_channel* $start] ? "a partition" :
      [string match */* $start] ? "a top register" : "a port"}]
    dict incr short "[kind $pin] from $from"
  }
}
puts "estimate: [dict size $seen] endpoints short of $target ps of hold, by kind and launch"
foreach kind [lsort [dict keys $short]] {
  puts [format "estimate:   %-40s %5d" $kind [dict get $short $kind]]
}
repair_timing -hold -hold_margin $target -max_buffer_percent 40
set masters [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
set needed [tcl::mathop::+ 0 {*}[dict values $masters]]
puts "estimate: cells put back: $masters"
puts [format "estimate: repair to %d ps puts back %d hold buffers (%d in the database); hold %.1f ps at SS, %.1f ps at FF" \
  $target $needed [llength $holds] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
