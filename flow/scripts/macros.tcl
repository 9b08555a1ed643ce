# Tile and memory placement

source flow/scripts/common.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
lassign [tile_size] tile_width tile_height
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-18s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Place the tiles in phi order from west to east, all in R0, flush with the north edge
puts "Tiles"
foreach t {0 1 2 3 4 5 6 7} inst [instances_of tau_tile 8] {
  if {[$inst getName] ne "u_tile_$t"} {
    fail "tile $t is [$inst getName]"
  }
  lassign [tile_origin $t] x y
  place_fixed $inst $x $y R0
}

# Put each alignment buffer at the east end of its tile's column, near the south edge.
# MX turns the pin edge west toward the feeder logic, with the read data at the top next to
# the row bus and the write data lower down, next to the stream pins. At 1.08 um up, the
# mirrored pins sit on the M4 tracks.
puts "Alignment buffers"
set buffer_width 16.72
set table_width 8.36
set table_channel 6.48
foreach t {0 1 2 3 4 5 6 7} inst [instances_of fakeram_256x128 8] {
  lassign [tile_origin $t] x
  set x [expr {$x + $tile_width - $buffer_width}]
  place_fixed $inst [snap $x $grid] 1.08 MX
}

# Stack the calibration tables in two columns at the east end, pins west, each column
# with a channel for the calibration logic on its pin side. The first channel lies along
# the back of the last buffer.
puts "Calibration tables"
foreach inst [instances_of fakeram7_256x32 4] slot {0 1 2 3} {
  set column [expr {$slot / 2}]
  set x [expr {$die_width - 1.08 - (2 - $column) * $table_width - (1 - $column) * $table_channel}]
  set y [expr {($slot % 2) * 45.36}]
  place_fixed $inst [snap $x 0.054] $y R0
}

# Cut the rows under the tiles, their channels and hooks, and around the memories. East of
# the last tile the rows stay, so that the repair can buffer the east hook beside tile 7's
# pins: with no row there, the hook's buffers went into the feeder band, and the wires to
# wrap_west_in ran about 100 um down and back (155 ps of slew at the pin).
set band [ord::microns_to_dbu [expr {$feeder_height - 1.08}]]
lassign [tile_origin 7] last_tile_x
set east_rows_x [ord::microns_to_dbu [expr {$last_tile_x + $tile_width + 2.16}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {[$box xMin] + $site_width * int(ceil(double($east_rows_x - [$box xMin]) / $site_width))}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
}
cut_rows -halo_width_x 2.16 -halo_width_y 1.08

# Give each input that the top ties high a tie cell of its own, which the placer puts beside
# it. One tie cell drove the marker_allowed inputs of all eight feeders, and its 290 um wire
# broke the slew limit at 33 pins (415 ps against 320 in the first sign-off of the top). The
# tie-low cell feeds only the scan outputs' buffers, which the scan stitching takes over.
read_corner slow
set tie_cell [get_lib_cells TIEHIx1_ASAP7_75t_[string map {VT ""} [lindex $::env(VT) 0]]]
repair_tie_fanout -separation 1 [get_name [get_property $tie_cell library]]/[get_name $tie_cell]/H

write_db $build/macros.odb
