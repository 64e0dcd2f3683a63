# CLUSTERS
# Clusters of up to 50 registers within 60 um take a level off the sample clock's tree, which the tree builder
# otherwise made of 540 clusters of 10. The stage reads these after this file.
set ::env(CTS_CLUSTER_SIZE) 50
set ::env(CTS_CLUSTER_DIAMETER) 60

# CLOCK WIRES
# The platform estimates clock wires at the M1 to M3 resistance, but the tree is routed from M4 up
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
