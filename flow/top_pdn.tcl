source [file join [file dirname [info script]] top_load.tcl]

load_checkpoint 2_2_scan_flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The band's rows get M1 and M2 rails, tied up through M5 and M6 straps as
# in the partition. The partitions' supply pins are M6 straps running east
# to west, like M8, so vertical M7 straps over the whole die are what reach
# them. M8 and M9 above carry the supply along and across the outline, and
# M9 holds the top's supply pins.
#
# Each partition draws its whole current through the M7 straps above it,
# and the worst drop sits there. M7 at 10.8 um, M8 at 10.8 um and M9 at
# 21.6 um left 2.2% of drop against the top's 2.0%. Halving all three
# pitches halves the drop at the partitions. M8 and M9 carry no signals,
# and the M7 straps take 28% of its tracks, which the band's short
# vertical routes can spare.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's rules want V6 cuts 45 nm apart and V8 cuts further than the
# default arrays put them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins to the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rsd_channel -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# output banks
# Their supply pins run along M4 across the full width, and denser M5
# straps over each bank meet every pin several times.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_supplies
save_checkpoint 3_pdn
