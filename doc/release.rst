Release 1.0
===========

Release 1.0 hands ``kuduro_bmr`` to chip integration from the final database of run 09. The block is not signed
off. The whole ``signoff run`` on that database gave SIGNOFF FAIL with 24 checks passing, and every own check
passed (``runs/09_closure_pass.rst``).

Build
-----

Run 09 is a build of commit 8d3eea2 (RTL of commit 28a369e) from an empty build folder, with the final stage taken
from the route stage's database. The same database is rebuilt from a clean checkout of the release commit by::

    make signoff FLOW_REPAIR=0 FLOW_DIR=build/flow09
    make handoff FLOW_REPAIR=0 FLOW_DIR=build/flow09
    make handoff-arcs FLOW_REPAIR=0 FLOW_DIR=build/flow09 HANDOFF_RUN='run 09'

The stages are hashed by the content of their inputs, and no input of any stage changed after commit 8d3eea2 up to
the release commit, apart from the repair stage's script, which ``FLOW_REPAIR=0`` leaves out. Stage times in run 09,
8 threads up to the tree and 12 from routing on:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           9
floorplan                           2
placement                           24
clock tree                          17
global routing and its repair       39
detailed routing                    64
final stage and GDS                 8
whole ``signoff run``               31
own checks, beside sign-off         11
=================================== ==========

Verdict and open items
----------------------

============================= ==================================================================================
Item                          Figure (run 09)
============================= ==================================================================================
Setup at SS, func and capture -67.1 ps on 50 SRAM write-data pins of ``clk_core``, TNS -1.14 ns
Slew                          234 pins over 0.32 ns at SS (worst 0.392 ns), 120 at TT, 121 at FF
Die area goal                 43,401.015 um2 against a locked 43,401 um2, the frozen outline itself
============================= ==================================================================================

Everything else that sign-off judges passes, among it drc, lvs, routing, IR drop, crossings, clock slew and port
skew, hold in every mode, and shift. The own checks pass: insertion delay (318.2 and 306.5 ps at SS), skew, scan
shift, capture pulses on the final netlist, unknowns after reset, capture-mode exceptions, SLVT share, utilization
and outline.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, the routed netlist, SPEF at the slow and fast corners, the SDC of
each mode and Liberty per mode at SS and FF under ``build/handoff/``. The integration notes give what each view was
checked against, and the timing models against flat timing.
