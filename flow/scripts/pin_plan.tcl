# Place every pin of a pin order file where the released layout had it, so
# that a new base keeps the routing of the level above to it.
proc place_pin_plan {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west [expr {double([$die xMin]) / $dbu}]
  set east [expr {double([$die xMax]) / $dbu}]
  set south [expr {double([$die yMin]) / $dbu}]
  set north [expr {double([$die yMax]) / $dbu}]
  set plan [open $file]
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
  utl::info FLW 976 "pins: $placed placed from [file tail $file]"
}
