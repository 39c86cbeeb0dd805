define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT)
set out [open $report w]
puts $out [format "setup slow: wns %.1f ps, tns %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
foreach corner {slow fast} {
  puts $out [format "hold %s: wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out

set registers [all_registers]
set inputs [all_inputs -no_clocks]
foreach {label from to} [list \
    "register to register" $registers $registers \
    "input to register" $inputs $registers \
    "register to output" $registers [all_outputs]] {
  set file [open $report a]
  puts $file "\n$label, worst paths"
  close $file
  report_checks -corner slow -path_delay max -from $from -to $to -group_path_count 4 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# setup slack by unit at the slow corner
source [file join [file dirname [info script]] unit_slack.tcl]
unit_slack_report $report.units 10 slow
