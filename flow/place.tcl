source $::env(KBMR_ROOT)/flow/scan.tcl

# SCAN CHAINS
scan_stitch

# FIT TABLE SPREAD
# The fit unit's start-lane table is about 2,000 small AO and OA cells with 40 pins per um2 of cell area, fed by
# the six start-lane registers of the preamble sums. Global placement packs it at the ordinary density south of the
# recall FIFO pair, and on run 08 that gave the die's densest M2 tile (21 pins per um2 against 15.6 for the south
# region) under M4 to M6 already full of wires going round the pair. Its cells are spread by a quarter about their
# centre, which legalization then keeps at about two thirds of that pin density.
proc start_lane_table_cells {block} {
  set cone [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match {u_sample_path.preamble_sums.sums_start_lane*} [$inst getName]]} {
      lappend front $inst
    }
  }
  while {[llength $front] > 0} {
    set inst [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock] || [$load isFixed]} continue
        if {[dict exists $cone [$load getName]]} continue
        dict set cone [$load getName] $load
        lappend front $load
      }
    }
  }
  return [dict values $cone]
}

set block [ord::get_db_block]
set table_cells [start_lane_table_cells $block]
if {[llength $table_cells] < 500} {
  error "place: the start-lane table has [llength $table_cells] cells, where about 2,000 were expected"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $table_cells {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $table_cells]}]
set centre_y [expr {$sum_y / [llength $table_cells]}]
foreach inst $table_cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {round($centre_x + 1.25 * ($x - $centre_x))}] [expr {round($centre_y + 1.25 * ($y - $centre_y))}]
}
puts "place: [llength $table_cells] start-lane table cells spread about\
  ([format %.1f [expr {$centre_x / [$block getDbUnitsPerMicron]}]], [format %.1f [expr {$centre_y / [$block getDbUnitsPerMicron]}]]) um"
