set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc sdc_value {files pattern what} {
  foreach name $files {
    set file [open $name]
    set text [read $file]
    close $file
    if {[regexp -line $pattern $text -> value]} {
      return $value
    }
  }
  puts "FAIL: no $what in $files"
  exit 1
}

# buffer or inverter size from the cell name, 0 for any other cell
proc drive_size {master} {
  if {[regexp {^(?:BUF|INV)x(\d+)f?_ASAP7_75t_(?:L|R|SL)$} $master -> size]} {
    return $size
  }
  return 0
}

# limits
set load_limit [sdc_value $::env(TILE_SDC) {^set_load\s+(\S+)\s+\[all_outputs\]} "set_load on the outputs"]
set driver_cell [sdc_value $::env(TILE_SDC) {^set_driving_cell\s+-lib_cell\s+(\S+)} "set_driving_cell"]
set driver_limit [drive_size $driver_cell]
set wire_limit $::env(LINK_WIRE_LIMIT)
if {$driver_limit == 0} {
  puts "FAIL: driving cell $driver_cell has no size in its name"
  exit 1
}

# design and parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL: no parasitics $parasitics"
  exit 1
}

# torus links by source side, and the side that each one enters
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "boiro_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 8} {
  puts "FAIL: [llength $tiles] tiles, 8 expected"
  exit 1
}
set bits {valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend bits "data\[$bit\]"
}
set links {}
foreach tile [lsort $tiles] {
  regexp {^u_tile_r(\d)_c(\d)$} $tile -> row column
  set other [expr {1 - $row}]
  dict set links $tile/east_out u_tile_r${row}_c[expr {($column + 1) % 4}]/west_in
  dict set links $tile/west_out u_tile_r${row}_c[expr {($column + 3) % 4}]/east_in
  dict set links $tile/north_out u_tile_r${other}_c$column/south_in
  dict set links $tile/south_out u_tile_r${other}_c$column/north_in
}

# one report row per link
set report [open $::env(REPORT) w]
puts $report [format "%-24s %-24s %5s %9s %9s  %s" source destination bits "wire ps" "load fF" "weakest driver"]
set worst_wire {0 {}}
set worst_load {0 {}}
set weakest {1000 {} {}}
set timed 0
set long_links 0
set loaded_pins 0
set weak_pins 0
dict for {source destination} $links {
  set link_wire 0
  set link_load 0
  set link_driver {1000 {}}
  foreach bit $bits {
    set source_pin [get_pins ${source}_$bit]
    set destination_pin [get_pins ${destination}_$bit]

    # wire from both edges at the source pin
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_through $source_pin -through $destination_pin -path_delay max]
      if {![llength $ends]} {
        verdict 0 "no path from ${source}_$bit to ${destination}_$bit"
        continue
      }
      set arrivals {}
      foreach point [[lindex $ends 0] points] {
        set pin [$point pin]
        if {$pin eq $source_pin || $pin eq $destination_pin} {
          dict set arrivals [get_full_name $pin] [$point arrival]
        }
      }
      if {[dict size $arrivals] != 2} {
        verdict 0 "path of ${source}_$bit does not pass both link pins"
        continue
      }
      set wire [expr {1e12 * ([dict get $arrivals [get_full_name $destination_pin]] - [dict get $arrivals [get_full_name $source_pin]])}]
      incr timed
      set link_wire [expr {max($link_wire, $wire)}]
      if {$wire > [lindex $worst_wire 0]} {
        set worst_wire [list $wire ${source}_$bit]
      }
    }

    # load on the source pin, without the pin's own capacitance
    set corner [sta::cmd_corner]
    set load [expr {1e15 * ([[get_nets -of_objects $source_pin] capacitance $corner max] \
      - [[$source_pin liberty_port] capacitance $corner max])}]
    set link_load [expr {max($link_load, $load)}]
    if {$load > $load_limit} {
      incr loaded_pins
    }
    if {$load > [lindex $worst_load 0]} {
      set worst_load [list $load ${source}_$bit]
    }

    # driver of the destination pin
    lassign [split ${destination}_$bit /] tile_name pin_name
    set net [[[$block findInst $tile_name] findITerm $pin_name] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      verdict 0 "${destination}_$bit has [llength $drivers] drivers"
      continue
    }
    set master [[[lindex $drivers 0] getMaster] getName]
    set size [drive_size $master]
    if {$size < $driver_limit} {
      incr weak_pins
    }
    if {$size < [lindex $link_driver 0]} {
      set link_driver [list $size $master]
    }
    if {$size < [lindex $weakest 0]} {
      set weakest [list $size $master ${destination}_$bit]
    }
  }
  if {$link_wire > $wire_limit} {
    incr long_links
  }
  puts $report [format "%-24s %-24s %5d %9.1f %9.2f  %s" $source $destination [llength $bits] \
    $link_wire $link_load [lindex $link_driver 1]]
}
close $report

# verdicts
set expected [expr {2 * [dict size $links] * [llength $bits]}]
verdict [expr {$timed == $expected}] "$timed of $expected link edges timed"
verdict [expr {$long_links == 0}] [format "worst wire %.1f ps at %s, at most %s ps (%d links over)" \
  {*}$worst_wire $wire_limit $long_links]
verdict [expr {$loaded_pins == 0}] [format "worst load %.2f fF on %s, at most %s fF (%d pins over)" \
  {*}$worst_load $load_limit $loaded_pins]
verdict [expr {$weak_pins == 0}] [format "weakest driver %s on %s, at least %s (%d pins weaker)" \
  [lindex $weakest 1] [lindex $weakest 2] $driver_cell $weak_pins]
if {$failures} {
  exit 1
}
