Closure pass
============

Run 09 is the first build with every class of run 08's misses worked at its cause. It is a build of commit
@COMMIT@ (RTL of commit 28a369e, unchanged) in ``build/flow09`` by ``make ... FLOW_DIR=build/flow09``, 8 threads up
to the tree and 12 in the route stage, followed by ``signoff run`` on its final database and ``make -k checks``.
The changes against run 08:

- Clock: a BUFx16f at each clock pin with repeaters at most 75 um apart to the controller's gate, the root net's
  chain of two buffers removed, the mux legalized beside its gate, tree levels from BUFx16f and BUFx12f alone,
  leaf clusters of 40 registers within 40 um on BUFx16f, the 16 functional clock gates in ICGx4 SLVT and a
  BUFx12f at each macro clock pin.
- Wires: layer RC from the extraction rules (``flow/set_rc.tcl``), setup repaired 10 ps past zero, and the scan
  flops free to be sized once the tree is built.
- A repair stage on the routed database with extracted parasitics (``flow/repair_route.tcl``), between routing and
  the final stage.
- Scan: a buffer at every scan port, and no chain begins or ends on a synchronizer's first stage.
- Constraints: the resets unclocked and held released in shift, and ``scan_out`` timed outside shift.
- Floorplan: the centre corridor widened to clear the recall FIFO pair, pins on their tracks, and the fit unit's
  start-lane table spread after global placement.

Clock trials on run 08's placement
----------------------------------

Two trials built only the tree stage on run 08's placed database, in a copy of the repository. Insertion delay is
read at SS without derates, with placement parasitics and clock wires at M5's RC, by the clock tree check's Tcl, so
the figures compare with each other and with run 08's own tree database under the same estimate, not with
sign-off's extracted figures (run 08 read 406.8 and 393.2 ps there).

============================ ============ ============ ============ ============ ==============
Tree database                clk_smp      clk_smp      clk_core     clk_core     Slowest clock
                             latest (ps)  skew (ps)    latest (ps)  skew (ps)    edge, SS (ps)
============================ ============ ============ ============ ============ ==============
run 08                       438.7        56.1         395.6        57.0         69.0
trial A: pin buffer, BUFx16f 306.6        33.6         339.4        55.4
levels, clusters of 40
trial B: A with ICGx4 gates  306.6        31.8         316.7        52.0         52.0
and BUFx12f macro buffers
============================ ============ ============ ============ ============ ==============

In trial A the port segment of ``clk_smp`` fell from 139 to 64 ps (pin buffer input 10 ps, wire to the gate
31 ps), and the tree's levels took 24 to 32 ps each against 26 to 50 ps. ``clk_core`` still carried two delay
buffers and a root buffer (60 ps) that balanced its free registers against those behind the 16 functional gates,
and its latest sink was an SRAM behind a BUFx4f that took 51 ps. Trial B gave the gates SLVT ICGx4 cells, which
took the tree builder's delay buffers on that path away, and the macro pins BUFx12f. The gate of ``clk_smp`` saw a
100 ps edge at the end of 135 um of unrepeated wire, so the flow adds one repeater there; that was not tried
before run 09.

Layer RC against the extraction
-------------------------------

Sign-off's SS extraction of run 08 is OpenRCX with the platform's rules, byte for byte the flow's own
``6_final.spef``. A least-squares fit of every net's extracted R and C against its routed length per layer
(``tools/rc_compare.py``) gave the rules' resistance within 0.3% on every layer, 13 to 55% below the platform's
M2 to M4 values, and capacitance from 0.88 (M2) to 1.29 (M7) of the platform's. On run 08's routed database, in
``func`` at SS with the constraints' derates:

================================================ ========== =========== ======================
Parasitics                                       WNS (ps)   TNS (ns)    Pins over 0.32 ns
================================================ ========== =========== ======================
global-route estimate, platform RC               -25.8      -2.536      0
global-route estimate, ``flow/set_rc.tcl``       -30.4      -2.714      52
extracted (sign-off SS)                          -53.0      -2.491      154
================================================ ========== =========== ======================

The new RC closes a fifth of the gap. Of the 39 ps left on the worst path, 21 ps is one net, an SDFHx1 driving
120 um of M6 and M7 (27.8 fF extracted, 23.3 estimated), and 17 ps is skew between two leaf branches, which a layer
RC cannot reach. The 154 slew pins sit on 42 nets of 120 to 240 um whose coupling the estimate misses by 12%.
Both are the repair stage's work on the extracted database.

