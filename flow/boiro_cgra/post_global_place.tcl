# the strip guides only steer global placement, so repair and the clock tree are free
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(SPARES_TCL)
spare_islands

# after the spares, which join the scan chains and so rewire nets that the
# repeaters hold
source $::env(CGRA_LINK_REPEATERS_TCL)
