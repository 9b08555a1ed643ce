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
read_db $build/[expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}].odb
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

# A driver with no stronger cell keeps a quarter of its loads. The loads are halved twice
# across the longer side of their bounding box, and each quarter gets a BUFx6f in SLVT at
# its centre: u_feeder_6's 57 write-select loads on one BUFx24 reached 331 ps through the
# wire alone (top-eco-19).
proc halve_by_location {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc split_loads {net} {
  set items {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend items [concat [list [get_full_name $load]] [pin_xy $load]]
  }
  set groups {}
  foreach half [halve_by_location $items] {
    foreach quarter [halve_by_location $half] {
      set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $quarter {lindex $item 1}]] / [llength $quarter]}]
      set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $quarter {lindex $item 2}]] / [llength $quarter]}]
      lappend groups [concat [list [format %.3f $x] [format %.3f $y]] [lmap item $quarter {lindex $item 0}]]
    }
  }
  return $groups
}
set split_nets [dict create]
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
      set net [get_nets -of_objects $pin]
      if {![dict exists $split_nets [get_full_name $net]]} {
        dict set split_nets [get_full_name $net] [split_loads $net]
        puts "ECO: loads of [get_full_name $net] split into four groups, $slew ps at $name behind $master"
      }
      continue
    }
    $cell swapMaster $twin
    lappend swaps [list [$cell getName] [$twin getName] $move]
    dict set resized [$cell getName] $move
    puts "ECO: [$cell getName] from $master to [$twin getName] for $slew ps at $name"
  }
}
puts "ECO: [dict size $resized] drivers made stronger for slew"