Congestion south-west of the FIFO pair
--------------------------------------

Run 08's densest M2 tile (x 114.0 to 119.7, y 84.4 to 90.1 um, 0.89 of M2 with M4 at 0.99 and M6 at 1.00) held
161 cells of the fit unit's start-lane table, about 2,000 AO and OA cells at 40 pins per um2 of cell area, against
22 to 28 for every other unit. Placement packed them at the ordinary 54%, which gave 20.9 pins per um2 against
15.6 for the south region, under layers already full of wires going round the FIFO pair. The table is now spread by
a quarter about its centre after global placement. The 18 congestion iterations themselves were spent beside the
FIFO pair (636 of 708 overflows at iteration 5), where bank 1's tracked macro overhung register file A by 1.6 um;
the wider corridor removes that overhang.

Placement, tree and global routing
----------------------------------

Synthesis gave 138,633 cells (run 08: 138,623). A first placement attempt let repair size the scan flops, and
global placement's first timing-driven repair had not ended after 17 minutes (3 minutes in run 08): each resized
flop made the timer recompute the unbuffered clock net's 11,000 loads. It was stopped, and the flops stay barred up
to the tree. The placement gate was clean in all four modes, with -3.7 ps of setup and -1.3 ps of hold in the
flow's own mode (run 08: -4.3 and -8.9 ps).

The tree stage put the pin buffer and one repeater over 143 um on ``clk_smp`` and none over 71 um on ``clk_core``,
with the gates and muxes 2.1 and 1.6 um apart::

    cts: clk_smp drives clkbuf_pin_clk_smp at (2, 52) um and 1 repeaters over 143 um to its controller, 2 root buffers removed
    cts: clk_core drives clkbuf_pin_clk_core at (127, 167) um and 0 repeaters over 71 um to its controller, 2 root buffers removed

Its repair started from -28.6 ps on 805 endpoints (run 08: -104.9 ps on 797) and ended at +0.3 ps (run 08:
-17.3 ps), with 3,366 hold buffers (3,509). With placement parasitics at SS the latest sinks were at 321.6 ps
(``clk_smp``) and 325.2 ps (``clk_core``), skew 29.9 and 52.8 ps.

Global routing needed 10 congestion iterations (run 08: 18). The congested gcells after the fifth and tenth were
28 and 1, against 465 and 151 in run 08, and the route used 28.6% of the resources (30.8%). Its repair started from
-27.5 ps on 1,293 endpoints (run 08: -39.7 ps, TNS -11.6 ns) and ended at -6.4 ps with TNS -0.02 ns (run 08:
-25.7 ps, -2.51 ns). The stage took 39 minutes (58).

Detailed routing
----------------

With 12 threads, detailed routing was clean after its seventh iteration, in 64 minutes, at a peak of 44.9 GB::

    iteration     0        1       2       3     4     5     6
    violations    38,667   4,047   2,637   52    3     3     0
    minutes       17.9     21.2    11.9    4.9   0.3   0.0   0.8

The wider corridor did not change detailed routing's course or its memory (run 08: 39,954 violations after the
first iteration, 66 minutes, 44.6 GB).

Insertion delay after routing
-----------------------------

``checks/clock_tree.py`` on run 09's final database, with its SPEF, at SS and without derates, per segment on the
path to the latest sink (run 08 in brackets, the specification's budgets in the last column)::

    segment       clk_smp (ps)      clk_core (ps)     budget (ps)
    port          81.2  (139.2)     38.2  (90.0)      65
    controller    51.9  (43.7)      77.4  (69.2)      45
    trunk          0.3  (0.2)       31.3  (53.1)      30
    tree         184.8  (223.7)    159.6  (180.9)     190
    total        318.2  (406.8)    306.5  (393.2)     350

Skew is 34.8 and 48.5 ps at SS (61.3 and 68.1), and at FF the latest sinks are at 217.1 and 207.4 ps, skew 24.1
and 46.3 ps. The check passes. The ``clk_smp`` port segment is still 16 ps over its budget, since the pin buffer,
its repeater and the wire to the gate take 81 ps over 143 um. On ``clk_core`` the controller is 32 ps over: its mux
(AO22x2) drives 12 fF into two branches at a 78 ps edge, and the trunk still carries one root buffer of 26 ps.

Sign-off
--------

The final stage ran from the route stage's database (``FLOW_REPAIR=0``), so that a whole sign-off verdict came
before the repair stage's first run on a routed database of this size. The whole run (``signoff run --record
-j 11``) took 31 minutes. Its verdict::

    SIGNOFF FAIL kuduro_bmr (not signed off): 24 passed; failed: slack, clocks, electrical, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Layout and logic pass: lvs, drc (0 violations, 44,961 markers in the rules that stock blocks break), routing,
