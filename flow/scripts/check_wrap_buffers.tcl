# Wrap input buffers at their pins

# Each wrap input must drive exactly one cell, a buffer within 5 um of the pin, so that the
# pin's load in the tile's model is that buffer alone.
set reach 5.0
set count 0
set worst 0.0
set misses {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match {wrap_*_in*} $name]} {
    continue
  }
  incr count
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    lappend misses "$name drives [llength $loads] cells"
    continue
  }
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] inst_x inst_y
  set master [$inst getMaster]
  set cell_x [expr {$inst_x + [$master getWidth] / 2}]
  set cell_y [expr {$inst_y + [$master getHeight] / 2}]
  set distance [ord::dbu_to_microns [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]]
  set worst [expr {max($worst, $distance)}]
  if {![string match BUF* [$master getName]] || $distance > $reach} {
    lappend misses "$name drives [$inst getName] ([$master getName]) at [format %.1f $distance] um"
  }
}
if {$count == 0} {
  fail "no wrap input found"
}
puts "Wrap inputs: $count, farthest first cell [format %.1f $worst] um from its pin"
if {[llength $misses]} {
  fail "[llength $misses] wrap inputs without a buffer at the pin, such as [lrange $misses 0 3]"
}
