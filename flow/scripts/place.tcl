# Placement

source flow/scripts/common.tcl
set step $::env(PLACE_STEP)
read_corner slow
if {$step eq "global"} {
  read_db $build/pins.odb
} else {
  read_db $build/place_global.odb
}
set block [ord::get_db_block]

# Read the constraints and stop on any that matches nothing
tee -quiet -variable messages "read_sdc constraints/$design/func.sdc"
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $messages line]} {
  fail "a constraint matches nothing: $line"
}

# Time the slow corner with 5% OCV
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_flow_dont_use

# Route signals up to the level's top layer and clocks from M4
set top_layer [expr {$design eq "tau_tile" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

if {$step eq "global"} {
  # Stop on a cell off the supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS

  # Stop on a block or memory outside the die, off the rows' grid or over another
  set die [$block getDieArea]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % 54 || [$box yMin] % 270 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is off the site and row grid or not fixed"
    }
    foreach other $fixed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend fixed $inst
  }
  puts "Checked [llength $fixed] blocks and memories"

  # Place timing driven and routability driven
  global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

  source flow/scripts/scan_stitch.tcl

  # Stop on an unclocked register or an endpoint that no constraint reaches, once the scan
  # inputs are joined. check_setup also lists endpoints that only a set_max_delay from an
  # unclocked port reaches, so each listed endpoint is traced again before it counts.
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
  puts -nonewline $messages
  set section ""
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (\S+)} $line -> section]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [expr {[string match */* $name] ? [get_pins $pattern] : [get_ports $pattern]}]
    if {$section ne "unconstrained" || [llength [find_timing_paths -path_delay max -to $object]] == 0} {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    fail "[llength $faults] unclocked or unconstrained endpoints, such as [lrange $faults 0 4]"
  }

  write_db $build/place_global.odb
} else {
  # Repair slew, capacitance and fanout, then setup, then legalise. The constraints hold
  # scan_en and test_mode constant, which leaves their nets unbuffered, so their case
  # analysis is lifted while repair builds their trees for the shift mode.
  source flow/scripts/port_buffers.tcl
  detailed_placement

  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  if {$design eq "tau_tile"} {
    source flow/scripts/check_wrap_buffers.tcl
  }
  write_db $build/place.odb

  # Write the netlist and estimated parasitics for flat timing across the levels
  estimate_parasitics -placement -spef_file $build/place.spef
  write_verilog -remove_cells {TAPCELL*} $build/place.v
}

# Report timing, area and congestion
estimate_parasitics -placement
set report $build/[expr {$step eq "global" ? "place_global" : "place"}].rpt
tee -quiet -file $report {report_worst_slack -max -digits 1}
tee -quiet -append -file $report {report_tns -digits 1}
tee -quiet -append -file $report {report_worst_slack -min -digits 1}
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $report {report_cell_mix "placed cells"}
puts [exec cat $report]

# Route globally for the congestion figures only, after the database is written
if {$step eq "detail"} {
  global_route -verbose -allow_congestion -congestion_report_file $build/congestion.rpt
}