ir (2.47% on VDD, 2.06% on VSS), grid, placement, parasitics, equiv, rtl, structure, crossings, sdc, constrained,
exceptions, gatesim (24 of 24), bench (17 of 17), coverage, mutants and power (124.1 mW). The failures::

    FAIL  slack        58 of 62 items passed
          fail setup/func/SS: -0.067112 ns, u_core.u_record_store.u_writeback_buffer.oldest[1]/QN to
               u_core.u_record_store.gen_bank[2].u_tracked.u_macro/wd_in[46]; 50 of 30326 endpoints miss,
               by 1.142 ns in all                                             (the same in capture)
          fail pending/output_setup/shift/*: nothing fails under the pending row ...: remove the row
          fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
    FAIL  electrical   10 of 20 items passed
          fail slew/func/SS: 234 pins over; worst _183232_/A 0.3924 ns (at most 0.32)
          fail slew/func/TT: 120 pins over ...   fail slew/func/FF: 121 pins over ...   (the same in shift and capture)
          fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    FAIL  clocks       21 of 22 items passed
          fail pending/slew/*/TT: nothing fails under the pending row ...: remove the row
    FAIL  goals        3 of 4 items passed
          fail die_area_um2: 43401 (at most 43401)

Four of run 08's misses are gone: the reset-gated outputs and the scan hold in shift, the scan port buffers, and the
clock slew at TT (58.5 ps, at most 60). Their rows are removed. Shift meets setup by 381 ps and hold by 0.7 ps at FF,
``func`` holds by 0.7 ps at FF. The die area goal of at most 43,401 um2 is 0.015 um2 below the frozen outline that it
names (255.150 x 170.100 um, 43,401.015 um2), which the floorplan keeps exactly; it stands in ``signoff/pending``
as a misstated limit. No second whole run was made with the updated list, so the verdict with it is not shown.

Setup on ``clk_smp`` now misses by 3.7 ps at most (our STA on the same SPEF and constraints; run 08: -53.0 ps), and
``clk_core``, which met by 14.2 ps in run 08, misses by 67.1 ps on 50 SRAM write-data pins. The worst path::

    clock at the launching register                           301.4 ps
    u_core.u_record_store.u_writeback_buffer.oldest[1]/QN      77.1 ps
    place25279 ... place25271  six buffers, 35 to 83 loads,
                               edges of 120 to 183 ps         778.0 ps
    four logic cells                                          202.9 ps
    hold26964, hold26965, hold26966 (BUFx2, 17 fF last)       179.5 ps
    wire to the SRAM pin                                       21.8 ps
    arrives 1560.8 ps, required 1493.7 ps (SRAM setup 50 ps, uncertainty 35 ps)

The write-data mux's select is buffered as a chain instead of a tree, and hold buffers sit on the same paths ahead
of the SRAM pins. The repair after global routing worked only on its worst tenth of the endpoints
(``TNS_END_PERCENT = 10``), all on ``clk_smp``. The SRAM clock pins, which the tree stage now drives through
BUFx12f, arrive 34 ps before the writeback buffer's clock, so these paths lost that much. Slew misses grew from 154
to 234 pins at SS.

Before and after
----------------

================================= ============================== ==============================
Figure (sign-off unless named)    Run 08                         Run 09
================================= ============================== ==============================
Setup, func SS                    -53.0 ps, 182 endpoints,       -67.1 ps, 50 endpoints,
                                  TNS -2.49 ns                   TNS -1.14 ns
