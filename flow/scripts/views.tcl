# Abstract and timing views

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set folder [expr {$stage eq "final" ? "$build/views" : "$build/views_early"}]
read_corner $corner
read_db $build/$stage.odb
file mkdir $folder

# Drop the driving cells and the derating from the constraints. The timing model would count
# the clock port's driver into every arc and read hold about 25 ps better than flat timing,
# and the top derates the model's arcs again.
set input [open constraints/$design/func.sdc]
set text [string map {"\\\n" " "} [read $input]]
close $input
set output [open $folder/${design}_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    puts $output $line
  }
}
close $output

# Write the abstract once, ahead of extraction, which drops the router's patches. The top's
# placement reads the abstract of the tile's clock tree, and its routing the routed one, and the
# two must be equal. Each obstructed layer gets a die-sized obstruction for the writing only, so
# that both stages give the same full-die rectangles, whatever the cells and wires cover.
# The top's abstract needs its M8 and M9 supply pins, which flow/scripts/abstract.tcl adds in a
# session of its own.
if {$corner eq "slow" && $design eq "tau_tile"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set covers {}
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6} {
    lappend covers [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
}

# Extract the routed tile, or estimate the placed one's wires
set ::clock_tree_built 1
if {$stage eq "final"} {
  extract_layout $folder/${design}_$corner.spef

  # Read the constraints with the built tree, between two reads of the SPEF, because a port
  # load set after the SPEF is timed wrongly
  read_spef $folder/${design}_$corner.spef
  read_sdc $folder/${design}_views.sdc
  read_spef $folder/${design}_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $folder/${design}_views.sdc
  estimate_parasitics -placement
}
report_clock_latency

# Write the Liberty model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
