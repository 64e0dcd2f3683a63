# HANDOFF_VIEW picks what this session writes: parasitics or model for the one corner in HANDOFF_CORNERS,
# constraints with every corner loaded, abstract with none
set view $::env(HANDOFF_VIEW)
set corners $::env(HANDOFF_CORNERS)
set output $::env(HANDOFF_OUTPUT)
if {$view ni {parasitics constraints model abstract}} {
  error "handoff: unknown view $view"
}
if {$view in {parasitics model} && [llength $corners] != 1} {
  error "handoff: the $view view is written with one corner loaded, not $corners"
}

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    dict for {family release} $releases {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
}

# DESIGN
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {$::env(HANDOFF_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# ABSTRACT AND NETLIST
# Every layer that the block routes on is blocked whole, so the top routes above M7 only. The netlist leaves out
# physical cells (taps, fill, decap) and any cell without a timing view, as the flow's own netlist does.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
          || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output.v
  puts "handoff: abstract and netlist written, [llength $physical] physical masters left out of the netlist"
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so both corners' files hold the same values. A placed database has no
# wires yet, and its parasitics are estimated from the placement.
if {$view eq "parasitics"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output
  } else {
    source $::env(KBMR_ROOT)/flow/set_rc.tcl
    estimate_parasitics -placement -spef_file $output
  }
  puts "handoff: parasitics of $routed routed nets written for $corners"
  exit
}

foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/spef/kuduro_bmr_$corner.spef
}

# CONSTRAINTS
# The mode's constraints are sourced as the flow and sign-off source them, and written out resolved, with each
# port budget tied to the register that stands nearest the mean clock arrival
if {$view eq "constraints"} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  source $::env(KBMR_ROOT)/constraints/kuduro_bmr.sdc
  write_sdc -no_timestamp $output
  puts "handoff: constraints of mode $::env(HANDOFF_MODE) written"
  exit
}

# TIMING MODEL
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name kuduro_bmr_$::env(HANDOFF_MODE)_$corners -cell_name kuduro_bmr $output
puts "handoff: timing model of mode $::env(HANDOFF_MODE) at $corners written"
