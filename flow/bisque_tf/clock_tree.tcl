# Clock tree of the top

# Take the clock pins of the memories and the tiles off their nets, so that the tree builder
# does not balance them on a macro tree of their own. Each is tapped from the register tree
# below, ahead of the flops' mean arrival by its own lead: 60 ps for a memory, and for a tile
# the mean insertion delay of its view. On one macro tree with the tiles' insertion the top's
# flops spread over 145 ps at SS.
set detached {}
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
  lappend detached $inst [$pin getNet] $lead
  $pin disconnect
}
puts "Disconnected the clock pins of [expr {[llength $detached] / 3}] memories and tiles"

# Build the tree from strong SLVT buffers. The 5% derates of both corners apply to the whole
# insertion delay, which SLVT cuts from about 280 to 250 ps at SS. Smaller buffers at the root
# and the leaves left the ungated flops 170 ps after the gated ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory and tile on its own clock's tree through a chain of buffers of its own, so
# that the wire to the pin loads no branch of the tree. The chain starts at a tree buffer whose
# output leads the flops' mean arrival at SS by the lead wanted, less the chain's delay, taken
# as 31 ps for each 60 um stage (a BUFx24 and its M5 wire). The end tiles lie 220 um from the
# tree's early buffers, and one unbuffered wire made them 120 ps late. Only tree buffers below
# the pin's own net qualify, because one below a clock gate would gate the macro too.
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
        lassign [[$buffer findITerm Y] getAvgXY] found tap_x tap_y
        set stages [expr {max(1, int(ceil((abs($tap_x - $x) + abs($tap_y - $y)) / 60000.0)))}]
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        set miss [expr {abs($arrival + 31.0 * $stages - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $output $tap_x $tap_y $stages]
        }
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

# Hold repair
set hold_repair {-hold_margin 6}
