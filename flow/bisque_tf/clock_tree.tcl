# Clock tree of the top

# Take the clock pins of the memories and the tiles off their nets, so that the tree builder
# does not balance them on a macro tree of their own. Each memory is tapped from the register
# tree 60 ps ahead of the flops' mean arrival, and the tiles get a balanced tree of their own,
# ahead of that mean by the mean insertion delay of the tile's view. On one macro tree with
# the tiles' insertion the top's flops spread over 145 ps at SS.
set detached {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match fakeram* $name]} {
    set lead 60.0
  } else {
    set input [open build/$name/views/${name}_slow.lib]
    set text [read $input]
    close $input
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
    set lead [expr {($early + $late) / 2}]
  }
  set pin [$inst findITerm clk]
  if {[string match fakeram* $name]} {
    lappend detached $inst [$pin getNet] $lead
  } else {
    lappend tiles $inst
    set tile_lead $lead
    set tile_root [$pin getNet]
  }
  $pin disconnect
}
puts "Disconnected the clock pins of [expr {[llength $detached] / 3}] memories and [llength $tiles] tiles"

# Build the tree from strong SLVT buffers. The 5% derates of both corners apply to the whole
# insertion delay, which SLVT cuts from about 280 to 250 ps at SS. Smaller buffers at the root
# and the leaves left the ungated flops 170 ps after the gated ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/bisque_tf/scan_reorder.tcl
estimate_parasitics -placement

# List the buffers below a clock net, each with its output net, place and arrival at SS
proc clock_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx*_ASAP7_75t_* [[$buffer getMaster] getName]]} {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      lassign [[$buffer findITerm Y] getAvgXY] found x y
      lappend taps [list $buffer $output $x $y [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
    }
  }
  return $taps
}

