set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# The router moves wires of nets near the ones it routes, clock trunks too,
# whatever their wire type. Every unchanged net becomes special, its wires
# special wires with the same shapes, so that only the changed nets are
# routed and nothing else can move.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "nets held as special wiring: $held; nets to route: [dict size $changed]"

set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -or_seed 1 -verbose 1 \
  -output_drc $::env(DRC_REPORT)

write_def $::env(DEF_OUT)
