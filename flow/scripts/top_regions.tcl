# Utilization of the top's own cells in its strips and channels: the area of
# the cells whose centre lies in each region, against the area of the rows
# inside it (the tiles' halos have no rows). Fillers, taps and decaps are
# left out, as in the tile's floorplan check. Fails when the tiles are not
# two rows of four, or a region has no rows.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "boiro_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lefts [lsort -integer -unique [lmap box $tiles {lindex $box 0}]]
set rights [lsort -integer -unique [lmap box $tiles {lindex $box 2}]]
set bottoms [lsort -integer -unique [lmap box $tiles {lindex $box 1}]]
set tops [lsort -integer -unique [lmap box $tiles {lindex $box 3}]]
if {[llength $tiles] != 8 || [llength $lefts] != 4 || [llength $bottoms] != 2} {
  puts "FAIL: [llength $tiles] tiles in [llength $lefts] columns and [llength $bottoms] rows, not 4 by 2"
  exit 1
}

# regions as {name x0 y0 x1 y1}: strips along the die's edges, the three
# column channels between the tile rows' outer edges, and the centre channel
# across the tile columns, the crossings counted with the column channels
set west_edge [lindex $lefts 0]
set east_edge [lindex $rights end]
set south_edge [lindex $bottoms 0]
set north_edge [lindex $tops end]
set regions [list \
  [list "west strip" [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  [list "east strip" $east_edge [$core yMin] [$core xMax] [$core yMax]] \
  [list "south strip" $west_edge [$core yMin] $east_edge $south_edge] \
  [list "north strip" $west_edge $north_edge $east_edge [$core yMax]]]
for {set column 1} {$column < 4} {incr column} {
  lappend regions [list "column channel $column" [lindex $rights [expr {$column - 1}]] $south_edge \
    [lindex $lefts $column] $north_edge]
}
for {set column 0} {$column < 4} {incr column} {
  lappend regions [list "centre channel at column $column" [lindex $lefts $column] [lindex $tops 0] \
    [lindex $rights $column] [lindex $bottoms 1]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set failures 0
set total_cells 0.0
set total_rows 0.0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
  }
  if {$row_area <= 0} {
    puts "FAIL: $name has no rows"
    incr failures
    continue
  }
  set total_cells [expr {$total_cells + $cell_area}]
  set total_rows [expr {$total_rows + $row_area}]
  puts [format "%-28s %7.3f x %7.3f um, rows %8.1f um2, %5d cells %7.1f um2, utilization %5.1f%%" \
    $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {$row_area / $dbu / $dbu}] $cells [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
}
if {$total_rows > 0} {
  puts [format "all strips and channels: rows %.1f um2, cells %.1f um2, utilization %.1f%%" \
    [expr {$total_rows / $dbu / $dbu}] [expr {$total_cells / $dbu / $dbu}] [expr {100 * $total_cells / $total_rows}]]
}
exit $failures
