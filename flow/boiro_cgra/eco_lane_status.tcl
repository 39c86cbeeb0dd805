set_thread_count $::env(THREADS)
source $::env(ECO_CELLS)
source [file join $::env(FLOW_SCRIPTS) scan_cells.tcl]
set prefix $::env(ECO_MODULE).
set report [open $::env(REPORT) w]

# corners, constraints and sign-off's parasitics
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc timing_line {label} {
  return [format "%s: setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $label \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}
puts $report [timing_line "1.0 on sign-off's parasitics"]

# the 1.0 layout as it stands
set old_insts [$block getInsts]
set old_nets [$block getNets]
set status {}
set origin {}
foreach inst $old_insts {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set origin [$inst getName] [$inst getLocation]
}

proc moved_cells {} {
  global block origin
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

# boundary nets of the new logic in the 1.0 netlist
set nets {}
foreach entry $eco_boundary {
  lassign $entry name kind object pin
  switch $kind {
    pin {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        utl::error FLW 911 "ECO: no instance $object in the 1.0 layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $object] getNet]
    }
    clock {
      continue
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 912 "ECO: $object $pin has no net"
  }
  dict set nets $name $net
}

proc eco_net {name} {
  global nets block prefix
  if {![dict exists $nets $name]} {
    if {![string match "${prefix}*" $name] || [$block findNet $name] ne "NULL"} {
      utl::error FLW 913 "ECO: net $name is neither a boundary net nor new"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

# new cells; the new flops become scan flops, as every 1.0 flop is
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend new_insts $inst
  if {$twin ne ""} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK" && $twin ne ""} {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}
if {[llength $new_flops] != [llength $eco_registers]} {
  utl::error FLW 914 "ECO: [llength $new_flops] new flops for [llength $eco_registers] new registers"
}

# Each read term enters its register through a new OR gate in front of the
# 1.0 logic, so that no 1.0 cell goes or is left unread.
set index 0
foreach entry $eco_merges {
  lassign $entry register pin term
  set data_pin [[$block findInst $register] findITerm $pin]
  set old_net [$data_pin getNet]
  set merge [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] ${prefix}read_merge_$index]
  set merge_net [odb::dbNet_create $block ${prefix}read_merge_net_$index]
  $data_pin disconnect
  $data_pin connect $merge_net
  [$merge findITerm A] connect $old_net
  [$merge findITerm B] connect [eco_net $term]
  [$merge findITerm Y] connect $merge_net
  lappend new_insts $merge
  incr index
}

# First locations: every new cell starts at the registers that read the new
# module, then moves to the mean of its neighbours there. Pins of 1.0 cells
# far from those registers are left out, so the module stays in one place.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchor_x 0
set anchor_y 0
foreach entry $eco_merges {
  lassign [pin_point [[$block findInst [lindex $entry 0]] findITerm D]] x y
  set anchor_x [expr {$anchor_x + $x / [llength $eco_merges]}]
  set anchor_y [expr {$anchor_y + $y / [llength $eco_merges]}]
}
set micron [$block getDbUnitsPerMicron]
set reach [expr {40 * $micron}]
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}

proc neighbours {inst} {
  global new_names anchor_x anchor_y reach
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [pin_point $other] x y
      if {[dict exists $new_names [[$other getInst] getName]] || abs($x - $anchor_x) + abs($y - $anchor_y) < $reach} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
}

# A boundary net whose driver lies far from its new loads gets a buffer of its
# own beside the driver, so the 1.0 net gains one short load.
set tap_distance [expr {20 * $micron}]
set index 0
dict for {name net} $nets {
  if {[string match "${prefix}*" $name]} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match "${prefix}*" [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || ![llength $new_loads]} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set far 0
  foreach iterm $new_loads {
    lassign [pin_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}tap_$index]
  set tap_net [odb::dbNet_create $block ${prefix}tap_net_$index]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  lappend new_insts $tap
  dict set new_names [$tap getName] 1
  incr index
}
puts $report "new cells: [llength $new_insts], of them [llength $new_flops] flops, [llength $eco_merges] merges, $index boundary buffers"

# clk leaves below no clock gate, other than the one that feeds u_access_gate
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set access_leaf [[[$block findInst u_register_port.u_access_gate.u_icg] findITerm CLK] getNet]
set leaves {}
foreach net $old_nets {
  if {[$net getSigType] ne "CLOCK" || $net eq $access_leaf || [clock_root $net] ne "clk"} {
    continue
  }
  set driver ""
  set flop_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      incr flop_sinks
    }
  }
  if {$driver ne "" && $flop_sinks > 0} {
    lappend leaves [list $net {*}[pin_point $driver]]
  }
}
puts $report "clk leaves below no clock gate: [llength $leaves], $access_leaf left out ([$access_leaf getName])"

foreach flop $new_flops {
  lassign [pin_point [$flop findITerm CLK]] x y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  puts $report "clock: [$flop getName] on [$best getName]"
}

# The new flops join one clk chain in front of the 1.0 scan flop nearest to
# them, so that chain grows by eight inverting stages and keeps its polarity.
# Synchronizer flops keep their place in the chain.
set x 0
set y 0
foreach flop $new_flops {
  lassign [pin_point [$flop findITerm CLK]] flop_x flop_y
  set x [expr {$x + $flop_x / [llength $new_flops]}]
  set y [expr {$y + $flop_y / [llength $new_flops]}]
}
set next ""
set best_distance -1
foreach inst $old_insts {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk" || [string match "*sync*" [$inst getName]]} {
    continue
  }
  lassign [pin_point [$inst findITerm SI]] inst_x inst_y
  set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set next $inst
    set best_distance $distance
  }
}
set scan_pin [$next findITerm SI]
set scan_net [$scan_pin getNet]
set scan_enable [[$next findITerm SE] getNet]
set order {}
set remaining $new_flops
lassign [pin_point $scan_pin] x y
while {[llength $remaining]} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $remaining {
    lassign [pin_point [$flop findITerm SI]] flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  set order [linsert $order 0 $flop]
  lassign [pin_point [$flop findITerm SI]] x y
}
set previous $scan_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set previous [[$flop findITerm QN] getNet]
}
$scan_pin disconnect
$scan_pin connect $previous
puts $report "scan: [llength $order] flops in front of [$next getName], from [$scan_net getName]"

