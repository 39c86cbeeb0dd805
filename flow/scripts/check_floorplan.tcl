read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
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

# A miss listed under its key in signoff/pending is reported as open and lets
# the check pass, as sign-off treats its own pending rows; a listed key that
# passes fails, so that the row is removed.
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc verdict_or_pending {key ok text} {
  global failures pending
  if {![dict exists $pending $key]} {
    verdict $ok $text
  } elseif {$ok} {
    puts "FAIL: $text, but $key is still listed in signoff/pending"
    incr failures
  } else {
    puts "OPEN: $text ($key: [dict get $pending $key])"
  }
}

proc config_value {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings
set utilization_target [config_value TILE_UTILIZATION]
set chains_target [config_value SCAN_CHAINS]
verdict [expr {$utilization_target == 0.58}] "flow utilization target $utilization_target"
verdict [expr {[config_value MIN_ROUTING_LAYER] eq "M2" && [config_value MAX_ROUTING_LAYER] eq "M5"}] \
  "flow signal layers [config_value MIN_ROUTING_LAYER] to [config_value MAX_ROUTING_LAYER], M1 for rails"
verdict [expr {$chains_target == 4}] "flow scan chains $chains_target"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
verdict [expr {[$die dx] == [$die dy]}] [format "square die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
verdict [expr {[$core dx] == [$core dy]}] [format "square core %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]

# utilization of the scan-inserted cells
set cell_area 0.0
set flops 0
set scan_flops 0
set muxed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential] && ![string match ICG* $name]} {
    incr flops
    if {[string match SDFH* $name]} {
      incr scan_flops
    } elseif {[$block findInst "[$inst getName]_scan_mux"] ne "NULL"} {
      incr muxed
    }
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {$stage eq "floorplan"} {
  # the core is the fewest whole rows whose square holds the scan-inserted
  # cells at or under the target
  set rows [llength [$block getRows]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows_target [expr {int(ceil(sqrt($cell_area / $utilization_target) / $row_height))}]
  verdict [expr {$rows == $rows_target && [$core dy] == $rows * $row_height}] \
    [format "core of %d rows (%.3f um), sized from %.1f um2 of cells at %.0f%%: %d rows" $rows [microns [$core dy]] \
      [expr {$cell_area / ($dbu * $dbu)}] [expr {100 * $utilization_target}] $rows_target]
  verdict_or_pending tile_start_utilization [expr {abs($utilization - $utilization_target) <= 0.01}] \
    [format "utilization %.1f%% at the start, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
} else {
  puts [format "note: utilization %.1f%% after placement and repair" [expr {100 * $utilization}]]
}

# routing layers: nothing above M5
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no power wiring above M5 ($high shapes)"

verdict [expr {$flops > 0 && $scan_flops + $muxed == $flops}] \
  "every flop has scan: $scan_flops scan flops and $muxed behind a mux, of $flops"
if {$stage eq "floorplan"} {
  exit $failures
}

# pin sides: east and west links on their edges, all else north, nothing south
set misplaced {}
set high_pins 0
set sides {north 0 east 0 west 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected north
  if {[string match east_* $name]} {
    set expected east
  } elseif {[string match west_* $name]} {
    set expected west
  }
  set side unplaced
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      }
    }
  }
  if {$side in {north east west south}} {
    dict incr sides $side
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "pin sides: north [dict get $sides north], east [dict get $sides east], west [dict get $sides west], south [dict get $sides south][expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"
verdict [expr {$high_pins == 0}] "no pin above M5 ($high_pins)"

# scan chains: follow each scan_in through buffers and inverters to scan_out
proc scan_successors {net {depth 0}} {
  set next {}
  if {$depth > 16} {
    return $next
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend next [list flop $inst]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
      set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
      lappend next [list flop $flop]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend next [list port $bterm]
    }
  }
  return $next
}

set no_end [expr {[info exists ::env(NO_CHAIN_END)] ? $::env(NO_CHAIN_END) : [config_value SCAN_NO_CHAIN_END]}]
set chained 0
set chains 0
for {set chain 0} {$chain < $chains_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "scan chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ending ""
  while {$net ne "" && $length <= $flops} {
    set successors [scan_successors $net]
    set net ""
    if {[llength $successors] != 1} {
      set ending "[llength $successors] branches"
      break
    }
    lassign [lindex $successors 0] kind object
    if {$kind eq "port"} {
      set ending [$object getName]
    } else {
      incr length
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
    }
  }
  set ends_clear 1
  foreach pattern $no_end {
    if {[string match $pattern $last]} {
      set ends_clear 0
    }
  }
  set ok [expr {$ending eq "scan_out\[$chain\]" && $length > 0 && $ends_clear}]
  verdict $ok "scan chain $chain: $length elements, scan_in\[$chain\] to [expr {$ending eq "" ? "nothing" : $ending}], last $last"
  incr chained $length
  incr chains $ok
}
verdict [expr {$chains == $chains_target && $chained == $scan_flops + $muxed}] \
  "$chains chains hold $chained of [expr {$scan_flops + $muxed}] scan elements"
exit $failures
