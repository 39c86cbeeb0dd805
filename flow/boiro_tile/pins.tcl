# pin sides: links enter on their own edge, north carries the rest, south stays empty
set sides {north {} east {} west {}}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match east_* $name]} {
    dict lappend sides east $name
  } elseif {[string match west_* $name]} {
    dict lappend sides west $name
  } else {
    dict lappend sides north $name
  }
}
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
set_io_pin_constraint -pin_names [dict get $sides west] -region left:*

# A new base keeps the pin order of the released tile, so that the top's
# routing to its eight copies stands.
if {[info exists ::env(TILE_PIN_PLAN)] && $::env(TILE_PIN_PLAN) ne ""} {
  source [file join [file dirname [info script]] .. scripts pin_plan.tcl]
  place_pin_plan $::env(TILE_PIN_PLAN)
}
