# Clock arrival at the tile's registers at SS, with the flow's derates: the
# mean, the spread, and the switch's link output registers against the mean.
# Read on the tree before routing (placement parasitics) and on the routed
# tile (its extracted parasitics). Fails if a register or a link output bank
# has no arrival.
define_corners slow
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  # an unclocked pin gives nothing or an infinite arrival
  if {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set arrivals {}
set missing 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    incr missing
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
# the registers of the four link output banks, north, east, south and west,
# among the clocked registers
set link {}
foreach entry $arrivals {
  if {[regexp {^u_switch\.g_output\[[0-3]\]\.(data|valid)_q} [lindex $entry 1]]} {
    lappend link $entry
  }
}

set out [open $::env(REPORT) w]
if {$missing || [llength $arrivals] == 0 || [llength $link] == 0} {
  puts $out "FAIL: $missing clock pins without an arrival, [llength $arrivals] registers, [llength $link] link output registers"
  close $out
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set link [lsort -real -index 0 $link]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
lassign [lindex $link 0] link_first link_first_pin
lassign [lindex $link end] link_last link_last_pin
puts $out [format "clock SS (%s, late derate): %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
  $wires [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
puts $out "  earliest $earliest_pin, latest $latest_pin"
puts $out [format "link output registers SS: %d, %.1f to %.1f ps, %+.1f to %+.1f ps against the mean" \
  [llength $link] $link_first $link_last [expr {$link_first - $mean}] [expr {$link_last - $mean}]]
puts $out "  earliest $link_first_pin, latest $link_last_pin"
foreach side {0 1 2 3} {
  set gate "u_switch.g_output\[$side\].u_data_gate.u_icg"
  set clock_in [late_arrival [get_pins $gate/CLK]]
  set clock_out [late_arrival [get_pins $gate/GCLK]]
  puts $out [format "link output gate %d: CLK %.1f ps, GCLK %.1f ps" $side $clock_in $clock_out]
}
close $out
