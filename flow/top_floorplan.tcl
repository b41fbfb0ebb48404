source [file join [file dirname [info script]] top_load.tcl]

load_views
read_verilog $build/1_synth.v
link_design rsd_top
read_constraints
require_constrained

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# placement grids
# Partitions and macros sit on whole tracks of every routing layer and on
# whole sites: 1.728 um is a multiple of the 36, 48 and 64 nm pitches and of
# the 54 nm site, and 0.192 um of the 48 and 64 nm horizontal pitches.
set grid_x 1.728
set grid_y 0.192
set row_height 0.27

# partitions
# Partition c is the instance whose eq_valid pin takes eq_valid[c].
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsd_channel"} {
    continue
  }
  set port [[[$inst findITerm eq_valid] getNet] getBTerms]
  if {![regexp {^eq_valid\[(\d)\]$} [$port getName] -> channel]} {
    error "floorplan: [$inst getName] eq_valid does not reach an eq_valid port"
  }
  dict set partitions $channel $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "floorplan: expected partitions for channels 0 to 3, found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / $micron}]
set partition_height [expr {[$master getHeight] / $micron}]

# output banks
# Each bank belongs to the channel whose decoded output reaches its write
# data first, searching back through the top's own logic.
proc owning_channel {macro partitions} {
  set owner {}
  foreach {channel inst} $partitions {
    dict set owner [$inst getName] $channel
  }
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend frontier $iterm
    }
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set hits {}
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $owner [$inst getName]]} {
          dict incr hits [dict get $owner [$inst getName]]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ![$input isClocked]} {
            lappend next $input
          }
        }
      }
    }
    if {[dict size $hits] == 1} {
      return [lindex [dict keys $hits] 0]
    }
    if {[dict size $hits] > 1} {
      error "floorplan: [$macro getName] is written from channels [dict keys $hits]"
    }
    set frontier $next
  }
  error "floorplan: no channel found behind [$macro getName]"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    dict set banks [owning_channel $inst $partitions] $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "floorplan: expected one output bank per channel, found [dict keys $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / $micron}]
set bank_height [expr {[$bank_master getHeight] / $micron}]

# outline
# West to east: a margin for the ring pins and the scan entries, the four
# partitions with plain channels of 10 to 11.7 um between them, and the
# east margin. South to north: the eq_* pins, a strip of three rows for
# their input and hold buffers, the partitions above the strip and their
# halo, and the band with four rows below the banks, which stand flush with
# the core's north edge.
set core_margin_x 1.728
set core_margin_y 1.08
set side_margin 6.912
set strip_rows 3
set pitch [snap_up [expr {$partition_width + 10.0}] $grid_x]
set channel_width [expr {$pitch - $partition_width}]
set die_width [snap_up [expr {2 * $side_margin + 3 * $pitch + $partition_width}] $grid_x]
set strip_top [expr {$core_margin_y + $strip_rows * $row_height}]
set partition_y [snap_up [expr {$strip_top + $macro_halo}] $grid_y]
set band_y [expr {$core_margin_y + [snap_up [expr {$partition_y + $partition_height + $macro_halo - $core_margin_y}] $row_height]}]
set band_height [snap_up [expr {4 * $row_height + $macro_halo + $bank_height}] $row_height]
set core_top [expr {$band_y + $band_height}]
set die_height [expr {$core_top + $core_margin_y}]

puts [format "floorplan: partition %.3f x %.3f um, pitch %.3f, channels %.3f um" \
  $partition_width $partition_height $pitch $channel_width]
