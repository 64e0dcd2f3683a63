source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(CAPTURE_EXCEPTIONS_LIBRARIES) {
  read_liberty $library
}
read_db $::env(CAPTURE_EXCEPTIONS_ODB)

# CONSTRAINTS
# Read as the flow reads them after the tree. The timer's own copy is then written out, so that every exception is
# listed with the objects it resolved, wildcards and procedures expanded.
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_EXCEPTIONS_SDC)
sta::find_timing_cmd 1
set written $::env(CAPTURE_EXCEPTIONS_REPORT).sdc
write_sdc -no_timestamp $written

# OBJECTS
proc objects {value} {
  set found {}
  foreach element $value {
    if {[regexp {^(port|pin|cell|clock|net|lib):} $element]} {
      lappend found $element
    } elseif {$element ne $value} {
      lappend found {*}[objects $element]
    } else {
      error "unparsed object $element"
    }
  }
  return $found
}

proc name_of {object} {
  return [string range $object [expr {[string first : $object] + 1}] end]
}

proc type_of {object} {
  return [string range $object 0 [expr {[string first : $object] - 1}]]
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
}

proc find_pin {object} {
  set pin [sta::find_pin [name_of $object]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin or port [name_of $object]"
  }
  return $pin
}

proc instance_pins {object} {
  set instance [sta::find_instance [name_of $object]]
  if {$instance eq "NULL" || $instance eq ""} {
    error "no cell [name_of $object]"
  }
  return [get_pins -of_objects $instance]
}

# WRITTEN SDC
# Each command of the timer's copy runs in an interpreter of its own that only records it. A command that is
# neither recorded nor known to carry no exception stops the check.
set input_clocks {}
set output_clocks {}
set masters {}
set exceptions {}
set cases {}

proc record {kind args} {
  set arguments $args
  global input_clocks output_clocks masters exceptions cases
  switch -- $kind {
    set_input_delay - set_output_delay {
      set clock [option_value $arguments -clock]
      if {$clock eq ""} {
        return
      }
      foreach port [objects [lindex $arguments end]] {
        if {$kind eq "set_input_delay"} {
          dict lappend input_clocks [name_of $port] [name_of $clock]
        } else {
          dict lappend output_clocks [name_of $port] [name_of $clock]
        }
      }
    }
    create_generated_clock {
      set master [option_value $arguments -master_clock]
      set source [option_value $arguments -source]
      dict set masters [option_value $arguments -name] [list $master $source]
    }
    set_case_analysis {
      foreach object [objects [lindex $arguments end]] {
        lappend cases [list [name_of $object] [lindex $arguments 0]]
      }
    }
    default {
      lappend exceptions [list $kind $arguments]
    }
  }
}

set reader [interp create]
foreach {command type} {get_ports port get_pins pin get_cells cell get_clocks clock get_nets net} {
  $reader eval [list proc $command {args} "lmap name \[lindex \$args end\] {string cat $type: \$name}"]
}
foreach command {get_lib_cells get_lib_pins} {
  $reader eval [list proc $command {args} "lmap name \[lindex \$args end\] {string cat lib: \$name}"]
}
foreach command {set_input_delay set_output_delay create_generated_clock set_case_analysis set_false_path
                 set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups} {
  interp alias $reader $command {} record $command
}
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_load
                 set_driving_cell set_units set_clock_latency set_clock_transition set_max_transition
                 set_max_capacitance set_max_fanout set_input_transition set_operating_conditions
                 set_wire_load_mode set_wire_load_model} {
  $reader eval [list proc $command {args} {}]
}
$reader eval {proc unknown {args} { error "unparsed command in the written SDC: [lindex $args 0]" }}
set text [open $written]
$reader eval [read $text]
close $text
interp delete $reader

# CLOCKS AT PINS
# Clocks of the clock network at a pin, and clocks whose data arrives at it
proc network_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc data_clocks {pin} {
  return [lmap clock [get_property $pin clock_domains] {get_name $clock}]
}

# Clocks of the edges into a pin that have the given roles, taken at the edges' other ends
proc edge_clocks {pin pattern} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[regexp $pattern [$edge role]]} {
        lappend found {*}[network_clocks [$edge from_pin]]
      }
    }
    $edges finish
  }
  return $found
}

proc capture_clocks_at {pin} {
  return [edge_clocks $pin {setup|hold|recovery|removal}]
}

