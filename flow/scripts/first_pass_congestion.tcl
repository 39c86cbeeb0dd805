set_thread_count $::env(THREADS)

# design as the flow's global route loads it
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::env(TILE_FLOW_SDC) $::env(SDC)
  source [file dirname [info script]]/../boiro_tile/pre_global_route.tcl
} else {
  read_sdc $::env(SDC)
}

# the platform's routing settings, clocks on M4 and M5
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -clock M4-M5
set_routing_layers -signal M2-M5
pin_access

# One round against overflow is run first only for its log, which then shows
# the overflow before the rounds as the flow's log does. The next call routes
# afresh and stops after the first pass.
global_route -congestion_iterations 1 -allow_congestion -verbose

# first pass only
set out $::env(OUT)
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt

# capacity and usage of every gcell and layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set file [open $out/gcells.txt w]
puts $file "units [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
puts $file "grid_x $lines_x"
puts $file "grid_y $lines_y"
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  puts $file "layer $name [$layer getDirection]"
  for {set x 0} {$x < [llength $lines_x]} {incr x} {
    for {set y 0} {$y < [llength $lines_y]} {incr y} {
      puts $file "gcell $name $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
    }
  }
}
close $file
