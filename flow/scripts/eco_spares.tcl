set_thread_count $::env(THREADS)
source $::env(ECO_PLAN)
set report [open $::env(REPORT) w]

# corners, constraints and sign-off's parasitics
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc timing_line {label} {
  return [format "%s: setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $label \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}
puts $report [timing_line "start on sign-off's parasitics"]

# the routed start as it stands
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare islands by name. A gate is free while every input is on its island's
# tie net and its output drives nothing; a flip-flop while its D is on it.
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)(_\d+)?$} [$inst getName] -> island kind]} {
    continue
  }
  dict lappend islands $island [list $kind $inst]
}
puts $report "spare islands: [dict size $islands]"

proc is_free {island kind inst} {
  set tie "spare_${island}_tie_lo"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "dff"} {
      if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne $tie)} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set free {}
set island_centre {}
dict for {island cells} $islands {
  set x 0
  set y 0
  foreach entry $cells {
    lassign $entry kind inst
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    if {$kind ne "tie" && [is_free $island $kind $inst]} {
      dict lappend free $island [list $kind $inst]
    }
  }
  dict set island_centre $island [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc free_count {island kind} {
  global free
  set count 0
  if {[dict exists $free $island]} {
    foreach entry [dict get $free $island] {
      if {[lindex $entry 0] eq $kind} {
        incr count
      }
    }
  }
  return $count
}

proc take {island kind} {
  global free
  set cells [dict get $free $island]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] cell_kind inst
    if {$cell_kind eq $kind} {
      dict set free $island [lreplace $cells $index $index]
      return $inst
    }
  }
  utl::error FLW 921 "ECO: island $island has no free $kind"
}

# gates of each kind that a tree needs
proc tree_needs {tree} {
  set needs {}
  if {[llength $tree] == 2 && [llength [lindex $tree 1]] >= 1 && [regexp {^[a-z]+$} [lindex $tree 0]]} {
    dict incr needs [lindex $tree 0]
    foreach child [lindex $tree 1] {
      dict for {kind count} [tree_needs $child] {
        dict incr needs $kind $count
      }
    }
  }
  return $needs
}

proc fits {island needs} {
  dict for {kind count} $needs {
    if {[free_count $island $kind] < $count} {
      return 0
    }
  }
  return 1
}