Setup, ``clk_smp`` (our STA)      -53.0 ps                       -3.7 ps
Shift output setup, SS            -1.415 ns                      met
Hold, shift FF                    -4.8 ps                        met (+0.7 ps)
Slew pins over 0.32 ns, SS        154                            234
Port buffers                      15 ports without               met
Clock slew, TT                    75.0 ps, 51 pins over          58.5 ps, none over
Insertion delay, SS               406.8 and 393.2 ps             318.2 and 306.5 ps
Skew, SS                          61.3 and 68.1 ps               34.8 and 48.5 ps
Global routing                    18 iterations, 58 min stage    10 iterations, 39 min stage
Detailed routing                  66 min, 44.6 GB                64 min, 44.9 GB
Static IR drop                    2.47%, 2.06%                   2.47%, 2.06%
Power, func TT                    122.7 mW                       124.1 mW
Final cells without fill          144,138                        142,148
================================= ============================== ==============================

Repair stage trial
------------------

The repair stage (``make repair``) ran on a copy of run 09's routed database in ``build/flow09r``, at 12 threads,
after the sign-off run. Its first attempt stopped at once with RSZ-3006: repair_design buffered the scan select net,
and the controllers' muxes among its loads were dont_touch. The stage now leaves those cells free, as the route
stage does, and keeps pin swaps off (commit fa6cd5c).

On the stage's own extraction, which reads exactly as sign-off's did (-67.1 ps and 234 slew pins at SS), the repair
took, with changed nets estimated from placement::

    repair: before, slow corner: setup -67.1 ps (TNS -1142.4 ps), hold 8.9 ps (TNS 0.0 ps), 234 slew pins
    repair: before, fast corner: setup 232.8 ps (TNS 0.0 ps), hold 0.6 ps (TNS 0.0 ps), 121 slew pins
    repair_design: 76 slew violations, 66 buffers in 76 nets, 5 cells resized           (42 s)
    repair_timing -setup: -67.1 ps to +0.5 ps, 8 cells resized, 3 buffers               (64 s)
    repair_timing -hold: 325 endpoints, 344 hold buffers, +10.0 ps                      (28 s)
    repair: 413 cells added, 6 resized, 7 swapped to another threshold voltage, 0 removed
    repair: 842 nets to route again, 0 of them without guides

The setup repair's first two resizes took the SRAM write-data paths from -67.1 to -18.3 ps. Legalization moved new and resized cells by at most 9.2 um. Detailed routing of the 842 nets
started over the whole die and needed 40 to 42 GB, as a full routing does: its first iteration left 2,543
violations, its second 325, and in the third it stopped on a pin without access point (DRT-1231) on
``broadcast_base_copy[24]``, whose net the stage routed again from its first iteration, 2,885 and then 661
violations.
From there it converged to 315 violations after its fourth iteration and stayed there up to the cap of 12
iterations. The stage then filled, wrote its database and extracted it again::

    repair: after, slow corner: setup -16.3 ps (TNS -97.1 ps), hold 23.7 ps (TNS 0.0 ps), 16 slew pins
    repair: after, fast corner: setup 232.8 ps (TNS 0.0 ps), hold 7.1 ps (TNS 0.0 ps), 11 slew pins
    repair: 315 routing violations left

The 315 are 195 metal spacing, 42 end-of-line keep-out, 38 shorts, 29 cut spacing, 10 end-of-line spacing and one
cut short, and the first of them lie on clock nets (a writeback entry's gated clock, the core clock's delay chain
against VDD and VSS), whose wires the stage keeps and puts back after the incremental global routing. Their cause
was not analysed further. The trial ran from the stage's shell, which a memory guard stopped at 21:25 while the
OpenROAD session went on to its end, so ``make`` recorded the stage as failed, and no final stage or sign-off ran on
its database.

============================== =============================== ===============================
Extracted, SS unless named     Before the repair stage         After it (trial)
============================== =============================== ===============================
Setup                          -67.1 ps, TNS -1.14 ns          -16.3 ps, TNS -0.10 ns
Hold, SS and FF                +8.9 and +0.6 ps                +23.7 and +7.1 ps
Slew pins over 0.32 ns, SS, FF 234, 121                        16, 11
Routing violations             0                               315
============================== =============================== ===============================

The stage closes most of the timing and slew that the flow's estimates miss, but its detailed routing leaves the
database unroutable as it stands, and takes as long and as much memory as the route stage's. The next round puts
the extracted repair's setup and slew fixes into the route stage's own repair instead (all endpoints rather than the
worst tenth, and hold buffers kept off the SRAM write-data paths), or routes the changed nets on a database whose
kept wires are checked first.

What was not run: a second whole sign-off with the updated open items, sign-off on the repaired database, and the
Murphi models (unchanged since commit 986c7d0).
