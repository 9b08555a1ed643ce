# Hold cells of the top by the endpoint they serve

# Reads the top's database of HOLD_STAGE (cts or global_route), follows each of the
# resizer's hold cells through logic to the first register, memory or tile pin it reaches,
# and counts it under a class of that pin. For each scan input with hold cells, the launching
# register is found back through them, and the step is called one within a gate or between
# gates by the clock gate above each register (the first cell up its clock net that is not
# a buffer or an inverter). It also counts every step of the chains in scan_chains_cts.txt by
# the gates of its two registers, and their length. Writes build/bisque_tf/hold_cells_STAGE.txt,
# and the count at each pin to hold_cells_STAGE_pins.txt.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set stage $::env(HOLD_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# The hold cells' names, as the metrics check counts them: hold* after the last hierarchy
# separator
proc is_hold {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
# A cell that the walk passes through: one without a clock pin, inside the level
proc is_logic {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] eq "NULL"}]
}

proc clock_gate {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# The class of the pin that a chain ends at
proc pin_class {inst pin} {
  set name [$inst getName]
  if {$pin eq "SI"} {
    if {[string match *g_entry* $name]} {
      return "scan input, feeder entry register"
    }
    return [expr {[string match u_feeder* $name] ? "scan input, other feeder register" \
      : "scan input, other register"}]
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [expr {[string match u_tile* $name] ? "tile input" : "memory input"}]
  }
  if {[string match u_feeder*word* $name] || [string match u_feeder*low_half* $name]} {
    return "data input, feeder register of a tower input"
  }
  if {[string match u_feeder* $name]} {
    return "data input, other feeder register"
  }
  if {[string match u_collect* $name]} {
    return "data input, collector register"
  }
  return "data input, other register"
}

set cells [dict create]
set ends [dict create]
set per_pin [dict create]
set named 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr named

  # Follow the cell's output through logic to the first register, memory or tile pin
  set frontier [list $inst]
  set end ""
  set depth 0
  while {$end eq "" && [llength $frontier] && [incr depth] < 50} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[is_logic $load]} {
            lappend next $load
          } elseif {$end eq ""} {
            set end [list $load [[$iterm getMTerm] getName]]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  if {$end eq ""} {
    fail "hold cell [$inst getName] reaches no pin"
  }
  lassign $end load pin
  set class [pin_class $load $pin]
  dict incr cells $class
  dict set ends $class "[$load getName]/$pin" $end
  dict incr per_pin "[$load getName]/$pin"
}

# A scan input: the launching register back through the buffers and hold cells
set steps [dict create]
dict for {class pins} $ends {
  if {![string match "scan input*" $class]} {
    continue
  }
  dict for {name end} $pins {
    set load [lindex $end 0]
    set net [[$load findITerm SI] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || !([is_hold [$driver getInst]] || [is_buffer [$driver getInst]])} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} {
        fail "scan input $name has no driver"
      }
      dict incr steps "a scan port"
    } elseif {[clock_gate [$driver getInst]] eq "none"} {
      dict incr steps "a cell without a clock"
    } elseif {[clock_gate [$driver getInst]] eq [clock_gate $load]} {
      dict incr steps "the same gate"
    } else {
      dict incr steps "another gate"
    }
  }
}

# Every step of the chains in their order after the tree, by the gates of its two registers,
# with the steps whose scan input has hold cells, and the chains' length from register to
# register
set with_hold [dict create]
dict for {class pins} $ends {
  dict for {name end} $pins {
    if {[lindex $end 1] eq "SI"} {
      dict set with_hold [[lindex $end 0] getName] 1
    }
  }
}
set kinds [dict create]
set length 0.0
set longest 0.0
set previous ""
set input [open $build/scan_chains_cts.txt]
foreach line [split [read $input] "\n"] {
  if {[string match chain* $line] || [string trim $line] eq ""} {
    set previous ""
    continue
  }
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} {
    fail "$build/scan_chains_cts.txt names [string trim $line], which is not in the database"
  }
  if {$previous ne ""} {
    set from [clock_gate $previous]
    set to [clock_gate $inst]
    if {$from eq $to} {
      set kind [expr {$from eq "root" ? "between two ungated registers" : "within one clock gate"}]
    } elseif {$from eq "root"} {
      set kind "from an ungated register into a gate"
    } elseif {$to eq "root"} {
      set kind "from a gate to an ungated register"
    } else {
      set kind "from one gate into another"
    }
    dict incr kinds "$kind steps"
    if {[dict exists $with_hold [$inst getName]]} {
      dict incr kinds "$kind with_hold"
    }
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set hop [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  set previous $inst
}
close $input

set report [open $build/hold_cells_$stage.txt w]
puts $report "Hold cells of $design at $stage, by the pin that each one serves"
set total 0
dict for {class count} $cells {
  puts $report [format "%-50s %6d cells %6d pins" $class $count [dict size [dict get $ends $class]]]
  incr total $count
}
puts $report [format "%-50s %6d cells of %d named hold*" total $total $named]
dict for {kind count} $steps {
  puts $report [format "scan inputs with hold cells, launched from %-10s %6d" $kind $count]
}
foreach kind {"within one clock gate" "between two ungated registers" \
    "from an ungated register into a gate" "from a gate to an ungated register" \
    "from one gate into another"} {
  set steps_of [expr {[dict exists $kinds "$kind steps"] ? [dict get $kinds "$kind steps"] : 0}]
  set held [expr {[dict exists $kinds "$kind with_hold"] ? [dict get $kinds "$kind with_hold"] : 0}]
  puts $report [format "chain steps %-40s %6d, %6d with hold cells" $kind $steps_of $held]
}
puts $report [format "chains %.0f um from register to register, longest step %.1f um" $length $longest]
close $report
set pins [open $build/hold_cells_${stage}_pins.txt w]
dict for {class names} $ends {
  dict for {name end} $names {
    puts $pins "[dict get $per_pin $name] $name"
  }
}
close $pins
puts [exec cat $build/hold_cells_$stage.txt]
