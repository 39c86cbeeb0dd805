source [file join [file dirname [info script]] scan_cells.tcl]

# each scan element as {x y scan_in_pin output_pin name}
proc scan_elements {block} {
  set elements {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      set flop $inst
      set scan_pin [$inst findITerm SI]
    } elseif {[scan_needs_mux $master_name]} {
      set flop $inst
      set mux [$block findInst "[$inst getName]_scan_mux"]
      if {$mux eq "NULL"} {
        utl::error FLW 911 "[$inst getName] has no scan mux"
      }
      set scan_pin [$mux findITerm B1]
    } else {
      continue
    }
    lassign [$flop getLocation] x y
    lappend elements [list $x $y $scan_pin [$flop findITerm QN] [$flop getName]]
  }
  return $elements
}

# clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "no port $name"
  }
  return $bterm
}

# Chains run down one half of a vertical strip and back up the other, so both
# ends sit near the north edge, where the scan ports are.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set elements [lsort -integer -index 0 [scan_elements $block]]
  set count [llength $elements]
  if {$count < $chains} {
    utl::error FLW 913 "only $count scan elements for $chains chains"
  }

  set avoid_end [expr {[info exists ::env(SCAN_NO_CHAIN_END)] ? $::env(SCAN_NO_CHAIN_END) : ""}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $elements $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $strip $half end]]]

    # a synchronizer's first stage must not end a chain
    set order [end_clear $order $avoid_end]

    # scan_in[k] -> elements -> scan_out[k]
    set in_port [port_bterm $block "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach element $order {
      set scan_pin [lindex $element 2]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [output_net $block [lindex $element 3]]
    }
    set out_port [port_bterm $block "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_ties $old_net
    }
    $out_port connect $previous
    lappend lengths [llength $order]
  }
  utl::info FLW 914 "scan: $chains chains of [join $lengths {, }] elements"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# move the last element that may end a chain to the end
proc end_clear {order patterns} {
  if {![matches_any [lindex $order end 4] $patterns]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![matches_any [lindex $order $index 4] $patterns]} {
      set element [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $element]]
    }
  }
  utl::error FLW 915 "every element of a chain is a synchronizer's first stage"
}

# the tie cells that held scan_out low
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
