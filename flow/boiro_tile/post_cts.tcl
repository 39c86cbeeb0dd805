# early branch for the link outputs
# The link-output banks sit behind clock gates on the tree's busiest leaves and
# land at the late end of the tree, where the clock-to-output budget has no room
# for it. Their gates get a lightly loaded buffer of their own off the root,
# which clocks them about 10 ps ahead of the mean and keeps the skew under 30 ps.
set block [ord::get_db_block]
set gates {}
foreach side {0 1 2 3} {
  lappend gates [$block findInst "u_switch.g_output\[$side\].u_data_gate.u_icg"]
}
set leaf [[[lindex $gates 0] findITerm CLK] getNet]
set root [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_LINK_CLOCK_BUFFER)] clkbuf_link_outputs]
set branch [odb::dbNet_create $block clknet_link_outputs]
$branch setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $branch

set x 0
set y 0
foreach gate $gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $branch
  set box [$gate getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
$buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
$buffer setPlacementStatus PLACED

# link bank buffers
# The tree builder may give a bank's leaves its smallest buffer: at 833 ps the
# west bank's leaves came out as BUFx4 with 10 and 11 registers each, and once
# routed that bank was clocked 10 ps after the other three. Every buffer below
# the four gates takes the branch buffer's size.
set bank_master [[ord::get_db] findMaster $::env(TILE_LINK_CLOCK_BUFFER)]
foreach gate $gates {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
        $inst swapMaster $bank_master
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
