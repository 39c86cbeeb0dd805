set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(CGRA_LINK_OFFSET)

# centre of a tile pin, stepped out of the tile by a distance in um
proc beside_pin {iterm distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set tile [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set gaps [list \
    [expr {[$pin xMin] - [$tile xMin]}] -1 0 \
    [expr {[$tile xMax] - [$pin xMax]}] 1 0 \
    [expr {[$pin yMin] - [$tile yMin]}] 0 -1 \
    [expr {[$tile yMax] - [$pin yMax]}] 0 1]
  lassign [lrange [lsort -integer -stride 3 -index 0 $gaps] 0 2] -> dx dy
  return [list [expr {$x + $dx * $distance}] [expr {$y + $dy * $distance}]]
}

proc inst_point {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# smallest buffer of the table whose length covers the leg
proc leg_buffer {from to} {
  set length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  foreach {limit cell} $::env(CGRA_LINK_BUFFERS) {
    if {$length <= $limit} {
      return $cell
    }
  }
  utl::error FLW 944 "no link buffer for a leg of $length um"
}

proc over_tile {from to boxes} {
  set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}]
  set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 945 "net [$net getName] has no driver"
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc input_nets {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}
}

proc repeater {cell point name args} {
  set block [ord::get_db_block]
  set inst [insert_buffer -buffer_cell $cell -location $point -buffer_name $name -net_name ${name}_net {*}$args]
  set_dont_touch $inst
  return [$block findInst [get_full_name $inst]]
}

# torus links, source port to destination port
set links {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set tile u_tile_r${row}_c$column
    set other [expr {1 - $row}]
    lappend links $tile east_out u_tile_r${row}_c[expr {($column + 1) % 4}] west_in
    lappend links $tile west_out u_tile_r${row}_c[expr {($column + 3) % 4}] east_in
    lappend links $tile north_out u_tile_r${other}_c$column south_in
    lappend links $tile south_out u_tile_r${other}_c$column north_in
  }
}
set bits {valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend bits "data\[$bit\]"
}

