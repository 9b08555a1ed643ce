# Timing ECO on the routed database

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set top_layer [expr {$design eq "tau_tile" ? "M6" : "M7"}]
source flow/$design/routing.tcl

# Margins in ps. Before the ECO, its extraction timed the routed tile's worst setup 2.5 ps
# better and its worst hold 0.5 ps worse than sign-off did. The top's ECO routes every net
# again (flow/scripts/eco_apply.tcl), which can move hold by several picoseconds either way,
# so its hold margin is 10 ps.
set eco_setup_margin 5
set eco_hold_margin [expr {$design eq "bisque_tf" ? 10 : 5}]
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

# Hardened blocks' inputs within 6 ps (a tenth of the 60 ps limit) of their slew limit at SS.
# The ECO routes the top again, which moved the slews at these pins by up to 3 ps after
# top-eco-15, so 2 ps of margin left three pins up to 0.9 ps over (top-signoff-7). A driver
# within 20 um of the pin goes to its SLVT twin, which drives the same wire faster. Farther
# away the wire, not the driver, sets the slew (u_tile_7/scan_in[6], 60.9 ps from a BUFx12f
# 69 um away), and a block's output has no twin (u_tile_7/east_tower_in[0], 60.7 ps from the
# tile's own wrap output): those pins get a BUFx4f in SLVT at the pin, where setup at SS
# leaves room for its delay, which is under 20 ps at SS.
set block_slew_margin 6.0
set slew_buffer_reach 20.0
set slew_buffer_delay 20.0
set slew_swaps 0
set slew_buffers {}
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    fail "no shape for the pin [get_full_name $pin]"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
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
    if {$slew < $limit - $block_slew_margin} {
      continue
    }
    lassign [pin_xy $pin] pin_x pin_y
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer 0
    foreach driver $drivers {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      lassign [pin_xy $driver] x y
      if {[[$cell getMaster] isBlock] || abs($x - $pin_x) + abs($y - $pin_y) > $slew_buffer_reach
          || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$cell getMaster] getName]]} {
        set buffer 1
      }
    }
    set setup [get_property $pin slack_max]
    if {$buffer && $setup >= $eco_setup_margin + $slew_buffer_delay} {
      lappend slew_buffers [list [get_full_name $pin] BUFx4f_ASAP7_75t_SL]
      puts [format "ECO: BUFx4f at %s for %.1f ps (setup %.1f ps)" [get_full_name $pin] $slew $setup]
      continue
    }
    if {$buffer} {
      puts [format "ECO: WARNING: no room for a buffer at %s for %.1f ps (setup %.1f ps)" \
        [get_full_name $pin] $slew $setup]
    }
    foreach driver $drivers {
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
puts "ECO: $slew_swaps drivers of block inputs swapped to SLVT, [llength $slew_buffers] buffers at block inputs"

# Make stronger the driver of every pin within 20 ps of the library's 320 ps slew limit at SS.
# The global route's estimate reads slew lower than the extracted wires: top-signoff-5 found
# 11 pins from 320 to 359 ps that the repair at global route had left. A driver of a pin under
# the limit goes to its SLVT twin. A driver of a pin over it, or one already in SLVT, goes one
# drive strength up in its family, in SLVT, or to its SLVT twin where the family has no
# stronger cell (the delay cells). A new drive strength moves the footprint, so the cell is
# legalised and its nets are routed again with those of the delay cells below.
set_max_transition 300 [current_design]
set slew_report $build/eco_slew.rpt
tee -quiet -file $slew_report {report_check_types -max_slew -violators}
set resized [dict create]
set input [open $slew_report]
set lines [split [read $input] "\n"]
close $input
foreach line $lines {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
    fail "unparsed line in $slew_report: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin $name, named in $slew_report"
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$cell getMaster] getName]
    if {[dict exists $resized [$cell getName]]} {
      continue
    }
    set twin NULL
    set move 0
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && $slew < 320.0} {
      set twin [[ord::get_db] findMaster ${stem}SL]
    } elseif {[regexp {^([A-Za-z0-9]+)x([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $master -> family drive]} {
      set best {}
      foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
          if {[regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_SL\$" [$other getName] -> other_drive]
              && $other_drive > $drive && ($best eq "" || $other_drive < [lindex $best 0])} {
            set best [list $other_drive $other]
          }
        }
      }
      if {[llength $best]} {
        set twin [lindex $best 1]
        set move 1
      }
    }
    if {$twin eq "NULL" && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      set twin [[ord::get_db] findMaster ${stem}SL]
    }
    if {$twin eq "NULL"} {
      puts "ECO: WARNING: no stronger cell than $master for [$cell getName], $slew ps at $name"
      continue
    }
    $cell swapMaster $twin
    lappend swaps [list [$cell getName] [$twin getName] $move]
    dict set resized [$cell getName] $move
    puts "ECO: [$cell getName] from $master to [$twin getName] for $slew ps at $name"
  }
}
puts "ECO: [dict size $resized] drivers made stronger for slew"

