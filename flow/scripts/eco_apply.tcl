# Apply the timing ECO's cell swaps to the routed database

# The ECO times the layout from its own extraction, which takes the router's patch shapes out
# of the database in memory, so its swaps are applied here to a fresh read of the routed
# database, one "instance master" pair a line of eco_swaps.txt.
source flow/scripts/common.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set input [open $build/eco_swaps.txt]
set count 0
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "eco_swaps.txt names $name or $master_name, which the routed database lacks"
  }
  $inst swapMaster $master
  incr count
}
close $input
write_db $build/eco.odb
puts "ECO: $count swaps applied to $build/route.odb, written to $build/eco.odb"