# Timing-driven global placement leaves small buffers on the links, which
# would sit in series with the repeaters, so they are taken out first.
set placed_buffers {}
foreach {source_tile source_port destination_tile destination_port} $links {
  foreach bit $bits {
    set net [[[$block findInst $destination_tile] findITerm ${destination_port}_$bit] getNet]
    while {[is_buffer [set driver [net_driver $net]]]} {
      lappend placed_buffers $driver
      set net [lindex [input_nets $driver] 0]
    }
    set loads [list [[[$block findInst $source_tile] findITerm ${source_port}_$bit] getNet]]
    while {[llength $loads]} {
      set loads [lassign $loads net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && $inst ni $placed_buffers} {
          lappend placed_buffers $inst
          lappend loads [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
}
if {[llength $placed_buffers]} {
  remove_buffers [get_cells [lmap inst $placed_buffers {$inst getName}]]
}
utl::info FLW 948 "link buffers of global placement removed: [llength $placed_buffers]"

# Each link bit gets a launch buffer beside its source pin and a drive buffer
# beside its destination pin, so the source pin sees one buffer and the
# destination pin one driver of the tile's assumed strength. An ingress mux is
# moved next to the drive buffer that it feeds, so that the launch buffer
# drives the whole leg and the mux only a short stub.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set driver_cell $::env(CGRA_LINK_DRIVER)
set added {}
set moved 0
set lane_muxes {}
set kept_legs 0
foreach {source_tile source_port destination_tile destination_port} $links {
  foreach bit $bits {
    set source [[$block findInst $source_tile] findITerm ${source_port}_$bit]
    set destination [[$block findInst $destination_tile] findITerm ${destination_port}_$bit]
    if {$source eq "NULL" || $destination eq "NULL"} {
      utl::error FLW 946 "no pin ${source_port}_$bit or ${destination_port}_$bit"
    }
    set tag [string map {u_tile_ {} data {} valid v \[ {} \] {}} "${source_tile}_${source_port}_${bit}_"]
    set source_point [beside_pin $source $offset]
    set destination_point [beside_pin $destination $offset]
    set source_net [$source getNet]

    # drive buffer
    set mux [net_driver [$destination getNet]]
    set drive [repeater $driver_cell $destination_point link_drive_$tag \
      -load_pins [get_pins $destination_tile/${destination_port}_$bit]]
    set_dont_touch [get_nets -of_objects [get_pins $destination_tile/${destination_port}_$bit]]
    lappend added $drive

    # ingress mux beside the drive buffer
    if {$mux ne [$source getInst]} {
      lassign [beside_pin $destination [expr {$offset + $::env(CGRA_LINK_MUX_STEP)}]] x y
      $mux setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $mux setPlacementStatus PLACED
      dict lappend lane_muxes $destination_tile/$destination_port $mux
      incr moved
    }

    # launch buffer, which takes every load of the source pin
    set launch [repeater [leg_buffer $source_point $destination_point] $source_point link_launch_$tag \
      -net [get_nets [$source_net getName]]]
    set_dont_touch [get_nets -of_objects [get_pins $source_tile/${source_port}_$bit]]
    lappend added $launch

    # A leg over a tile has room for buffers only at its ends, where the
    # repairs would put small ones in series, so it is kept as it is. A leg in
    # the centre channel stays open, so hold repair can pad a short hop.
    if {[over_tile $source_point $destination_point $tile_boxes]} {
      set_dont_touch [get_nets [[[$launch findITerm Y] getNet] getName]]
      incr kept_legs
    }
  }
}

# ingress selects
# A lane's select and its inverse reach all of the lane's muxes, which now lie
# along the tile's edge, while their buffers from global placement still run to
# where the muxes were. Each such net is built again as a launch buffer beside
# its register and one buffer amid the muxes, and the inverter moves there too.
# Both nets are kept from the repairs, which would split them into small
# buffers in series.
proc root_net {net} {
  while {[is_buffer [set driver [net_driver $net]]]} {
    set net [lindex [input_nets $driver] 0]
  }
  return $net
}

proc shared_nets {muxes} {
  set reach {}
  foreach mux $muxes {
    foreach name [lsort -unique [lmap net [input_nets $mux] {[root_net $net] getName}]] {
      dict incr reach $name
    }
  }
  return [dict keys [dict filter $reach script {name count} {expr {$count >= [llength $muxes] / 2}}]]
}

proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && $inst ni $found} {
        lappend found $inst
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set select_cell $::env(CGRA_LINK_SELECT_BUFFER)
dict for {lane muxes} $lane_muxes {
  set tag [string map {u_tile_ {} / _} $lane]_
  set x 0
  set y 0
  foreach mux $muxes {
    lassign [inst_point $mux] mux_x mux_y
    set x [expr {$x + $mux_x}]
    set y [expr {$y + $mux_y}]
  }
  set centre [list [expr {$x / [llength $muxes]}] [expr {$y / [llength $muxes]}]]

  set buffers {}
  foreach name [shared_nets $muxes] {
    lappend buffers {*}[tree_buffers [$block findNet $name]]
  }
  if {[llength $buffers]} {
    remove_buffers [get_cells [lmap inst $buffers {$inst getName}]]
  }

  # inverters between two shared nets go with the muxes
  set shared [shared_nets $muxes]
  set lane_insts $muxes
  foreach name $shared {
    set driver [net_driver [$block findNet $name]]
    foreach net [input_nets $driver] {
      if {[$net getName] in $shared} {
        lassign $centre inverter_x inverter_y
        $driver setLocation [expr {int($inverter_x * $dbu)}] [expr {int($inverter_y * $dbu)}]
        $driver setPlacementStatus PLACED
        lappend lane_insts $driver
      }
    }
  }

  foreach name $shared {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] in $lane_insts} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set select [repeater $select_cell $centre link_select_$tag -load_pins $pins]
    set_dont_touch [get_nets [[[$select findITerm Y] getNet] getName]]
    lappend added $select
    if {$driver ni $lane_insts} {
      set driver_point [inst_point $driver]
      set launch [repeater [leg_buffer $driver_point $centre] $driver_point link_select_launch_$tag \
        -net [get_nets $name]]
      set_dont_touch [get_nets [[[$launch findITerm Y] getNet] getName]]
      lappend added $launch
    }
  }
  utl::info FLW 949 "ingress select $lane: [llength $shared] nets over [llength $muxes] muxes, [llength $buffers] buffers replaced"
}

# summary
set area 0
set cells {}
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr cells [$master getName]
}
utl::info FLW 947 [format "link repeaters: %d cells, %.1f um2 (%s), %d ingress muxes moved, %d legs over tiles kept" \
  [llength $added] $area [join [lmap {name count} $cells {format "%d %s" $count $name}] ", "] $moved $kept_legs]
