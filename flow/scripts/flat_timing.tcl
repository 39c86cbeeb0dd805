set failures 0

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

set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
note "flat timing, mode $mode, corner $corner"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design boiro_cgra

set tiles [lsort [lmap cell [get_cells u_tile_r*_c*] {get_property $cell full_name}]]
verdict [expr {[llength $tiles] == 8}] "[llength $tiles] tile instances: $tiles"

# the SDC reads its mode from the environment
set ::env(SIGNOFF_MODE) $mode
set propagated [expr {$::env(PROPAGATED) == 1}]
if {$propagated} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
set period [get_property [get_clocks clk] period]

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
verdict [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORT).setup_paths
source [file join [file dirname [info script]] unit_slack.tcl]
unit_slack_report $::env(REPORT).units 10
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORT).hold_paths
file delete $::env(REPORT).input_hold_paths
foreach port [get_ports scan_in*] {
  report_checks -from $port -path_delay min -digits 1 >> $::env(REPORT).input_hold_paths
}
foreach ports {{in_valid* in_data*} phase_strobe {rp_req rp_we rp_addr* rp_wdata*}} {
  report_checks -from [get_ports $ports] -path_delay min -group_path_count 9 -endpoint_path_count 1 \
    -digits 1 -format end >> $::env(REPORT).input_hold_paths
}

# scan_en changes between shift and capture, timed only where it is free
if {$mode eq "scan"} {
  set scan_setup [find_timing_paths -from [get_ports scan_en] -path_delay max]
  set scan_hold [find_timing_paths -from [get_ports scan_en] -path_delay min]
  if {[llength $scan_setup] == 0 || [llength $scan_hold] == 0} {
    verdict 0 "no timed path from scan_en"
  } else {
    set scan_setup_slack [get_property [lindex $scan_setup 0] slack]
    set scan_hold_slack [get_property [lindex $scan_hold 0] slack]
    verdict [expr {$scan_setup_slack >= 0 && $scan_hold_slack >= 0}] \
      [format "scan_en to every scan flop and clock gate: setup slack %.1f ps, hold slack %.1f ps" $scan_setup_slack $scan_hold_slack]
    report_checks -from [get_ports scan_en] -path_delay min_max -digits 1 > $::env(REPORT).scan_en_paths
  }
}

# clock arrival at every register of the clk domain, by level
# The registers are those that the tile's own mean clock arrival counts:
# rising edge-triggered on clk, without the clock gates.
proc widen {range value} {
  if {$range eq ""} {
    return [list $value $value]
  }
  return [list [expr {min([lindex $range 0], $value)}] [expr {max([lindex $range 1], $value)}]]
}

set groups [concat $tiles top]
foreach group $groups {
  set late($group) ""
  set early($group) ""
  set late_sum($group) 0.0
  set early_sum($group) 0.0
  set count($group) 0
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set group [lindex [split [get_property $pin full_name] /] 0]
  if {[lsearch -exact $tiles $group] < 0} {
    set group top
  }
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  incr count($group)
  set late($group) [widen $late($group) $late_arrival]
  set early($group) [widen $early($group) $early_arrival]
  set late_sum($group) [expr {$late_sum($group) + $late_arrival}]
  set early_sum($group) [expr {$early_sum($group) + $early_arrival}]
}

# link wires, one line a bit from the top session with the tile as a macro
set wire_budget 190
set clock_budget 125
set measured [expr {$mode eq "func" && $corner eq "SS"}]
set link_bits {}
if {$measured} {
  if {!$propagated} {
    verdict 0 "link clock parts not measured: ideal clocks, no clock tree"
  }
  set wire_bits 0
  if {![file readable $::env(WIRES)]} {
    verdict 0 "no link wires in $::env(WIRES)"
  } else {
    set wires [open $::env(WIRES)]
    while {[gets $wires line] >= 0} {
      if {[scan $line "%s %s %s %f %s %s" destination source edge wire route extra] != 5
          || ![regexp {^(u_tile_r\d_c\d/[a-z]+_in)_} $destination -> link_in]
          || ![regexp {^(u_tile_r\d_c\d/[a-z]+_out)_} $source -> link_out]} {
        verdict 0 "unparsed link wire line: $line"
        continue
      }
      incr wire_bits
      dict lappend link_bits $link_in [list $wire [lindex [split $destination /] 1] $source $route]
    }
    close $wires
  }
  if {$wire_bits != 1056} {
    verdict 0 "$wire_bits link wires read, not 1056"
  }
}