puts [format "floorplan: die %.3f x %.3f um (%.1f:1), strip of %d rows, band %.3f um high at %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_rows $band_height $band_y]
if {$channel_width > 12.0} {
  error "floorplan: channels of $channel_width um exceed 12 um"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# Rows are kept in the south strip and the band alone, so that the
# channels stay plain and no top cell lands beside or under a partition.
foreach row [$block getRows] {
  set row_y [expr {[lindex [$row getOrigin] 1] / $micron}]
  if {$row_y > $strip_top - $row_height + 1e-3 && $row_y < $band_y - 1e-3} {
    odb::dbRow_destroy $row
  }
}

# partitions along the south edge, all R0
set x0 [snap_up $side_margin $grid_x]
foreach channel {0 1 2 3} {
  set inst [dict get $partitions $channel]
  set x [expr {$x0 + $channel * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
}

# banks in the band above the east half of their partition
# Each bank turns its pins, on one side edge, towards the host port at the
# die centre: MY west of the centre, R0 east of it. The pin side then also
# faces the rest of the partition's east half, where dec_* come up.
set centre [expr {$die_width / 2.0}]
set bank_y [snap_down [expr {$core_top - $bank_height}] $grid_y]
foreach channel {0 1 2 3} {
  set inst [dict get $banks $channel]
  set partition_x [expr {$x0 + $channel * $pitch}]
  set east_half [expr {$partition_x + $partition_width / 2.0}]
  if {$east_half + $bank_width / 2.0 < $centre} {
    set x [snap_up $east_half $grid_x]
    set orientation MY
  } else {
    set x [snap_down [expr {$partition_x + $partition_width - $bank_width}] $grid_x]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
}

# keep-outs
# The partitions get the banks' halo too, so that no top cell comes
# closer to their pins than to the banks'.
set halo [expr {round($macro_halo * $micron)}]
foreach inst [concat [dict values $partitions] [dict values $banks]] {
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins
# Every pin is 192 nm deep and as wide as its layer's wires, centred on a
# track of its layer: M5 on the north and south edges, M4 on the east and
# west, as in the partition.
set vertical_layer M5
set horizontal_layer M4
set pin_depth 0.192
set pin_step 0.192

proc on_track {layer direction value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set pattern [expr {$direction eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set dbu [expr {round($value * $::micron)}]
  return [expr {($origin + round(double($dbu - $origin) / $step) * $step) / $::micron}]
}

proc place_edge_pin {name side layer along} {
  set width [expr {[[$::tech findLayer $layer] getWidth] / $::micron}]
  set inset [expr {$::pin_depth / 2}]
  switch $side {
    north {set location [list [on_track $layer x $along] [expr {$::die_height - $inset}]]}
    south {set location [list [on_track $layer x $along] $inset]}
    west {set location [list $inset [on_track $layer y $along]]}
    east {set location [list [expr {$::die_width - $inset}] [on_track $layer y $along]]}
  }
  set size [expr {$side in {north south} ? [list $width $::pin_depth] : [list $::pin_depth $width]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc place_edge_pins {names side layer start} {
  set along $start
  foreach name $names {
    place_edge_pin $name $side $layer $along
    set along [expr {$along + $::pin_step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# eq_* straight under the partition's own pins, so that each bit runs
# up in its own track
foreach channel {0 1 2 3} {
  set inst [dict get $partitions $channel]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "eq_valid"} {
      set port "eq_valid\[$channel\]"
    } elseif {[regexp {^eq_data\[(\d+)\]$} $name -> bit]} {
      set port "eq_data\[[expr {32 * $channel + $bit}]\]"
    } else {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    place_edge_pin $port south [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
}

# host port at the north centre, with the clock in its middle
set host [concat [bus host_data 64] [bus host_chan 2] host_valid host_ready host_first host_last host_fail host_lost]
set half [expr {[llength $host] / 2}]
set north_centre [concat [lrange $host 0 [expr {$half - 1}]] core_clk core_rst_n scan_en [lrange $host $half end]]
place_edge_pins $north_centre north $vertical_layer [expr {$centre - $half * $pin_step}]

# scan ports at the north ends, above the first and the last partition
place_edge_pins [bus scan_in 11] north $vertical_layer [expr {$x0 + 2 * $grid_x}]
place_edge_pins [bus scan_out 11] north $vertical_layer [expr {$die_width - $x0 - 2 * $grid_x - 10 * $pin_step}]

# ring in at the west end and out at the east end, level with the band
set ring_in [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32]]
set ring_out [concat ring_out_valid [bus ring_out_data 32]]
place_edge_pins $ring_in west $horizontal_layer [expr {$band_y + $row_height}]
place_edge_pins $ring_out east $horizontal_layer [expr {$band_y + $row_height}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
report_design_area
save_checkpoint 2_1_floorplan

# scan flops
# Each plain flop becomes the mux-D scan flop of the same drive and
# threshold, rebuilt under its own name because the pins differ. The kit's
# scan flop has QN alone, as the plain flops that synthesis maps to, so the
# function is unchanged and the chains invert at each stage.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
save_checkpoint 2_2_scan_flops
