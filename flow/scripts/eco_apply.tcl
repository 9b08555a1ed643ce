# Apply the timing ECO's edits to the routed database

# The ECO (flow/scripts/eco.tcl) times the layout from its own extraction, which takes the
# router's patch shapes out of the database in memory, so its edits are applied here to a
# fresh read of the routed database: eco_swaps.txt holds one "instance master moved" line a
# swap, where moved is 1 for a new footprint, eco_holds.txt one "pin size" line a delay
# cell HB<size>xp67, eco_buffers.txt one "pin master" line a buffer that drives a hardened
# block's input for its slew limit, eco_splits.txt one "x y pins" line a group of a net's
# loads to put behind a buffer of its own, and eco_removals.txt one line a hold cell to take
# out. On the tile only the nets of new and moved cells and of the cells within
# 1 um of them are routed again, and every other wire stays as the router left it; the top is
# routed again in full on its guides (see below).
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set top_layer [expr {$design eq "tau_tile" ? "M6" : "M7"}]
source flow/$design/routing.tcl
read_corners slow fast
read_db $build/[expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}].odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Read the edits
proc read_lines {path} {
  set input [open $path]
  set lines [lsearch -all -inline -not -exact [lmap line [split [read $input] "\n"] {string trim $line}] ""]
  close $input
  return $lines
}
set swaps [read_lines $build/eco_swaps.txt]
set holds [read_lines $build/eco_holds.txt]
set buffers [read_lines $build/eco_buffers.txt]
set splits [read_lines $build/eco_splits.txt]
set removals [read_lines $build/eco_removals.txt]
set moved [dict create]
set count 0
if {[llength $holds] || [llength $buffers] || [llength $splits] || [llength $removals]
    || [lsearch -index 2 $swaps 1] >= 0} {
  global_route -start_incremental
}

# Take out the hold cells that the ECO found unneeded: the loads of each go to its input net
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    fail "eco_removals.txt names $name, which the routed database lacks as a cell with A and Y"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    fail "eco_removals.txt names $name, whose nets cannot be joined"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "ECO: [llength $removals] hold cells taken out"
foreach line $swaps {
  lassign $line name master_name move
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "eco_swaps.txt names $name or $master_name, which the routed database lacks"
  }
  $inst swapMaster $master
  if {$move eq "1"} {
    dict set moved $name $inst
  }
  incr count
}
puts "ECO: $count swaps applied, [dict size $moved] with a new footprint"
if {![llength $holds] && ![llength $buffers] && ![llength $splits] && ![llength $removals]
    && ![dict size $moved]} {
  write_db $build/eco.odb
  puts "ECO: no new cell and no new footprint, so no wire changes; written to $build/eco.odb"
  exit
}

# Put each delay cell and buffer at the pin that it drives, so that legalising keeps it there
# and it drives no long wire. A hardened block's pin lies on its edge, up to 50 um from the
# block's origin: delay cells placed at the origin drove the tile's scan inputs at up to
# 173.5 ps at SS against 60 (top-signoff-7). Where a pin gets both, the buffer drives the pin
# and the delay cell the buffer.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    fail "no shape for the pin [get_full_name $pin]"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# Drive each group of a split net from a BUFx6f in SLVT at the group's centre
set index 0
foreach line $splits {
  set pins {}
  foreach name [lassign $line x y] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "eco_splits.txt names $name, which the routed database lacks"
    }
    lappend pins $pin
  }
  set cell_name eco_split_[incr index]
  insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name $cell_name \
    -net_name ${cell_name}_net -location [list $x $y]
}

# Insert the delay cells and block input buffers
foreach {list file prefix} [list $holds eco_holds.txt eco_hold_ $buffers eco_buffers.txt eco_slew_] {
  set index 0
  foreach line $list {
    lassign $line name kind
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "$file names $name, which the routed database lacks"
    }
    set master [expr {$prefix eq "eco_hold_" ? "HB${kind}xp67_ASAP7_75t_R" : $kind}]
    set cell_name $prefix[incr index]
    insert_buffer -load_pins $pin -buffer_cell $master -buffer_name $cell_name \
      -net_name ${cell_name}_net -location [pin_location $pin]
  }
}

# Legalise only the new and moved cells
set placed {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]] || [dict exists $moved [$inst getName]]} {
    lappend placed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take back each buffer that legalising put more than 10 um from its pin, where its wire would
# set the slew as the old one did. The end tiles' own wrap outputs drive their outer neighbour
# inputs, and tile 0 has no row on its west side: the buffer at u_tile_0/west_tower_in[29]
# landed 59.5 um away, in the feeder band.
set kept {}
foreach inst $placed {
  if {![string match eco_slew_* [$inst getName]]} {
    lappend kept $inst
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  set distance [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
  if {$distance <= 10.0} {
    lappend kept $inst
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "ECO: %s taken back, %.1f um from %s/%s" [$inst getName] $distance \
    [[[lindex $loads 0] getInst] getName] [[[lindex $loads 0] getMTerm] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set placed $kept

# Say how far legalising put each new cell's output from the pins that it drives
set farthest 0.0
foreach inst $placed {
  if {[dict exists $moved [$inst getName]] || [string match eco_split_* [$inst getName]]} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]])}]
    }
  }
}
puts [format "ECO: %d delay cells and %d buffers kept, the farthest output %.1f um from a pin that it drives" \
  [llength $holds] [llength [lsearch -all [lmap inst $placed {$inst getName}] eco_slew_*]] $farthest]

# Route again the nets of the new and moved cells, and keep every other wire
set nets [dict create]
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $placed] new or moved cells on [dict size $nets] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# Remove the wires of every net on a cell within reach of a new or moved cell
proc clear_around {placed reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set boxes [lmap inst $placed {$inst getBBox}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      if {[$box xMax] + $reach > [$near xMin] && [$box xMin] - $reach < [$near xMax]
          && [$box yMax] + $reach > [$near yMin] && [$box yMin] - $reach < [$near yMax]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
          }
        }
        break
      }
    }
  }
  return $count
}

# Free the neighbours of the new cells before the detailed route. The router keeps every
# routed net fixed in its first three passes, which take about half an hour each on the top,
# so a new pin boxed in by a neighbour's wires and vias stays a spacing violation until then.
# Their wires go, and they route again on their old guides with the nets of the new cells.
#
# On the top this partial route stopped with DRT-1231, a pin without an access point inside
# the router's window, at the start of the third pass, on a flop 4 um from the nearest new
# cell, and again after the wires within 2 um of every new cell had gone (run top-eco-14).
# The top's ECO therefore removes every signal wire and routes the whole top again on its
# global-route guides, as its detailed route stage did from the same guides without an
# error (run top-route-14). The tile keeps the partial route.
proc clear_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
if {$design eq "bisque_tf"} {
  puts "ECO: wires of all [clear_all] routed nets removed, to route again on their guides"
} else {
  puts "ECO: wires of [clear_around $placed 1.0] nets next to the new cells removed"
}

# Route in detail. After a partial route that stops with DRT-1231, every wire goes and the
# route runs once more on the guides.
if {[catch {route_in_detail eco} markers]} {
  puts "ECO: detailed route stopped: $markers"
  if {$design eq "bisque_tf"} {
    error "ECO: the full route of the top stopped"
  }
  puts "ECO: wires of all [clear_all] routed nets removed, to route again on their guides"
  set markers [route_in_detail eco]
}
puts "ECO: detailed route left $markers violations"
check_antennas -report_file $build/antenna_eco.rpt
write_db $build/eco.odb
if {$markers} {
  puts "WARNING: $markers routing violations in $build/eco_drc.rpt"
}
