# Setup slack by unit: every timed endpoint's worst path, grouped by the unit
# that holds the endpoint (the first level of its name below the tile, or the
# top's own unit; output ports form the unit "port"). For each unit: the
# endpoints, the worst slack with its start point, and the endpoints that
# fail and that keep less than MARGIN ps. Sourced into a session whose
# design, constraints and parasitics are loaded, at one corner.
#
#   unit_slack_report FILE MARGIN ?CORNER?
#
# Fails (returns an error) when the session finds no endpoint at all.

proc unit_slack_unit {name} {
  # a tile instance of the flat netlist keeps its tile name out of the unit
  regsub {^u_tile_r[0-9]+_c[0-9]+/} $name {tile/} name
  set parts [split $name "/."]
  set first [lindex $parts 0]
  if {$first eq "tile"} {
    set first "tile/[lindex $parts 1]"
  }
  # numbered registers of one unit stay one unit
  regsub {\[[0-9]+\].*$} $first {} first
  regsub {\$.*$} $first {} first
  if {![string match u_* [lindex [split $first /] end]]} {
    # a register of the level itself
    set first [expr {[string match tile/* $first] ? "tile/(tile)" : "(top)"}]
  }
  return $first
}

proc unit_slack_report {file margin {corner ""}} {
  set corner_args {}
  if {$corner ne ""} {
    set corner_args [list -corner $corner]
  }
  set paths [find_timing_paths {*}$corner_args -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "unit_slack_report: no timed endpoint"
  }
  set units [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set end_pin [get_property $path endpoint]
    set end_name [get_property $end_pin full_name]
    if {[get_property $end_pin is_port] == 1} {
      set unit port
    } else {
      set unit [unit_slack_unit $end_name]
    }
    set start_name [get_property [get_property $path startpoint] full_name]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 1e30 "" "" 0 0]
    }
    lassign [dict get $units $unit] count worst worst_start worst_end failing close
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start_name
      set worst_end $end_name
    }
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $margin} {
      incr close
    }
    dict set units $unit [list $count $worst $worst_start $worst_end $failing $close]
  }
  set out [open $file w]
  puts $out [format "%-28s %9s %9s %9s %9s  %s" unit endpoints "worst ps" failing "< $margin ps" "worst path (start -> end)"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst worst_start worst_end failing close
    puts $out [format "%-28s %9d %9.1f %9d %9d  %s -> %s" $unit $count $worst $failing $close $worst_start $worst_end]
  }
  close $out
}
