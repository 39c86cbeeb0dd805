# One path of the flat timing session, with slews, loads and fanouts: the
# netlists and parasitics that make flat-timing copied, loaded the same way.
#
#   MODE, CORNER, LIBS, SDC, TILE_NETLIST, TOP_NETLIST, TILE_SPEF, TOP_SPEF
#                as for flat_timing.tcl (clocks propagated)
#   THROUGH      pin patterns, one -through each, in order (optional)
#   TO           an endpoint pattern, a port or a pin (optional)
#   DELAY        max or min (default max)
#   REPORT       where the path goes
foreach name {MODE CORNER LIBS SDC TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_path: $name is not set"
    exit 1
  }
}
if {(![info exists ::env(THROUGH)] || $::env(THROUGH) eq "") && (![info exists ::env(TO)] || $::env(TO) eq "")} {
  puts stderr "flat_path: set THROUGH or TO"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design boiro_cgra
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach tile [lsort [lmap cell [get_cells u_tile_r*_c*] {get_property $cell full_name}]] {
  read_spef -path $tile $::env(TILE_SPEF)
}

set args [list -path_delay [expr {[info exists ::env(DELAY)] && $::env(DELAY) ne "" ? $::env(DELAY) : "max"}]]
if {[info exists ::env(THROUGH)]} {
  foreach pattern $::env(THROUGH) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts stderr "flat_path: no pin matches $pattern"
      exit 1
    }
    lappend args -through $pins
  }
}
if {[info exists ::env(TO)] && $::env(TO) ne ""} {
  set ends [get_ports -quiet $::env(TO)]
  if {[llength $ends] == 0} {
    set ends [get_pins -quiet $::env(TO)]
  }
  if {[llength $ends] == 0} {
    puts stderr "flat_path: no port or pin matches $::env(TO)"
    exit 1
  }
  lappend args -to $ends
}
set paths [find_timing_paths {*}$args]
if {[llength $paths] == 0} {
  puts stderr "flat_path: no timed path"
  exit 1
}
set out [open $::env(REPORT) w]
puts $out "flat path, mode $::env(MODE), corner $::env(CORNER)"
close $out
report_checks {*}$args -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
