read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

set out [open $::env(UTILIZATION_REPORT) w]

# OUTLINE
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [um [$point x]] [um [$point y]]
}
puts $out "die_polygon $points"
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# INSTANCES BY MASTER
set counts {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType] [um [$master getWidth]] [um [$master getHeight]]"
  incr instances
}
dict for {key count} $counts {
  puts $out "cell $key $count"
}
puts $out "end $instances"
close $out
