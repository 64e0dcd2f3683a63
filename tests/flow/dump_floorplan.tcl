read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The clock of a register, named by the first driver behind its clock pin that is neither a repeater nor a clock gate
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  if {![dict exists $::clock_sources [$net getId]]} {
    dict set ::clock_sources [$net getId] [clock_driver $net]
  }
  return [dict get $::clock_sources [$net getId]]
}
set clock_sources {}

proc clock_driver {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}]
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $driver]} {
      return [$driver getName]
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return "unknown"
}

# Clocks of the registers that reach a register's D pin through logic alone
proc source_clocks {inst} {
  set found {}
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_register $driver]} {
        dict set found [clock_source $driver] 1
      } elseif {[[$driver getMaster] getType] ne "BLOCK"} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The next stage of a chain behind a net: an SI pin or the chain's scan_out port, looked for through repeaters
proc next_stage {net output} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $output] >= 0} {
        return [list port ""]
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [$out getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}

# Follows a chain from its scan_in port through SI pins to its scan_out port
proc trace_chain {chain} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set output "scan_out\[$chain\]"
  while {[llength $flops] < 100000} {
    lassign [next_stage $net $output] kind inst
    if {$kind eq "port"} {
      return [list $flops 1]
    }
    if {$kind eq "none"} {
      return [list $flops 0]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops 0]
}

set out [open $::env(CHECK_FACTS) w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

set macros {}
set cell_area 0.0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]], \"orient\": [quoted [$inst getOrient]], \"box\": [box [$inst getBBox]]\}"
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match "SDF*" [$master getName]]} {
      incr scan_flops
    }
  }
}
puts $out "\"macros\": \[[join $macros ,\n]\],"
puts $out "\"cell_area\": [format %.3f $cell_area], \"cells\": $cells, \"scan_flops\": $scan_flops,"

# Standard cells inside a macro's halo
set halo_x [expr {round($::env(CHECK_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(CHECK_HALO_Y) * $dbu)}]
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set b [$inst getBBox]
    lappend macro_boxes [list [expr {[$b xMin] - $halo_x}] [expr {[$b yMin] - $halo_y}] [expr {[$b xMax] + $halo_x}] [expr {[$b yMax] + $halo_y}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set b [$inst getBBox]
  foreach m $macro_boxes {
    lassign $m x0 y0 x1 y1
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      incr intruders
      break
    }
  }
}
puts $out "\"cells_in_halos\": $intruders,"

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "\{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [box [$blockage getBBox]]\}"
}
puts $out "\"blockages\": \[[join $blockages ,\n]\],"

set pins {}
set top_wire_layer 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      lappend pins "\{\"name\": [quoted [$bterm getName]], \"layer\": [quoted $layer], \"x\": $x, \"y\": $y, \"supply\": [expr {[$bterm getSigType] in {POWER GROUND} ? "true" : "false"}]\}"
    }
  }
}
puts $out "\"pins\": \[[join $pins ,\n]\],"

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
puts $out "\"supply_layers\": \[[join [lmap l [dict keys $supply_layers] {quoted $l}] ,]\],"

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $chain] flops complete
  set clocks [lmap flop $flops {quoted [clock_source $flop]}]
  set first_sources {}
  set last_sources {}
  if {[llength $flops]} {
    set first_sources [lmap c [source_clocks [lindex $flops 0]] {quoted $c}]
    set last_sources [lmap c [source_clocks [lindex $flops end]] {quoted $c}]
  }
  lappend chains "\{\"chain\": $chain, \"complete\": [expr {$complete ? "true" : "false"}], \"length\": [llength $flops], \"clocks\": \[[join [lsort -unique $clocks] ,]\], \"first_sources\": \[[join $first_sources ,]\], \"last_sources\": \[[join $last_sources ,]\]\}"
}
puts $out "\"chains\": \[[join $chains ,\n]\]"
puts $out "\}"
close $out
