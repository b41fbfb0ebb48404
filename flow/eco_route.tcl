# Incremental ECO on a routed database: what the edits between
# eco_begin and eco_route touch is placed and routed again, and every
# other wire stays as it was.
#
#   eco_begin              before any edit: notes every net's pins and every
#                          instance's master, and starts the incremental
#                          global route
#   (edits: repair_timing, inserted buffers, resized cells)
#   eco_route NAME THREADS legalizes the new and resized cells alone, ends
#                          the global route, takes the wires off the nets
#                          whose pins changed, moved or are new, and routes
#                          those in detail; the others keep their wires

# Each signal net is known by its pins and their places.
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_before [eco_net_pins $block]
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# The nets whose pins changed, moved or are new.
proc eco_touched {} {
  set touched {}
  dict for {name items} [eco_net_pins [ord::get_db_block]] {
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $items} continue
    lappend touched $name
  }
  return $touched
}

proc eco_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# The signal nets of the cells that lie within half a micron of a new or
# resized cell.
proc eco_neighbour_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {$dbu / 2}]
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins $x,[expr {[$box yMin] / $bin}] $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Returns the number of nets routed again; stops on any violation left or
# any net not routed.
proc eco_route {name threads} {
  set block [ord::get_db_block]
  # Only new and resized cells move: the others are locked while the
  # placement is legalized, so that their routes stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $inst_name]
        && [dict get $::eco_masters $inst_name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [eco_touched]
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      incr signal_nets
    }
  }
  puts "eco: [llength $touched] of $signal_nets nets changed"
  global_route -end_incremental -congestion_report_file $::reports/${name}_congestion.rpt

  set destroyed 0
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      incr destroyed [eco_destroy_wire $net]
    }
  }

  # A new cell can take the access point of a neighbour's pin, and the
  # router then stops on that pin (DRT-1231) well into its first pass, on a
  # net that was not touched. The nets of every cell within half a micron
  # of a new or resized cell lose their wires as well.
  set neighbours 0
  foreach net [eco_neighbour_nets $block] {
    incr neighbours [eco_destroy_wire $net]
  }
  puts "eco: wires taken off $destroyed changed nets and $neighbours nets of their neighbours, the other nets keep theirs"

  # The router can stop on a pin without an access point (DRT-1231), well
  # into a pass, on a net that was not touched. A second detailed_route in
  # the same session then starts from the stopped pass's markers and
  # stalls on them: in run S it ended twice on exactly the stopped pass's
  # count. So the route is never tried again here. The database as it
  # stands before the route is saved, the pin is noted, and the session
  # exits with status 3; scripts/eco_run.sh then starts a new session that
  # moves the pin's cell (eco_route_again) and routes from that database.
  set_thread_count $threads
  set drc_report $::reports/${name}_drc.rpt
  save_checkpoint ${name}_preroute
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have} $log -> pin_name]} {
      error "eco: detailed route stopped: $message"
    }
    set pins [open $::build/${name}_access.pins a]
    puts $pins $pin_name
    close $pins
    puts "eco: DRT-1231 on $pin_name after [expr {[clock seconds] - $start}] s; the route is tried again in a new session from ${name}_preroute"
    exit 3
  }
  file delete $::build/${name}_preroute.odb
  set rerouted [llength $touched]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
  puts [format "eco: detailed route of %d changed nets in %d s, %d violations left" $rerouted [expr {[clock seconds] - $start}] $violations]
  if {$violations} {
    error "eco: $violations violations in $drc_report"
  }
  if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
  }
  check_placement -verbose
  global_connect
  check_supplies
  return $rerouted
}

# A new session after the router stopped on a pin without an access point.
# From the database saved before that route, the cell of the pin noted last
# is moved by a few sites and placed legally, with every other cell locked,
# and the route runs again: its nets and its neighbours' nets lose their
# wires. A cell moved in an earlier retry stays where that retry put it,
# since each retry saves its database before routing. The n-th stop on the
# same pin shifts its cell by the n-th step; a step that leaves the cell
# where it was is passed over.
proc eco_route_again {name threads} {
  set block [ord::get_db_block]
  set pins [split [string trim [exec cat $::build/${name}_access.pins]] \n]
  if {[llength $pins] > 4} {
    error "eco: the router stopped on a pin without an access point [llength $pins] times: $pins"
  }
  eco_begin
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set steps {2 -2 4 -4 8 -8 16 -16}
  foreach pin_name [lrange $pins end end] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router stopped on $pin_name, whose instance is not in the design"
    }
    lassign [$inst getLocation] x y
    set locked {}
    foreach other [$block getInsts] {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    set moved 0
    foreach step [lrange $steps [expr {[llength [lsearch -all -exact $pins $pin_name]] - 1}] end] {
      $inst setLocation [expr {$x + $step * $site}] $y
      detailed_placement
      lassign [$inst getLocation] new_x new_y
      if {$new_x != $x || $new_y != $y} {
        set moved 1
        break
      }
    }
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    if {!$moved} {
      error "eco: [$inst getName] could not be moved off its place"
    }
    dict unset ::eco_masters [$inst getName]
    puts [format "eco: %s moved by %.3f um, %.3f um to give %s another access" [$inst getName] \
      [expr {double($new_x - $x) / [$block getDbUnitsPerMicron]}] [expr {double($new_y - $y) / [$block getDbUnitsPerMicron]}] $pin_name]
  }
  return [eco_route $name $threads]
}
