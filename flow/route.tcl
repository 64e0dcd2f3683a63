# CLOCK CONTROLLERS
# Repair after global routing buffers the scan select net, whose loads include the controllers' select inverters
# and muxes, and stops (RSZ-3006) on a dont_touch load. Their cells are freed here, and pin swaps are turned off
# instead, since a swap of the mux inputs is what the shift constraints cannot follow.
foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  foreach name [list $controller.u_icg.u_icg $controller.u_clock_mux.u_mux $controller.u_clock_mux.u_select_invert] {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
}
set ::env(SKIP_PIN_SWAP) 1

# REPAIR EFFORT
# Setup repair after global routing works on the worst tenth of the failing endpoints. On a trial of this block,
# repairing every one of 1,596 took over 20 minutes before hold repair had begun.
set ::env(TNS_END_PERCENT) 10
