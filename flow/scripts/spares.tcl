source [file join [file dirname [info script]] scan_stitch.tcl]

# island cells by name, in three rows
set ::spare_rows {
  {dff_0 SDFHx1 nand_0 NAND2x1 nor_0 NOR2x1 inv_0 INVx1 and AND2x2 buf_0 BUFx4}
  {dff_1 SDFHx1 nand_1 NAND2x1 nor_1 NOR2x1 inv_1 INVx1 or OR2x2 buf_1 BUFx4}
  {xor XOR2x1 aoi AOI22x1 oai OAI22x1 tie TIELOx1}
}

# Cells in a row stand 1.4 um apart, centre to centre, so that an island
# reaches about 3.5 um either side of its point and the cells around it are
# nearer to one of its cells than to the point itself.
set ::spare_pitch 1.4

# points on a grid of the core
proc spare_grid_points {block columns rows} {
  set core [$block getCoreArea]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list \
        [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
        [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
    }
  }
  return $points
}

# Points where a channel between macros crosses a band of full-width rows:
# each band's middle row, each channel's middle.
proc spare_crossing_points {block} {
  set core [$block getCoreArea]
  set band_rows {}
  set channels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > 0.95 * [$core dx]} {
      lappend band_rows [$box yMin]
    } else {
      dict set channels "[$box xMin] [$box xMax]" 1
    }
  }

  set bands {}
  set first ""
  set previous ""
  set height [[lindex [$block getRows] 0] getBBox]
  set height [$height dy]
  foreach y [lsort -integer -unique $band_rows] {
    if {$previous ne "" && $y != $previous + $height} {
      lappend bands [list $first $previous]
      set first ""
    }
    if {$first eq ""} {
      set first $y
    }
    set previous $y
  }
  lappend bands [list $first $previous]

  set centres {}
  foreach span [dict keys $channels] {
    lassign $span x0 x1
    lappend centres [expr {($x0 + $x1) / 2}]
  }
  set centres [lsort -integer -unique $centres]

  set points {}
  foreach band $bands {
    lassign $band y0 y1
    set y [expr {$y0 + (($y1 - $y0) / $height / 2) * $height + $height / 2}]
    foreach x $centres {
      lappend points [list $x $y]
    }
  }
  return $points
}

# the port's net, or the net behind its input buffer
proc spare_port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 971 "no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for a spare island"
}

# spare flops go into the chain ahead of the nearest clk element that
# neither begins a chain nor follows a synchronizer's first stage
proc spare_chain_slot {elements x y avoid} {
  set best ""
  set best_distance -1
  foreach element $elements {
    set net [[lindex $element 2] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [matches_any [[$driver getInst] getName] $avoid]} {
      continue
    }
    set d [expr {abs([lindex $element 0] - $x) + abs([lindex $element 1] - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $element
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no chain element to take a spare flop"
  }
  return $best
}

proc spare_islands {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set vt $::env(SPARE_VT)
  set avoid $::env(SCAN_NO_CHAIN_END)

  set layout [lindex $::env(SPARE_ISLANDS) 0]
  if {$layout eq "grid"} {
    set points [spare_grid_points $block {*}[lrange $::env(SPARE_ISLANDS) 1 2]]
  } elseif {$layout eq "crossings"} {
    set points [spare_crossing_points $block]
  } else {
    utl::error FLW 973 "unknown spare island layout '$layout'"
  }

  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [spare_port_net $block scan_en]
  set elements {}
  foreach element [scan_elements $block] {
    set inst [$block findInst [lindex $element 4]]
    if {[clock_source [$inst findITerm CLK]] eq "clk"} {
      lappend elements $element
    }
  }

  set pitch [ord::microns_to_dbu $::spare_pitch]
  set island 0
  foreach point $points {
    lassign $point x y
    set tie_net [odb::dbNet_create $block "spare_${island}_tie_lo"]
    set row_height [[[spare_row_at $block $x $y] getBBox] dy]

    set line 0
    foreach cells $::spare_rows {
      set row_y [expr {$y + ($line - 1) * $row_height}]
      set row [spare_row_at $block $x $row_y]
      set site [[$row getSite] getWidth]
      set row_x [[$row getBBox] xMin]
      set count [expr {[llength $cells] / 2}]
      set slot 0
      foreach {name cell} $cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master "spare_${island}_$name"]
        set centre [expr {$x + ($slot - ($count - 1) / 2.0) * $pitch}]
        set left [expr {round(($centre - [$master getWidth] / 2.0 - $row_x) / $site) * $site + $row_x}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr slot

        # inputs on the tie net, flops on clk and scan_en, in a chain
        if {$name eq "tie"} {
          [$inst findITerm L] connect $tie_net
          $inst setDoNotTouch 1
        } elseif {[string match dff_* $name]} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable
          lassign [$inst getLocation] flop_x flop_y
          set next [lindex [spare_chain_slot $elements $flop_x $flop_y $avoid] 2]
          set previous [$next getNet]
          $next disconnect
          [$inst findITerm SI] connect $previous
          set scan_q [odb::dbNet_create $block "spare_${island}_${name}_scan_q"]
          [$inst findITerm QN] connect $scan_q
          $next connect $scan_q
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          $inst setDoNotTouch 1
        }
      }
      incr line
    }
    $tie_net setDoNotTouch 1
    incr island
  }
  global_connect
  set where {}
  foreach point $points {
    lappend where "([format %.2f [expr {[lindex $point 0] / 1000.0}]], [format %.2f [expr {[lindex $point 1] / 1000.0}]])"
  }
  utl::info FLW 974 "spares: $island islands of [expr {[llength [concat {*}$::spare_rows]] / 2}] cells at [join $where {, }]"
}

# The repair after the tree moves cells far, so the islands are held once
# legalized, before the tree.
proc spare_hold {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  utl::info FLW 975 "spares: $held cells held in place"
}
