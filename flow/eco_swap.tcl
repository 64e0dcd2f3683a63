source $::env(SCRIPTS_DIR)/load.tcl

# THRESHOLD VOLTAGE ECO ON THE ROUTED DATABASE
# The repair stage ends with a round that repairs with 10 ps of setup margin and then routes every net again. On
# run 13 that round left +0.2 ps at the slow corner in the flow's own extraction, and sign-off read -1.9 ps on one
# endpoint (rpt_ready to u_core.rpt_data[56]), with several more within 7 ps. This stage moves cells of the paths
# under the margin to a faster threshold voltage. The three threshold voltages of a cell share one layout and pin
# geometry, so the wires stay as routed and the stage needs no routing: the final stage writes the GDS anew.
#
# STEPS
# extract  extracts the repair stage's database, in a session of its own, since extraction rewrites the wires
# swap     swaps threshold voltages on that extraction, guards hold at each corner and writes 5_route.odb
set step $::env(KBMR_SWAP_STEP)
set setup_margin $::env(KBMR_SWAP_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_6_routed.spef
load_design 5_6_repaired.odb 5_route.sdc
set block [ord::get_db_block]
if {![design_is_routed -verbose]} {
  error "swap: the repair stage's database has unrouted nets"
}
define_process_corner -ext_model_index 0 X
switch $step {
  extract {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
    exit
  }
  swap {}
  default {
    error "swap: unknown KBMR_SWAP_STEP $step"
  }
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Reads the extraction at every corner, since a swap makes the resizer estimate the swapped cells' nets again
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::spef
  }
}

proc report_figures {stage} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures $corner [list \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts [format "swap: %s, %s corner: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $stage $corner {*}[dict get $figures $corner]]
  }
  return $figures
}

# Endpoints under a slack at one corner, as "pin slack" pairs
proc endpoints_under {corner side slack} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack] {
    lappend found [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $found
}

proc masters {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

read_parasitics
set before [report_figures before]
set original [masters $block]
set slow [lindex $::env(CORNERS) 0]
puts "swap: [expr {[llength [endpoints_under $slow max $setup_margin]] / 2}] endpoints under $setup_margin ps of\
  setup slack at the $slow corner"

# SWAP
# repair_timing's only move is the threshold voltage swap. Its estimates of the swapped cells' nets stand in for
# their extraction while it works, so the routed design reads as unrouted to it, as in the repair stage
# (flow/repair_route.tcl): global-route parasitics cannot be traced on a database whose guides were read back.
# Those estimates are optimistic: on run 13's database one round ended at +15.0 ps by its own count and at +9.9 ps
# once the extraction was read again. Rounds therefore repeat on the extraction until no endpoint is under the margin
# or a round swaps nothing.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
for {set round 1} {$round <= 3} {incr round} {
  set start [masters $block]
  log_cmd repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal \
    -skip_gate_cloning -skip_buffering -skip_size_down -verbose
  set changes 0
  dict for {name record} [masters $block] {
    if {$record ne [dict get $start $name]} {
      incr changes
    }
  }
  read_parasitics
  set left [expr {[llength [endpoints_under $slow max $setup_margin]] / 2}]
  puts [format "swap: round %d, %d cells swapped, setup %.1f ps at the %s corner, %d endpoints under %s ps" \
    $round $changes [sta::worst_slack -corner $slow -max] $slow $left $setup_margin]
  if {$left == 0 || $changes == 0} {
    break
  }
}
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# Every change must be a swap in place: same layout, origin and orientation, no cell added or removed
set swapped [dict create]
set current [masters $block]
if {[dict size $current] != [dict size $original]} {
  error "swap: the cell count changed from [dict size $original] to [dict size $current]"
}
dict for {name record} $current {
  if {![dict exists $original $name]} {
    error "swap: new cell $name"
  }
  set previous [dict get $original $name]
  if {$previous eq $record} {
    continue
  }
  regsub {_(L|R|SL)$} [lindex $previous 0] {} layout_before
  regsub {_(L|R|SL)$} [lindex $record 0] {} layout_after
  if {$layout_before ne $layout_after || [lrange $previous 1 2] ne [lrange $record 1 2]} {
    error "swap: cell $name changed from $previous to $record, which is no threshold voltage swap"
  }
  dict set swapped $name [lindex $previous 0]
}
puts "swap: [dict size $swapped] cells swapped to another threshold voltage"

# HOLD GUARD
# A faster cell also shortens the paths that hold checks. At each corner, no hold endpoint may fall below the
# smaller of the hold margin and the corner's worst hold slack before the swap. A swapped cell on a path under that
# floor returns to its first threshold voltage, and the parasitics are read again, until none is left.
set floors [dict create]
foreach corner $::env(CORNERS) {
  set worst_before [lindex [dict get $before $corner] 2]
  dict set floors $corner [expr {min($worst_before, $::env(HOLD_SLACK_MARGIN))}]
}
set reverted 0
for {set round 1} {1} {incr round} {
  set culprits [dict create]
  foreach corner $::env(CORNERS) {
    set floor [dict get $floors $corner]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 20 -slack_max $floor] {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        # The database escapes brackets in a name and the timer does not, so the name is taken from the database
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $swapped $name]} {
          dict set culprits $name 1
        }
      }
    }
  }
  if {[dict size $culprits] == 0} {
    break
  }
  if {$round > 5} {
    error "swap: hold still under its floor after [expr {$round - 1}] rounds of reverting swaps"
  }
  foreach name [dict keys $culprits] {
    set master [dict get $swapped $name]
    log_cmd replace_cell $name $master
    dict unset swapped $name
    incr reverted
  }
  puts "swap: hold round $round, [dict size $culprits] swaps reverted"
  read_parasitics
}
puts "swap: $reverted swaps reverted for hold, [dict size $swapped] kept"

set after [report_figures after]
foreach corner $::env(CORNERS) {
  set floor [dict get $floors $corner]
  set hold [lindex [dict get $after $corner] 2]
  if {$hold < $floor - 0.05} {
    error [format "swap: hold at the %s corner reads %.1f ps after the swaps, under its floor of %.1f ps" \
      $corner $hold $floor]
  }
}
set left [expr {[llength [endpoints_under $slow max $setup_margin]] / 2}]
puts "swap: $left endpoints under $setup_margin ps of setup slack at the $slow corner after the swaps"
report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/5_6_swap_setup.rpt

# SUMMARY
set summary [open $::env(REPORTS_DIR)/5_6_swap.rpt w]
puts $summary "corner stage setup_ps setup_tns_ps hold_ps hold_tns_ps"
foreach corner $::env(CORNERS) {
  puts $summary "$corner before [dict get $before $corner]"
  puts $summary "$corner after [dict get $after $corner]"
}
puts $summary "cells swapped [dict size $swapped] reverted $reverted"
set by_master [dict create]
dict for {name master} $swapped {
  dict incr by_master "$master -> [[[$block findInst $name] getMaster] getName]"
}
dict for {change count} $by_master {
  puts $summary "swap $change $count"
}
close $summary

# The wires are the repair stage's, untouched: the database is written as it is, and the final stage fills,
# reports and streams it
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
