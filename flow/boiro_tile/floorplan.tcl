source $::env(SCAN_SWAP_TCL)

# Square core sized from the scan-inserted cell area at the target utilization,
# in whole rows rounded up, so that a netlist change resizes the tile and the
# start stays at or just under the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double([scan_inserted_area $block]) / ($dbu * $dbu)}]
set row_height 0.27
set rows [expr {int(ceil(sqrt($cell_area / $::env(TILE_UTILIZATION)) / $row_height))}]
set core_side [expr {$rows * $row_height}]
set margin $::env(TILE_CORE_MARGIN)
set die_side [expr {$core_side + 2 * $margin}]

set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"
puts [format "floorplan: scan-inserted cell area %.1f um2, core %.3f um square (%d rows), die %.3f um (%.1f um2), starting utilization %.2f%%" \
  $cell_area $core_side $rows $die_side [expr {$die_side * $die_side}] [expr {100 * $cell_area / ($core_side * $core_side)}]]