# Hold cells that the routed top does not need. The tree and global-route stages repair hold
# on estimated wires, with margins of 6 and 15 ps, and the tower inputs' budgets set their
# reference register's early clock against the capturing register's late one, so on the routed
# top most of their cells hold far more than the ECO's margin asks: tower_data[984] had six
# cells and 62.4 ps of hold at FF (runs/layout_causes.rst). Each chain of such cells in series
# gets a budget of the least hold slack through it, at either corner in shift mode, less the
# margin, and its slowest cells at FF are taken out within that budget. Their delays are then
# annotated to zero at both corners, and every such cell on a path that holds under the margin
# at either corner is put back, until none is. The delay cells below are chosen on that timing,
# and flow/scripts/eco_apply.tcl takes the cells out. A cell stays where its output drives a
# port, or where another load of its input net has under 20 ps of setup at SS, because taking
# it out puts its wire on that net. The tile's ECO is not in the chain to its final database,
# so only the top takes cells out.
set removals {}
proc leaf_name {name} {
  return [lindex [split $name /] end]
}
proc zero_delays {cells} {
  global build design
  set path $build/eco_removals.sdf
  set output [open $path w]
  puts $output "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"$design\") (DIVIDER /) (TIMESCALE 1ps)"
  foreach inst $cells {
    puts $output "(CELL (CELLTYPE \"[[$inst getMaster] getName]\") (INSTANCE [string map {[ \\[ ] \\] . \\.} [$inst getName]]) (DELAY (ABSOLUTE (IOPATH A Y (0:0:0) (0:0:0)))))"
  }
  puts $output ")"
  close $output
  sta::remove_delay_slew_annotations
  if {[llength $cells]} {
    foreach corner {slow fast} {
      read_sdf -scene $corner $path
    }
  }
}
if {$design eq "bisque_tf"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_cells [dict create]
  set kept 0
  set swapped_cells [dict create]
  foreach swap $swaps {
    dict set swapped_cells [lindex $swap 0] 1
  }
  foreach inst [$block getInsts] {
    if {![string match hold* [leaf_name [$inst getName]]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      fail "hold cell [$inst getName] has no A or Y net"
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set y [get_pins $name/Y]
    set a [get_pins $name/A]
    set slack [get_property $y slack_min]
    set delay [expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
      [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
    if {![string is double -strict $slack] || ![string is double -strict $delay] || $slack > 1e6} {
      fail "hold cell [$inst getName] is not timed"
    }
    # Cells that stay: one swapped above, an output to a port, or a neighbour on the input net
    # short of setup
    set stays [expr {[dict exists $swapped_cells [$inst getName]] || [llength [[$output getNet] getBTerms]] > 0}]
    foreach bterm [[$input getNet] getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        set stays 1
      }
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $a] -filter "direction == input"] {
      if {$stays || $load eq $a} {
        continue
      }
      set setup [get_property $load slack_max]
      if {[string is double -strict $setup] && $setup < 20.0} {
        set stays 1
      }
    }
    if {$stays} {
      incr kept
    }
    dict set hold_cells [$inst getName] [list $inst $slack $delay [$input getNet] [$output getNet] $stays]
  }
  # Chains: back from each cell while its input net is the single load of another hold cell,
  # then forward while its output net has a single load that is a hold cell
  set seen [dict create]
  set chains 0
  foreach name [dict keys $hold_cells] {
    if {[dict exists $seen $name]} {
      continue
    }
    set head $name
    while {1} {
      set net [lindex [dict get $hold_cells $head] 3]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set previous [[$driver getInst] getName]
      if {![dict exists $hold_cells $previous] || [dict exists $seen $previous] || $previous eq $name} {
        break
      }
      set head $previous
    }
    set chain {}
    set current $head
    while {1} {
      lappend chain $current
      dict set seen $current 1
      set net [lindex [dict get $hold_cells $current] 4]
      set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
      if {[llength $loads] != 1 || ![[lindex $loads 0] isInputSignal]} {
        break
      }
      set next [[[lindex $loads 0] getInst] getName]
      if {![dict exists $hold_cells $next] || [dict exists $seen $next]} {
        break
      }
      set current $next
    }
    incr chains
    set budget [expr {[tcl::mathfunc::min {*}[lmap cell $chain {lindex [dict get $hold_cells $cell] 1}]]
      - $eco_hold_margin}]
    set delays [lmap cell $chain {list $cell [lindex [dict get $hold_cells $cell] 2]}]
    foreach item [lsort -real -decreasing -index 1 $delays] {
      set cell [lindex $item 0]
      lassign [dict get $hold_cells $cell] inst slack delay input output stays
      if {!$stays && $delay <= $budget} {
        set budget [expr {$budget - $delay}]
        dict set removals $cell $inst
      }
    }
  }
  puts "ECO: [dict size $hold_cells] hold cells in $chains chains, $kept kept for a swap, a port or a setup neighbour,\
    [dict size $removals] within their chains' budgets"
  for {set pass 1} {$pass <= 8} {incr pass} {
    zero_delays [dict values $removals]
    set back 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set name [string map {\\ ""} $name]
        if {[dict exists $removals $name]} {
          dict unset removals $name
          incr back
        }
      }
    }
    puts [format "ECO: removal pass %d put back %d hold cells; %d to take out, hold %.1f ps" $pass $back \
      [dict size $removals] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$back} {
      break
    }
  }
  if {$back} {
    zero_delays {}
    set removals {}
    puts "ECO: WARNING: the removal passes did not settle, so no hold cell is taken out"
  }
  set area 0.0
  foreach inst [dict values $removals] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts [format "ECO: %d hold cells of %.2f um2 to take out" [dict size $removals] $area]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_slacks "With the hold cells to take out at zero delay"
}

# Hold: collect up to four distinct paths an endpoint that miss at either corner, in shift
# mode, which holds the functional paths too. Each keeps its input pins from the endpoint back.
set hold_paths {}
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD) ne "0"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
        -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      if {[get_property [get_property $path endpoint] is_port]} {
        continue
      }
      set pins {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
          lappend pins [get_full_name $pin]
        }
      }
      lappend hold_paths [list [get_property $path slack] $corner [lreverse $pins]]
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
puts "ECO: [llength $hold_paths] hold paths within $eco_hold_margin ps"