proc launch_clocks_at {pin} {
  set clocks [edge_clocks $pin {Clk to Q|En to Q}]
  if {[llength $clocks]} {
    return $clocks
  }
  if {[get_property $pin is_register_clock]} {
    return [network_clocks $pin]
  }
  return [data_clocks $pin]
}

# LAUNCH AND CAPTURE
# Ports take the clocks of their input or output delays, pins and cells those that reach them
proc launch_clocks {objects} {
  global input_clocks
  set found {}
  foreach object $objects {
    switch -- [type_of $object] {
      clock {
        lappend found [name_of $object]
      }
      port {
        if {[dict exists $input_clocks [name_of $object]]} {
          lappend found {*}[dict get $input_clocks [name_of $object]]
        }
        lappend found {*}[network_clocks [find_pin $object]]
      }
      pin {
        lappend found {*}[launch_clocks_at [find_pin $object]]
      }
      cell {
        foreach pin [instance_pins $object] {
          if {[get_property $pin direction] eq "output"} {
            lappend found {*}[launch_clocks_at $pin]
          }
        }
      }
      default {
        error "no launching clock for [type_of $object] objects"
      }
    }
  }
  return [lsort -unique $found]
}

proc capture_clocks {objects} {
  global output_clocks
  set found {}
  foreach object $objects {
    switch -- [type_of $object] {
      clock {
        lappend found [name_of $object]
      }
      port {
        if {[dict exists $output_clocks [name_of $object]]} {
          lappend found {*}[dict get $output_clocks [name_of $object]]
        }
      }
      pin {
        set pin [find_pin $object]
        lappend found {*}[capture_clocks_at $pin]
        if {[get_property $pin is_register_clock]} {
          lappend found {*}[network_clocks $pin]
        }
      }
      cell {
        foreach pin [instance_pins $object] {
          lappend found {*}[capture_clocks_at $pin]
        }
      }
      default {
        error "no capturing clock for [type_of $object] objects"
      }
    }
  }
  return [lsort -unique $found]
}

# Data clocks that arrive at the objects, for an exception without -from
proc arriving_clocks {objects} {
  set found {}
  foreach object $objects {
    switch -- [type_of $object] {
      clock {
        return [lmap clock [sta::all_clocks] {get_name $clock}]
      }
      port - pin {
        lappend found {*}[data_clocks [find_pin $object]]
      }
      cell {
        foreach pin [instance_pins $object] {
          if {[get_property $pin direction] eq "input"} {
            lappend found {*}[data_clocks $pin]
          }
        }
      }
      default {
        error "no arriving clock for [type_of $object] objects"
      }
    }
  }
  return [lsort -unique $found]
}

# Capturing clocks of every endpoint in the fanout, for an exception without -to. The search steps through
# registers only at its start and leaves out arcs that the timer has disabled.
proc fanout_clocks {objects} {
  global output_clocks
  set queue {}
  foreach object $objects {
    switch -- [type_of $object] {
      clock {
        return [lmap clock [sta::all_clocks] {get_name $clock}]
      }
      port - pin {
        lappend queue [find_pin $object]
      }
      cell {
        lappend queue {*}[instance_pins $object]
      }
      default {
        error "no fanout for [type_of $object] objects"
      }
    }
  }
  set start [llength $queue]
  set seen {}
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    lappend found {*}[capture_clocks_at $pin]
    if {[$pin is_top_level_port] && [dict exists $output_clocks [get_full_name $pin]]} {
      lappend found {*}[dict get $output_clocks [get_full_name $pin]]
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[regexp {setup|hold|recovery|removal|width|period} $role]} continue
        if {[regexp {Clk to Q|En to Q} $role] && $index >= $start} continue
        if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} continue
        set next [$edge to_pin]
        set key [get_full_name $next]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return [lsort -unique $found]
}

proc listed {clocks} {
  return [expr {[llength $clocks] ? [join $clocks " "] : "none"}]
}

# Short form of an exception's objects for the report
proc summary {objects} {
  set names [lmap object [lrange $objects 0 2] {name_of $object}]
  if {[llength $objects] > 3} {
    lappend names "and [expr {[llength $objects] - 3}] more"
  }
  return [join $names " "]
}

# REPORT
set out [open $::env(CAPTURE_EXCEPTIONS_REPORT) w]
foreach clock [sta::all_clocks] {
  set name [get_name $clock]
  set domain $name
  set seen {}
  while {[dict exists $masters $domain] && $domain ni $seen} {
    lappend seen $domain
    lassign [dict get $masters $domain] master source
    if {$master ne ""} {
      set domain [name_of [lindex [objects $master] 0]]
    } else {
      set domain [lindex [lsort [network_clocks [find_pin [lindex [objects $source] 0]]]] 0]
    }
  }
  puts $out "clock\t$name\t$domain"
}

