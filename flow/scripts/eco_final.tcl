set_thread_count $::env(THREADS)
set report [open $::env(REPORT) w]
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
write_db $::env(ODB_OUT)
write_verilog $::env(NETLIST_OUT)

# timing on the layout's own extraction, in the flow's mode, which times the
# functional and the shift paths at the functional periods
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(LAYER_RC)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)

set failed 0
foreach {label corner kind} {"setup slow" slow max "hold slow" slow min "hold fast" fast min} {
  set slack [worst_slack -corner $corner -$kind]
  puts $report [format "%s: worst %.1f ps" $label $slack]
  if {$slack < 0} {
    set failed 1
  }
}

set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set line [format "net %-32s" $name]
  foreach {corner kind} {slow max slow min fast min} {
    set paths [find_timing_paths -through [get_nets $name] -corner $corner -path_delay $kind -group_path_count 1]
    if {[llength $paths]} {
      append line [format "  %s %s %7.1f" $corner $kind [get_property [lindex $paths 0] slack]]
    } else {
      append line "  $corner $kind       -"
    }
  }
  puts $report $line
}
foreach name $changed {
  report_checks -through [get_nets $name] -corner slow -path_delay max -digits 1 -format full_clock_expanded >> $::env(PATHS)
  report_checks -through [get_nets $name] -corner fast -path_delay min -digits 1 -format full_clock_expanded >> $::env(PATHS)
}
close $report
if {$failed} {
  utl::error FLW 933 "ECO: the routed change misses timing, see $::env(REPORT)"
}
