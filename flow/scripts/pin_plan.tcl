# Place every pin of a pin order file on the edge and layer, and in the order,
# that the released layout had. The file's header gives the die that its
# positions were read from. On a die of another size each edge's positions are
# scaled to the new edge's length and snapped to the nearest track of the pin's
# layer; where that brings two pins closer than the smallest gap on their edge
# in the file, the later one moves on to keep that gap. So the order, the
# edges and the layers stand, and the level above keeps its routing pattern.
proc pin_plan_tracks {block layer axis} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    utl::error FLW 977 "pin plan: no tracks on $layer"
  }
  set tracks [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  if {[llength $tracks] == 0} {
    utl::error FLW 977 "pin plan: no $axis tracks on $layer"
  }
  return $tracks
}

# first track at or above value, or the last one
proc pin_plan_track_at_or_above {tracks value} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  if {$value > [lindex $tracks $high]} {
    return ""
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $value} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return [lindex $tracks $low]
}

proc pin_plan_nearest_track {tracks value} {
  set above [pin_plan_track_at_or_above $tracks $value]
  if {$above eq ""} {
    return [lindex $tracks end]
  }
  set index [lsearch -exact -integer $tracks $above]
  if {$index > 0} {
    set below [lindex $tracks [expr {$index - 1}]]
    if {$value - $below < $above - $value} {
      return $below
    }
  }
  return $above
}

proc place_pin_plan {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set plan [open $file]
  set text [read $plan]
  close $plan
  if {![regexp -line {^# die (\S+) x (\S+) um$} $text -> plan_width plan_height]} {
    utl::error FLW 978 "pin plan [file tail $file] names no die"
  }
  set plan_width [expr {round($plan_width * $dbu)}]
  set plan_height [expr {round($plan_height * $dbu)}]

  set entries {north {} south {} east {} west {}}
  foreach line [split $text "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4 || ![dict exists $entries [lindex $line 0]] || ![string is double [lindex $line 1]]} {
      utl::error FLW 979 "pin plan [file tail $file]: unparsed line '$line'"
    }
    lassign $line edge along layer pin
    dict lappend entries $edge [list [expr {round($along * $dbu)}] $layer $pin]
  }

  set placed 0
  set moved 0
  foreach edge {north south east west} {
    set pins [lsort -integer -index 0 [dict get $entries $edge]]
    if {[llength $pins] == 0} {
      continue
    }
    if {$edge in {north south}} {
      set axis x
      set origin [$die xMin]
      set length [$die dx]
      set plan_length $plan_width
    } else {
      set axis y
      set origin [$die yMin]
      set length [$die dy]
      set plan_length $plan_height
    }
    set scale [expr {double($length) / $plan_length}]
    set gap ""
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set step [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
      if {$gap eq "" || $step < $gap} {
        set gap $step
      }
    }
    set previous ""
    set tracks {}
    set largest 0
    foreach entry $pins {
      lassign $entry along layer pin
      if {![dict exists $tracks $layer]} {
        dict set tracks $layer [pin_plan_tracks $block $layer $axis]
      }
      set layer_tracks [dict get $tracks $layer]
      set position [pin_plan_nearest_track $layer_tracks [expr {$origin + $along * $scale}]]
      if {$previous ne "" && $position < $previous + $gap} {
        set position [pin_plan_track_at_or_above $layer_tracks [expr {$previous + $gap}]]
        if {$position eq ""} {
          utl::error FLW 980 "pin plan: $pin runs off the $edge edge"
        }
        incr moved
      }
      set shift [expr {abs($position - ($origin + $along * $scale))}]
      if {$shift > $largest} {
        set largest $shift
      }
      if {$position > $origin + $length} {
        utl::error FLW 980 "pin plan: $pin runs off the $edge edge"
      }
      set at [expr {double($position) / $dbu}]
      switch -- $edge {
        north { set location [list $at [expr {double([$die yMax]) / $dbu - 0.042}]]; set size {0.024 0.084} }
        south { set location [list $at [expr {double([$die yMin]) / $dbu + 0.042}]]; set size {0.024 0.084} }
        east { set location [list [expr {double([$die xMax]) / $dbu - 0.042}] $at]; set size {0.084 0.024} }
        west { set location [list [expr {double([$die xMin]) / $dbu + 0.042}] $at]; set size {0.084 0.024} }
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set previous $position
      incr placed
    }
    utl::info FLW 981 [format "pins: %s edge, %d pins, scale %.5f, smallest gap %.3f um kept, largest move from the scaled position %.3f um" \
      $edge [llength $pins] $scale [expr {double($gap eq "" ? 0 : $gap) / $dbu}] [expr {double($largest) / $dbu}]]
  }
  utl::info FLW 976 "pins: $placed placed from [file tail $file], $moved moved on to keep their edge's gap"
}
