source $::env(KBMR_ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Macros sit on the site grid in x, rounded up so that neighbours never overlap, and on the M4 track pitch in y,
# so that their M4 pins meet tracks
proc place_on_grid {inst x y orientation} {
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# BANK ROW
# Each bank is a face-to-face pair along the north edge: the left macro is mirrored, so the pins of both face the
# channel between them, which holds that bank's control. The pairs stand two at each side of a centre corridor that
# takes the grant and report wires from the north pins down to the logic strip, and the rest of the row is shared
# evenly between the other gaps. A narrow core packs them back to back and leaves the corridor alone.
set rams [macros_of $block fakeram_256x64]
if {[llength $rams] != 8} {
  error "floorplan: expected 8 fakeram_256x64, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set bank_channel $::env(KBMR_BANK_CHANNEL)
set pair_width [expr {2 * $ram_width + $bank_channel}]
set ram_bottom [expr {$core_top - $ram_height}]
set free [expr {$core_right - $core_left - 4 * $pair_width - 0.216}]
if {$free < $::env(KBMR_CORRIDOR)} {
  error "floorplan: corridor of $free um is narrower than $::env(KBMR_CORRIDOR) um"
}

set regfiles [macros_of $block fakeregfile_64x64]
if {[llength $regfiles] != 2} {
  error "floorplan: expected 2 fakeregfile_64x64, found [llength $regfiles]"
}
set regfile_master [[$block findInst [lindex $regfiles 0]] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set fifo_channel $::env(KBMR_FIFO_CHANNEL)

# The corridor clears the FIFO pair at its foot by one bank channel on each side, so that its wires reach the logic
# strip beside the pair on every layer instead of crossing the inner bank macros on M6
set corridor [expr {min($free, max($::env(KBMR_CORRIDOR), 2 * $regfile_width + $fifo_channel + 2 * $bank_channel))}]
set gap [expr {($free - $corridor) / 3}]

set bank_channels {}
set pair_left [expr {$core_left + $gap / 2}]
for {set bank 0} {$bank < 4} {incr bank} {
  set left [$block findInst [lindex $rams [expr {2 * $bank}]]]
  set right [$block findInst [lindex $rams [expr {2 * $bank + 1}]]]
  place_on_grid $left $pair_left $ram_bottom MY
  place_on_grid $right [expr {$pair_left + $ram_width + $bank_channel}] $ram_bottom R0
  lappend bank_channels [list [expr {$pair_left + $ram_width}] $ram_bottom [expr {$pair_left + $ram_width + $bank_channel}] $core_top]
  set pair_left [expr {$pair_left + $pair_width + ($bank == 1 ? $corridor : $gap)}]
}

# RECALL FIFO PAIR
# The two register files face each other at the centre of the logic strip, at the corridor's foot and above the
# sequencer
set centre [expr {($core_left + $core_right) / 2}]
set fifo_left [expr {$centre - $regfile_width - $fifo_channel / 2.0}]
set fifo_top [expr {$ram_bottom - $::env(KBMR_STRIP_GAP)}]
set fifo_bottom [expr {$fifo_top - $regfile_height}]
place_on_grid [$block findInst [lindex $regfiles 0]] $fifo_left $fifo_bottom MY
place_on_grid [$block findInst [lindex $regfiles 1]] [expr {$centre + $fifo_channel / 2.0}] $fifo_bottom R0
set fifo_channel_box [list [expr {$centre - $fifo_channel / 2.0}] $fifo_bottom [expr {$centre + $fifo_channel / 2.0}] $fifo_top]

# KEEP-OUTS
# Soft blockages keep general logic out of the macro channels during global placement. The bank control and the
# hold buffers on the macro inputs still legalize into them.
foreach box [concat $bank_channels [list $fifo_channel_box]] {
  create_blockage -region $box -soft
}

# PINS
# Samples cross the south region in lane order, lane 0 at the south, inputs on the west edge and outputs on the
# east edge, so that every lane runs straight across. The word's control pins sit above lane 43. A pin's location
# is its centre, so each one stands half its length inside the die edge.
set pin_inset 0.120
set north_height $::env(KBMR_NORTH_HEIGHT)
set south_top [expr {$core_top - $north_height}]
set lane_pitch [expr {($south_top - $core_bottom) / 45.0}]

# Every pin centre goes to the nearest track of its layer, since detailed routing cannot reach an M5 pin whose centre
# lies off its track
proc place_edge_pin {name layer x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
    set x [expr {($origin + round(($x * $dbu - $origin) / $step) * $step) / double($dbu)}]
    set size {0.024 0.240}
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set y [expr {($origin + round(($y * $dbu - $origin) / $step) * $step) / double($dbu)}]
    set size {0.240 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc pin_column {names x bottom pitch} {
  set spacing [expr {$pitch / [llength $names]}]
  set y [expr {$bottom + $spacing / 2}]
  foreach name $names {
    place_edge_pin $name M4 $x $y
    set y [expr {$y + $spacing}]
  }
}

proc pin_row {names y left spacing} {
  set x $left
  foreach name $names {
    place_edge_pin $name M5 $x $y
    set x [expr {$x + $spacing}]
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

for {set lane 0} {$lane < 44} {incr lane} {
  set bottom [expr {$core_bottom + $lane * $lane_pitch}]
  pin_column [bus_bits smp_in_data [expr {6 * $lane}] [expr {6 * $lane + 5}]] $pin_inset $bottom $lane_pitch
  pin_column [bus_bits smp_out_data [expr {6 * $lane}] [expr {6 * $lane + 5}]] [expr {$die_right - $pin_inset}] $bottom $lane_pitch
}
set control_bottom [expr {$core_bottom + 44 * $lane_pitch}]
pin_column [concat smp_in_valid smp_in_frame [bus_bits smp_in_frame_lane 0 5] [bus_bits smp_in_frame_num 0 4] rst_smp_n] \
  $pin_inset $control_bottom $lane_pitch

# The sample clock enters between lanes 21 and 22, level with the centre of its registers, which shortens the wire
# ahead of the clock controller by about 40 um
place_edge_pin clk_smp M4 $pin_inset [expr {$core_bottom + 22 * $lane_pitch}]
pin_column [concat smp_out_valid smp_out_start [bus_bits smp_out_start_lane 0 5] [bus_bits smp_out_onu_id 0 9]] \
  [expr {$die_right - $pin_inset}] $control_bottom $lane_pitch

# Grant and report pins come down the centre corridor, grants on its west side, reports on its east side
set north_pins [concat gnt_valid [bus_bits gnt_data 0 63] gnt_ready clk_core rst_core_n rpt_ready rpt_valid [bus_bits rpt_data 0 63]]
set north_spacing 0.144
pin_row $north_pins [expr {$die_top - $pin_inset}] [expr {$centre - $north_spacing * ([llength $north_pins] - 1) / 2}] $north_spacing

# Scan chains run in slices of the die, so each chain's pin pair sits under its slice. The test controls are central.
set south_spacing 0.192
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 12} {
    set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / 12}]
  } else {
    set x [expr {$core_left + ($chain - 12 + 0.5) * ($core_right - $core_left) / 4 + 3}]
  }
  pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $pin_inset $x $south_spacing
}
pin_row {scan_clk scan_mode scan_en scan_capture_sel} $pin_inset [expr {$centre - 1.5 * $south_spacing}] $south_spacing

# Two pins of one edge on the same track stop the floorplan
set pin_tracks [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set key [list [$layer getName] [$box yMin] [expr {[$box xMin] + [$box xMax]}]]
      } else {
        set key [list [$layer getName] [$box xMin] [expr {[$box yMin] + [$box yMax]}]]
      }
      if {[dict exists $pin_tracks $key]} {
        error "floorplan: [$bterm getName] and [dict get $pin_tracks $key] share a track"
      }
      dict set pin_tracks $key [$bterm getName]
    }
  }
}

# SCAN FLOPS
scan_swap_flops
