# LIBRARIES
set process [dict get {slow SS fast FF} $::env(ARCS_CORNER)]
set platform $::env(ARCS_PLATFORM)/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {family release} $releases {
    read_liberty $platform/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
  }
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeregfile_64x64.lib

# DESIGN
read_verilog $::env(ARCS_NETLIST)
link_design kuduro_bmr
read_spef $::env(ARCS_SPEF)
report_parasitic_annotation -report_unannotated
read_sdc $::env(ARCS_SDC)

# REQUESTS
# Each line names an arc (setup, hold or output), a port, a clock and the path side that sign-off would time it on.
# The port's budget is replaced by a zero delay at the clock's edge, as write_timing_model measures it.
set requests {}
set file [open $::env(ARCS_REQUESTS)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 4} {
    error "arcs: unparsed request '$line'"
  }
  lassign $line arc port clock side
  if {[llength [get_ports -quiet $port]] != 1 || [llength [get_clocks -quiet $clock]] != 1} {
    error "arcs: no port $port or clock $clock in the netlist and constraints"
  }
  if {$arc eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $port]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  lappend requests $line
}
close $file

# The largest margin over every register that the port reaches, as the model keeps it, and that register's pin
proc arc_value {arc port clock side} {
  set value ""
  set register ""
  if {$arc eq "output"} {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1]
  }
  foreach end $ends {
    if {[get_name [$end target_clk]] ne $clock} continue
    set arrival [$end data_arrival_time]
    switch $arc {
      setup { set margin [expr {$arrival - [$end target_clk_delay] + [$end margin]}] }
      hold { set margin [expr {[$end target_clk_delay] - $arrival + [$end margin]}] }
      output { set margin $arrival }
    }
    if {$value eq "" || $margin > $value} {
      set value $margin
      if {$arc eq "output"} {
        foreach pin [[$end path] pins] {
          if {[get_property $pin is_register_clock]} {
            set register [get_full_name $pin]
            break
          }
        }
      } else {
        set register [get_full_name [[$end vertex] pin]]
      }
    }
  }
  if {$value eq ""} {
    error "arcs: no $arc path between $port and $clock"
  }
  return [list [format %.1f [expr {$value * 1e12}]] $register]
}

# Derated first, as the constraints give it, then at 1.0, as write_timing_model measures
set derated {}
foreach request $requests {
  lappend derated [lindex [arc_value {*}$request] 0]
}
unset_timing_derate
foreach request $requests derated_value $derated {
  lassign $request arc port clock side
  set nominal_side [expr {$arc eq "output" ? "max" : $side}]
  lassign [arc_value $arc $port $clock $nominal_side] nominal register
  puts "ARC $arc $port $clock $side $nominal $derated_value $register"
}