# the nearest island that has one of the trees free, with extra cells beside
# it; returns the island and the cheapest tree that fits there
proc nearest_island {point trees {extra {}}} {
  global island_centre
  set best ""
  set best_tree ""
  set best_distance -1
  dict for {island place} $island_centre {
    foreach tree $trees {
      set needs [tree_needs $tree]
      dict for {kind count} $extra {
        dict incr needs $kind $count
      }
      if {![fits $island $needs]} {
        continue
      }
      set length [distance $point $place]
      if {$best_distance < 0 || $length < $best_distance} {
        set best $island
        set best_tree $tree
        set best_distance $length
      }
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "ECO: no island has the cells of any of [llength $trees] trees free (with $extra)"
  }
  return [list $best $best_tree]
}

proc unlock {object} {
  $object setDoNotTouch 0
}

# the plan's trees, as the search wrote them: {kind {child ...}} or a literal
proc parse_tree {text} {
  if {[llength $text] == 1} {
    return $text
  }
  set kind [lindex $text 0]
  set children {}
  foreach child [lrange $text 1 end] {
    lappend children [parse_tree $child]
  }
  return [list $kind $children]
}

# The plan gives each endpoint its trees, fewest gates first. The D of a new
# register is built first, from the island of its flip-flop.
set spare_flops {}
set endpoints {}
foreach first {1 0} {
  foreach entry $eco_endpoints {
    set trees [lmap text [lrange $entry 3 end] {parse_tree $text}]
    lassign $entry kind object pin
    if {($kind eq "register" && $object in $eco_registers) == $first} {
      lappend endpoints [list $kind $object $pin $trees]
    }
  }
}

proc endpoint_point {kind object pin} {
  global block spare_flops
  if {[dict exists $spare_flops $object]} {
    return [centre [dict get $spare_flops $object]]
  }
  if {$kind eq "port"} {
    set box [[lindex [[$block findBTerm $object] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$block findInst $object]
  if {$inst eq "NULL"} {
    utl::error FLW 923 "ECO: no instance $object in the start"
  }
  return [centre $inst]
}

proc tree_uses {tree name} {
  if {[llength $tree] == 1} {
    return [string match "${name}:*" $tree]
  }
  foreach child [lindex $tree 1] {
    if {[tree_uses $child $name]} {
      return 1
    }
  }
  return 0
}

# the new registers go to spare flip-flops in the island nearest the cells that
# read them, with the gates of their own D
foreach register $eco_registers {
  set readers {}
  set own_trees {}
  foreach endpoint $endpoints {
    lassign $endpoint kind object pin trees
    if {$kind eq "register" && $object eq $register} {
      set own_trees $trees
      continue
    }
    dict for {leaf data} $eco_leaves {
      if {[lindex $data 0] eq "register" && [lindex $data 1] eq $register && [tree_uses [lindex $trees 0] $leaf]} {
        lappend readers [endpoint_point $kind $object $pin]
      }
    }
  }
  if {![llength $readers]} {
    utl::error FLW 924 "ECO: nothing reads the new register $register"
  }
  set x 0
  set y 0
  foreach point $readers {
    set x [expr {$x + [lindex $point 0] / [llength $readers]}]
    set y [expr {$y + [lindex $point 1] / [llength $readers]}]
  }
  set island [lindex [nearest_island [list $x $y] $own_trees {dff 1}] 0]
  dict set spare_flops $register [take $island dff]
  puts $report "register $register: [[dict get $spare_flops $register] getName] in island $island"
}

# A leaf takes the base net of the wanted polarity whose driver lies nearest
# the island.
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

proc leaf_net {literal island} {
  global eco_leaves block spare_flops island_centre
  if {$literal eq "tie"} {
    return [$block findNet "spare_${island}_tie_lo"]
  }
  lassign [split $literal :] name polarity
  set data [dict get $eco_leaves $name]
  switch [lindex $data 0] {
    register {
      set flop [dict get $spare_flops [lindex $data 1]]
      # the spare flip-flop has QN alone, and the plan reads QN as it is
      if {[lindex $data 2] ne "QN" || $polarity ne "pos"} {
        utl::error FLW 925 "ECO: $literal asks for Q of a spare flip-flop, which has none"
      }
      return [[$flop findITerm QN] getNet]
    }
    constant {
      utl::error FLW 926 "ECO: constant [lindex $data 1] in a tree; only the tie net is at hand"
    }
  }
  set place [dict get $island_centre $island]
  set best "NULL"
  set best_distance -1
  foreach candidate [lindex $data 1] {
    lassign $candidate net_name sign
    if {$sign ne $polarity} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 927 "ECO: no net $net_name in the start"
    }
    set length [distance [net_point $net] $place]
    if {$best_distance < 0 || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 928 "ECO: no net for $literal"
  }
  return $best
}

set net_index 0
proc new_net {} {
  global block net_index
  set net [odb::dbNet_create $block "$::env(ECO_NET_PREFIX)_$net_index"]
  incr net_index
  return $net
}

proc connect_pin {iterm net} {
  unlock [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    unlock [$iterm getNet]
    $iterm disconnect
  }
  unlock $net
  $iterm connect $net
}

set gate_pins {inv {A} nand {A B} nor {A B} and {A B} or {A B} xor {A B} aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2}}
set used {}

proc build {tree island} {
  global gate_pins used report
  if {[llength $tree] == 1} {
    return [leaf_net $tree $island]
  }
  lassign $tree kind children
  set inst [take $island $kind]
  foreach pin [dict get $gate_pins $kind] child $children {
    connect_pin [$inst findITerm $pin] [build $child $island]
  }
  set output [new_net]
  connect_pin [$inst findITerm Y] $output
  lappend used $inst
  return $output
}

foreach endpoint $endpoints {
  lassign $endpoint kind object pin trees
  if {[dict exists $spare_flops $object]} {
    set inst [dict get $spare_flops $object]
    set point [centre $inst]
  } else {
    set inst [$block findInst $object]
    set point [endpoint_point $kind $object $pin]
  }
  lassign [nearest_island $point $trees] island tree
  set net [build $tree $island]
  if {$kind eq "port"} {
    utl::error FLW 929 "ECO: output port $object changes; the plan handles register, clock gate and macro pins"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  connect_pin $iterm $net
  puts $report "endpoint $object $pin: [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> [$net getName], gates from island $island: $tree"
}
foreach flop [dict values $spare_flops] {
  lappend used $flop
}

# hold repair on the new connections, with spare buffers in front of the pin
# that misses
proc changed_nets {} {
  global block pins_before
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc annotate {round} {
  global env report
  set changed [changed_nets]
  set listing "$env(ECO_DIR)/changed_nets_$round.txt"
  set file [open $listing w]
  foreach net $changed {
    puts $file [$net getName]
  }
  close $file
  estimate_parasitics -placement
  foreach {corner spef} [list slow $env(SPEF_SLOW) fast $env(SPEF_FAST)] {
    set filtered "$env(ECO_DIR)/${corner}_$round.spef"
    puts $report [exec python3 $env(FLOW_SCRIPTS)/spef_without.py $spef $filtered $listing]
    read_spef -corner $corner $filtered
  }
  return $changed
}

proc path_slack {net corner kind} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -corner $corner -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set hold_margin $::env(HOLD_MARGIN)
set buffer_index 0
for {set round 0} {$round < 4} {incr round} {
  set changed [annotate $round]
  puts $report [timing_line "round $round, [llength $changed] changed nets"]
  set misses {}
  foreach net $changed {
    foreach corner {slow fast} {
      set hold [path_slack $net $corner min]
      if {$hold ne "" && $hold < $hold_margin} {
        set paths [find_timing_paths -through [get_nets [$net getName]] -corner $corner -path_delay min -group_path_count 1]
        set pin [get_property [lindex $paths 0] endpoint]
        dict set misses [get_full_name $pin] $hold
      }
    }
  }
  if {![dict size $misses]} {
    break
  }
  dict for {pin_name slack} $misses {
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set island [lindex [nearest_island [centre $inst] {{buf {tie}}}] 0]
    set buffer [take $island buf]
    set net [$iterm getNet]
    set output [new_net]
    connect_pin [$buffer findITerm A] $net
    connect_pin [$buffer findITerm Y] $output
    connect_pin $iterm $output
    lappend used $buffer
    incr buffer_index
    puts $report [format "hold: %s at %.1f ps, [$buffer getName] of island %s put in front" $pin_name $slack $island]
  }
}
if {[dict size $misses]} {
  utl::error FLW 930 "ECO: hold still misses after four rounds of spare buffers"
}

# setup and hold of every path through a changed net, with the margins used
set failed 0
foreach net [changed_nets] {
  set setup [path_slack $net slow max]
  set hold_slow [path_slack $net slow min]
  set hold_fast [path_slack $net fast min]
  puts $report [format "net %-40s setup %8s  hold slow %8s  hold fast %8s" [$net getName] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
    [expr {$hold_slow eq "" ? "-" : [format %.1f $hold_slow]}] \
    [expr {$hold_fast eq "" ? "-" : [format %.1f $hold_fast]}]]
  if {$setup ne "" && $setup < $::env(SETUP_MARGIN)} {
    set failed 1
  }
}
if {$failed} {
  utl::error FLW 931 "ECO: setup misses on a changed net, and spare cells alone cannot mend it here"
}
puts $report [timing_line "after the edit"]

# used spares stay untouched by later steps, as the rest of the layout is
foreach inst $used {
  $inst setDoNotTouch 1
}
dict for {island cells} $islands {
  [$block findNet "spare_${island}_tie_lo"] setDoNotTouch 1
}

# nothing but connections may differ
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend problems "added $name"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend problems "moved or resized $name"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend problems "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $problems]} {
  utl::error FLW 932 "ECO: cells changed: [lrange $problems 0 4]"
}

# The changed nets lose their wires and are routed anew; every other wire stays.
set changed [changed_nets]
set file [open $::env(ECO_DIR)/changed_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
puts $report "spares used: [llength $used]: [lsort [lmap inst $used {$inst getName}]]"

# the used spares with their new connections, for the spare map
set file [open $::env(ECO_DIR)/spares.used w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $file "[$inst getName] [join [lsort $pins] ,]"
}
close $file
puts $report "changed nets: [llength $changed]: [lsort [lmap net $changed {$net getName}]]"
close $report

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