# Hold: note the misses at both corners in shift mode, which holds the functional ones too
set misses [dict create]
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set misses [get_full_name $pin] $corner [get_property $path slack]
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Choose a delay cell for each. HB1xp67 to HB4xp67 (RVT) give about 14, 22, 30 and 38 ps at
# FF and 30, 45, 61 and 78 ps at SS for a small load. The smallest cell that restores the
# hold margin at both corners goes in where setup at SS keeps its own margin; failing that,
# the largest that still clears the hold miss; failing that, none.
set cell_delays {1 14 30 2 22 45 3 30 61 4 38 78}
# A delay cell drives no hardened block's input itself: at a tile scan input an HB1xp67 within
# 4.3 um of the pin still gave 88.0 ps at SS against 60 (top-signoff-8), since the delay cells'
# output stage is slow by design. Such a pin gets a BUFx4f in SLVT between the delay cell and
# the pin. A pin that also gets a slew buffer leaves that buffer's delay out of its setup slack.
set holds {}
set buffered [dict create]
foreach line $slew_buffers {
  dict set buffered [lindex $line 0] 1
}
dict for {name slacks} $misses {
  set pin [sta::find_pin $name]
  set setup [get_property $pin slack_max]
  set load_master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set block_input [expr {[$load_master isBlock] && ![string match fakeram* [$load_master getName]]}]
  if {[dict exists $buffered $name] || $block_input} {
    set setup [expr {$setup - $slew_buffer_delay}]
  }
  set fast_slack [expr {[dict exists $slacks fast] ? [dict get $slacks fast] : $eco_hold_margin}]
  set slow_slack [expr {[dict exists $slacks slow] ? [dict get $slacks slow] : $eco_hold_margin}]
  set size 0
  foreach {candidate fast slow} $cell_delays {
    if {$slow <= $setup - $eco_setup_margin && $fast >= $eco_hold_margin - $fast_slack
        && $slow >= $eco_hold_margin - $slow_slack} {
      set size $candidate
      break
    }
  }
  if {!$size} {
    foreach {candidate fast slow} $cell_delays {
      if {$slow <= $setup - $eco_setup_margin && $fast >= -$fast_slack && $slow >= -$slow_slack} {
        set size $candidate
      }
    }
  }
  if {!$size} {
    puts [format "ECO: WARNING: no delay cell fits at %s (hold %.1f ps at FF, %.1f ps at SS, setup %.1f ps)" \
      $name $fast_slack $slow_slack $setup]
    continue
  }
  lappend holds [list $name $size]
  puts [format "ECO: HB%dxp67 at %s (hold %.1f ps at FF, %.1f ps at SS, setup %.1f ps)" $size $name \
    $fast_slack $slow_slack $setup]
  if {$block_input && ![dict exists $buffered $name]} {
    lappend slew_buffers [list $name BUFx4f_ASAP7_75t_SL]
    dict set buffered $name 1
    puts "ECO: BUFx4f at $name, between its delay cell and the pin"
  }
}

# Apply the edits to a fresh read of the routed database in a session of its own. The
# extraction above took the router's patch shapes out of the database in memory, which
# written out broke the deck's corner spacing and via enclosure rules thousands of times on
# the top (top-signoff-4). That session routes the edited nets again on the tile and every
# net on the top (flow/scripts/eco_apply.tcl).
set output [open $build/eco_swaps.txt w]
foreach swap $swaps {
  puts $output $swap
}
close $output
set output [open $build/eco_holds.txt w]
foreach hold $holds {
  puts $output $hold
}
close $output
set output [open $build/eco_buffers.txt w]
foreach line $slew_buffers {
  puts $output $line
}
close $output
report_slacks "After the swaps, on the same parasitics"
puts "ECO: [llength $swaps] swaps, [llength $holds] delay cells and [llength $slew_buffers] slew buffers for flow/scripts/eco_apply.tcl"
puts [exec cat $report]
exec openroad -no_splash -exit -threads [thread_count] flow/scripts/eco_apply.tcl >@ stdout 2>@ stderr