# Read the delay tables of HB1xp67 to HB4xp67 (RVT) at SS and FF
proc read_delay_tables {code} {
  global platform
  set input [open $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz rb]
  set text [zlib gunzip [read $input]]
  close $input
  set tables [dict create]
  foreach size {1 2 3 4} {
    set start [string first "cell (HB${size}xp67_ASAP7_75t_R)" $text]
    if {$start < 0} {
      fail "no HB${size}xp67_ASAP7_75t_R in the $code Liberty"
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach kind {cell_rise cell_fall} {
      set pattern [string map [list KIND $kind] \
        {KIND \([^)]*\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]*)\);}]
      if {![regexp $pattern $body -> slews loads values]} {
        fail "unparsed $kind of HB${size}xp67_ASAP7_75t_R in the $code Liberty"
      }
      set rows [lmap {all row} [regexp -all -inline {"([^"]+)"} $values] {split [string map {" " ""} $row] ,}]
      dict set tables $size $kind [list [split [string map {" " ""} $slews] ,] \
        [split [string map {" " ""} $loads] ,] $rows]
    }
  }
  return $tables
}
set delay_tables [dict create slow [read_delay_tables SS] fast [read_delay_tables FF]]

# Interpolate a table linearly in both indices, clamped to its range
proc interpolate {axis value} {
  set last [expr {[llength $axis] - 1}]
  set value [expr {min(max($value, [lindex $axis 0]), [lindex $axis $last])}]
  for {set index 0} {$index < $last - 1 && $value > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / ($high - $low)}]]
}
proc table_delay {table slew load} {
  lassign $table slews loads rows
  lassign [interpolate $slews $slew] row row_weight
  lassign [interpolate $loads $load] column column_weight
  set values {}
  foreach index [list $row [expr {$row + 1}]] {
    set line [lindex $rows $index]
    lappend values [expr {[lindex $line $column] * (1 - $column_weight)
      + [lindex $line [expr {$column + 1}]] * $column_weight}]
  }
  return [expr {[lindex $values 0] * (1 - $row_weight) + [lindex $values 1] * $row_weight}]
}

# Bound a delay cell's delay at the pin that it would drive. Setup takes the slow corner at
# the pin's own slew and 1.5 fF of wire, hold the corner of the miss at 10 ps and 0.3 fF, so
# that setup never sees less delay and hold never more. HB2xp67 took 118 ps at SS before a
# memory's 5 fF write-data pin (top-signoff-10), against 61 ps at 0.7 fF.
proc cell_delay {check corner size pin} {
  global delay_tables
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_lib_pins [get_full_name $cell]/[get_property $pin lib_pin_name]]
  set capacitance [get_property [lindex $port 0] capacitance]
  if {$check eq "setup"} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set load [expr {$capacitance + 1.5}]
  } else {
    set slew 10.0
    set load [expr {$capacitance + 0.3}]
  }
  set tables [dict get $delay_tables $corner $size]
  return [expr {max([table_delay [dict get $tables cell_rise] $slew $load],
    [table_delay [dict get $tables cell_fall] $slew $load])}]
}

