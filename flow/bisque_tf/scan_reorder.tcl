# Scan chain order by clock gate

# Reorder each chain once the tree is built, so that it visits the registers of one clock
# gate together. A shift path between two gates shares no clock buffer below the trunk, so
# the derates count over most of the insertion delay, and after the tree of top-cts-10 six
# in ten such steps needed hold cells, against none of the 6,313 steps within a gate and 42
# of the 4,232 between ungated registers. That tree's chains, grouped by clock leaf in runs of 48 registers, stepped between gates 5,420
# times, and 3,309 of its 7,404 hold cells stood on scan inputs.
#
# Each chain is a strip along the feeder band that runs east from its first register and
# back west to its last. Its middle registers keep the half of the stitched order that they
# lie in, except that each gated group goes whole to the half that holds most of it. In each
# half the groups are visited in the half's direction along x, the ungated registers in
# groups of 15 um of x, and within a group the nearest register comes next. On the same
# placement (trial cts-try-4) the chains stepped between gates 1,227 times over 59 mm,
# against 5,420 times over 112 mm, and the tree stage took 5,389 hold cells, 1,244 of them on
# scan inputs. Grouped whole along each chain, they stepped 1,078 times but jumped up to
# 480 um, which took 880 buffers for slew (cts-try-3). Each chain keeps its registers, its
# first and its last, and the new order is written to scan_chains_cts.txt.

# The clock gate above a register: the first cell up its clock net that is not a buffer or
# an inverter, or "root" when the walk ends at the port
proc clock_gate {inst} {
  global gate_of
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {1} {
    if {[info exists gate_of($net)]} {
      set gate $gate_of($net)
      break
    }
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set gate root
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  foreach net $path {
    set gate_of($net) $gate
  }
  return $gate
}

proc nearest {x y items} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set input [open $build/scan_chains.txt]
set chains {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length} $line -> chain clock]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $input

set bin [expr {15 * [$block getDbUnitsPerMicron]}]
set moved 0
set removed 0
set steps 0
set length 0
set report [open $build/scan_chains_cts.txt w]
dict for {chain names} $chains {
  set members [lmap name $names {$block findInst $name}]
  if {[lsearch $members NULL] >= 0 || [llength $members] < 4} {
    fail "chain $chain of $build/scan_chains.txt names a register that is gone"
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  set middle [lrange $members 1 end-1]
  set count [llength $middle]

  # The half of each middle register, and the half that holds most of each gate's registers
  set halves [dict create]
  set votes [dict create]
  set index 0
  foreach inst $middle {
    set half [expr {$index < $count / 2 ? 0 : 1}]
    dict set halves $inst $half
    dict incr votes "[clock_gate $inst] $half"
    incr index
  }

  # Group the registers by half, gate and, for the ungated ones, 15 um of x
  set groups [dict create]
  foreach inst $middle {
    set gate [clock_gate $inst]
    lassign [$inst getLocation] x y
    if {$gate eq "root"} {
      set key [list [dict get $halves $inst] root [expr {$x / $bin}]]
    } else {
      set early [expr {[dict exists $votes "$gate 0"] ? [dict get $votes "$gate 0"] : 0}]
      set late [expr {[dict exists $votes "$gate 1"] ? [dict get $votes "$gate 1"] : 0}]
      set key [list [expr {$early >= $late ? 0 : 1}] $gate]
    }
    dict lappend groups $key [list $x $y $inst]
  }

  # Visit each half's groups in its direction along x, by their mean x, and within a group
  # the nearest register next
  lassign [$first getLocation] x y
  set order [list $first]
  foreach half {0 1} {
    set span [lrange $middle [expr {$half ? $count / 2 : 0}] [expr {$half ? $count - 1 : $count / 2 - 1}]]
    set from_x [lindex [[lindex $span 0] getLocation] 0]
    set to_x [lindex [[lindex $span end] getLocation] 0]
    set direction [expr {$to_x >= $from_x ? 1 : -1}]
    set pending {}
    dict for {key items} $groups {
      if {[lindex $key 0] != $half} {
        continue
      }
      set sum 0.0
      foreach item $items {
        set sum [expr {$sum + [lindex $item 0]}]
      }
      lappend pending [list [expr {$direction * $sum / [llength $items]}] $items]
    }
    foreach entry [lsort -real -index 0 $pending] {
      set items [lindex $entry 1]
      while {[llength $items]} {
        set pick [nearest $x $y $items]
        lassign [lindex $items $pick] x y inst
        lappend order $inst
        set items [lreplace $items $pick $pick]
      }
    }
  }
  lappend order $last
  if {[llength $order] != [llength $members]} {
    fail "chain $chain lost registers in its new order"
  }

  # Join each register's scan input to the previous register's output, and count the steps
  # between gates and the length of the chain
  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  set previous [[$first findITerm QN] getNet]
  set previous_gate [clock_gate $first]
  lassign [$first getLocation] x y
  foreach inst [lrange $order 1 end] {
    if {[clock_gate $inst] ne $previous_gate} {
      incr steps
    }
    set previous_gate [clock_gate $inst]
    lassign [$inst getLocation] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $previous} {
      $pin disconnect
      $pin connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
}

close $report

# Remove buffers that drive nothing now, from the leaves up
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
puts [format "Reordered %d chains by clock gate: %d scan inputs moved, %d steps between gates, %.0f um from register to register, %d idle buffers removed" [dict size $chains] $moved $steps [expr {double($length) / [$block getDbUnitsPerMicron]}] $removed]
