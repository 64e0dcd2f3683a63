read_db $::env(HANDOFF_DB)
read_lef -library $::env(HANDOFF_LEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set master [$db findMaster kuduro_bmr]
if {$master eq "NULL"} {
  error "handoff: no macro kuduro_bmr in $::env(HANDOFF_LEF)"
}
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "handoff: $text"
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "outline [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# PINS
# Every shape of every pin must equal the layout's, and a signal pin's centre must sit on a routing track of its
# layer, across the layer's direction
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "pin $name missing from the abstract"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fault "pin $name is [$mterm getSigType] in the abstract and [$bterm getSigType] in the layout"
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [box_text $box]
    }
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [box_text $box]
    }
  }
  if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
    fault "pin $name has shapes {[lsort $abstract_shapes]} in the abstract, {[lsort $layout_shapes]} in the layout"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $abstract_shapes {
      dict incr supply_layers [lindex $shape 0]
    }
    continue
  }
  incr signal_pins
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        fault "pin $name on [$layer getName], which has no tracks"
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer $tracks $centre] < 0} {
        fault "pin $name on [$layer getName] at $centre is off its tracks"
      }
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fault "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
}
if {[dict keys $supply_layers] ne "M7"} {
  fault "supply pins on [dict keys $supply_layers], not on M7 alone"
}

# BLOCKAGES
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != [$die dx] || [$box yMax] != [$die dy]} {
    fault "blockage on [$layer getName] covers [box_text $box], not the outline"
  }
  lappend blocked [$layer getName]
}
set blocked [lsort -unique $blocked]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fault "no blockage on $layer"
  }
}

if {[llength $faults]} {
  error "handoff: the abstract differs from the layout in [llength $faults] places"
}
set report [open $::env(HANDOFF_OUTPUT) w]
puts $report "outline [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, equal to the die"
puts $report "$signal_pins signal pins, each equal to the layout's and centred on a track of its layer"
dict for {layer count} $supply_layers {
  puts $report "supply pins VDD and VSS with $count shapes on $layer"
}
puts $report "routing layers blocked over the whole outline: $blocked"
close $report
puts "handoff: abstract read back, $signal_pins signal pins on their tracks, supply on M7, $blocked blocked"
