# Without SIGNOFF_MODE the constraints take the flow's own mode
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check: FAIL $message"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  set libraries [concat [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*.lib*] \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(KBMR_RESULTS)/3_place.odb

# CONSTRAINTS
# An object query that finds nothing is an error here, not the timer's warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "in mode $::mode, COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(KBMR_ROOT)/constraints/kuduro_bmr.sdc

# The timer passes no edge through a clock gate whose test enable is held at 1, which shift does, while sign-off
# times the registers behind such a gate. Releasing the held enables here lets those registers be judged.
if {$mode eq "shift"} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
    }
  }
}

# The flow's own mode has every clock on the scan registers, so only endpoints and clocks are judged there. Inputs
# without a delay are asynchronous or static, and bounded by set_max_delay alone.
if {$mode eq "flow"} {
  set checks {0 0 0 1 1 1 0}
} else {
  set checks {0 1 1 1 1 1 1}
}
foreach problem [sta::check_timing_cmd {*}$checks] {
  fail "in mode $mode, [lindex $problem 0]"
  foreach object [lrange $problem 1 10] {
    puts "  $object"
  }
}

if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 10} {
    fail "found [llength $macros] macros instead of 10"
  }
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }

  # SUPPLIES
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
}

# SLACK AT PLACEMENT
# Wires are estimated from the placement. KBMR_SETUP_LIMITS pairs clocks with the worst setup slack in ps that their
# path groups may have, and without it the slack is only reported.
if {$mode eq "flow"} {
  source $::env(KBMR_ROOT)/flow/set_rc.tcl
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min

  set limits [expr {[info exists ::env(KBMR_SETUP_LIMITS)] ? $::env(KBMR_SETUP_LIMITS) : {}}]
  foreach clock [lsort -unique [concat [lmap object [get_clocks *] {get_property $object name}] [dict keys $limits]]] {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "no setup path ends on $clock"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![dict exists $limits $clock]} {
      puts "check: worst setup slack on $clock [format %.2f $slack] ps"
    } elseif {$slack < [dict get $limits $clock]} {
      fail "worst setup slack on $clock is [format %.2f $slack] ps, below the limit of [dict get $limits $clock] ps"
    } else {
      puts "check: worst setup slack on $clock [format %.2f $slack] ps, limit [dict get $limits $clock] ps"
    }
  }
}

if {$failures} {
  puts "check: $failures failures in mode $mode"
  exit 1
}
puts "check: mode $mode clean"
