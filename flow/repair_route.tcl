source $::env(SCRIPTS_DIR)/load.tcl

# STEPS
# extract       extracts the route stage's database
# repair        repairs the route stage's database on that extraction and gives the changed nets new guides
# eco           repairs the repaired database again on the extraction that the repair round wrote of it, with setup
#               10 ps past zero: on run 10, the repair round's changed nets, estimated from placement, read +0.1 ps
#               and then -6.8 ps once extracted
# repair_route  routes and extracts the database that repair wrote, in a session of its own
# eco_route     the same for eco
# Detailed routing runs in a session of its own, without the repair session's two corners of parasitics: run 10e's
# ECO round routed beside them and peaked at 47.7 GB on the 48 GB machine.
set step $::env(KBMR_REPAIR_STEP)
switch $step {
  extract - repair {
    set stem 5_4
    set spef 5_4_routed.spef
    set setup_margin 0
    load_design 5_3_fillcell.odb 5_1_grt.sdc
  }
  eco {
    set stem 5_5
    set spef 5_4_repaired.spef
    set setup_margin 10
    load_design 5_route.odb 5_route.sdc
  }
  repair_route - eco_route {
    set stem [expr {$step eq "repair_route" ? "5_4" : "5_5"}]
    set summary_file $::env(REPORTS_DIR)/${stem}_repair.rpt
    if {![file exists $summary_file]} {
      error "repair: no $summary_file from the $stem repair session"
    }
    set file [open $summary_file]
    set unchanged [regexp -line {^cells unchanged$} [read $file]]
    close $file
    if {$unchanged} {
      puts "repair: the $stem repair session changed no cell, nothing to route"
      exit
    }
    load_design ${stem}_repair_grt.odb 5_1_grt.sdc
  }
  default {
    error "repair: unknown KBMR_REPAIR_STEP $step"
  }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION ONLY
# OpenRCX reorders the wires that it reads and does not keep their geometry exactly, so a
# routed database that is extracted in the repair session would carry new spacing and short violations into
# detailed routing. The routed database is therefore extracted in a session of its own (KBMR_REPAIR_STEP=extract)
# ahead of the repair session.
define_process_corner -ext_model_index 0 X
if {$step eq "extract"} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/5_4_routed.spef
  exit
}
set_dont_use $::env(DONT_USE_CELLS)

# Setup and hold at each corner, and the pins over their slew and capacitance limits
proc report_figures {stage spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set report $::env(REPORTS_DIR)/${::stem}_${stage}_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set file [open $report]
    set slew [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    dict set figures $corner [list \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] $slew]
    puts [format "repair: %s, %s corner: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew pins" \
      $stage $corner {*}[dict get $figures $corner]]
  }
  puts "repair: $stage, [sta::max_capacitance_violation_count] capacitance pins over at any corner"
  return $figures
}

# Layout, master, origin, orientation and signal nets of every cell. The three threshold voltages of a cell share
# one layout, so a swap between them keeps its wires.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    set master [[$inst getMaster] getName]
    regsub {_(L|R|SL)$} $master {} layout
    dict set state [$inst getName] [list $layout $master [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# ROUTE SESSIONS
if {$step in {repair_route eco_route}} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "repair: [llength $unguided] nets of ${stem}_repair_grt.odb without wires or guides, first ones:\
      [lrange $unguided 0 9]"
  }

  # DETAILED ROUTING
  # Detailed routing can stop (DRT-1231) on a pin of a net that repair did not touch. That net loses its wires as
  # well, and routing starts again.
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_repair_drc.rpt \
    -droute_end_iter $::env(KBMR_DRT_ITERATIONS) -drc_report_iter_step 1 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "repair: pin $pin has no access point, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # CHECKS
  if {![design_is_routed -verbose]} {
    error "repair: unrouted nets after detailed routing"
  }
  set left [violation_count $::env(REPORTS_DIR)/${stem}_repair_drc.rpt]
  puts "repair: $left routing violations left"

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_repair_antennas.log

  # RESULTS
  # The database is written ahead of extraction, which rewrites the wires
  log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

  # TIMING AFTER REPAIR
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/${stem}_repaired.spef
  set after [report_figures after $::env(RESULTS_DIR)/${stem}_repaired.spef]

  set summary [open $summary_file a]
  foreach corner $::env(CORNERS) {
    puts $summary "$corner after [dict get $after $corner]"
  }
  puts $summary "routing violations $left"
  close $summary
  exit
}

# TIMING BEFORE REPAIR
if {![design_is_routed -verbose]} {
  error "repair: the database of the $stem repair session has unrouted nets"
}
set before [report_figures before $::env(RESULTS_DIR)/$spef]

# CLOCK CONTROLLERS
# The shift constraints cut one input of each controller's mux by name, so no repair swaps pins. The controllers'
# cells stay free, as in the route stage: on run 09's database, repair_design buffered the scan select net and
# stopped (RSZ-3006) on the dont_touch mux among its loads.
foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  foreach name [list $controller.u_icg.u_icg $controller.u_clock_mux.u_mux $controller.u_clock_mux.u_select_invert] {
    [$block findInst $name] setDoNotTouch 0
  }
}
set ::env(SKIP_PIN_SWAP) 1

# REPAIR
# Nets that repair leaves alone keep their extracted parasitics, and changed and new nets get placement estimates.
# repair_timing would switch to global-route parasitics on a routed design, but the global routes read back from
# the route stage's guides cannot be traced (RSZ-0074, and a crash in repair_design), so the switch is held off.
# The global router's incremental mode is opened first, since it gives guides only to the nets that it sees created
# or changed. Buffer removal is left out, because merging two nets' routes stops (GRT-0703) on those routes.
log_cmd remove_fillers
set original [cell_state $block]
log_cmd global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

