# SIGNOFF_MODE picks func, shift or capture. Without it the flow's own mode applies, in which scan_clk and both
# functional clocks run and scan_mode and scan_en are free, so that shift paths get hold repair beside the others.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture flow}} {
  error "unknown SIGNOFF_MODE $mode"
}
set scanning [expr {$mode in {shift flow}}]

set_units -time ps -capacitance fF

# CLOCKS
# The functional clocks run in every mode, in shift for the clock controllers alone
create_clock -name clk_smp -period 884 [get_ports clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

create_clock -name clk_core -period 1286 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {$scanning} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Each controller's mux passes either its functional clock or scan_clk to the same tree, never both at once
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_smp clk_core}]
}

# TEST MODE
# The tester holds scan_clk low outside shift
if {!$scanning} {
  set_case_analysis 0 [get_ports scan_clk]
}

# Functional operation has scan_mode low, and capture keeps scan_en low between its shift phases
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file macros come with a typical view only, so their delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE INTERFACE ON CLK_SMP
set sample_inputs [get_ports {smp_in_valid smp_in_data[*] smp_in_frame smp_in_frame_lane[*] smp_in_frame_num[*]}]
set sample_outputs [get_ports {smp_out_valid smp_out_data[*] smp_out_start smp_out_start_lane[*] smp_out_onu_id[*]}]

# GRANT AND REPORT INTERFACE ON CLK_CORE
set core_inputs [get_ports {gnt_valid gnt_data[*] rpt_ready}]
set core_outputs [get_ports {gnt_ready rpt_valid rpt_data[*]}]

if {$mode ne "shift"} {
  set sample_clock [at_mean_arrival clk_smp]
  set_input_delay {*}$sample_clock -max 360 $sample_inputs
  set_input_delay {*}$sample_clock -min 0 $sample_inputs
  set_output_delay {*}$sample_clock -max 400 $sample_outputs
  set_output_delay {*}$sample_clock -min 0 $sample_outputs

  set core_clock [at_mean_arrival clk_core]
  set_input_delay {*}$core_clock -max 640 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 600 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
}

# RESETS
# The raw resets are asynchronous and get no input delay, so the timer gives them no launching clock. They reach the
# reset synchronizers and the gates on four outputs, and the bound keeps their wires within one sample period.
set_max_delay 884 -ignore_clock_latency -from [get_ports {rst_smp_n rst_core_n}]
# Reset assertion has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_smp_n rst_core_n}]

# gnt_ready and rpt_valid pass an AND with the raw rst_core_n after their port registers, and smp_out_valid and
# smp_out_start one with the raw rst_smp_n, so that they fall as the reset asserts. The bounds hold each gate to
# what its output budget leaves of one sample period.
set_max_delay 884 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {gnt_ready rpt_valid}]
set_max_delay 884 -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_ports {smp_out_valid smp_out_start}]

# The tester holds both resets released through shift. Their gates then pass the port registers alone, which stay timed
# against scan_clk, and the synchronizers' reset pins are constant. The bound above, which no path can meet against
# the 2 ns strobe, applies in func and capture only.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_smp_n rst_core_n}]
}

# CLOCK DOMAIN CROSSINGS
# Gray pointers, reset requests and FIFO words cross between the asynchronous sample and core clocks through
# two-flop synchronizers. A bound of one sample period keeps the skew between the bits of a word below one cycle.
set_max_delay 884 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 884 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# The synchronizers sample asynchronously, so no hold relation exists between the two clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# SCAN INTERFACE
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$scanning} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 2000 [concat $scan_inputs [get_ports scan_en]]
  set_input_delay {*}$scan_clock -min 0 [concat $scan_inputs [get_ports scan_en]]
  set_output_delay {*}$scan_clock -max 2000 $scan_outputs
  set_output_delay {*}$scan_clock -min 0 $scan_outputs
} else {
  # The tester holds the chain inputs outside shift
  set_case_analysis 0 $scan_inputs

  # Each chain ends on a register of one domain, which drives its scan_out pin in every mode. Outside shift that path
  # stays timed against the domain's clock, with the 400 ps budget of the sample outputs on every chain.
  set sample_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
  set core_chain_outputs [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
  set_output_delay {*}$sample_clock -max 400 $sample_chain_outputs
  set_output_delay {*}$sample_clock -min 0 $sample_chain_outputs
  set_output_delay {*}$core_clock -max 400 $core_chain_outputs
  set_output_delay {*}$core_clock -min 0 $core_chain_outputs
}

# STATIC TEST INPUTS
# The capture select, and scan_mode where no case analysis holds it, stay fixed through a test session. Both
# domains' controllers read them, so they are bounded like asynchronous inputs up to the registers.
set_max_delay 884 -ignore_clock_latency -from [get_ports scan_capture_sel] -to [all_registers -data_pins]
# A static input has no hold relation to any clock
set_false_path -hold -from [get_ports scan_capture_sel]

# In the flow's own mode scan_mode is free and reaches the clock network through the muxes. Its bound names only
# the controllers' registers, which are all that read it as data. The timer writes an exception's endpoint list into
# the tag of every path that carries it, and a list of all register inputs on every clock path stalled the mean
# arrival search after the tree for over 20 minutes.
if {$mode eq "flow"} {
  set_max_delay 884 -ignore_clock_latency -from [get_ports scan_mode] -to [get_pins {u_clock_ctrl_*/D}]
  set_false_path -hold -from [get_ports scan_mode]
}

# In shift each controller's gate is closed and its mux passes scan_clk alone. The timer's clock network does not
# follow the select's constant through the mux, so the gated clock's arc is cut where it enters.
if {$mode eq "shift"} {
  set_disable_timing -from A1 -to Y [get_cells {u_clock_ctrl_smp.u_clock_mux.u_mux u_clock_ctrl_core.u_clock_mux.u_mux}]
}

# FUNCTIONAL PORTS ON SCAN_CLK
# In shift the port registers hang on scan_clk, and the functional ports are timed against it. The flow's mode adds
# the inputs alone, so that the input registers get their hold repair on scan_clk as well.
if {$mode eq "shift"} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 2000 [concat $sample_inputs $core_inputs]
  set_input_delay {*}$scan_clock -min 0 [concat $sample_inputs $core_inputs]
  set_output_delay {*}$scan_clock -max 2000 [concat $sample_outputs $core_outputs]
  set_output_delay {*}$scan_clock -min 0 [concat $sample_outputs $core_outputs]
}
if {$mode eq "flow"} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 2000 -add_delay [concat $sample_inputs $core_inputs]
  set_input_delay {*}$scan_clock -min 0 -add_delay [concat $sample_inputs $core_inputs]
}
