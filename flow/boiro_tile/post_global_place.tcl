# the regions only guide global placement; repair, legalization and the clock tree are free
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# relax the banded placement
# The banded placement leaves 15% of the gcells over capacity at the router's
# first pass, so the cells are placed again without the regions, aiming under
# the router's capacity.
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric $::env(TILE_ROUTING_DEMAND_TARGET)

source $::env(SPARES_TCL)
spare_islands
