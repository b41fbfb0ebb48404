# Deliberately wrong: the rows of the south strip are taken out, which the
# floorplan check must report.
set block [ord::get_db_block]
set bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rsd_channel" ? [[$inst getBBox] yMin] : [continue]}
}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] < $bottom} {
    odb::dbRow_destroy $row
  }
}
