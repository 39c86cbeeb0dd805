# the regions only guide global placement; repair, legalization and the clock tree are free
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(SPARES_TCL)
spare_islands