# A delay cell may drive any standard cell's input on the path whose net no port drives and
# no clock uses, other than a hold cell taken out above, and the endpoint itself. It never
# drives a hardened block's input, because an HB1xp67 within 4.3 um of a tile scan input gave
# 88.0 ps of slew at SS against 60 (top-signoff-8): such an endpoint gets a BUFx4f in SLVT
# between the delay cell and the pin.
# The room for a cell's delay is the pin's worst setup slack at SS, less the margin and any
# such buffer.
set buffered [dict create]
foreach line $slew_buffers {
  dict set buffered [lindex $line 0] 1
}
set rooms [dict create]
proc setup_room {name endpoint} {
  global rooms buffered eco_setup_margin slew_buffer_delay removals
  if {[dict exists $rooms $name]} {
    return [dict get $rooms $name]
  }
  set pin [sta::find_pin $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set net [get_nets -of_objects $pin]
  set room ""
  if {$name eq $endpoint || (![$master isBlock] && ![$inst isDoNotTouch] && ![dict exists $removals [$inst getName]]
      && ![llength [get_ports -quiet -of_objects $net]] && ![get_property $pin is_clock]
      && [string match *_ASAP7_75t_* [$master getName]])} {
    set room [expr {[get_property $pin slack_max] - $eco_setup_margin}]
    if {[dict exists $buffered $name] || ([$master isBlock] && ![string match fakeram* [$master getName]])} {
      set room [expr {$room - $slew_buffer_delay}]
    }
  }
  dict set rooms $name $room
  return $room
}

# Choose the delay cells, worst path first. A path is credited with the cells already chosen
# on its pins. The rest of its miss goes to the pin nearest the endpoint whose room takes the
# smallest cell that clears it, first with 50 ps to spare, so that a write-data pin of a memory
# behind a long select tree passes its cell back to a branch of its own. Failing that, the
# largest cell that still fits where the room is greatest.
set chosen [dict create]
set short 0
foreach item [lsort -real -index 0 $hold_paths] {
  lassign $item slack corner names
  set endpoint [lindex $names 0]
  set credit 0.0
  foreach name $names {
    if {[dict exists $chosen $name]} {
      set credit [expr {$credit + [cell_delay hold $corner [dict get $chosen $name] [sta::find_pin $name]]}]
    }
  }
  set need [expr {$eco_hold_margin - $slack - $credit}]
  if {$need <= 0} {
    continue
  }
  set options {}
  foreach name $names {
    set room [setup_room $name $endpoint]
    if {$room eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    set old [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : 0}]
    set old_delay [expr {$old ? [cell_delay hold $corner $old $pin] : 0.0}]
    foreach size [lrange {1 2 3 4} $old end] {
      lappend options [list $name $size [expr {[cell_delay hold $corner $size $pin] - $old_delay}] \
        [expr {$room - [cell_delay setup slow $size $pin]}]]
    }
  }
  set choice {}
  foreach spare {50 0} {
    foreach option $options {
      lassign $option name size gain left
      if {$gain >= $need && $left >= $spare} {
        set choice [list $name $size]
        break
      }
    }
    if {[llength $choice]} {
      break
    }
  }
  if {![llength $choice]} {
    set best_gain 0.0
    foreach option $options {
      lassign $option name size gain left
      if {$gain > $best_gain && $left >= 0} {
        set choice [list $name $size]
        set best_gain $gain
      }
    }
    incr short
    puts [format "ECO: WARNING: no delay cell clears %.1f ps of hold at %s (%s)%s" $need $endpoint $corner \
      [expr {[llength $choice] ? ", HB[lindex $choice 1]xp67 at [lindex $choice 0] takes part" : ""}]]
  }
  if {[llength $choice]} {
    dict set chosen {*}$choice
  }
}

# Write one line a delay cell, with the block input buffers
set holds {}
dict for {name size} $chosen {
  lappend holds [list $name $size]
  set pin [sta::find_pin $name]
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  puts [format "ECO: HB%dxp67 at %s (setup %.1f ps, %.1f ps at SS)" $size $name \
    [get_property $pin slack_max] [cell_delay setup slow $size $pin]]
  if {[$master isBlock] && ![string match fakeram* [$master getName]] && ![dict exists $buffered $name]} {
    lappend slew_buffers [list $name BUFx4f_ASAP7_75t_SL]
    dict set buffered $name 1
    puts "ECO: BUFx4f at $name, between its delay cell and the pin"
  }
}
puts "ECO: [llength $holds] delay cells, $short paths not cleared in full"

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
set output [open $build/eco_splits.txt w]
dict for {net groups} $split_nets {
  foreach group $groups {
    puts $output $group
  }
}
close $output
set output [open $build/eco_removals.txt w]
foreach name [dict keys $removals] {
  puts $output $name
}
close $output
report_slacks "After the swaps, on the same parasitics"
puts "ECO: [llength $swaps] swaps, [llength $holds] delay cells, [llength $slew_buffers] slew buffers,\
  [dict size $split_nets] split nets and [dict size $removals] hold cells to take out for flow/scripts/eco_apply.tcl"
puts [exec cat $report]
exec openroad -no_splash -exit -threads [thread_count] flow/scripts/eco_apply.tcl >@ stdout 2>@ stderr
