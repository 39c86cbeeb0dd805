source $::env(SCAN_SWAP_TCL)

# Square core held at the released outline, since both levels' outlines are
# locked. Its starting utilization follows from the scan-inserted cell area and
# must stay in the floorplan check's band, so cells are cut to fit, never the
# outline grown.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double([scan_inserted_area $block]) / ($dbu * $dbu)}]
set row_height 0.27
set rows $::env(TILE_CORE_ROWS)
set core_side [expr {$rows * $row_height}]
set margin $::env(TILE_CORE_MARGIN)
set die_side [expr {$core_side + 2 * $margin}]

set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"
puts [format "floorplan: scan-inserted cell area %.1f um2, core %.3f um square (%d rows), die %.3f um, starting utilization %.1f%%" \
  $cell_area $core_side $rows $die_side [expr {100 * $cell_area / ($core_side * $core_side)}]]
