# usage, from the project's root:
#   env HOLD_STEP=choose HOLD_INPUT=6_3_eco HOLD_SPEF=6_3_eco_both \
#       HOLD_CHOICE=build/rsd_top/hold_choice.txt \
#       openroad -no_init -exit scripts/hold_recover.tcl
#   env HOLD_STEP=remove HOLD_INPUT=6_3_eco HOLD_OUTPUT=6_4_recover \
#       HOLD_CHOICE=build/rsd_top/hold_choice.txt HOLD_KEEP=8 HOLD_THREADS=8 \
#       openroad -no_init -exit scripts/hold_recover.tcl
# The output then goes through the ECO's rounds (flow/eco.tcl).
set level rsd_top
set ::env(LEVEL) rsd_top
set flow [file join [file dirname [info script]] .. flow]
source $flow/top_load.tcl
source $flow/boundary_hold.tcl
source $flow/eco_route.tcl
set step $::env(HOLD_STEP)
if {$step ni {choose remove}} {
  error "recover: unknown step $step"
}
set input $::env(HOLD_INPUT)
set choice $::env(HOLD_CHOICE)
set ::clock_tree_built 1

if {$step eq "choose"} {
  # The SDC takes the register nearest the mean clock arrival as the
  # reference of the port budgets, so it is read after the extracted
  # parasitics, as in flow/eco.tcl and in sign-off.
  rename read_constraints read_constraints_later
  proc read_constraints {} {}
  load_checkpoint $input
  rename read_constraints {}
  rename read_constraints_later read_constraints
  set block [ord::get_db_block]
  set spef $build/$::env(HOLD_SPEF).spef
  if {![file exists $spef]} {
    error "recover: $spef is missing"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints
  boundary_hold_margin
  puts [format "recover: %s: setup %.1f ps, hold %.1f ps at SS, %.1f ps at FF" \
    $input [worst_slack -max] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
  # slack through each hold buffer, its own delay and the hold buffers beside it on the path
  set out [open $choice w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    incr count
    set line [list $name]
    foreach corner {ss ff} {
      set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
      if {$path eq ""} {
        error "recover: no hold path through $name at $corner"
      }
      set in ""
      set out_arrival ""
      set others {}
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
          set in [get_property $point arrival]
        } elseif {$pin eq "$name/Y"} {
          set out_arrival [get_property $point arrival]
        } elseif {[string match hold*/Y $pin]} {
          lappend others [file dirname $pin]
        }
      }
      if {$in eq "" || $out_arrival eq ""} {
        error "recover: $name is not on its own worst path at $corner"
      }
      lappend line [format %.2f [get_property $path slack]] [format %.2f [expr {$out_arrival - $in}]] $others
    }
    puts $out $line
  }
  close $out
  if {!$count} {
    error "recover: no hold buffer in $input"
  }
  puts "recover: $count hold buffers written to $choice"
  exit
}

# The removal needs a session of its own, because remove_buffers refuses a
# buffer once a timing search has run through its pin (RSZ-0097).
load_checkpoint $input
set block [ord::get_db_block]
set output $::env(HOLD_OUTPUT)
set keep $::env(HOLD_KEEP)
set threads $::env(HOLD_THREADS)
set rows {}
set channel [open $choice]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 7} {
    error "recover: $choice: unread line: $line"
  }
  lassign $line name ss_slack ss_delay ss_others ff_slack ff_delay ff_others
  lappend rows [list $name [expr {min($ss_slack - $ss_delay, $ff_slack - $ff_delay)}] \
    [lsort -unique [concat $ss_others $ff_others]]]
}
close $channel
if {![llength $rows]} {
  error "recover: $choice is empty"
}
set chosen [dict create]
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name margin others
  if {$margin < $keep} break
  set clash 0
  foreach other $others {
    if {[dict exists $chosen $other]} {
      set clash 1
      break
    }
  }
  if {!$clash} {
    dict set chosen $name $others
  }
}
# a buffer chosen first may lie on the worst path of one chosen later
foreach name [dict keys $chosen] {
  if {![dict exists $chosen $name]} continue
  foreach other [dict get $chosen $name] {
    dict unset chosen $other
  }
}
set names [dict keys $chosen]
puts "recover: [llength $rows] hold buffers, [llength $names] chosen with at least $keep ps left at both corners"
# remove_buffers with no argument strips every buffer, the clock tree too
if {![llength $names]} {
  error "recover: nothing to take out"
}
set ::eco_before [eco_net_pins $block]
set ::eco_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "recover: $name is not in $input"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
set before [llength [$block getInsts]]
remove_buffers {*}$names
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != [llength $names]} {
  error "recover: [llength $names] chosen, $removed taken out"
}
puts "recover: $removed hold buffers taken out"

# remove_buffers stops the incremental global route (GRT-0703), so every
# net gets new guides, and the incremental route starts only afterwards
global_route -congestion_report_file $reports/${output}_congestion.rpt
global_route -start_incremental
eco_route $output $threads
save_checkpoint $output
report_cells $output
