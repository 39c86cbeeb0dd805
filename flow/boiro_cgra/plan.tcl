# die size from the tile's LEF size and the strip widths
#
#   die width  = west + 4 * tile + 3 * channel + east
#   die height = south + 2 * tile + channel + north
#
# For a square tile, die width - 2 * die height = west + east + channel
# - 2 * (north + south), so the die is 2:1 for any tile size as long as
# west + east = 2 * (north + south) - channel. The strips of config.mk keep
# that (9 + 9 = 2 * (10 + 5) - 12). Snapping to the site grid and the tracks
# (steps of 0.432 um across and 2.16 um up) never widens a channel: it can
# take up to 0.43 um off a column channel and up to 2.16 um off the centre
# channel, where the mirrored north row's pins meet the tracks half a step
# from the south row's. The 60.75 um tile of release 1.6 gives a die of
# 296.514 x 149.58 um with column channels of 11.772, 11.88 and 11.772 um and
# a centre channel of 11.34 um; the 60.48 um tile of release 1.5 gave 295.65
# x 149.58 um with every channel 11.88 um; the 61.02 um tile of
# releases 1.0 to 1.4 gave 297.378 x 149.58 um with column channels of 11.664,
# 11.88 and 11.664 um and a centre channel of 10.8 um (the floorplan's
# FLW-0935 to FLW-0937 lines).

proc um_to_dbu {value dbu} {
  return [expr {int(round($value * $dbu))}]
}

# offset and pitch of a layer's tracks, as the platform's track script lays them
proc track_grid {layer axis dbu} {
  set script $::env(PLATFORM_DIR)/make_tracks.tcl
  if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
    set script $::env(MAKE_TRACKS)
  }
  set channel [open $script]
  set text [read $channel]
  close $channel
  if {![regexp "make_tracks $layer \[^\n\]*-${axis}_offset (\\S+) -${axis}_pitch (\\S+)" $text -> offset pitch]} {
    utl::error FLW 931 "no $axis tracks for $layer in $script"
  }
  return [list [um_to_dbu $offset $dbu] [um_to_dbu $pitch $dbu]]
}

# centre of the first signal pin of a master on a layer, or {} if none
proc pin_centre {master layer} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
          return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  return {}
}

# a pin coordinate once the master is placed with its lower-left corner at 0
proc oriented {coordinate size orient axis} {
  set flipped [expr {$axis eq "x" ? $orient in {MY R180} : $orient in {MX R180}}]
  return [expr {$flipped ? $size - $coordinate : $coordinate}]
}

proc cgra_plan {} {
  # logical column at each position, west to east, and orientations by row
  set cgra_columns {0 3 1 2}
  set cgra_orients {
    0 {R0 MY R0 MY}
    1 {MX R180 MX R180}
  }

  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set tile [$db findMaster boiro_tile]
  if {$tile eq "NULL"} {
    utl::error FLW 932 "boiro_tile has no LEF"
  }
  set site "NULL"
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set tile_width [$tile getWidth]
  set tile_height [$tile getHeight]

  foreach side {west east north south} {
    set strip($side) [um_to_dbu $::env(CGRA_STRIP_[string toupper $side]) $dbu]
  }
  set channel [um_to_dbu $::env(CGRA_CHANNEL) $dbu]
  set margin [um_to_dbu $::env(CGRA_CORE_MARGIN) $dbu]
  if {$margin % $site_width || $margin % $row_height} {
    utl::error FLW 933 "core margin is off the site grid"
  }

  # tile pins on the top's tracks, M5 pins setting x and M4 pins y
  lassign [track_grid M5 x $dbu] x_offset x_pitch
  lassign [track_grid M4 y $dbu] y_offset y_pitch
  set x_pin [pin_centre $tile M5]
  set y_pin [pin_centre $tile M4]

  set x_grid [dict create step $site_width base 0 size $tile_width axis x \
    pin [lindex $x_pin 0] offset $x_offset pitch $x_pitch]
  set y_grid [dict create step $row_height base $margin size $tile_height axis y \
    pin [lindex $y_pin 1] offset $y_offset pitch $y_pitch]

  # first column up from the west strip, each next one down from a full channel
  set south [dict get $cgra_orients 0]
  set north [dict get $cgra_orients 1]
  set x [snap $x_grid $strip(west) 1 [list [lindex $south 0] [lindex $north 0]]]
  set xs [list $x]
  for {set position 1} {$position < 4} {incr position} {
    set orients [list [lindex $south $position] [lindex $north $position]]
    set x [snap $x_grid [expr {$x + $tile_width + $channel}] -1 $orients]
    lappend xs $x
  }
  set die_width [expr {$margin + [round_up [expr {$x + $tile_width + $strip(east) - $margin}] $site_width]}]

  # south row up from the south strip, north row down from a full centre channel
  set y_south [snap $y_grid $strip(south) 1 $south]
  set y_north [snap $y_grid [expr {$y_south + $tile_height + $channel}] -1 $north]
  set die_height [expr {$margin + [round_up [expr {$y_north + $tile_height + $strip(north) - $margin}] $row_height]}]

  set tiles {}
  foreach row {0 1} y [list $y_south $y_north] {
    foreach column $cgra_columns x $xs orient [dict get $cgra_orients $row] {
      dict set tiles u_tile_r${row}_c${column} [list $x $y $orient]
    }
  }

  set column_channels {}
  for {set position 1} {$position < 4} {incr position} {
    lappend column_channels [expr {[lindex $xs $position] - [lindex $xs [expr {$position - 1}]] - $tile_width}]
  }
  return [dict create dbu $dbu \
    die [list 0 0 $die_width $die_height] \
    core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    tile_size [list $tile_width $tile_height] \
    columns $xs rows [list $y_south $y_north] \
    centre_channel [expr {$y_north - $y_south - $tile_height}] \
    column_channels $column_channels \
    tiles $tiles]
}

# nearest value from start on the site or row grid whose pins also land on
# tracks in every given orientation, going up (1) or down (-1)
proc snap {grid start direction orients} {
  set step [dict get $grid step]
  set base [dict get $grid base]
  set value [expr {$base + ($direction > 0 ? [round_up [expr {$start - $base}] $step] : (($start - $base) / $step) * $step)}]
  for {set tries 0} {$tries < 200} {incr tries} {
    if {[on_tracks $grid $value $orients]} {
      return $value
    }
    incr value [expr {$direction * $step}]
  }
  utl::error FLW 934 "no position near $start fits the site grid and the tracks"
}

proc on_tracks {grid value orients} {
  set pin [dict get $grid pin]
  if {$pin eq ""} {
    return 1
  }
  foreach orient $orients {
    set coordinate [oriented $pin [dict get $grid size] $orient [dict get $grid axis]]
    if {($value + $coordinate - [dict get $grid offset]) % [dict get $grid pitch]} {
      return 0
    }
  }
  return 1
}

proc round_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc dbu_to_um {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}
