# Regions end with detailed placement
# The clock tree and the repairs after it legalize their own cells, which the regions would keep
# out of the band, so the legal placement keeps the units where the regions put them and the
# regions themselves go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] supply_connect.tcl]
