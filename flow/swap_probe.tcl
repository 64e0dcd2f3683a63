# PROBES OF THE SWAP STAGE'S GUARDS
# Each probe puts one bad move in the place of repair_timing's first round and then runs flow/eco_swap.tcl as it
# stands, on a copy of the repair stage's results. The resize and move probes must stop at the swap-in-place check;
# the hold probe must end with its swaps reverted by the hold guard.
set probe $::env(KBMR_SWAP_PROBE)
set probe_done 0

proc probe_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "swap probe: no cell matches $pattern"
}

proc repair_timing {args} {
  if {$::probe_done} {
    return
  }
  set ::probe_done 1
  switch $::probe {
    resize {
      set inst [probe_instance {^BUFx2_ASAP7_75t_[LR]$}]
      regsub {BUFx2} [[$inst getMaster] getName] BUFx4 larger
      puts "swap probe: [$inst getName] resized to $larger"
      replace_cell [$inst getName] $larger
    }
    move {
      set inst [probe_instance {^BUFx2_ASAP7_75t_[LR]$}]
      lassign [$inst getLocation] x y
      set site [[[$inst getMaster] getSite] getWidth]
      puts "swap probe: [$inst getName] moved by one site"
      $inst setLocation [expr {$x + $site}] $y
    }
    hold {
      # The data path of the worst hold endpoint at the fast corner goes to the fastest threshold voltage
      set fast [lindex $::env(CORNERS) end]
      set path [lindex [find_timing_paths -path_delay min -corner $fast -group_path_count 1] 0]
      set cells 0
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set instance [$pin instance]
        set master [get_property $instance ref_name]
        if {[regsub {_(L|R)$} $master {_SL} faster] && [get_lib_cells -quiet */$faster] ne ""} {
          replace_cell [get_full_name $instance] $faster
          incr cells
        }
      }
      puts "swap probe: $cells cells of the worst hold path at the $fast corner swapped to SLVT"
    }
    default {
      error "swap probe: unknown KBMR_SWAP_PROBE $::probe"
    }
  }
}

source $::env(KBMR_ROOT)/flow/eco_swap.tcl
