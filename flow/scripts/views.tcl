# Abstract and timing views

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set folder [expr {$stage eq "final" ? "$build/views" : "$build/views_early"}]
read_corner $corner
read_db $build/$stage.odb
file mkdir $folder

# Drop the driving cells and the derating from the constraints. The timing model would count
# the clock port's driver into every arc and read hold about 25 ps better than flat timing,
# and the top derates the model's arcs again.
set input [open constraints/$design/func.sdc]
set text [string map {"\\\n" " "} [read $input]]
close $input
set output [open $folder/${design}_views.sdc w]
set derates {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_timing_derate} $line]} {
    lappend derates $line
  } elseif {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $output

# Write the abstract once, ahead of extraction, which drops the router's patches. The top's
# placement reads the abstract of the tile's clock tree, and its routing the routed one, and the
# two must be equal. Each obstructed layer gets a die-sized obstruction for the writing only, so
# that both stages give the same full-die rectangles, whatever the cells and wires cover.
# The top's abstract needs its M8 and M9 supply pins, which flow/scripts/abstract.tcl adds in a
# session of its own.
if {$corner eq "slow" && $design eq "tau_tile"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set covers {}
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6} {
    lappend covers [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  foreach cover $covers {
    odb::dbObstruction_destroy $cover
  }
}

# Extract the routed tile, or estimate the placed one's wires
set ::clock_tree_built 1
if {$stage eq "final"} {
  extract_layout $folder/${design}_$corner.spef

  # Read the constraints with the built tree, between two reads of the SPEF, because a port
  # load set after the SPEF is timed wrongly
  read_spef $folder/${design}_$corner.spef
  read_sdc $folder/${design}_views.sdc
  read_spef $folder/${design}_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $folder/${design}_views.sdc
  estimate_parasitics -placement
}
report_clock_latency

# Write the Liberty model of this corner
set library $folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# Give every data input a slew limit, so that the top repairs the slew at the tile's pins and
# its sign-off judges it there, and the checks below hold for any slew up to the limit. At SS
# the checks move by 22 to 32 ps for 100 ps of input slew (Bisque-TF constraints,
# Integration), so 60 ps bounds their spread over the allowed slews to about 20 ps.
# The wrap inputs have no check, only the feedthrough, and the hooks at the end tiles have no
# room for buffers: at 60 ps the top's repair moved the west hook's buffers into the feeder
# band, and the detour reached 175 ps at tile 0. They keep the library's 320 ps.
set max_slew 60
set wrap_max_slew 320
set input [open $library]
set lines [split [read $input] "\n"]
close $input
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set limited {}
set port ""
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set port $name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $port ni $clocks} {
    set limit [expr {[string match wrap_*_in* $port] ? $wrap_max_slew : $max_slew}]
    lappend limited "${indent}max_transition : [format %.1f $limit];"
  }
}
set lines $limited

# The placed model serves only the top's placement, which repairs no hold: write it now
if {$stage ne "final"} {
  set output [open $library w]
  puts -nonewline $output [join $lines "\n"]
  close $output
  exit
}

# Add the level's derates to the inputs' setup and hold arcs, and take each check at the worse
# end of the allowed input slew. write_timing_model leaves the derates out and times the inputs
# at an ideal slew, and the top derates the model's delay arcs but not its checks, so without
# this the inputs' checks read about 10 ps better than flat timing, and setup better again for a
# slow-driven pin. Each input is timed from the clock port, at an ideal slew without the
# derates, then with them at an ideal slew and at the limit, and its constraints grow by the
# slack lost to the worse of the two.
unset_input_delay [all_inputs -no_clocks]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
}
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port],$property [get_property $pin $property]
    }
  }
  return $slacks
}
set plain [input_slacks]
foreach derate $derates {
  eval $derate
}
set ideal [input_slacks]
set_input_transition $max_slew [all_inputs -no_clocks]
set slow [input_slacks]
set_input_transition 0 [all_inputs -no_clocks]
set lost {}
dict for {figure slack} $ideal {
  set before [dict get $plain $figure]
  set limit [dict get $slow $figure]
  # A figure missing here fails below if the model has a check for it
  if {[string is double -strict $slack] && abs($slack) < 1e6 && abs($before) < 1e6 &&
      [string is double -strict $limit] && abs($limit) < 1e6} {
    dict set lost $figure [expr {$before - min($slack, $limit)}]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set merged {}
set check ""
foreach line $lines {
  if {[info exists key]} {
    if {![regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      fail "unparsed constraint of $key: $line"
    }
    if {![dict exists $lost $key]} {
      fail "no slack for $key at $corner"
    }
    set line $head[format %.5f [expr {$value + [dict get $lost $key]}]]$tail
    unset key
  } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set port $name
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set key $port,slack_[expr {$check eq "setup" ? "max" : "min"}]_$edge
  }
  lappend merged $line
}
set lines $merged
set arcs {}
set port ""
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set port $name
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : rising_edge} $line] && $related eq "clk"} {
    set edge_port $port
  } elseif {[info exists edge_port] && [regexp {cell_rise\((\w+)\)} $line -> template]} {
  } elseif {[info exists edge_port] && [regexp {index_1\("([^"]+)"\)} $line -> loads]} {
    dict set arcs $edge_port [list $template [split [string map {" " ""} $loads] ,]]
    unset edge_port
  }
}
if {[dict size $arcs] == 0} {
  fail "no clock-to-output arc in $library"
}

# Measure the earliest register launch at each load. write_timing_model gives an output one
# arc, from its latest path, and the top would then check hold against that. The inputs lose
# their delays here, so that only register paths arrive.
unset_input_delay [all_inputs -no_clocks]
set earliest {}
for {set index 0} {$index < 7} {incr index} {
  dict for {name arc} $arcs {
    set_load [lindex $arc 1 $index] [get_ports $name]
  }
  read_spef $folder/${design}_$corner.spef
  dict for {name arc} $arcs {
    set pin [sta::get_port_pin [get_ports $name]]
    foreach property {arrival_min_rise slew_min_rise arrival_min_fall slew_min_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no register path reaches $name at load index $index"
      }
      dict lappend earliest $name,$property [format %.5f $value]
    }
  }
}

# Add the earliest arc beside the latest one. OpenSTA merges two arcs between the same pins
# unless they differ in a condition, and a when condition would disable the plain arc, so the
# earliest arc gets an SDF condition alone. Setup then takes the later arc and hold the earlier.
set patched {}
foreach line $lines {
  lappend patched $line
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set port $name
  } elseif {[dict exists $arcs $port] && [regexp {^(\s*)direction : output} $line -> indent]} {
    lassign [dict get $arcs $port] template loads
    lappend patched "${indent}timing() {" "${indent}  related_pin : \"clk\";" \
      "${indent}  timing_type : rising_edge;" "${indent}  sdf_cond : \"earliest_launch\";"
    foreach {group property} {cell_rise arrival_min_rise rise_transition slew_min_rise
        cell_fall arrival_min_fall fall_transition slew_min_fall} {
      lappend patched "${indent}  $group\($template\) {" \
        "${indent}    index_1(\"[join $loads {, }]\");" \
        "${indent}    values(\"[join [dict get $earliest $port,$property] {, }]\");" "${indent}  }"
    }
    lappend patched "${indent}}"
  }
}
set output [open $library w]
puts -nonewline $output [join $patched "\n"]
close $output
puts "Added the earliest clock-to-output arc to [dict size $arcs] outputs"