# shared clock path of two tiles, by the clock pins they both fan in from
proc clock_pessimism {from to} {
  set from_path [lmap pin [get_fanin -to [get_pins $from/clk] -flat] {get_full_name $pin}]
  set last ""
  set pessimism 0.0
  foreach pin [get_fanin -to [get_pins $to/clk] -flat] {
    if {[lsearch -exact $from_path [get_full_name $pin]] >= 0
        && ($last eq "" || [get_property $pin arrival_max_rise] > [get_property $last arrival_max_rise])} {
      set last $pin
      set pessimism [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
  }
  return [list $pessimism [expr {$last eq "" ? "none" : [get_full_name $last]}]]
}

# link hops: tile output register to tile input register over the top's wires
set tile_outputs [get_pins -quiet [lmap tile $tiles {string cat $tile "/*_out_*"}]]
note [format "%-22s %-22s %-4s %-17s %6s %6s %7s %7s" source destination end "worst bit" wire clock setup hold]
if {$measured} {
  set links [open $::env(REPORT).links w]
  puts $links [format "%-48s %-17s %6s %6s %7s %7s  %s" link "worst bit" wire clock setup hold "wire path"]
}
set hops 0
set worst_setup ""
set worst_hold ""
set worst_wire ""
set worst_clock ""
set over_wire 0
set over_clock 0
foreach tile $tiles {
  foreach side {north east south west} {
    set inputs [get_pins -quiet $tile/${side}_in_*]
    if {[llength $inputs] == 0} {
      verdict 0 "$tile has no ${side}_in pins"
      continue
    }
    set setup_path [lindex [find_timing_paths -through $tile_outputs -through $inputs -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set hold_path [lindex [find_timing_paths -through $tile_outputs -through $inputs -path_delay min \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$setup_path eq "" || $hold_path eq ""} {
      if {$mode eq "func"} {
        verdict 0 "no timed hop into $tile/${side}_in"
      } else {
        note "no timed hop into $tile/${side}_in in mode $mode"
      }
      continue
    }
    incr hops
    set setup_slack [get_property $setup_path slack]
    set hold_slack [get_property $hold_path slack]
    set end_cell [get_property [get_property [get_property [get_property $setup_path endpoint_clock_pin] instance] liberty_cell] name]
    set end_kind [expr {[string match ICG* $end_cell] ? "gate" : "reg"}]
    set source [lindex [split [get_property [get_property [get_property $setup_path startpoint] instance] full_name] /] 0]
    if {$worst_setup eq "" || $setup_slack < $worst_setup} {
      set worst_setup $setup_slack
    }
    if {$worst_hold eq "" || $hold_slack < $worst_hold} {
      set worst_hold $hold_slack
    }
    if {!$measured} {
      note [format "%-22s %-22s %-4s %-17s %6s %6s %7.1f %7.1f" $source "$tile/${side}_in" $end_kind - - - \
        $setup_slack $hold_slack]
      continue
    }

    # worst bit of the link's wire
    if {![dict exists $link_bits $tile/${side}_in]} {
      verdict 0 "no link wires for $tile/${side}_in"
      continue
    }
    set bits [lsort -real -decreasing -index 0 [dict get $link_bits $tile/${side}_in]]
    lassign [lindex $bits 0] wire bit source_pin route
    set source_link [lindex [regexp -inline {^u_tile_r\d_c\d/[a-z]+_out} $source_pin] 0]
    set source_tile [lindex [split $source_link /] 0]
    set link "$source_link -> $tile/${side}_in"
    set over {}
    foreach item $bits {
      if {[lindex $item 0] > $wire_budget} {
        lappend over [format "%s %.1f" [lindex $item 1] [lindex $item 0]]
      }
    }

    # clock: the source tile's mean late arrival against the destination's
    # mean early one, less the pessimism of the clock path they share
    if {$count($source_tile) == 0 || $count($tile) == 0} {
      verdict 0 "$link: no register on clk in $source_tile or $tile"
      continue
    }
    lassign [clock_pessimism $source_tile $tile] pessimism shared
    set late_mean [expr {$late_sum($source_tile) / $count($source_tile)}]
    set early_mean [expr {$early_sum($tile) / $count($tile)}]
    set clock [expr {$late_mean - $early_mean - $pessimism}]

    set marks [list [format "clock %.1f - %.1f - %.1f shared to %s" $late_mean $early_mean $pessimism $shared]]
    if {$route eq "ingress"} {
      lappend marks "wire through the ingress mux"
    }
    if {$wire > $wire_budget} {
      lappend marks "[llength $over] of [llength $bits] bits over $wire_budget ps"
      incr over_wire
    }
    if {$clock > $clock_budget} {
      lappend marks "clock over $clock_budget ps"
      incr over_clock
    }
    note [format "%-22s %-22s %-4s %-17s %6.1f %6.1f %7.1f %7.1f %s" $source_link "$tile/${side}_in" $end_kind $bit $wire \
      $clock $setup_slack $hold_slack [join $marks ", "]]
    puts $links [format "%-48s %-17s %6.1f %6.1f %7.1f %7.1f  %s" $link $bit $wire $clock $setup_slack $hold_slack $route]
    if {$wire > $wire_budget} {
      verdict 0 [format "link wire %s: %s %.1f ps over %d ps, bits over: %s" $link $bit $wire $wire_budget [join $over ", "]]
    }
    if {$clock > $clock_budget} {
      verdict 0 [format "link clock %s: %.1f ps over %d ps (shared to %s)" $link $clock $clock_budget $shared]
    }
    if {$source_tile ne $source} {
      verdict 0 "$link: the worst setup hop starts in $source, not $source_tile"
    }
    if {$worst_wire eq "" || $wire > [lindex $worst_wire 0]} {
      set worst_wire [list $wire "$link $bit"]
    }
    if {$worst_clock eq "" || $clock > [lindex $worst_clock 0]} {
      set worst_clock [list $clock $link]
    }
  }
}
if {$measured} {
  close $links
  if {$worst_wire eq "" || $worst_clock eq ""} {
    verdict 0 "link wires and clock parts: none measured"
  } else {
    verdict [expr {$over_wire == 0 && $over_clock == 0}] [format \
      "link parts at SS: worst wire %.1f ps (%s), worst clock %.1f ps (%s), links over %d ps wire: %d, over %d ps clock: %d" \
      {*}$worst_wire {*}$worst_clock $wire_budget $over_wire $clock_budget $over_clock]
  }
}
if {$hops > 0} {
  if {$mode eq "func"} {
    set budget [format " (margin in the budget %.0f ps)" [expr {$period - 27 - 125 - 125 - 190 - 335}]]
  } else {
    set budget ""
  }
  verdict [expr {$worst_setup >= 0}] [format "link hops: %d timed, worst setup slack %.1f ps%s" $hops $worst_setup $budget]
  verdict [expr {$worst_hold >= 0}] [format "link hops: worst hold slack %.1f ps" $worst_hold]
} elseif {$mode eq "func"} {
  verdict 0 "no link hop was timed"
}

# skew across the array
set skew_limit 100
if {!$propagated} {
  verdict 0 "clock skew across the array not measured: ideal clocks, no clock tree"
} else {
  set all_late ""
  set all_early ""
  note [format "%-16s %9s %12s %12s %9s" level registers "late min" "late max" spread]
  foreach group $groups {
    if {$count($group) == 0} {
      verdict 0 "$group has no register on clk"
      continue
    }
    lassign $late($group) low high
    note [format "%-16s %9d %12.1f %12.1f %9.1f" $group $count($group) $low $high [expr {$high - $low}]]
    foreach value $late($group) {
      set all_late [widen $all_late $value]
    }
    foreach value $early($group) {
      set all_early [widen $all_early $value]
    }
  }
  set late_skew [expr {[lindex $all_late 1] - [lindex $all_late 0]}]
  set early_skew [expr {[lindex $all_early 1] - [lindex $all_early 0]}]
  set skew [expr {max($late_skew, $early_skew)}]
  verdict [expr {$skew <= $skew_limit}] [format "clock skew across the array %.1f ps (late arrivals %.1f, early %.1f), limit %d ps" \
    $skew $late_skew $early_skew $skew_limit]
}

note "flat timing, mode $mode, corner $corner: $failures failures"
close $report
exit [expr {$failures > 0}]
