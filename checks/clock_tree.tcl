source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(CLOCK_TREE_LIBRARIES) {
  read_liberty $library
}
read_db $::env(CLOCK_TREE_ODB)
set out [open $::env(CLOCK_TREE_REPORT) w]
puts $out "corner $::env(CLOCK_TREE_CORNER) [llength $::env(CLOCK_TREE_LIBRARIES)]"

# PARASITICS
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts $out "parasitics spef $::env(CLOCK_TREE_SPEF)"
} else {
  source $::env(KBMR_ROOT)/flow/set_rc.tcl
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts $out "parasitics global_routing"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KBMR_ROOT)/constraints/kuduro_bmr.sdc

# Insertion delay and skew are the tree's nominal figures at the corner, so the on-chip variation derates are set aside
unset_timing_derate
sta::find_timing_cmd 1

# Clock pins below a controller's mux, through repeaters, the tree's dummy loads and clock gates. Anything else that
# the clock reaches is listed as a stop, so that a tree through logic cannot pass unseen.
proc tree_sinks {root} {
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set driver [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set inst [$load instance]
      set master [get_property $inst ref_name]
      set port [get_property $load lib_pin_name]
      if {[[sta::sta_to_db_inst $inst] isBlock]} {
        lappend sinks macro $load
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $port eq "CLK"} {
        lappend sinks register $load
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([string match ICG* $master] && $port eq "CLK")} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend queue $output
          }
        }
      } else {
        lappend sinks stop $load
      }
    }
  }
  return $sinks
}

# Latest arrival of the clock's rising edge at a pin, in ps from the clock's edge. Both transitions at the pin are
# read, so that an inverting stage on the way keeps its arrival.
proc latest_rise {pin clock} {
  set path [latest_path $pin $clock]
  if {$path eq ""} {
    return "-"
  }
  return [format %.1f [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]]
}

proc latest_path {pin clock} {
  set latest ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $clock} {
        if {$latest eq "" || [$path arrival] > [$latest arrival]} {
          set latest $path
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Pins of the clock's latest path from the port to a sink, each with its arrival, and for the port and each cell
# output the fanout and load of the net that it drives
proc trace_path {out clock which sink} {
  set pins {}
  set path [latest_path $sink $clock]
  if {$path ne ""} {
    set pins [lreverse [$path pins]]
  }
  puts $out "trace $clock $which [get_full_name $sink] [llength $pins]"
  set index 0
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set role port
      set master port
    } else {
      set role [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
      set master [get_property [$pin instance] ref_name]
    }
    set fanout -
    set load -
    if {$role ne "input" && $index + 1 < [llength $pins]} {
      set net [get_nets -of_objects [lindex $pins [expr {$index + 1}]]]
      set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set load [format %.2f [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    set slew [format %.1f [get_property $pin slew_max]]
    puts $out "hop $clock $which $index [get_full_name $pin] $role $master $fanout $load $slew\
      [latest_rise $pin $clock]"
    incr index
  }
}

# Number of the given instances that a register exchanges data with, through logic alone
proc data_partners {inst partners} {
  set found {}
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"]
  set ends [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]]
  foreach pin $ends {
    set name [get_full_name $pin]
    set owner [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $partners $owner]} {
      dict set found $owner 1
    }
  }
  return [dict size $found]
}

# SINKS OF EACH FAST DOMAIN
foreach clock {clk_smp clk_core} {
  set controller "u_clock_ctrl_[string range $clock 4 end]"
  set mux [get_cells -quiet $controller.u_clock_mux.u_mux]
  if {[llength $mux] != 1} {
    puts $out "domain $clock none"
    continue
  }
  puts $out "domain $clock [get_full_name $mux]"
  puts $out "port $clock [latest_rise [sta::find_pin $clock] $clock]"
  set below {}
  set latest ""
  set earliest ""
  foreach {kind pin} [tree_sinks [get_pins -of_objects $mux -filter "direction == output"]] {
    set name [get_full_name $pin]
    set arrival [latest_rise $pin $clock]
    dict set below [get_full_name [$pin instance]] 1
    puts $out "sink $clock $kind $name [get_property [$pin instance] ref_name] $arrival"
    if {$kind in {register macro} && $arrival ne "-"} {
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list $pin $arrival]
      }
    }
  }

  # SEGMENTS TO THE LATEST AND EARLIEST SINKS
  foreach which {latest earliest} {
    set sink [set $which]
    if {$sink ne ""} {
      trace_path $out $clock $which [lindex $sink 0]
    }
  }

  # Registers on the clock ahead of the controller's gate are no sinks of the tree, which holds only while they
  # exchange no data with its registers
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {![dict exists $below [get_full_name $inst]]} {
      set partners [data_partners $inst $below]
      puts $out "ahead $clock [get_full_name $pin] [get_property $inst ref_name] [latest_rise $pin $clock] $partners"
    }
  }
}

# MACROS
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    puts $out "macro [get_full_name $inst]"
  }
}
puts $out "end"
close $out
