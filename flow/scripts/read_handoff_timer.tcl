# The top's timing view read as the chip team reads it: four arrays in a
# scratch chip netlist, linked in the timer, the clocks propagated so that the
# view's clock-tree arcs count, and every port of one array timed with zero
# external delay. Prints what the view promises at the array's pins.
#
#   CORNER   slow or fast
#   LIBS     the kit's Liberty of the corner and the view (boiro_cgra_CORNER.lib)
#   RTL      the top's RTL, whose port list the view must match
#   SDC      the hand-off set's SDC of mode func, whose clocks give the periods
#   NETLIST  tests/cases/soc_four_arrays.v
#   REPORT   verdicts and figures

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

set corner $::env(CORNER)
note "timer's reading of the top's timing view, corner $corner"
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set view [lindex $::env(LIBS) end]
note "view: $view"

# the RTL's ports, bit by bit, with their directions
proc rtl_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)} $text] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}
set rtl [rtl_ports $::env(RTL)]
verdict [expr {[dict size $rtl] > 0}] "[dict size $rtl] port bits in the RTL"

set cells [get_lib_cells */boiro_cgra]
verdict [expr {[llength $cells] == 1}] "the view holds cell boiro_cgra ([llength $cells] found)"
set lib_ports [dict create]
# the pattern returns buses and their bits: keep the bits
foreach pin [get_lib_pins */boiro_cgra/*] {
  dict set lib_ports [get_property $pin name] [get_property $pin direction]
}
foreach name [dict keys $lib_ports] {
  if {[llength [dict keys $lib_ports "$name\\\[*"]] > 0} {
    dict unset lib_ports $name
  }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $rtl {
  if {![dict exists $lib_ports $name]} {
    lappend missing $name
  } elseif {[dict get $lib_ports $name] ne $direction} {
    lappend turned $name
  }
}
dict for {name direction} $lib_ports {
  if {![dict exists $rtl $name]} {
    lappend extra $name
  }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $turned] == 0}] \
  "view pins against RTL ports: [dict size $lib_ports] pins, missing [llength $missing] [lrange $missing 0 4],\
 extra [llength $extra] [lrange $extra 0 4], other direction [llength $turned] [lrange $turned 0 4]"

read_verilog $::env(NETLIST)
link_design soc_four_arrays
set arrays [get_cells u_array*]
verdict [expr {[llength $arrays] == 4}] "[llength $arrays] arrays linked in the scratch chip"

# the periods of the level's SDC in mode func, as the hand-off set gives it
set periods [dict create]
set sdc_file [open $::env(SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) } $line -> name period]} {
    dict set periods $name $period
  }
}
close $sdc_file
verdict [expr {[dict exists $periods clk] && [dict exists $periods clk_rp]}] \
  "clock periods from [file tail $::env(SDC)]: [dict get [dict merge {clk none clk_rp none} $periods] clk] ps for clk,\
 [dict get [dict merge {clk none clk_rp none} $periods] clk_rp] ps for clk_rp"
if {![dict exists $periods clk] || ![dict exists $periods clk_rp]} {
  note "$failures failures"
  close $report
  exit 1
}
create_clock -name clk -period [dict get $periods clk] [get_ports clk]
create_clock -name clk_rp -period [dict get $periods clk_rp] [get_ports clk_rp]
set_propagated_clock [all_clocks]

# every port of array 0 at zero external delay, on the clock that the
# specification gives it
proc port_clock {name} {
  if {[string match rp_* $name] || $name eq "scan_in\[8\]" || $name eq "scan_out\[8\]"} {
    return clk_rp
  }
  return clk
}
set inputs {}
set outputs {}
dict for {name direction} $rtl {
  if {$name in {clk clk_rp}} {
    continue
  }
  set chip [expr {$name in {rst_n rst_rp_n scan_en} ? $name : "a0_$name"}]
  if {$direction eq "input"} {
    set_input_delay -clock [port_clock $name] 0 [get_ports $chip]
    lappend inputs $name $chip
  } else {
    set_output_delay -clock [port_clock $name] 0 [get_ports $chip]
    lappend outputs $name $chip
  }
}

# each port's worst figure; a port with no path is listed
proc worst {from_or_to port delay} {
  set ends [find_timing_paths -$from_or_to [get_ports $port] -path_delay $delay]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
proc group_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}
set untimed {}
set groups [dict create]
foreach {name chip} $inputs {
  set setup [worst from $chip max]
  set hold [worst from $chip min]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed $name
    continue
  }
  # latest arrival after the clock edge at the pin for the next edge's capture,
  # and the time the data must be held after the edge
  dict lappend groups [group_of $name] [list input $setup [expr {-$hold}]]
}
foreach {name chip} $outputs {
  set setup [worst to $chip max]
  set hold [worst to $chip min]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed $name
    continue
  }
  set period [dict get $periods [port_clock $name]]
  dict lappend groups [group_of $name] [list output [expr {$period - $setup}] $hold]
}

note "figures at array 0's pins, in ps from the clock edge at its clk or clk_rp pin:"
note "  inputs: latest arrival for capture at the next edge, and hold after the edge"
note "  outputs: latest and earliest change after the edge (clock to output)"
dict for {group figures} $groups {
  set kind [lindex $figures 0 0]
  set first [lmap figure $figures {lindex $figure 1}]
  set second [lmap figure $figures {lindex $figure 2}]
  if {$kind eq "input"} {
    note [format "  %-13s %3d bits, latest arrival %7.1f, hold %6.1f" $group [llength $figures] \
      [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$second]]
  } else {
    note [format "  %-13s %3d bits, clock to output latest %6.1f, earliest %6.1f" $group [llength $figures] \
      [tcl::mathfunc::max {*}$first] [tcl::mathfunc::min {*}$second]]
  }
}

# Ports that may have no arc in mode func: scan_en, held at 0; the two
# asynchronous resets, bounded in the block's constraints by set_max_delay
# alone, which a timing model leaves out; and rp_rdata[31:19], which no
# register drives and which read 0. Every other port must have an arc.
set expected_untimed {scan_en rst_n rst_rp_n}
for {set bit 19} {$bit <= 31} {incr bit} {
  lappend expected_untimed "rp_rdata\[$bit\]"
}
set wrongly_untimed [lmap name $untimed {expr {$name in $expected_untimed ? [continue] : $name}}]
verdict [expr {[llength $wrongly_untimed] == 0}] \
  "ports without a timed path: [llength $untimed], [llength $wrongly_untimed] of them not among scan_en, the resets and rp_rdata\[31:19\]: [lrange $wrongly_untimed 0 5]"
note "[llength $untimed] ports without a timed path: [lsort -dictionary $untimed]"

note "$failures failures"
close $report
exit [expr {$failures == 0 ? 0 : 1}]
