source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set out $root/build/abstract
file mkdir $out

# One corner per session, because with several loaded every view takes
# the slow corner's clock to output.
foreach lef [read_list $views/lef.list] {
  read_lef $lef
}
foreach lib [read_list $views/lib_$corner.list] {
  read_liberty $lib
}

# newest stage of the partition
set source $::env(ABSTRACT_SOURCE)
read_db $source
puts "abstract: $corner view of [file tail $source]"

# stages from 5 on have a clock tree
set stage [lindex [split [file tail $source] _] 0]
set ::clock_tree_built [expr {$stage >= 5}]

# The view constraints leave out the port drivers, which the model would
# otherwise count into every arc.
read_sdc $root/constraints/rsd_channel_views.sdc
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# the model would add the source latency to every arc
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end

# The top balances its tree to the mean clock arrival at the partition's
# registers.
set latency [open $out/rsd_channel_$corner.latency_ps w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency
puts [format "abstract: mean clock arrival at the registers %.1f ps" [mean_clock_arrival core_clk]]
write_timing_model -library_name rsd_channel_$corner -cell_name rsd_channel $out/rsd_channel_$corner.lib

# insertion delay
# The model gives the earliest and the latest register as its clock tree
# path, whose middle sat 5.6 ps off the registers' mean at the slow corner.
# Both values are restated as the mean early and the mean late rising
# arrival over the registers, so that the model's insertion is the mean
# that the port budgets and the top's balance count from. The falling
# values move by the same amount. Before the tree the clock is ideal and
# the model is left as written.
proc rising_arrival {pin side} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {core_clk \^ \(clock prop} [$path tag]]} {
      lappend times [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "abstract: core_clk does not reach [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}
if {$::clock_tree_built} {
  sta::worst_slack_cmd max
  set registers [all_registers -clock core_clk -clock_pins]
  foreach side {min max} {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [rising_arrival $pin $side]}]
    }
    dict set stated $side [expr {$total / [llength $registers]}]
  }
  set model_path $out/rsd_channel_$corner.lib
  set channel [open $model_path]
  set model [read $channel]
  close $channel
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")([-0-9.]+)("\);)}]
    if {![regexp $pattern $model whole head rise middle fall tail]} {
      error "abstract: $model_path gives no $side clock tree path"
    }
    set shift [expr {[dict get $stated $side] - $rise}]
    set restated [format "%s%.5f%s%.5f%s" $head [expr {$rise + $shift}] $middle [expr {$fall + $shift}] $tail]
    set model [string map [list $whole $restated] $model]
    puts [format "abstract: %s clock tree path %.1f ps, stated as %.1f ps" $side $rise [dict get $stated $side]]
  }
  set channel [open $model_path w]
  puts -nonewline $channel $model
  close $channel
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/rsd_channel.lef
}

# The top's drop estimate takes the partition's logic at this power, with
# the default activity, and adds the memories' own figure.
if {$corner eq "tt"} {
  set power [sta::design_power [sta::cmd_scene]]
  set logic_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]
  set channel [open $out/rsd_channel_tt.power_mw w]
  puts $channel [format %.3f $logic_mw]
  close $channel
  puts [format "abstract: logic power %.3f mW at the typical corner" $logic_mw]
}
