# Hand-off views of a signed-off level, one corner and one mode a session:
# with several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view and hides hold misses at the next level.
#
#   LEVEL        design name (boiro_tile, boiro_cgra)
#   DESIGN_DB    the final database of the signed-off layout
#   LIBS         Liberty files of the one corner, the tile's view included
#   SDC          constraint files, read in this order
#   MODE         func or shift, passed to the SDC as SIGNOFF_MODE
#   SPEF         sign-off's extracted parasitics of the same corner
#   LIB_OUT      a timing model of the level (optional), library LIB_NAME
#   LEF_OUT      an abstract of the level (optional)
#   SDC_OUT      the constraints of the mode as the timer holds them (optional)

foreach name {LEVEL DESIGN_DB LIBS SDC MODE SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_handoff_views: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set top [[ord::get_db_block] getName]
if {$top ne $::env(LEVEL)} {
  puts stderr "write_handoff_views: the database holds $top, not $::env(LEVEL)"
  exit 1
}

# the layout is routed: propagated clocks on the built tree
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {[info exists ::env(LIB_OUT)] && $::env(LIB_OUT) ne ""} {
  write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
  puts "timing model $::env(LIB_OUT): library $::env(LIB_NAME), mode $::env(MODE)"
}
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  puts "abstract $::env(LEF_OUT)"
}
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -digits 3 $::env(SDC_OUT)
  puts "constraints $::env(SDC_OUT): mode $::env(MODE)"
}
