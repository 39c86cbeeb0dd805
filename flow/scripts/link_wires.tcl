set failures 0
proc refuse {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design boiro_cgra

set ::env(SIGNOFF_MODE) func
if {$::env(PROPAGATED) == 1} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$::env(PROPAGATED) == 1} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(TOP_SPEF)

# The tile pins are leaf pins here, so their arrivals are those of the pin
# itself. A flat session gives a hierarchical pin the arrival of its net's
# driver, which leaves the wire out.
set wires [open $::env(WIRES) w]
set bits 0
foreach tile [lsort [lmap cell [get_cells u_tile_r*_c*] {get_full_name $cell}]] {
  foreach side {north east south west} {
    set inputs [get_pins -quiet $tile/${side}_in_*]
    if {[llength $inputs] != 33} {
      refuse "$tile has [llength $inputs] ${side}_in pins, not 33"
    }
    foreach input $inputs {
      set destination [get_full_name $input]
      set fanin [get_fanin -to $input -flat]
      set sources [lsearch -all -inline -glob [lmap pin $fanin {get_full_name $pin}] u_tile_r*_c*/*_out_*]
      if {[llength $sources] != 1} {
        refuse "$destination is driven from [llength $sources] tile outputs: $sources"
        continue
      }
      set source [lindex $sources 0]
      set source_tile [lindex [split $source /] 0]

      # column 0 takes its north and south inputs through the ingress muxes
      set route direct
      foreach start [get_fanin -to $input -flat -startpoints_only] {
        if {[get_full_name $start] ne "$source_tile/clk"} {
          set route ingress
        }
      }

      # the link must not invert, so the same edge is compared at both ends
      set worst ""
      foreach edge {rise fall} other {fall rise} {
        if {[llength [find_timing_paths -${edge}_through [get_pins $source] -${other}_through $input -path_delay max]] > 0} {
          refuse "$source to $destination inverts"
        }
        set path [lindex [find_timing_paths -${edge}_through [get_pins $source] -${edge}_through $input -path_delay max] 0]
        if {$path eq ""} {
          refuse "no $edge path from $source to $destination"
          continue
        }
        set arrival($source) ""
        set arrival($destination) ""
        foreach point [get_property $path points] {
          set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
        }
        if {$arrival($source) eq "" || $arrival($destination) eq ""} {
          refuse "the $edge path from $source to $destination misses one of them"
          continue
        }
        set wire [expr {$arrival($destination) - $arrival($source)}]
        if {$worst eq "" || $wire > [lindex $worst 1]} {
          set worst [list $edge $wire]
        }
      }
      if {$worst ne ""} {
        puts $wires [format "%s %s %s %.1f %s" $destination $source [lindex $worst 0] [lindex $worst 1] $route]
        incr bits
      }
    }
  }
}
close $wires

if {$bits != 1056} {
  refuse "$bits link bits measured, not 1056"
}
puts "link wires: $bits bits, $failures failures"
exit [expr {$failures > 0}]