# Hang each memory on its own clock's tree through a chain of buffers of its own, so that the
# wire to the pin loads no branch of the tree. The chain starts at a tree buffer whose
# output leads the flops' mean arrival at SS by the lead wanted, less the chain's delay, taken
# as 31 ps for each 60 um stage (a BUFx24 and its M5 wire). Only tree buffers below the pin's
# own net qualify, because one below a clock gate would gate the macro too.
if {[llength $detached]} {
  set mean [mean_clock_arrival clk slow]
  puts [format "Flop mean arrival %.1f ps" $mean]
  set feed [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set index 0
  foreach {inst root lead} $detached {
    set wanted [expr {$mean - $lead}]
    lassign [[$inst findITerm clk] getAvgXY] found x y

    # Pick the tap whose arrival and chain come closest to the arrival wanted
    set best {}
    foreach tap [clock_taps $root] {
      lassign $tap buffer output tap_x tap_y arrival
      set stages [expr {max(1, int(ceil((abs($tap_x - $x) + abs($tap_y - $y)) / 60000.0)))}]
      set miss [expr {abs($arrival + 31.0 * $stages - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $output $tap_x $tap_y $stages]
      }
    }

    # Lay the chain on the straight line from the tap to the pin
    lassign $best miss net tap_x tap_y stages
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set driver [odb::dbInst_create $block $feed macro_clock_feed_$index]
      [$driver findITerm A] connect $net
      set net [odb::dbNet_create $block macro_clock_$index]
      $net setSigType CLOCK
      [$driver findITerm Y] connect $net
      set fraction [expr {($stage - 1.0) / $stages}]
      $driver setLocation [expr {int($tap_x + $fraction * ($x - $tap_x))}] \
        [expr {int($tap_y + $fraction * ($y - $tap_y))}]
      $driver setPlacementStatus PLACED
      incr index
    }
    [$inst findITerm clk] connect $net
    lappend feeds [list $inst $wanted $stages]
  }

  # Report where each pin's clock arrives
  estimate_parasitics -placement
  foreach entry $feeds {
    lassign $entry inst wanted stages
    puts [format "  %-40s %d buffers, clock pin at %5.1f ps, %5.1f ps wanted" [$inst getName] $stages \
      [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $wanted]
  }
}

# Clock the tiles through a balanced binary tree along the row of their clock pins, so that
# neighbouring tiles see the same clock for the exchange. Fed like the memories, the tile pins
# spread over 81 ps and two neighbours differed by 60 ps. Its branch points sit in the band between the tiles
# and the memories, and the root is fed from the register tree at the arrival that puts the
# tiles' flops at the top flops' mean.
if {[llength $tiles]} {
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set pins {}
  foreach inst $tiles {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend pins [list $x $y [$inst findITerm clk]]
  }
  set pins [lsort -integer -index 0 $pins]
  set band_y [expr {[lindex $pins 0 1] - 6000}]

  # Build one level at a time, from the pins up to the root
  set level $pins
  set depth 0
  while {[llength $level] > 1} {
    set next {}
    foreach {left right} $level {
      set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
      set x [expr {$x - $x % 54}]
      set name tile_clock_${depth}_[llength $next]
      set driver [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$driver findITerm Y] connect $net
      [lindex $left 2] connect $net
      [lindex $right 2] connect $net
      $driver setLocation $x $band_y
      $driver setPlacementStatus PLACED
      lappend next [list $x $band_y [$driver findITerm A]]
    }
    set level $next
    incr depth
  }
  set tree_input [lindex $level 0 2]
  lassign [lindex $level 0] root_x root_y

  # Feed the root from the tree buffer whose arrival and chain come closest to the wanted
  # arrival at the root, which is the tiles' wanted arrival less the balanced tree's delay
  set mean [mean_clock_arrival clk slow]
  set wanted [expr {$mean - $tile_lead}]
  set feed_net [odb::dbNet_create $block tile_clock_feed]
  $feed_net setSigType CLOCK
  $tree_input connect $feed_net
  set tree_delay 0.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set best {}
    foreach tap [clock_taps $tile_root] {
      lassign $tap buffer output tap_x tap_y arrival
      if {[string match tile_clock* [$buffer getName]] || [string match macro_clock* [$buffer getName]]} {
        continue
      }
      set stages [expr {int(ceil((abs($tap_x - $root_x) + abs($tap_y - $root_y)) / 60000.0))}]
      set miss [expr {abs($arrival + 31.0 * $stages + $tree_delay - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $buffer $output $tap_x $tap_y $stages]
      }
    }

    # Lay the feed on the straight line from the tap to the root
    foreach inst [$block getInsts] {
      if {[string match tile_clock_feed_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match tile_clock_feed_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    lassign $best miss tap net tap_x tap_y stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      set driver [odb::dbInst_create $block $buffer_master tile_clock_feed_$stage]
      [$driver findITerm A] connect $net
      set net [odb::dbNet_create $block tile_clock_feed_${stage}_out]
      $net setSigType CLOCK
      [$driver findITerm Y] connect $net
      set fraction [expr {double($stage) / $stages}]
      $driver setLocation [expr {int($tap_x + $fraction * ($root_x - $tap_x))}] \
        [expr {int($tap_y + $fraction * ($root_y - $tap_y))}]
      $driver setPlacementStatus PLACED
    }
    $tree_input disconnect
    foreach iterm [$feed_net getITerms] { $iterm disconnect }
    $tree_input connect $net

    # Measure the balanced tree's own delay for the second pass
    estimate_parasitics -placement
    set root_arrival [get_property [get_pins [[$tree_input getInst] getName]/A] arrival_max_rise]
    set arrivals [lmap inst $tiles {get_property [get_pins [$inst getName]/clk] arrival_max_rise}]
    set tree_delay [expr {[tcl::mathfunc::max {*}$arrivals] - $root_arrival}]
    puts [format "Tile clock pass %d: tap %s, %d feed buffers, root %.1f ps, pins %.1f to %.1f ps, %.1f ps wanted" \
      $pass [$tap getName] $stages $root_arrival [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $wanted]
  }
  odb::dbNet_destroy $feed_net
}

# Hold repair
set hold_repair {-hold_margin 6}
