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

# link hops: tile output register to tile input register over the top's wires
proc inside {pin tile} {
  return [string match "$tile/*" [get_property $pin full_name]]
}

set tile_outputs [get_pins -quiet [lmap tile $tiles {string cat $tile "/*_out_*"}]]
note [format "%-14s %-24s %-5s %8s %8s %7s %7s %7s %7s" source destination end setup hold source wire dest skew]
set hops 0
set worst_setup ""
set worst_hold ""
set over_budget 0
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

    # split the setup path at the tile edges
    set points [get_property $setup_path points]
    set source_tile [get_property [get_property [get_property $setup_path startpoint] instance] full_name]
    set source_tile [lindex [split $source_tile /] 0]
    set source_last ""
    set destination_first ""
    foreach point $points {
      set pin [get_property $point pin]
      if {[inside $pin $source_tile] && $destination_first eq ""} {
        set source_last [get_property $point arrival]
      } elseif {[inside $pin $tile] && $destination_first eq ""} {
        set destination_first [get_property $point arrival]
      }
    }
    # an ideal clock arrives at 0, though the pins' arrival properties give the network's delay
    set launch 0
    set capture 0
    if {$propagated} {
      set start_clock [get_pins -quiet "[get_property [get_property [get_property $setup_path startpoint] instance] full_name]/CLK"]
      if {[llength $start_clock] == 1} {
        set launch [get_property $start_clock arrival_max_rise]
      }
      set capture [get_property [get_property $setup_path endpoint_clock_pin] arrival_min_rise]
    }
    set arrival [get_property $setup_path arrival]
    set required [get_property $setup_path required]
    set setup_slack [get_property $setup_path slack]
    set hold_slack [get_property $hold_path slack]
    set source_part [expr {$source_last - $launch}]
    set wire_part [expr {$destination_first - $source_last}]
    set destination_part [expr {$arrival - $destination_first + $period + $capture - 27 - $required}]
    set skew_part [expr {$launch - $capture}]
    set end_cell [get_property [get_property [get_property [get_property $setup_path endpoint_clock_pin] instance] liberty_cell] name]
    set end_kind [expr {[string match ICG* $end_cell] ? "gate" : "reg"}]
    set mark ""
    if {$mode eq "func" && ($source_part > 125 || $wire_part > 190 || $destination_part > 335 || $skew_part > 125)} {
      set mark " over budget"
      incr over_budget
    }
    note [format "%-14s %-24s %-5s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f%s" $source_tile "$tile/${side}_in" $end_kind \
      $setup_slack $hold_slack $source_part $wire_part $destination_part $skew_part $mark]
    if {$worst_setup eq "" || $setup_slack < $worst_setup} {
      set worst_setup $setup_slack
    }
    if {$worst_hold eq "" || $hold_slack < $worst_hold} {
      set worst_hold $hold_slack
    }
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
  if {$mode eq "func"} {
    note "link hops over a part of the budget: $over_budget (budget source 125, wire 190, destination 335, skew 125 ps)"
  }
} elseif {$mode eq "func"} {
  verdict 0 "no link hop was timed"
}

# clock arrival at every register of the clk domain, by level
proc widen {range value} {
  if {$range eq ""} {
    return [list $value $value]
  }
  return [list [expr {min([lindex $range 0], $value)}] [expr {max([lindex $range 1], $value)}]]
}

set skew_limit 100
if {!$propagated} {
  verdict 0 "clock skew across the array not measured: ideal clocks, no clock tree"
} else {
  set groups [concat $tiles top]
  foreach group $groups {
    set late($group) ""
    set early($group) ""
    set count($group) 0
  }
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match ICG* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
      continue
    }
    set group [lindex [split [get_property $pin full_name] /] 0]
    if {[lsearch -exact $tiles $group] < 0} {
      set group top
    }
    incr count($group)
    set late($group) [widen $late($group) [get_property $pin arrival_max_rise]]
    set early($group) [widen $early($group) [get_property $pin arrival_min_rise]]
  }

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
