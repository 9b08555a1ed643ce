# Fill, final database and GDS

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
read_corners slow fast

# Start from the routed database, or from the timing ECO's where the level has one
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "route"}]
read_db $build/$routed.odb
set block [ord::get_db_block]
set vt_tags [lmap vt $::env(VT) {string map {VT ""} $vt}]

# Fill every free site with filler cells. Decap cells are left out, because their metal can
# come too close to the finished wires.
filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
check_placement -verbose

# Join the supply pins of every cell added since the grid was built
global_connect

# Write the database, the DEF for streaming and the netlist without physical cells.
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Write a KLayout technology with the LEF files of this level, by absolute path
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach block_name $blocks {
  lappend lefs [file normalize build/$block_name/views/$block_name.lef]
}
set input [open $platform/KLayout/asap7.lyt]
set technology [read $input]
close $input
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" $lef}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
set output [open $build/klayout.lyt w]
puts -nonewline $output $technology
close $output

# Stream the layout with the cells' and the tiles' GDS. The fakeram macros ship no layout
# and stay empty cells, which sign-off takes as black boxes.
set gds_files [lmap tag $vt_tags {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $tag}]
foreach block_name $blocks {
  lappend gds_files build/$block_name/final.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -r [file normalize $platform/../../util/def2stream.py] >@ stdout 2>@ stderr

# Extract parasitics and time each corner with the SPEF
set ::clock_tree_built 1
extract_layout $build/final.spef

# Read the SPEF again after the constraints, because a port load set after it is timed wrongly
foreach pass {before after} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
  }
  if {$pass eq "before"} {
    read_sdc constraints/$design/func.sdc
  }
}

# Report timing, clocks and area
set report $build/final.rpt
tee -quiet -file $report {report_worst_slack -max -digits 1}
tee -quiet -append -file $report {report_tns -digits 1}
tee -quiet -append -file $report {report_worst_slack -min -digits 1}
tee -quiet -append -file $report {report_clock_skew -setup}
tee -quiet -append -file $report {report_clock_skew -hold}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_mix "final cells"}
puts [exec cat $report]
