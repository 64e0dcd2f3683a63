read_db $::env(SLVT_SHARE_ODB)
set block [ord::get_db_block]

# INSTANCES BY MASTER
set counts {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
  incr instances
}

set out [open $::env(SLVT_SHARE_REPORT) w]
dict for {key count} $counts {
  puts $out "cell $key $count"
}
puts $out "end $instances"
close $out
