source $::env(SCAN_STITCH_TCL)

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# nearest-neighbour walk from a point, so the walk's first element lies nearest it
proc walk_from {x y elements} {
  set order {}
  while {[llength $elements]} {
    set best 0
    set best_distance -1
    set index 0
    foreach element $elements {
      set d [distance $x $y [lindex $element 0] [lindex $element 1]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set element [lindex $elements $best]
    lappend order $element
    set elements [lreplace $elements $best $best]
    lassign $element x y
  }
  return $order
}

# A synchronizer's first stage is followed by its own next stage, so that in
# shift mode too its output reaches only that flop.
proc keep_pairs {order pairs} {
  foreach {first next} $pairs {
    set first_index [lsearch -exact -index 4 $order $first]
    set next_index [lsearch -exact -index 4 $order $next]
    if {$first_index < 0 || $next_index < 0} {
      continue
    }
    set element [lindex $order $next_index]
    set order [lreplace $order $next_index $next_index]
    set first_index [lsearch -exact -index 4 $order $first]
    set order [linsert $order [expr {$first_index + 1}] $element]
  }
  return $order
}

proc connect_chain {block in_net order} {
  set previous $in_net
  foreach element $order {
    set scan_pin [lindex $element 2]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $block [lindex $element 3]]
  }
  return $previous
}

proc cgra_scan_stitch {} {
  set block [ord::get_db_block]
  set avoid_end $::env(SCAN_NO_CHAIN_END)
  set rp_chain $::env(CGRA_RP_CHAIN)

  # synchronizer stages that go in pairs
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^((?:.*\.)?u_[a-z_]*sync)\.meta(.*)$} $name -> prefix suffix]} {
      foreach next_stage {q reset} {
        set next [$block findInst "$prefix.$next_stage$suffix"]
        if {$next ne "NULL"} {
          lappend pairs $name [$next getName]
        }
      }
    }
  }

  # elements by clock
  set core {}
  set rp {}
  foreach element [scan_elements $block] {
    set inst [$block findInst [lindex $element 4]]
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
      clk { lappend core $element }
      clk_rp { lappend rp $element }
      default { utl::error FLW 961 "[$inst getName] is clocked from '$source'" }
    }
  }

  # tile chains, each entered at scan_in[0] from one top port
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set tile_pin [$inst findITerm "scan_in\[0\]"]
    set net [$tile_pin getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1 || ![regexp {^scan_in\[(\d+)\]$} [[lindex $ports 0] getName] -> chain]} {
      utl::error FLW 962 "[$inst getName] scan_in\[0\] is not on a top scan input"
    }
    set box [$tile_pin getBBox]
    dict set tiles $chain [list $tile_pin $net [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chains [dict size $tiles]

  # clk elements to the nearest tile entry with room, in order of distance
  set capacity [expr {([llength $core] + $chains - 1) / $chains}]
  set candidates {}
  set index 0
  foreach element $core {
    dict for {chain tile} $tiles {
      lappend candidates [list [distance {*}[lrange $element 0 1] {*}[lrange $tile 2 3]] $index $chain]
    }
    incr index
  }
  set taken {}
  set share [dict create]
  dict for {chain tile} $tiles {
    dict set share $chain {}
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate d index chain
    if {[dict exists $taken $index] || [llength [dict get $share $chain]] >= $capacity} {
      continue
    }
    dict set taken $index 1
    dict lappend share $chain [lindex $core $index]
  }

  # a pair's next stage follows its first stage into that one's chain
  foreach {first next} $pairs {
    set first_chain ""
    set next_chain ""
    dict for {chain elements} $share {
      if {[lsearch -exact -index 4 $elements $first] >= 0} { set first_chain $chain }
      if {[lsearch -exact -index 4 $elements $next] >= 0} { set next_chain $chain }
    }
    if {$first_chain ne "" && $next_chain ne "" && $first_chain ne $next_chain} {
      set elements [dict get $share $next_chain]
      set position [lsearch -exact -index 4 $elements $next]
      dict lappend share $first_chain [lindex $elements $position]
      dict set share $next_chain [lreplace $elements $position $position]
    }
  }

  # scan_in[i], the top's share ending at the tile's entry, the tile's chains, scan_out[i]
  set lengths {}
  foreach chain [lsort -integer [dict keys $tiles]] {
    lassign [dict get $tiles $chain] tile_pin in_net x y
    set order [lreverse [walk_from $x $y [dict get $share $chain]]]
    set order [end_clear [keep_pairs $order $pairs] $avoid_end]
    $tile_pin disconnect
    set last [connect_chain $block $in_net $order]
    $tile_pin connect $last
    lappend lengths "$chain: [llength $order] + tile"
  }

  # clk_rp's own chain, port to port
  set in_port [port_bterm $block "scan_in\[$rp_chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_net_$rp_chain"]
    $in_port connect $in_net
  }
  set start [lindex [lsort -integer -index 0 $rp] 0]
  set order [walk_from [lindex $start 0] [lindex $start 1] $rp]
  set order [end_clear [keep_pairs $order $pairs] $avoid_end]
  set last [connect_chain $block $in_net $order]
  set out_port [port_bterm $block "scan_out\[$rp_chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_ties $old_net
  }
  $out_port connect $last
  lappend lengths "$rp_chain: [llength $order]"

  utl::info FLW 963 "scan: chains [join $lengths {, }] elements, [expr {[llength $pairs] / 2}] synchronizers kept in pairs"
}

cgra_scan_stitch
