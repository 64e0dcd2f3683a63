# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 and M6 straps across them, and M7 straps that carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut pitch puts V6 cuts 34 nm apart against the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width, joined to the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# CLOCK CONTROLLERS
# The constraints cut one named input arc of each clock mux in shift, so repair must neither swap the mux's inputs
# nor resize the controller's clock cells. The clock stage sizes them itself. global_connect skips dont_touch cells,
# so this follows the supply connection above.
foreach controller {u_clock_ctrl_smp u_clock_ctrl_core} {
  foreach name [list $controller.u_icg.u_icg $controller.u_clock_mux.u_mux $controller.u_clock_mux.u_select_invert] {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
  }
}
