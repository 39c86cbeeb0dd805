# Links, lanes and the clock stay within the span of the tiles they serve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "boiro_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]

set sides {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match in_* $name]} {
    dict lappend sides west $name
  } elseif {[string match out_* $name]} {
    dict lappend sides east $name
  } elseif {[string match scan_* $name]} {
    dict lappend sides south $name
  } else {
    dict lappend sides north $name
  }
}

set rows_span [format %.3f-%.3f [expr {double($rows_bottom) / $dbu}] [expr {double($rows_top) / $dbu}]]
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$rows_span
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$rows_span
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:*

# clk enters above the middle column channel, where the tree drops to the centre channel
set lefts [lsort -integer -unique [lmap box $tile_boxes {lindex $box 0}]]
set rights [lsort -integer -unique [lmap box $tile_boxes {lindex $box 2}]]
set middle [expr {([lindex $rights 1] + [lindex $lefts 2]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk -region top:[format %.3f-%.3f [expr {$middle - 2}] [expr {$middle + 2}]]

# A new base keeps the pin order of the released top, so that the chip's
# routing to it stands. Each pin of the plan is placed where that top had it.
if {[info exists ::env(CGRA_PIN_PLAN)] && $::env(CGRA_PIN_PLAN) ne ""} {
  set die [$block getDieArea]
  set west [expr {double([$die xMin]) / $dbu}]
  set east [expr {double([$die xMax]) / $dbu}]
  set south [expr {double([$die yMin]) / $dbu}]
  set north [expr {double([$die yMax]) / $dbu}]
  set plan [open $::env(CGRA_PIN_PLAN)]
  set placed 0
  foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line edge along layer pin
    switch -- $edge {
      north { set location [list $along [expr {$north - 0.042}]]; set size {0.024 0.084} }
      south { set location [list $along [expr {$south + 0.042}]]; set size {0.024 0.084} }
      east { set location [list [expr {$east - 0.042}] $along]; set size {0.084 0.024} }
      west { set location [list [expr {$west + 0.042}] $along]; set size {0.084 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
  close $plan
  utl::info FLW 976 "pins: $placed placed from [file tail $::env(CGRA_PIN_PLAN)]"
}
