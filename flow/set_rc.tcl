# ROUTING LAYERS
# Resistance is the OpenRCX rules' value for a minimum-width wire. A fit over every routed net of run 08
# reproduced it within 0.3%, where the platform's M2 to M4 values were 13 to 55% high. Capacitance is that fit's
# mean per routed um, coupling included, against sign-off's SS extraction of run 08. The factor against the
# platform's value follows each line. M1 carries no signal route, and its capacitance stays as small as the
# platform's.
set_layer_rc -layer M1 -resistance 3.12870E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.97125E-02 -capacitance 1.627E-01 ;# R 0.64, C 0.88
set_layer_rc -layer M3 -resistance 3.12870E-02 -capacitance 1.503E-01 ;# R 0.86, C 0.98
set_layer_rc -layer M4 -resistance 1.80365E-02 -capacitance 1.797E-01 ;# R 0.89, C 0.95
set_layer_rc -layer M5 -resistance 1.89934E-02 -capacitance 1.774E-01 ;# R 0.98, C 1.03
set_layer_rc -layer M6 -resistance 1.18795E-02 -capacitance 1.995E-01 ;# R 1.00, C 1.13
set_layer_rc -layer M7 -resistance 1.25095E-02 -capacitance 1.899E-01 ;# R 1.00, C 1.29

# M8 and M9 carry no route. They get the rules' resistance, so that power-grid analysis never stops on a layer
# without one (PSM-0021), and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.899E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.899E-01

# VIAS
# Per cut, as sign-off extracts them. The final report's extraction takes its via resistance from these lines, so
# they must stay equal to sign-off's. The fit read 2 to 5% more, which is the wire stub at each via.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# PLACEMENT ESTIMATES
# The layers above weighted by run 08's routed length, signal and clock nets apart
set_wire_rc -signal -resistance 2.180E-02 -capacitance 1.742E-01
set_wire_rc -clock -resistance 1.893E-02 -capacitance 1.799E-01
