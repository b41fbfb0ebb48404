source [file join [file dirname [info script]] load.tcl]
set abstract $root/build/abstract

# The top reads the partition as its abstract and its timing model for
# each corner, on top of the kit's views.
rename load_views load_kit_views
proc load_views {} {
  load_kit_views
  read_lef $::abstract/rsd_channel.lef
  foreach corner {ss ff} {
    read_liberty -corner $corner $::abstract/rsd_channel_$corner.lib
  }
}

# Hold is repaired with a few ps over the uncertainty at both corners,
# because the extracted wires of the route move it a little.
set hold_margin 5

# Repair splits every net of more than 20 loads. The scan enable nets kept
# over 100 pins each after repair, and read up to 386 ps of slew against the
# 320 ps limit once routed and extracted.
set max_fanout 20

# Nets longer than 100 um are buffered wherever repair runs, since the
# routed ECO otherwise found 334 of them to buffer and rerouted the top.
set max_wire_length 100

# The kit's cell report counts the partitions and the filler cells under
# logic. The top's report adds them apart, with its own cells less both,
# and the hold buffers that repair has placed.
rename report_cells report_kit_cells
proc report_cells {name} {
  set counts [dict create partitions 0 fillers 0 hold_buffers 0]
  set areas [dict create partitions 0.0 fillers 0.0 hold_buffers 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getName] {
      rsd_channel { set kind partitions }
      FILLER* { set kind fillers }
      default { set kind [expr {[string match hold* [$inst getName]] ? "hold_buffers" : ""}] }
    }
    if {$kind ne ""} {
      dict incr counts $kind
      dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  report_kit_cells $name
  set path $::reports/$name.cells.txt
  regexp -line {^cells\s+(\d+)\s+([0-9.]+)} [exec cat $path] -> cells area
  set report [open $path a]
  foreach kind {partitions fillers} {
    puts $report [format "%-12s %7d %9.1f um2, inside logic above" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  puts $report [format "%-12s %7d %9.1f um2" own_cells [expr {$cells - [dict get $counts partitions] - [dict get $counts fillers]}] \
    [expr {$area - [dict get $areas partitions] - [dict get $areas fillers]}]]
  puts $report [format "%-12s %7d %9.1f um2, inside buffers above" hold_buffers [dict get $counts hold_buffers] [dict get $areas hold_buffers]]
  close $report
  puts [exec tail -4 $path]
}

# The band's rows, above the partitions; the south strip lies below them.
proc band_rows {} {
  set block [ord::get_db_block]
  set partition_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsd_channel"} {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
  }
  return [lmap row [$block getRows] {expr {[[$row getBBox] yMin] > $partition_top ? $row : [continue]}}]
}
