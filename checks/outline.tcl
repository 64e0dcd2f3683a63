read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

set out [open $::env(OUTLINE_REPORT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# PORTS
# One line for each pin shape, at its centre. Supply ports are straps over the whole die and have no edge.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $out "supply $name"
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "port $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts $out "port $name unplaced"
  }
}
puts $out "end [llength [$block getBTerms]]"
close $out
