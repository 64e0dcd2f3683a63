Build from an empty folder
==========================

Run 13 is ``make cts FLOW_THREADS=8 FLOW_DIR=build/flow13`` and then ``make final FLOW_THREADS=12`` on the same
folder, at commit 67bc488 (RTL of commit c530ef7), from an empty build folder, followed by ``signoff run --record -j
11`` on its final database and ``make -k checks``. Its stage inputs equal those of commit 9775b72, whose route stage
leaves the supply pins on their straps when it moves pins onto routing tracks. It is the first build of that route
stage, and the first whole run since run 10 that does not start from another run's results. Run 12, the same build
at commit b4cbe34, was lost with its machine during the repair stage's ECO round, before sign-off.

Stages
------

Up to global routing the flow's own reports repeat run 10's figures: the tree's repair ends at +10.0 ps of setup
and hold in the flow's mode, and global routing's repair at -0.3 ps, with no overflow after 6 congestion
iterations. Detailed routing was clean after the seventh iteration (38,486 violations after the first). From the
route stage on the figures differ slightly from run 11's, since the pins that stay on their straps change the
router's start.

Supply pins, read from ``5_route.odb`` and ``6_final.odb`` in a scratch OpenROAD session that compares each VDD and
VSS pin shape with the M7 strap wires of its net: 47 supply pin shapes, 0 off their M7 straps (run 11: 35 of 47).

Repair stage
------------

The repair round's own extraction, and each round's result after its routing session and fresh extraction::

    repair: before, slow corner: setup -44.0 ps (TNS -200.3 ps), hold 0.5 ps (TNS 0.0 ps), 60 slew pins
    repair: before, fast corner: setup 221.4 ps (TNS 0.0 ps), hold -7.2 ps (TNS -28.6 ps), 62 slew pins
    repair: 421 cells added, 17 resized, 13 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup -5.6 ps (TNS -17.8 ps), hold 26.4 ps (TNS 0.0 ps), 2 slew pins
    repair: after, fast corner: setup 221.6 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 2 slew pins

    repair: 6 repeaters for 37 pins over 90% of the slew limit
    repair: 76 cells added, 8 resized, 20 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps), 0 slew pins

========================== ===================== ===================== =====================
Repair stage, run 13       Extraction            Repair round          ECO round
========================== ===================== ===================== =====================
Setup, SS                  -44.0 ps              -5.6 ps               +0.2 ps
Hold, FF                   -7.2 ps               +2.5 ps               +7.5 ps
Slew pins, SS and FF       60 and 62             2 and 2               0 and 0
Routing violations         0                     0                     0
Routing minutes            (none)                42                    43
Peak memory, routing       (none)                44.1 GB               44.4 GB
========================== ===================== ===================== =====================

Routing minutes are the router's own elapsed time. The route stage's detailed routing took 46 minutes and peaked
at 43.5 GB. The repair stage took 108 minutes and the final stage 6, both from the logs' file times.

The ECO round repairs setup 10 ps past zero on the repair round's extraction, and then routes the whole design
again from its guides. In run 11 that left +3.7 ps; in run 13 it left +0.2 ps at SS in the flow's own extraction,
so the 10 ps of margin is not enough to cover a whole new routing of every net.

Sign-off
--------

The whole ``signoff run --record -j 11`` took 28 minutes. Its verdict::

    FAIL  slack        58 of 60 items passed, 669 s
            fail setup/func/SS: -0.001902 ns (at least 0), rpt_ready to u_core.rpt_data[56]$_SDFFCE_PN0P_/D; 1 of 30374 endpoints miss, by 0.001902 ns in all
            fail setup/capture/SS: -0.001902 ns (at least 0), rpt_ready to u_core.rpt_data[56]$_SDFFCE_PN0P_/D; 1 of 30388 endpoints miss, by 0.001902 ns in all
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43401 (at most 43401) [open: the locked goal of at most 43,401 um2 rounds down ...]
    SIGNOFF FAIL kuduro_bmr (not signed off): 26 passed; failed: slack; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

