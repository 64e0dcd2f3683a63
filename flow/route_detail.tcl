# PINS ON TRACKS
# The floorplan spaces the pins from the core's size, which leaves their centres up to 24 nm off the routing
# tracks of their layer. Detailed routing of run 06 reached 69 of the north edge's M5 pins off their centre and
# stopped on their nets (DRT-0206). Each signal pin moves along its edge to the nearest track before detailed
# routing. The supply pins stay on their straps, which the router does not reach: runs 09 to 11 moved 35 of their
# 47 shapes 16 or 32 nm off the straps' metal.
set block [ord::get_db_block]
set moved 0
set taken [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set track [expr {round(double($centre - $origin) / $step)}]
      set key [list [$layer getName] [$layer getDirection] $track \
                 [expr {[$layer getDirection] eq "VERTICAL" ? [$box yMin] : [$box xMin]}]]
      if {[dict exists $taken $key]} {
        error "route: [$bterm getName] and [dict get $taken $key] would share a track"
      }
      dict set taken $key [$bterm getName]
      set shift [expr {$origin + $track * $step - $centre}]
      if {$shift == 0} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$layer getDirection] eq "VERTICAL"} {
        set x0 [expr {$x0 + $shift}]
        set x1 [expr {$x1 + $shift}]
      } else {
        set y0 [expr {$y0 + $shift}]
        set y1 [expr {$y1 + $shift}]
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      incr moved
    }
  }
}
puts "route: $moved pins moved onto tracks"

# ITERATIONS AND REPORTS
# The stock flow writes its violation report every fifth iteration. Here it is written after each one, so that a
# run shows where its violations lie from the first iteration on, and detailed routing ends after the flow's
# iteration count (FLOW_DRT_ITERATIONS in flow/flow.mk).
set ::env(DETAILED_ROUTE_ARGS) \
  "-droute_end_iter $::env(KBMR_DRT_ITERATIONS) -drc_report_iter_step 1 -verbose 1"
puts "route: detailed routing for at most $::env(KBMR_DRT_ITERATIONS) iterations"
