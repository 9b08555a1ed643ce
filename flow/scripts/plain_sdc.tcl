# Constraints with plain port budgets

source flow/scripts/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set source constraints/$design/$mode.sdc
set spef $build/views/${design}_$corner.spef
read_corner $corner
read_db $build/final.odb

# Read the constraints between two reads of the SPEF, because a port load set after the SPEF is
# timed wrongly
set ::clock_tree_built 1
read_spef $spef
read_sdc $source
read_spef $spef

# Find the register to which the source refers each clock's budgets, and its clock arrivals.
# OpenSTA takes that register's late arrival for -max delays and its early arrival for -min.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  if {$pin eq ""} {
    fail "no propagated arrival for clock $name"
  }
  dict set arrivals $name [dict create pin [get_full_name $pin] mean [mean_clock_arrival $name] \
    max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
  puts "arrivals of $name at the $corner corner: [dict get $arrivals $name]"
}

# Give each budget from the clock edge at the port: input delays add the arrival, output
# delays subtract it. The clocks are propagated by a command of their own, which the helper
# script gave before.
set input [open $source]
set lines [split [read $input] "\n"]
close $input
set references {}
set written {}
set count 0
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend written "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
    continue
  }
  if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$} \
      $line -> command direction variable side budget ports]} {
    if {![dict exists $references $variable]} {
      fail "$source: \$$variable is not a mean-arrival reference: $line"
    }
    set clock [dict get $references $variable]
    set arrival [dict get $arrivals $clock $side]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s -clock %s -%s %.2f %s" $command $clock $side $delay $ports]
    incr count
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$} $line]} {
    fail "$source: line not converted: $line"
  }
  lappend written $line
}
if {$count == 0} {
  fail "$source: no port budget found"
}

# Write the file with a note of where the arrivals were measured, in place of the source's title
set digest [lindex [exec sha256sum $build/final.odb] 0]
set folder $::env(HANDOFF)
file mkdir $folder
set output [open $folder/${design}_${mode}_$corner.sdc w]
set title [dict get {func functional shift "scan shift"} $mode]
puts $output "# $design $title mode at the $corner corner, without the sign-off helper script"
puts $output "# Written by flow/scripts/plain_sdc.tcl from constraints/$design/$mode.sdc. The source gives"
puts $output "# each port budget from the clock arrival at the register nearest the mean arrival, taking its"
puts $output "# late arrival for -max and its early arrival for -min. Here the budgets are from the clock"
puts $output "# edge at the port: input delays add that arrival and output delays subtract it. The arrivals"
puts $output "# were measured in $build/final.odb (sha256 [string range $digest 0 15]) at the $corner corner"
puts $output "# with the SPEF [file tail $spef]:"
dict for {name arrival} $arrivals {
  puts $output [format "#   %s at %s: early %.2f ps, late %.2f ps (mean of all registers %.2f ps)" \
    $name [dict get $arrival pin] [dict get $arrival min] [dict get $arrival max] [dict get $arrival mean]]
}
if {[string match "#*" [lindex $written 0]]} {
  set written [lrange $written 1 end]
}
puts -nonewline $output [join $written "\n"]
close $output
puts "wrote $count port budgets to $folder/${design}_${mode}_$corner.sdc"
