# Global and detailed routing

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set step $::env(ROUTE_STEP)
set top_layer [expr {$design eq "tau_tile" ? "M6" : "M7"}]
source flow/$design/routing.tcl

if {$step eq "global"} {
  read_corners slow fast
  read_db $build/cts.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design/func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_flow_dont_use
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25

  # Route globally and stop on overflow
  pin_access
  global_route -verbose -congestion_report_file $build/congestion_route.rpt
  estimate_parasitics -global_routing
  set report $build/global_route.rpt
  tee -quiet -file $report {report_worst_slack -max -digits 1}
  tee -quiet -append -file $report {report_tns -digits 1}
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}

  # Repair slew and capacitance, then setup, then hold with the test case analysis lifted,
  # legalising and rerouting the changed nets after each. A level's routing settings may give
  # repair_design a slew margin (design_repair).
  if {![info exists design_repair]} {
    set design_repair {}
  }
  repair_design {*}$design_repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 {*}$setup_repair -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists hold_repair_inputs]} {
    source /opt/signoff/sdc.tcl
    lassign $hold_repair_inputs repair_ports repair_delay budget_delay
    set_input_delay {*}[at_mean_arrival clk] -min $repair_delay [get_ports $repair_ports]
  }
  # Go on when repair reaches its buffer limit (RSZ-0060), and keep the cells it added
  if {$route_hold_repair && [catch {repair_timing -hold {*}$hold_repair -verbose} message]} {
    puts "WARNING: hold repair stopped: $message"
  }
  if {[info exists hold_repair_inputs]} {
    set_input_delay {*}[at_mean_arrival clk] -min $budget_delay [get_ports $repair_ports]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -skip_buffer_removal {*}$setup_repair -verbose

  # Repair slew again, because setup repair removes buffers: on the top it took out the middle
  # one of three on a 420 um net to a west port, and left 204 um for one BUFx16f at 448 ps.
  repair_design {*}$design_repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
  check_placement -verbose

  # Repair antennas on the global routes
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $build/antenna_global.rpt

  write_db $build/global_route.odb

  # Report timing at both corners
  estimate_parasitics -global_routing
  tee -quiet -append -file $report {report_worst_slack -max -digits 1}
  tee -quiet -append -file $report {report_tns -digits 1}
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary}
  tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary}
  tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
  tee -quiet -append -file $report {report_cell_mix "cells after global route"}
  puts [exec cat $report]
} else {
  read_db $build/global_route.odb
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

  # Route in detail. The database is written with any violation left, and the stage says
  # how many there are.
  set markers [route_in_detail route]
  puts "Detailed route left $markers violations"
  check_antennas -report_file $build/antenna_route.rpt
  report_design_area
  write_db $build/route.odb
  if {$markers} {
    puts "WARNING: $markers routing violations in $build/route_drc.rpt"
  }
}
