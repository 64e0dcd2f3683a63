# TREE SHAPE
# Clusters of up to 40 registers within 40 um, each on a BUFx16f, hold the leaf slew under the 60 ps that the clock
# pins allow at TT. Run 08's clusters of 50 within 60 um on BUFx12f reached 75 ps on 51 pins. The levels above are
# built from the two strongest SLVT buffers alone, which drive a level in 15 to 20 ps where BUFx8 took 26 to 33.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_SL]

# CLOCK WIRES
# The tree is routed from M4 up, so its wires are estimated at M5's RC rather than the mean of all layers
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and register files on a tree of their own that arrives well ahead of the
# registers. Their clock pins leave their nets here and join the register tree in flow/cts_post.tcl.
set ::kbmr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend ::kbmr_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::kbmr_macro_clock_pins] macro clock pins taken off their nets"
if {[llength $::kbmr_macro_clock_pins] != 12} {
  error "cts: expected 12 macro clock pins (8 SRAM, 2 x 2 register file)"
}

# CLOCK CONTROLLERS
# Global placement leaves each controller's gate and mux where their few data nets pull them, which put the core
# clock's gate 100 um from its mux behind a 380 ps edge. Each controller moves to the centre of the registers that
# its domain clock reaches, where the tree starts, and its gate and mux take the SLVT cells of the same function.
proc domain_sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no registers behind [$net getName]"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# FUNCTIONAL CLOCK GATES
# The tree builder balances the registers behind the report queue's and writeback buffer's gates against the free
# registers of the core clock. Behind the RTL's ICGx1 in RVT that took two delay buffers of 20 ps on the free side in
# run 08, so the gates take the SLVT ICGx4.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match u_clock_ctrl_* [$inst getName]]} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "cts: $swapped functional clock gates take ICGx4_ASAP7_75t_SL"

foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  set mux [$block findInst $controller.u_clock_mux.u_mux]
  set gate [$block findInst $controller.u_icg.u_icg]
  lassign [domain_sink_centre [[$mux findITerm Y] getNet]] x y count
  foreach inst [$block getInsts] {
    if {[string first $controller. [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  # The tree builder reconnects the gate's clock pin, so the controller's cells are free until flow/cts_post.tcl
  foreach {inst master} [list $gate ICGx2_ASAP7_75t_SL $mux AO22x2_ASAP7_75t_SL] {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  [$block findInst $controller.u_clock_mux.u_select_invert] setDoNotTouch 0
  puts "cts: $controller moves to ([expr {$x / $units}], [expr {$y / $units}]) um, the centre of $count registers"
}
detailed_placement

# Where the centre falls on a macro, legalizing moves the gate and the mux apart (36 um on run 08's core clock).
# The mux and its select inverter go beside the gate, and only they move in the second legalization.
foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  set gate [$block findInst $controller.u_icg.u_icg]
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach name [list $controller.u_clock_mux.u_mux $controller.u_clock_mux.u_select_invert] {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *u_clock_mux.u_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  lassign [[$block findInst $controller.u_icg.u_icg] getLocation] gate_x gate_y
  lassign [[$block findInst $controller.u_clock_mux.u_mux] getLocation] mux_x mux_y
  set apart [expr {(abs($gate_x - $mux_x) + abs($gate_y - $mux_y)) / double($units)}]
  puts "cts: $controller gate and mux [format %.1f $apart] um apart"
  if {$apart > 10} {
    error "cts: $controller gate and mux stand $apart um apart"
  }
}
