# The top's core_clk distribution, broken down by clock gate: for each
# gate (and for the registers that no gate drives) the registers and banks
# behind it, where they lie, how deep they sit below the gate, and their
# mean, earliest and latest arrival at the slow corner; then how much of
# the spread of the top's registers comes from the gap between branch
# means and how much from inside the branches, and which buffers on the
# way were added after the tree builder had balanced it.
#
# usage: env BREAKDOWN_DB=build/rsd_top/final.odb BREAKDOWN_PARASITICS=extracted \
#          [BREAKDOWN_OUT=build/clock_breakdown] openroad -no_init -exit scripts/clock_breakdown.tcl
# BREAKDOWN_PARASITICS is extracted (final_ss.spef and final_ff.spef beside
# the database), placement or global_routing.
set ::env(LEVEL) rsd_top
source [file join [file dirname [info script]] .. flow top_load.tcl]
set out $root/build/clock_breakdown
if {[info exists ::env(BREAKDOWN_OUT)]} {
  set out [file normalize $::env(BREAKDOWN_OUT)]
}
file mkdir $out
if {[info exists ::env(BREAKDOWN_ABSTRACT)]} {
  set abstract [file normalize $::env(BREAKDOWN_ABSTRACT)]
}
set source [file normalize $::env(BREAKDOWN_DB)]
set parasitics $::env(BREAKDOWN_PARASITICS)
if {$parasitics ni {extracted placement global_routing}} {
  error "breakdown: unknown parasitics $parasitics"
}
set_thread_count $threads
set ::clock_tree_built 1
load_views
read_db $source
read_constraints
if {$parasitics eq "extracted"} {
  foreach corner {ss ff} {
    set spef [file join [file dirname $source] final_$corner.spef]
    if {![file exists $spef]} {
      error "breakdown: $spef is missing"
    }
    read_spef -corner $corner $spef
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$parasitics
}
source $root/flow/top_clock.tcl
source $root/flow/clock_balance.tcl
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one row a register or bank: name, x, y, arrival at SS and FF, gate,
# depth, buffers added after balancing
set rows {}
set csv [open $out/registers.csv w]
puts $csv "instance,x_um,y_um,ss_ps,ff_ps,gate,depth,repair_buffers"
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rsd_channel"} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  lassign [trace_up $iterm] gate buffers
  set repairs [lmap buffer $buffers {expr {[buffer_kind $buffer] eq "repair" ? $buffer : [continue]}}]
  set ss [arrival $pin ss]
  set ff [arrival $pin ff]
  lappend rows [list [$inst getName] $x $y $ss $ff $gate [llength $buffers] $repairs]
  puts $csv [format "%s,%.2f,%.2f,%.1f,%.1f,%s,%d,%s" [$inst getName] $x $y $ss $ff $gate [llength $buffers] [join $repairs " "]]
}
close $csv
if {![llength $rows]} {
  error "breakdown: no register of the top on core_clk"
}

set all_ss [lmap row $rows {lindex $row 3}]
set mean [average $all_ss]
set low [tcl::mathfunc::min {*}$all_ss]
set high [tcl::mathfunc::max {*}$all_ss]

set report [open $out/breakdown.txt w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "clock breakdown of [file tail $source] with $parasitics parasitics"
say [format "top registers and banks on core_clk: %d, at SS from %.1f to %.1f ps (spread %.1f ps), mean %.1f ps" \
  [llength $rows] $low $high [expr {$high - $low}] $mean]
foreach {label index} {earliest 0 latest end} {
  set row [lindex [lsort -real -index 3 $rows] $index]
  lassign $row name x y ss ff gate depth repairs
  say [format "%s: %s at (%.1f, %.1f) um, %.1f ps, behind %s at depth %d%s" $label $name $x $y $ss $gate $depth \
    [expr {[llength $repairs] ? ", through the repair buffers [join $repairs {, }]" : ""}]]
}

# one branch a gate, and one for the registers that no gate drives
set branches [dict create]
foreach row $rows {
  dict lappend branches [lindex $row 5] $row
}
say ""
say [format "%-44s %5s %8s %8s %6s %5s %8s %8s %8s %7s %5s" branch count "gate x" "gate y" reach depth mean earliest latest span repairs]
set means {}
set inside 0.0
foreach gate [lsort [dict keys $branches]] {
  set members [dict get $branches $gate]
  set arrivals [lmap row $members {lindex $row 3}]
  set xs [lmap row $members {lindex $row 1}]
  set ys [lmap row $members {lindex $row 2}]
  if {$gate eq "core_clk"} {
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set gx [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set gy [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  } else {
    lassign [[[$block findInst $gate] findITerm GCLK] getAvgXY] found gx gy
    set gx [expr {double($gx) / $dbu}]
    set gy [expr {double($gy) / $dbu}]
  }
  set reach [tcl::mathfunc::max {*}[lmap row $members {expr {abs([lindex $row 1] - $gx) + abs([lindex $row 2] - $gy)}}]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set depths [lsort -unique -integer [lmap row $members {lindex $row 6}]]
  set repaired [llength [lsort -unique [concat {*}[lmap row $members {lindex $row 7}]]]]
  set branch_mean [average $arrivals]
  set branch_low [tcl::mathfunc::min {*}$arrivals]
  set branch_high [tcl::mathfunc::max {*}$arrivals]
  lappend means $branch_mean
  set inside [expr {max($inside, $branch_high - $branch_low)}]
  say [format "%-44s %5d %8.1f %8.1f %6.1f %5s %8.1f %8.1f %8.1f %7.1f %5d" $gate [llength $members] $gx $gy $reach \
    [join [list [lindex $depths 0] [lindex $depths end]] -] $branch_mean $branch_low $branch_high $span $repaired]
}
set between [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
say ""
say [format "spread of the branch means: %.1f ps; widest spread inside one branch: %.1f ps; whole spread %.1f ps" \
  $between $inside [expr {$high - $low}]]

# the buffers added after balancing, and what they put on their registers
set repair_buffers [lsort -unique [concat {*}[lmap row $rows {lindex $row 7}]]]
set behind [llength [lmap row $rows {expr {[llength [lindex $row 7]] ? 1 : [continue]}}]]
set repaired_ss [lmap row $rows {expr {[llength [lindex $row 7]] ? [lindex $row 3] : [continue]}}]
say [format "buffers added after balancing on the way to %d registers: %d%s" $behind [llength $repair_buffers] \
  [expr {[llength $repaired_ss] ? [format ", those registers at %.1f ps mean (%.1f to %.1f)" [average $repaired_ss] \
    [tcl::mathfunc::min {*}$repaired_ss] [tcl::mathfunc::max {*}$repaired_ss]] : ""}]]

# the gates themselves: where they sit in the tree
set gate_arrivals {}
foreach gate [dict keys $branches] {
  if {$gate eq "core_clk"} continue
  lappend gate_arrivals [arrival [get_pins $gate/CLK] ss]
}
if {[llength $gate_arrivals]} {
  say [format "clock gates: %d, their CLK pins at SS from %.1f to %.1f ps, mean %.1f ps" [llength $gate_arrivals] \
    [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] [average $gate_arrivals]]
}
set die [$block getDieArea]
say [format "die %.1f by %.1f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $report
puts "breakdown: complete"
