# Registers that scan_clk reaches through a clock controller. The controllers' own state runs on the ungated
# functional clock and stays out of the chains, as do flops with an asynchronous reset, which SDFH lacks.
proc scan_candidates {} {
  set shifted {}
  foreach cell [all_registers -clock scan_clk -edge_triggered] {
    dict set shifted [[sta::sta_to_db_inst $cell] getName] 1
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master] && [dict exists $shifted [$inst getName]]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# OpenROAD's scan_replace crashes on this platform, so flops are swapped here by odb after the floorplan and stitched
# by location after global placement. SDFH has only QN, like the DFFHQN it replaces, so every chain inverts at each
# stage.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [scan_candidates] {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops to SDFH"
  if {$swapped == 0} {
    error "scan: no flop to swap"
  }
}

# Registers whose data comes from another clock's registers through logic alone are the first stages of
# synchronizers, or capture FIFO words. The search stops at registers and macros.
proc scan_first_stages {} {
  set domains {}
  foreach domain {clk_smp clk_core} {
    foreach cell [all_registers -clock $domain] {
      dict set domains [[sta::sta_to_db_inst $cell] getName] $domain
    }
  }

  set found {}
  foreach domain {clk_smp clk_core} {
    set nets {}
    dict for {name owner} $domains {
      if {$owner eq $domain} continue
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $domains $name]} {
          if {[dict get $domains $name] eq $domain} {
            dict set found $name 1
          }
          continue
        }
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Chains 0 to 11 take the clk_smp flops and chains 12 to 15 the clk_core flops. Each domain is cut into slices of
# equal flop count from west to east. A chain climbs the west half of its slice and comes down the east half.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_stages [scan_first_stages]
  set chains {clk_smp {0 12} clk_core {12 4}}
  set lengths {}

  dict for {domain range} $chains {
    lassign $range first count
    set flops {}
    foreach cell [all_registers -clock $domain] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total < $count} {
      error "scan: $domain has $total scan flops for $count chains"
    }

    for {set slice 0} {$slice < $count} {incr slice} {
      set members [lrange $flops [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
      set middle [expr {[llength $members] / 2}]
      set rising [lsort -integer -index 2 [lrange $members 0 [expr {$middle - 1}]]]
      set falling [lsort -integer -decreasing -index 2 [lrange $members $middle end]]
      set order {}
      foreach member [concat $rising $falling] {
        lappend order [lindex $member 0]
      }

      # A synchronizer's first stage must neither drive scan_out nor take scan_in straight from its port, where
      # run 08 missed hold in shift
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {[dict exists $first_stages [[lindex $order $last] getName]]} {
        error "scan: chain [expr {$first + $slice}] has only synchronizer first stages"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      set head 0
      while {$head < [llength $order] - 2 && [dict exists $first_stages [[lindex $order $head] getName]]} {
        incr head
      }
      if {[dict exists $first_stages [[lindex $order $head] getName]]} {
        error "scan: chain [expr {$first + $slice}] has no flop to begin on"
      }
      set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]

      set chain [expr {$first + $slice}]
      scan_connect_chain $block $chain $order
      lappend lengths $chain [llength $order]
    }
  }
  puts "scan: chain lengths $lengths"
}

proc scan_connect_chain {block chain order} {
  # scan_in enters through its port buffer where the flow gave it one, and through a new one otherwise
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffered 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set input [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
    }
  }
  if {!$buffered} {
    set input [scan_port_buffer $block "scan_in\[$chain\]" input]
  }
  [[lindex $order 0] findITerm SI] connect $input
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    [[lindex $order $index] findITerm SI] connect $previous
  }

  # scan_out comes tied low from the RTL, directly or through the port buffer. The last flop's QN takes its place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set last [[[lindex $order end] findITerm QN] getNet]
  set net [$port getNet]
  set driver [scan_driver $net]
  if {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    $input disconnect
    $input connect $last
  } else {
    $port disconnect
    $port connect $last
    scan_port_buffer $block "scan_out\[$chain\]" output
  }

  set tie [scan_driver $net]
  if {$tie ne "" && [string match "TIE*" [[[$tie getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flow buffers its ports before the chains exist, so a scan port that had no load then gets its buffer here,
# beside its pin. Returns the net on the logic side.
proc scan_port_buffer {block port_name direction} {
  set bterm [$block findBTerm $port_name]
  set outer [$bterm getNet]
  set suffix [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_port_buffer_$suffix"]
  set inner [odb::dbNet_create $block "scan_port_net_$suffix"]
  if {$direction eq "input"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }

  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}
