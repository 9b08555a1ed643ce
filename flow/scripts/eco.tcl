# Timing ECO on the routed database

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set top_layer [expr {$design eq "tau_tile" ? "M6" : "M7"}]
source flow/$design/routing.tcl

# Margins in ps. Before the ECO, its extraction timed the routed tile's worst setup 2.5 ps
# better and its worst hold 0.5 ps worse than sign-off did.
set eco_setup_margin 5
set eco_hold_margin 5
read_corners slow fast
read_db $build/route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Time the routed layout with its own parasitics. The SPEF is read again after the
# constraints, because a port load set after it is timed wrongly.
extract_layout $build/eco_before.spef
set ::clock_tree_built 1
foreach pass {before after} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
  }
  if {$pass eq "before"} {
    read_sdc constraints/$design/func.sdc
  }
}

# Report the worst slacks, with hold also in shift mode (scan_en and test_mode free)
proc report_slacks {title} {
  global report
  tee -quiet -append -file $report [list puts $title]
  tee -quiet -append -file $report {report_worst_slack -max -digits 1}
  tee -quiet -append -file $report {report_tns -digits 1}
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  unset_case_analysis [get_ports {scan_en test_mode}]
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 15 -endpoint_path_count 1 -format summary}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format summary}
}
set report $build/eco.rpt
file delete $report
report_slacks "Before the ECO"

# Setup: swap the cells of each missing path to SLVT, and time again until none misses or
# no cell is left to swap. The twins have the same footprint and pins, so no wire changes.
# The resizer's repair stopped on the routed tile with RSZ-0074, because the global routes
# that it estimates from no longer match the nets that antenna repair and detailed routing
# changed, so the ECO makes its own edits.
set swapped 0
set swaps {}
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
    -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend swaps [list [$inst getName] [$twin getName]]
        incr swapped
      }
    }
  }
  puts "ECO: setup round $round swapped [expr {$swapped - $before}] cells to SLVT"
  if {$swapped == $before} {
    break
  }
}

# Swap the driver of each hardened block's input that is within 2 ps of its slew limit at SS
# to its SLVT twin, which drives the same wire faster
set slew_swaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [string match fakeram* $name]} {
    continue
  }
  # Read each input's limit from the block's slow view
  set limits [dict create]
  set input [open build/$name/views/${name}_slow.lib]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> port]} {
    } elseif {[regexp {max_transition : ([0-9.]+);} $line -> value]} {
      dict set limits $port $value
    }
  }
  close $input
  if {![dict size $limits]} {
    fail "no input slew limit in the slow view of $name"
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![dict exists $limits $port]} {
      continue
    }
    set limit [dict get $limits $port]
    set pin [get_pins [$inst getName]/$port]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew < $limit - 2.0} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin NULL
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$cell getMaster] getName] -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}SL]
      }
      if {$twin ne "NULL"} {
        $cell swapMaster $twin
        lappend swaps [list [$cell getName] [$twin getName]]
        incr slew_swaps
        puts [format "ECO: %s to SLVT for %.1f ps at %s" [$cell getName] $slew [get_full_name $pin]]
      }
    }
  }
}
puts "ECO: $slew_swaps drivers of block inputs swapped to SLVT"

# Keep the wires where the level's ECO makes no new cells: the swaps change no footprint.
# The extraction above took the router's patch shapes out of the database in memory, which
# written out broke the deck's corner spacing and via enclosure rules thousands of times
# on the top (top-signoff-4), so the swaps go onto a fresh read of the routed database in a
# session of their own (flow/scripts/eco_apply.tcl).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : 1}]
if {!$reroute} {
  set output [open $build/eco_swaps.txt w]
  foreach swap $swaps {
    puts $output $swap
  }
  close $output
  puts [exec openroad -no_splash -exit -threads 1 flow/scripts/eco_apply.tcl 2>@1]
  report_slacks "After the ECO, on the same parasitics"
  puts [exec cat $report]
  exit
}

# Hold: note the misses in shift mode, which holds the functional ones too, before any edit
unset_case_analysis [get_ports {scan_en test_mode}]
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  lappend misses [list $pin [get_property $path slack]]
}
# Add each endpoint's setup slack, once the hold paths are read: a new search frees them
set misses [lmap miss $misses {list {*}$miss [get_property [lindex $miss 0] slack_max]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Put a delay cell before each, which the routed wire then joins. HB1xp67 to HB4xp67 (RVT)
# give about 14, 22, 30 and 38 ps at FF and 30, 45, 61 and 78 ps at SS for a small load.
# The smallest cell that restores the hold margin goes in where setup at SS keeps its own
# margin; failing that, the largest that still clears the hold miss; failing that, none.
set cell_delays {1 14 30 2 22 45 3 30 61 4 38 78}
global_route -start_incremental
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set count 0
foreach miss $misses {
  lassign $miss pin slack setup
  set name [get_full_name $pin]
  set size 0
  foreach {candidate fast slow} $cell_delays {
    if {$slow <= $setup - $eco_setup_margin && $fast >= $eco_hold_margin - $slack} {
      set size $candidate
      break
    }
  }
  if {!$size} {
    foreach {candidate fast slow} $cell_delays {
      if {$slow <= $setup - $eco_setup_margin && $fast >= -$slack} {
        set size $candidate
      }
    }
  }
  if {!$size} {
    puts [format "ECO: WARNING: no delay cell fits at %s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
    continue
  }
  # Put the cell at its load, so that legalising keeps it there and it drives no long wire
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$load getLocation] x y
  set cell_name eco_hold_[incr count]
  insert_buffer -load_pins $pin -buffer_cell HB${size}xp67_ASAP7_75t_R \
    -buffer_name $cell_name -net_name ${cell_name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "ECO: HB%dxp67 at %s (hold %.1f ps, setup %.1f ps)" $size $name $slack $setup]
}

# Legalise only the new cells
set inserted {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend inserted $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $inserted] new cells, for example [lrange [lmap inst $inserted {$inst getName}] 0 2]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Say how far legalising put each delay cell from the pin that it drives
set farthest 0.0
foreach inst $inserted {
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts [format "ECO: the farthest delay cell stands %.1f um from its load" $farthest]

# Remove every signal wire and route again from the guides, which incremental global routing
# has renewed for the nets of the new cells. With only the new cells' nets unrouted, the
# router's first pass read the old wires as obstacles and reported 269,161 violations at 30%
# of the die (run tile-eco-4).
set nets [dict create]
foreach inst $inserted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $swapped cells swapped, [llength $inserted] delay cells on [dict size $nets] nets"
global_connect
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
set markers [route_in_detail eco]
puts "ECO: detailed route left $markers violations"
check_antennas -report_file $build/antenna_eco.rpt
write_db $build/eco.odb

# Time the result with its own extraction
extract_layout $build/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_after.spef
}
report_slacks "After the ECO"
puts [exec cat $report]
if {$markers} {
  puts "WARNING: $markers routing violations in $build/eco_drc.rpt"
}
