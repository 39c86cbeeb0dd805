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
# routing to it stands.
if {[info exists ::env(CGRA_PIN_PLAN)] && $::env(CGRA_PIN_PLAN) ne ""} {
  source [file join [file dirname [info script]] .. scripts pin_plan.tcl]
  place_pin_plan $::env(CGRA_PIN_PLAN)
}
