# The top's abstract read as the chip team reads it: the kit's LEFs and the
# hand-off LEF in a scratch session of the placer, four arrays from a scratch
# chip netlist placed as a 2x2 block with a channel between them.
#
#   PLATFORM_DIR  the kit's platform folder (tech and cell LEFs)
#   VIEWS         the hand-off folder of boiro_cgra (boiro_cgra.lef)
#   RTL           the top's RTL, whose port list the abstract must match
#   NETLIST       tests/cases/soc_four_arrays.v
#   REPORT        verdicts and figures

set failures 0
set report [open $::env(REPORT) w]
proc verdict {ok text} {
  global failures report
  set line "[expr {$ok ? {pass} : {FAIL}}]: $text"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}
proc note {text} {
  global report
  puts $text
  puts $report $text
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set abstract $::env(VIEWS)/boiro_cgra.lef
read_lef $abstract
note "placer's reading of $abstract"

set db [ord::get_db]
set master [$db findMaster boiro_cgra]
verdict [expr {$master ne "NULL"}] "the abstract holds macro boiro_cgra"
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
# the outline that the integration notes give
lassign $::env(OUTLINE) outline_width outline_height
verdict [expr {[string is double -strict $outline_width] && [string is double -strict $outline_height] &&
  abs($width - $outline_width) < 0.001 && abs($height - $outline_height) < 0.001}] \
  [format "size %.3f x %.3f um (outline %s x %s um)" $width $height $outline_width $outline_height]

# the RTL's ports, bit by bit, with their directions
proc rtl_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)} $text] {
    if {$range eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
  return $ports
}
set rtl [rtl_ports $::env(RTL)]

# pins: signal pins against the RTL, their layers and edges; supply pins
set signal [dict create]
set supply [dict create]
set pin_layers [dict create]
set edges [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name $layers
    continue
  }
  dict set signal $name [$mterm getIoType]
  foreach layer $layers {
    dict incr pin_layers $layer
  }
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge west
  set nearest $x
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  dict incr edges $edge
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $rtl {
  if {![dict exists $signal $name]} {
    lappend missing $name
  } elseif {[dict get $signal $name] ne $direction} {
    lappend turned $name
  }
}
dict for {name direction} $signal {
  if {![dict exists $rtl $name]} {
    lappend extra $name
  }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $turned] == 0}] \
  "signal pins against RTL ports: [dict size $signal] pins, missing [llength $missing] [lrange $missing 0 4],\
 extra [llength $extra] [lrange $extra 0 4], other direction [llength $turned] [lrange $turned 0 4]"
note "signal pins by layer: $pin_layers"
note "signal pins by edge: $edges"
set high_signal [lmap layer [dict keys $pin_layers] {expr {$layer in {M8 M9} ? $layer : [continue]}}]
verdict [expr {[llength $high_signal] == 0}] "no signal pin on M8 or M9 ([llength $high_signal] layers found)"
verdict [expr {[dict exists $supply VDD] && [dict exists $supply VSS]}] "supply pins: $supply"

# obstructions by layer
set obstructed [dict create]
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
note "obstruction shapes by layer: $obstructed"

# four arrays in the scratch chip, 2x2 with a 20 um channel
read_verilog $::env(NETLIST)
link_design soc_four_arrays
set block [ord::get_db_block]
set arrays [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "boiro_cgra" ? [$inst getName] : [continue]}}]]
verdict [expr {[llength $arrays] == 4}] "[llength $arrays] arrays linked: $arrays"

set channel 20.0
set edge 10.0
set die_width [expr {2 * $edge + 2 * $width + $channel}]
set die_height [expr {2 * $edge + 2 * $height + $channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] \
  -site asap7sc7p5t
set boxes {}
foreach name $arrays position {0 1 2 3} {
  set column [expr {$position % 2}]
  set row [expr {$position / 2}]
  set x [expr {$edge + $column * ($width + $channel)}]
  set y [expr {$edge + $row * ($height + $channel)}]
  set inst [$block findInst $name]
  $inst setOrient [expr {$column == 0 ? "R0" : "MY"}]
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  note [format "  %s at (%.3f, %.3f) %s, %.3f x %.3f um" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
set overlaps 0
foreach a $boxes {
  foreach b $boxes {
    if {[lindex $a 0] >= [lindex $b 0]} {
      continue
    }
    if {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "four arrays placed 2x2 with a $channel um channel, $overlaps overlaps, die [format %.3f $die_width] x [format %.3f $die_height] um"

note "$failures failures"
close $report
exit [expr {$failures == 0 ? 0 : 1}]
