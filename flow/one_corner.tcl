# The kit's views and, at the top, the partition's, for the corners in
# ::corners alone, in place of both.
rename load_views load_both_views
proc load_views {} {
  source $::platform/liberty_suppressions.tcl
  foreach lef [read_list $::views/lef.list] {
    read_lef $lef
  }
  if {$::level eq "rsd_top"} {
    read_lef $::abstract/rsd_channel.lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [read_list $::views/lib_$corner.list] {
      read_liberty -corner $corner $lib
    }
    if {$::level eq "rsd_top"} {
      read_liberty -corner $corner $::abstract/rsd_channel_$corner.lib
    }
  }
}