global_connect

# Legal places for new cells only: fill is cleared around each, and every 1.0
# cell is held where it is.
set window_x [expr {3 * $micron}]
set window_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    dict set fill_masters [$master getName] 1
  }
}

proc clear_fill {} {
  global block status new_names window_x window_y micron
  set bin [expr {5 * $micron}]
  set fill {}
  set sites {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
      lappend sites [pin_point [lindex [$inst getITerms] 0]]
    } elseif {[string match "DECAP*" [[$inst getMaster] getName]] || [string match "FILLER*" [[$inst getMaster] getName]]} {
      dict lappend fill [expr {[[$inst getBBox] xMin] / $bin}] $inst
    }
  }
  set removed {}
  foreach site $sites {
    lassign $site x y
    for {set column [expr {($x - $window_x) / $bin - 1}]} {$column <= ($x + $window_x) / $bin} {incr column} {
      if {![dict exists $fill $column]} {
        continue
      }
      foreach other [dict get $fill $column] {
        set box [$other getBBox]
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
          dict set removed $other 1
        }
      }
    }
  }
  foreach other [dict keys $removed] {
    dict unset status [$other getName]
    $other setDoNotTouch 0
    odb::dbInst_destroy $other
  }
  return [dict size $removed]
}

proc hold_old_cells {state} {
  global block status
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [dict get $status [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus $state
    }
  }
}

puts $report "fill cells removed around the new cells: [clear_fill]"
hold_old_cells FIRM
detailed_placement
hold_old_cells PLACED
check_placement

# routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# Repair on new cells and nets only, at both corners and with the flow's
# margins. 1.0 cells are also held FIRM through it, because the repair's own
# legalization otherwise moved 237 of them to make room for its buffers.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set old_net_names {}
foreach net $old_nets {
  dict set old_net_names [$net getName] 1
  $net setDoNotTouch 1
}
hold_old_cells FIRM
estimate_parasitics -global_routing
puts $report [timing_line "after the edit, global route"]
set lengths {}
foreach net [$block getNets] {
  if {![dict exists $old_net_names [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    set box [$net getTermBBox]
    lappend lengths [list [$net getName] [expr {([$box dx] + [$box dy]) / double($micron)}]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 11] {
  puts $report [format "new net %s: %.1f um across its pins" {*}$entry]
}

# The status sources cross about 200 um from the west and east strips to the
# register port. Repeaters every 60 um keep their slews well inside the limit.
repair_design -max_wire_length 60
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $status [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts $report "fill cells removed around the repair cells: [clear_fill]"
detailed_placement
hold_old_cells PLACED
check_placement
global_route
estimate_parasitics -global_routing
puts $report [timing_line "after repair, global route"]

# new wires for the new nets and for the 1.0 nets that gained or lost a pin
set added 0
set rerouted {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
set old_rerouted 0
dict for {name net} $rerouted {
  if {[dict exists $old_net_names $name]} {
    incr old_rerouted
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells added with repair: $added; nets routed anew: [dict size $rerouted], $old_rerouted of them 1.0 nets"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1 \
  -output_drc $::env(ECO_DIR)/route_drc.rpt

# fill the gaps again
filler_placement -prefix ECO_FILLER_ [dict keys $fill_masters]
global_connect
check_placement
set moved [moved_cells]
puts $report "1.0 cells moved: [llength $moved]"
if {[llength $moved]} {
  utl::error FLW 915 "ECO: [llength $moved] 1.0 cells moved, first [lindex $moved 0]"
}

estimate_parasitics -global_routing
puts $report [timing_line "routed, global-route estimate"]
close $report
set new_pins {}
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match "SDF*" [[$inst getMaster] getName]]} {
    lappend new_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  }
}
report_checks -corner slow -path_delay max -to [concat {*}$new_pins] -group_path_count 3 -digits 1 >> $::env(REPORT)
report_checks -corner fast -path_delay min -to [concat {*}$new_pins] -group_path_count 3 -digits 1 >> $::env(REPORT)

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