foreach case $cases {
  puts $out "case\t[lindex $case 0]\t[lindex $case 1]"
}

set count 0
foreach exception $exceptions {
  lassign $exception kind arguments
  set flags {}
  set from {}
  set through {}
  set to {}
  set groups {}
  set disabled_from ""
  set disabled_to ""
  set targets {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?from$} {
        if {$kind eq "set_disable_timing"} {
          set disabled_from [lindex $arguments [incr index]]
        } else {
          lappend from {*}[objects [lindex $arguments [incr index]]]
        }
      }
      {^-(rise_|fall_)?through$} {
        lappend through [objects [lindex $arguments [incr index]]]
      }
      {^-(rise_|fall_)?to$} {
        if {$kind eq "set_disable_timing"} {
          set disabled_to [lindex $arguments [incr index]]
        } else {
          lappend to {*}[objects [lindex $arguments [incr index]]]
        }
      }
      {^-group$} {
        lappend groups [objects [lindex $arguments [incr index]]]
      }
      {^-name$|^-comment$} {
        incr index
      }
      {^-(setup|hold|rise|fall|start|end|ignore_clock_latency|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} {
        lappend flags $word
      }
      default {
        if {$kind eq "set_disable_timing" && $index == [llength $arguments] - 1} {
          set targets [objects $word]
        } elseif {[string is double -strict $word] && $kind ni {set_false_path set_disable_timing set_clock_groups}} {
          lappend flags $word
        } else {
          error "unparsed argument $word of $kind"
        }
      }
    }
  }
  set text [string trim "$kind [join $flags " "]"]

  switch -- $kind {
    set_clock_groups {
      for {set first 0} {$first < [llength $groups]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
          set launch [launch_clocks [lindex $groups $first]]
          set capture [launch_clocks [lindex $groups $second]]
          puts $out "exception\t$kind\t[listed $launch]\t[listed $capture]\t$text [summary [lindex $groups $first]] / [summary [lindex $groups $second]]"
          incr count
        }
      }
      continue
    }
    set_disable_timing {
      # An arc on the clock network removes its clock's own paths beyond it
      set launch {}
      set capture {}
      foreach target $targets {
        if {[type_of $target] eq "cell"} {
          set inputs [lmap pin [instance_pins $target] {
            if {$disabled_from ne "" && [get_property $pin lib_pin_name] ne $disabled_from} continue
            if {[get_property $pin direction] ne "input"} continue
            set pin
          }]
          set outputs [lmap pin [instance_pins $target] {
            if {$disabled_to ne "" && [get_property $pin lib_pin_name] ne $disabled_to} continue
            if {[get_property $pin direction] ne "output"} continue
            string cat pin:[get_full_name $pin]
          }]
        } elseif {[type_of $target] eq "pin"} {
          set inputs [list [find_pin $target]]
          set outputs [list $target]
        } else {
          error "unparsed disabled object $target"
        }
        foreach pin $inputs {
          lappend launch {*}[network_clocks $pin] {*}[data_clocks $pin]
          lappend capture {*}[network_clocks $pin]
        }
        lappend capture {*}[fanout_clocks $outputs]
      }
      set launch [lsort -unique $launch]
      set capture [lsort -unique $capture]
      set text "$text [summary $targets][expr {$disabled_from ne "" ? " $disabled_from to $disabled_to" : ""}]"
    }
    default {
      if {[llength $from]} {
        set launch [launch_clocks $from]
      } elseif {[llength $through]} {
        set launch [arriving_clocks [lindex $through 0]]
      } else {
        set launch [arriving_clocks $to]
      }
      if {[llength $to]} {
        set capture [capture_clocks $to]
      } elseif {[llength $through]} {
        set capture [fanout_clocks [lindex $through end]]
      } else {
        set capture [fanout_clocks $from]
      }
      if {[llength $from]} {
        append text " from [summary $from]"
      }
      foreach objects $through {
        append text " through [summary $objects]"
      }
      if {[llength $to]} {
        append text " to [summary $to]"
      }
    }
  }
  puts $out "exception\t$kind\t[listed $launch]\t[listed $capture]\t$text"
  incr count
}
puts $out "end\t$count"
close $out