# REPEATERS
# repair_design judges a net by the slew at its driver, so a long or wide net can leave its far pins over the limit:
# run 10 left two register data pins at the far end of 145 um of wire from a BUFx6f (33 ps at the driver, 364 ps at
# the pin at SS). Every net is routed again after the round, so a pin near the limit can also cross it: run 10e's
# ECO round mended those two pins, and a third pin of the same registers, under the limit before the round, read
# 327 ps after it, while 40 input pins on 12 nets stood within 10% of the limit. In the ECO round, the input pins
# of each net that read over the limit less the repair margin on the extracted wires move to a BUFx6f halfway
# between the driver and their centre. The kit's cells give every pin the library's limit of 320 ps.
if {$step eq "eco"} {
  set slew_limit 320
  set slew_margin 10
  set report $::env(REPORTS_DIR)/${stem}_repeater_slew.rpt
  set_max_transition [expr {$slew_limit * (100 - $slew_margin) / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $slew_limit [current_design]
  set file [open $report]
  set loads [dict create]
  set nets [dict create]
  set names {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [sta::pin_direction $pin] ne "input"} {
      puts "repair: $name is no cell input pin, no repeater"
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] $pin
    dict set nets [get_full_name $net] $net
  }
  set repeaters 0
  dict for {name pins} $loads {
    set net [dict get $nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      utl::warn FLW 3 "repair: clock net $name has pins over [expr {100 - $slew_margin}]% of the slew limit, no repeater"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 2 "repair: net $name has no single driving cell pin, no repeater"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set count [llength $pins]
    set location [list [expr {($sum_x / $count + $driver_x) / 2000.0}] [expr {($sum_y / $count + $driver_y) / 2000.0}]]
    puts "repair: net $name, $count of [llength [get_pins -of_objects $net -filter "direction == input"]]\
      input pins to a repeater at $location"
    log_cmd insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_repeater -net_name eco_repeater_net
    incr repeaters
  }
  puts "repair: $repeaters repeaters for [llength [concat {*}[dict values $loads]]] pins over\
    [expr {100 - $slew_margin}]% of the slew limit"
}
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
report_tns
report_wns
report_worst_slack -min

set repaired [cell_state $block]
set added 0
set resized 0
set swapped 0
set removed 0
dict for {name record} $repaired {
  if {![dict exists $original $name]} {
    incr added
  } elseif {[lindex $record 0] ne [lindex [dict get $original $name] 0]} {
    incr resized
  } elseif {[lindex $record 1] ne [lindex [dict get $original $name] 1]} {
    incr swapped
  }
}
dict for {name record} $original {
  if {![dict exists $repaired $name]} {
    incr removed
  }
}
puts "repair: $added cells added, $resized resized, $swapped swapped to another threshold voltage, $removed removed"

# SUMMARY
# The repair session writes the figures before repair and the changes, and the route session adds the figures
# after routing and extraction
proc write_summary {before args} {
  set summary [open $::env(REPORTS_DIR)/${::stem}_repair.rpt w]
  puts $summary "corner stage setup_ps setup_tns_ps hold_ps hold_tns_ps slew_pins"
  foreach corner $::env(CORNERS) {
    puts $summary "$corner before [dict get $before $corner]"
  }
  foreach line $args {
    puts $summary $line
  }
  close $summary
}

# A database that needs no change goes on as it is, with its extraction
if {$added + $resized + $swapped + $removed == 0} {
  if {$step eq "repair"} {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
    file copy -force $::env(RESULTS_DIR)/5_4_routed.spef $::env(RESULTS_DIR)/5_4_repaired.spef
  }
  write_summary $before "cells unchanged"
  exit
}

# PLACEMENT
# Cells that kept their layout and origin are locked, so that only new and resized cells move
set locked {}
dict for {name record} $repaired {
  set inst [$block findInst $name]
  if {![dict exists $original $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set previous [dict get $original $name]
  if {[lindex $previous 0] eq [lindex $record 0] && [lrange $previous 2 3] eq [lrange $record 2 3]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GUIDES OF CHANGED NETS
# Every net of a new, removed, resized or moved cell, and every net that gained or lost a pin, gets new guides
# from the global router's incremental mode. The other nets keep the route stage's guides.
set changed [dict create]
set current [cell_state $block]
dict for {name record} $original {
  if {![dict exists $current $name]} {
    foreach net [lindex $record 4] {
      dict set changed $net 1
    }
  }
}
dict for {name record} $current {
  if {![dict exists $original $name]} {
    foreach net [lindex $record 4] {
      dict set changed $net 1
    }
    continue
  }
  set previous [dict get $original $name]
  if {$previous eq $record} {
    continue
  }
  foreach net [concat [lindex $previous 4] [lindex $record 4]] {
    if {[lindex $previous 0] ne [lindex $record 0] || [lrange $previous 2 3] ne [lrange $record 2 3]
        || $net ni [lindex $previous 4] || $net ni [lindex $record 4]} {
      dict set changed $net 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental -resistance_aware

# WIRES
# Every signal and clock net loses its wires and is routed again from its guides. On run 09's database, detailed
# routing of only the changed nets, beside the kept wires of all others, stalled at 315 violations (shorts and
# spacing against kept wires and the rails) through 12 iterations, with or without the changed cells' other nets
# kept.
set unguided {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "repair: [dict size $changed] nets changed, $rerouted nets to route, [llength $unguided] of them without guides"
if {[llength $unguided] > 0} {
  error "repair: nets without guides, first ones: [lrange $unguided 0 9]"
}
log_cmd write_db $::env(RESULTS_DIR)/${stem}_repair_grt.odb
write_summary $before "cells added $added resized $resized swapped $swapped removed $removed" \
  "nets changed [dict size $changed], routed again $rerouted"