One endpoint misses setup at SS in func and capture by 1.9 ps. The path, from sign-off's ``timing/func/SS/setup.rpt``,
in ns::

    Startpoint: rpt_ready (input port clocked by clk_core)
    Endpoint: u_core.rpt_data[56]$_SDFFCE_PN0P_
                                  0.6400    0.9254 ^ input external delay
         1    3.4751    0.0313    0.0137    0.9391 ^ rpt_ready (in)
         1    5.6810    0.0482    0.0500    0.9891 ^ hold32880/Y (BUFx2_ASAP7_75t_R)
         1    1.9260    0.0164    0.0271    1.0161 ^ hold30207/Y (BUFx2_ASAP7_75t_SL)
         1    4.5091    0.0395    0.0411    1.0573 ^ hold32881/Y (BUFx2_ASAP7_75t_R)
         3    2.0353    0.0164    0.0262    1.0834 ^ input220/Y (BUFx2_ASAP7_75t_SL)
         ...
        15   21.4537    0.0705    0.0549    1.3138 v place20880/Y (BUFx3_ASAP7_75t_L)
         1   12.7094    0.0902    0.1235    1.4373 v _252039_/Y (OA33x2_ASAP7_75t_R)
         1    0.6973    0.0448    0.0325    1.4698 ^ _252040_/Y (OAI21x1_ASAP7_75t_R)
                                            1.4699   data arrival time
                                            1.4680   data required time
                                           -0.0019   slack (VIOLATED)

The report's ready input carries three hold buffers ahead of its port buffer, 118 ps at SS, put there for hold at
FF against the port's budget, and its data then passes an LVT buffer of fanout 15 and an RVT OA33x2 that drives
12.7 fF. The flow's own extraction read this design at +0.2 ps worst at SS, sign-off's extraction at -1.9 ps.

Every other check passes: hold +7.5 ps at FF in every mode, setup +370.6 ps in shift at SS; worst slew 0.293 ns at
SS, 0.277 ns at TT, 0.279 ns at FF, none over; clock slew 49.5 ps at TT; IR drop 2.47% on VDD and 2.06% on VSS;
power 124.9 mW at TT; drc, lvs and routing pass. The bench passes 17 of 17 and gatesim 24 of 24, coverage is 98.7% of
lines and 96.6% of branches, and 30 of 30 and 19 of 20 mutants are caught, with the same survivor as before.

The own checks (``make -k checks FLOW_DIR=build/flow13 PHYS_THREADS=2``, beside sign-off, 9 minutes) all pass:

================== ===================================================================================
Check              Run 13
================== ===================================================================================
clock_tree         insertion delay 323.9 ps (``clk_smp``) and 311.2 ps (``clk_core``) at SS, 225.8 and
                   213.9 ps at FF; skew 43.7 and 60.3 ps at SS, 36.8 and 57.5 ps at FF
slvt_share         12.7% of 144,933 cells without fill, tap and decap
utilization        56.0% at the start, 60.4% final
scan_shift         16 chains shift through on the final netlist
capture_pulses     pass on the final netlist's clock controllers
xprop              no unknown control output after reset
capture_exceptions 9 exceptions, none inside a clock domain
outline            255.150 x 170.100 um
================== ===================================================================================

``make handoff`` and ``make handoff-arcs`` were run on the final database (``build/handoff13``) and passed; no
release is made from run 13, since it misses setup.

Next
----

The miss is the ECO round's own: its margin is spent by routing every net again after it. The next run's changes,
none of them run yet: the ECO round routes only the nets that it changed, with the other wires kept, so that its
margin is not spent on nets it did not touch; and, on the routed database, a last scripted step that swaps the
threshold voltage of cells on the paths under a small margin, which keeps every footprint and so needs no routing.
