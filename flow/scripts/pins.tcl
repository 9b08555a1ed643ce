# Pin placement

source flow/scripts/common.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Find the ports that match a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    fail "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Collect the M5 straps that start near the south edge, which pins on M5 must clear
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < 2000} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}

# List the free tracks of an edge between two coordinates
set used {}
proc free_tracks {edge layer low high} {
  global straps used
  set pitch 0.048
  set tracks {}
  for {set k [expr {int(ceil(($low - 0.012) / $pitch))}]} {0.012 + $k * $pitch <= $high} {incr k} {
    set position [expr {0.012 + $k * $pitch}]
    set free [expr {[lsearch -exact $used "$edge $position"] < 0}]
    if {$layer eq "M5"} {
      foreach strap $straps {
        lassign $strap left right
        if {$position > $left - 0.072 && $position < $right + 0.072} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Place pins on one edge, spread evenly over the free tracks between two coordinates
proc spread {edge pins low high} {
  global width used
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set tracks [free_tracks $edge $layer $low $high]
  set count [llength $pins]
  if {$count > [llength $tracks] / 2} {
    fail "$count pins do not fit between $low and $high on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    incr index
    switch $edge {
      south {place_pin -pin_name $pin -layer M5 -location "$position 0.1" -pin_size {0.024 0.2}}
      west {place_pin -pin_name $pin -layer M4 -location "0.1 $position" -pin_size {0.2 0.024}}
      east {place_pin -pin_name $pin -layer M4 -location "[expr {$width - 0.1}] $position" -pin_size {0.2 0.024}}
    }
    lappend used "$edge $position"
  }
  puts [format "  %-5s %4d pins from %7.2f to %7.2f um" $edge $count $low $high]
}

if {$design eq "tau_tile"} {
  # Row bus in column order in the middle of the south edge, control to its west and
  # candidates to its east, with the clock at the centre
  set south [concat [ports cfg_iso_k0*] [ports cfg_iso_k1*] rst_n test_mode scan_en]
  lappend south {*}[ports row_valid] {*}[ports row_first] {*}[ports row_data*] {*}[ports cand_done]
  foreach valid [ports cand_valid*] candidate {0 1 2 3} {
    lappend south $valid {*}[lrange [ports cand_data*] [expr {26 * $candidate}] [expr {26 * $candidate + 25}]]
  }
  set south [linsert $south [expr {[llength $south] / 2}] clk]

  # Put the ends of scan chain k under the eighth of the tile that the chain covers
  foreach in [lreverse [ports scan_in*]] out [lreverse [ports scan_out*]] chain {7 6 5 4 3 2 1 0} {
    set south [linsert $south [expr {int(($chain + 0.5) * [llength $south] / 8)}] $in $out]
  }
  spread south $south 0.5 [expr {$width - 0.5}]

  # Give each exchange bit j four neighbouring slots, the same on both edges:
  #   west edge: west_*_out, wrap_east_in, west_*_in, wrap_west_out
  #   east edge: east_*_in, wrap_east_out, east_*_out, wrap_west_in
  # so that neighbours face each other across a channel and the hooks at the end tiles
  # join adjacent pins.
  set west {}
  set east {}
  foreach kind {tower claim} {
    foreach west_out [ports west_${kind}_out*] west_in [ports west_${kind}_in*] \
        east_out [ports east_${kind}_out*] east_in [ports east_${kind}_in*] {
      lappend west $west_out {} $west_in {}
      lappend east $east_in {} $east_out {}
    }
  }
  set slot 1
  foreach wrap_east_in [ports wrap_east_in*] wrap_west_out [ports wrap_west_out*] \
      wrap_east_out [ports wrap_east_out*] wrap_west_in [ports wrap_west_in*] {
    lset west $slot $wrap_east_in
    lset west [expr {$slot + 2}] $wrap_west_out
    lset east $slot $wrap_east_out
    lset east [expr {$slot + 2}] $wrap_west_in
    incr slot 4
  }
  spread west $west 0.5 [expr {$height - 0.5}]
  spread east $east 0.5 [expr {$height - 0.5}]
} else {
  # Clock at the middle of the south edge, reset beside it. The reset's window spans more than
  # half an M5 strap pitch, so that a strap pair can't cover it.
  spread south clk [expr {$width / 2 - 0.2}] [expr {$width / 2 + 0.2}]
  spread south rst_n [expr {$width / 2 - 2.8}] [expr {$width / 2 - 1.4}]

  # Streams 2t and 2t+1 under the feeder logic of tile t, between the alignment buffers
  set low 1.08
  foreach t {0 1 2 3 4 5 6 7} buffer [instances_of fakeram_256x128 8] {
    set pins {}
    foreach stream [list [expr {2 * $t}] [expr {2 * $t + 1}]] {
      lappend pins tower_valid\[$stream\] tower_first\[$stream\]
      for {set bit 0} {$bit < 64} {incr bit} {
        lappend pins tower_data\[[expr {64 * $stream + $bit}]\]
      }
    }
    set high [expr {[ord::dbu_to_microns [[$buffer getBBox] xMin]] - 2.16}]
    spread south $pins $low $high
    set low [expr {[ord::dbu_to_microns [[$buffer getBBox] xMax]] + 2.16}]
  }

  # Candidate frame in the strip above the tables at the east end
  spread east [concat [ports cand_first] [ports cand_valid] [ports cand_data*]] \
    [expr {$feeder_height - 14.0}] [expr {$feeder_height - 1.08}]

  # APB, test control and the tiles' scan chains on the west edge of the feeder band, with
  # the ends of the top's own chains k = 0 to 19 at the height of the band that each covers
  set west [concat apb_pclk apb_presetn [ports apb_paddr*] apb_psel apb_penable apb_pwrite \
    [ports apb_pwdata*] [ports apb_prdata*] apb_pready apb_pslverr test_mode scan_en]
  for {set chain 20} {$chain < 84} {incr chain} {
    lappend west scan_in\[$chain\] scan_out\[$chain\]
  }
  for {set chain 19} {$chain >= 0} {incr chain -1} {
    set west [linsert $west [expr {int(($chain + 0.5) * [llength $west] / 20)}] \
      scan_in\[$chain\] scan_out\[$chain\]]
  }
  spread west $west 1.08 [expr {$feeder_height - 1.08}]
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no pin"
  }
}

write_db $build/pins.odb
