Release run: one make signoff from an empty folder, release 2.0
===============================================================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` alone, on a clean checkout of commit 8f87af9 (RTL of commit
00c0eb1, the area pass of run 18, on the outline of 247.050 x 164.700 um) with an empty build folder, followed on
the same results by ``signoff run signoff/kuduro_bmr.toml --release``, ``make handoff`` and ``make handoff-arcs``.
The area pass moves the figures that the record check compares with ``runs/signoff.csv`` (cells, areas, power,
wire), so the sign-off run inside ``make signoff`` records them (``--record``), as the record check asks after such a
change; the release run then compares its figures with that record. Commit 8f87af9 holds the locked limits as
copied from the lock and an empty ``signoff/pending``. Each stage's thread count is pinned in ``flow/flow.mk``: 8
through the clock tree and 12 from global routing on.

Thread counts
-------------

Each stage's log names the count that it ran with (``[INFO ORD-0030] Using N thread(s).``): 8 in ``1_synth.log``,
``2_1`` to ``2_4``, ``3_1`` to ``3_5`` and ``4_1_cts.log``; 2 in each placement gate (``3_check_*.log``, fixed in the
stage's recipe); 12 in ``5_1_grt.log``, ``5_2_route.log``, ``5_3_fillcell.log``, ``6_1_fill.log`` and
``6_report.log``. The repair and swap sessions run through the flow's ``run`` target, whose logs print no count;
a sampler that read the machine's process list once a minute saw them started with ``-threads 12``.

Stages to detailed routing
--------------------------

Synthesis, floorplan, placement, the tree and global routing give run 18's figures for commit 00c0eb1, which were
made in scratch build folders at the same thread counts:

=================================== ===================================================================
Stage                               Run 19
=================================== ===================================================================
synthesis                           126,466 cells, 15,782.3 um2 of standard cells
placement gates                     clean in all four modes; flow mode setup -1.40 ps (TNS -3.2 ps),
                                    hold -0.05 ps
placement repair, setup             -63.0 ps on 342 endpoints to +0.2 ps
tree stage repair, setup            -24.0 ps on 477 endpoints to +3.9 ps; 3,243 hold buffers
global routing                      no overflow after 6 iterations, 959,311 um of wire
global routing repair, setup        -28.6 ps on 673 endpoints to +0.8 ps; hold +10.0 ps
detailed routing                    clean after its seventh iteration (34,510 violations after the first)
=================================== ===================================================================

The route stage moved no signal pin onto a track (``route: 0 pins moved onto tracks``): on this outline every
pin centre already lies on a track of its layer.

Repair and swap stages
----------------------

The repair stage's two rounds read, in its own lines::

    repair: before, slow corner: setup -73.9 ps (TNS -670.3 ps), hold -8.0 ps (TNS -8.0 ps), 98 slew pins
    repair: before, fast corner: setup 223.2 ps (TNS 0.0 ps), hold -5.0 ps (TNS -5.0 ps), 98 slew pins
    repair: 215 cells added, 0 resized, 1 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup -21.8 ps (TNS -53.1 ps), hold 27.4 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 222.9 ps (TNS 0.0 ps), hold 6.9 ps (TNS 0.0 ps), 0 slew pins
    repair: 0 repeaters for 0 pins over 90% of the slew limit
    repair: 43 cells added, 1 resized, 16 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup 8.5 ps (TNS 0.0 ps), hold 27.3 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 223.3 ps (TNS 0.0 ps), hold 8.8 ps (TNS 0.0 ps), 0 slew pins

The first round's timing repair, on the route stage's extraction, ended at +8.6 ps on its estimate of the changed
nets; after routing every net again the extraction read -21.8 ps at SS on 11 endpoints, the fit unit's
``engine_digits`` worst (release 1.3: -5.6 ps). The ECO round repaired them with its 10 ps margin and read +8.5 ps
after its routing. Each round's detailed routing was clean after its seventh iteration, as in the route stage. The
swap stage then made 7 swaps in two rounds and reverted none::

    swap: 9 endpoints under 15 ps of setup slack at the slow corner
    swap: 7 cells swapped to another threshold voltage
    swap: 0 swaps reverted for hold, 7 kept
    swap: after, slow corner: setup 11.6 ps (TNS 0.0 ps), hold 27.3 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 223.3 ps (TNS 0.0 ps), hold 8.8 ps (TNS 0.0 ps)

Stage times, from the logs' file times (run 17 for release 1.3):

=================================== ========== ==========
Stage                               Run 17     Run 19
=================================== ========== ==========
synthesis                           7          6
floorplan                           2          1
placement and its gates             20         18
clock tree                          21         14
global routing and its repair       33         28
detailed routing                    44         55
repair stage, two rounds            121        122
swap stage                          10         7
final stage and GDS                 7          7
to GDS                              266        258
=================================== ========== ==========

The build took 4 hours 18 minutes to GDS. Within the repair stage, the first round's detailed routing took 55
minutes and the second's 56.

Detailed routing memory
-----------------------

Release 1.3's detailed routing peaked at 43.7 to 45.6 GB (runs 16 and 17). The route stage of run 19 peaked at
41.1 GB by the router's own ``peak =`` lines, and at 42.1 GB by the session's ``Peak memory`` line. The router's
``DRT-0267`` and progress lines show where the memory comes::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 00:39:58, elapsed time = 00:03:21, memory = 1983.76 (MB), peak = 2082.44 (MB)
    [INFO DRT-0157] Number of guides:     1257291
    [INFO DRT-0267] cpu time = 00:00:06, elapsed time = 00:00:01, memory = 2436.82 (MB), peak = 2436.00 (MB)
    [INFO DRT-0182] Complete track assignment.
    [INFO DRT-0267] cpu time = 00:01:36, elapsed time = 00:00:23, memory = 4139.59 (MB), peak = 4139.08 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:00:46, memory = 13641.39 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:01:42, memory = 23389.45 (MB).
        Completing 30% with 5266 violations.
        elapsed time = 00:02:42, memory = 27763.75 (MB).
        Completing 50% with 5266 violations.
        elapsed time = 00:04:55, memory = 28549.53 (MB).
        Completing 100% with 19977 violations.
        elapsed time = 00:13:58, memory = 35284.34 (MB).
    [INFO DRT-0267] cpu time = 02:32:34, elapsed time = 00:14:04, memory = 34972.24 (MB), peak = 37338.62 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0267] cpu time = 03:12:34, elapsed time = 00:17:32, memory = 37193.31 (MB), peak = 41090.27 (MB)

The design, its pin access, its guides and track assignment hold 4.2 GB. The first fifth of the first iteration
adds 19 GB, and the other four fifths 12 GB more; the second iteration raises the peak to 41.1 GB, and the five
after it do not raise it. The figure is the process's memory, taken between batches of workers, and it moves in
steps with the violation count (0 and 0 at 10% and 20%, then 5,266 from 30% to 50%), which is what a batch of
workers, each with the grid of the region that it routes, held together would show. The repair stage's two routing
sessions peaked at 41.6 and 41.5 GB in the same way.

Two probes read where it goes. Each ran ``detailed_route`` with the route stage's options on run 19's own
``5_1_grt.odb`` at 12 threads, in a plain OpenROAD session without Liberty or constraints, up to the router's
first progress line (10% of the first iteration). The first ran beside the repair stage's ECO session, which does
no routing, and ended 20 seconds into the next routing session's pin access; the second ran beside the swap and
final stages and then, at the lowest priority, beside the sign-off run:

=================================== ===================== ===================== =====================
Router's figure                     Route stage           Probe, stock heap     Probe, two heap arenas
=================================== ===================== ===================== =====================
after pin access                    1,983.8 MB            818.8 MB              815.1 MB
after guides, track assignment      4,238.6 MB            3,079.1 MB            2,972.5 MB
at 10% of the first iteration       13,641.4 MB           12,465.6 MB           12,455.2 MB
rise to 10%                         9,402.8 MB            9,386.5 MB            9,482.7 MB
pin access time                     3 min 21 s            3 min 48 s            30 min 10 s
=================================== ===================== ===================== =====================

The probe with the stock heap repeats the route stage's rise to within 0.2%, 1.2 GB lower throughout for the
timing data that the flow's session also holds. ``MALLOC_ARENA_MAX=2`` limits the C library's heap to two arenas,
so that memory freed by one thread is not kept back in another thread's arena; the rise stayed the same, so the
memory is in use by the router and not held back by the heap, and pin access took eight times as long (the probe shared the machine, so the time is an upper bound). No setting of
``detailed_route`` sets the batch size (``help detailed_route`` lists none), and the run 16 probe, at 4 threads on
changed nets only, held 38.5 GB at half of the die against 31.4 GB for the full route at 12 threads, so fewer
threads do not lower it either.

The peak therefore stays above 40 GB: 41.1 GB in the route stage and 41.6 GB in the repair stage, against 43.7 to
44.6 GB for release 1.3 in run 17, about in proportion to the smaller die. What holds it is the router's own batch
of workers, which no option of this version reaches. A build needs 42 GB free for its routing sessions, and
nothing else heavy beside them.

Sign-off
--------

The whole ``signoff run`` inside ``make signoff`` ran for about 22 minutes (from the final stage's last log at
07:45 to the verdict at 08:08), six of its checks' lines and the verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 562 s
    PASS  routing      6 of 6 items passed, 1199 s
    PASS  clocks       21 of 21 items passed, 1219 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kuduro_bmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checkout stood beside the locked limits, so the lock check compared its copies with them and passed. The goals
check passed all four goals, the die area among them (40,689.135 um2 against at most 43,401.1 um2). The record
check had nothing to compare, since this run wrote the record; ``runs/signoff.csv`` in this commit is that file.

================================ ============================================= =============================================
Sign-off figure                  Run 17 (release 1.3)                          Run 19 (release 2.0)
================================ ============================================= =============================================
Setup, SS, func and capture      +11.1 ps, ``rpt_ready`` to                    +11.6 ps, the recall FIFO's ``rdata_out[32]``
                                 ``u_core.rpt_data[54]``                       to ``u_sequencer.target_plain[19]``
Setup, SS, shift                 +370.6 ps                                     +353.2 ps
Hold, FF, every mode             +7.5 ps                                       +8.8 ps, a scan path in the report queue
Worst slew, SS / TT / FF         0.293 / 0.277 / 0.279 ns                      0.296 / 0.287 / 0.298 ns
Clock slew, TT                   49.5 ps                                       54.3 ps, none of 13,557 pins over
IR drop, VDD / VSS               2.47% / 2.06%                                 2.16% / 2.25%, worst at the recall FIFO
Power, func, TT                  124.9 mW                                      115.9 mW (65.3 mW of it in the macros)
Final cell area                  19,049.4 um2                                  17,276.6 um2 (-9.3%)
Wire                             853,896 um                                    744,455 um (-12.8%)
Timed endpoints                  92,266                                        84,616
Bench, gatesim                   17/17, 24/24                                  17/17, 24/24
Coverage, lines / branches       98.7% / 96.6%                                 98.8% / 96.7%
Mutants, all / control           30/30, 19/20                                  30/30, 19/20
Die area                         43,401.015 um2                                40,689.135 um2
================================ ============================================= =============================================

Every setup path, the lanes' included, has at least +11.6 ps at SS, against release 1.3's +11.1 ps, so the lane path
closes at 884 ps with at least the release's margin.

Own checks
----------

``make -k checks`` ran after the sign-off run, took 9 minutes, and every check passed:

================== ===================================================================================
Check              Run 19
================== ===================================================================================
clock_tree         insertion delay 299.5 ps (``clk_smp``) and 297.0 ps (``clk_core``) at SS, 204.3 and
                   200.0 ps at FF; skew 37.3 and 49.2 ps at SS, 27.8 and 48.4 ps at FF (run 17: 323.9 and
                   311.2 ps, skew 43.7 and 60.3 ps at SS). Each controller's 8 registers ahead of its gate,
                   outside the skew, arrive at up to 335.2 ps.
slvt_share         9.6% of 129,644 cells without fill, tap and decap (run 17: 12.7% of 144,933)
utilization        56.2% at the start, 60.0% final (run 17: 56.0% and 60.4%)
scan_shift         16 chains shift through on the final netlist (902 shift cycles in Icarus)
capture_pulses     pass on the final netlist's clock controllers (884 and 1,286 ps apart)
xprop              no unknown control output after reset
capture_exceptions 9 exceptions, none inside a clock domain
outline            247.050 x 164.700 um, 731 signal ports on their edges
lane_equivalence   0 differing words over all 2^24 gain and difference pairs
================== ===================================================================================

``make signoff`` therefore ended with status 0, after 4 hours 50 minutes in all. The largest process of the build
held 42.6 GB (``Maximum resident set size`` of ``/usr/bin/time -v``), one of the routing sessions.

Release verdict
---------------

``signoff run signoff/kuduro_bmr.toml --release -D results=build/flow/results/asap7/kuduro_bmr/base --out
build/signoff_release`` then ran on the same results for 20 minutes, beside the own checks and the hand-off views::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 605 s
    PASS  routing      6 of 6 items passed, 1206 s
    PASS  clocks       21 of 21 items passed, 1209 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kuduro_bmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, and nothing was: its ``report.json`` records the verdict PASS with the
release flag set and no check left out, and the record check compared all 19 figures with the record that the run
inside ``make signoff`` wrote. A scratch comparison of the two runs' ``report.json`` figures found every one equal
apart from the RTL simulation's run time.

Hand-off views
--------------

``make -j3 handoff`` took 7 minutes and ``make handoff-arcs HANDOFF_RUN='run 19'`` 5, and both passed::

    outline 247.05 x 164.7 um, equal to the die
    731 signal pins, each equal to the layout's and centred on a track of its layer
    supply pins VDD and VSS with 46 shapes on M7
    routing layers blocked over the whole outline: M1 M2 M3 M4 M5 M6 M7
    handoff: 15 views of .../6_final.odb in build/handoff
    handoff_arcs: 33 arcs of func shift compared, table in build/handoff/checks/arcs.rst.part

The SPEF read back with every driver annotated except 210 clock tree dummy loads (``clkload*``). The models' port
arcs equal flat timing on setup and hold without derates, and their clock to output is 0.5 to 6.6 ps early (run 17:
up to 1.7 ps), the largest on ``rpt_data`` pins; the integration notes give the table. The pin table that
``make pin-order HANDOFF_RUN='run 19'`` writes from the final database is now ``doc/integration_pins.rst``. A
scratch OpenROAD session that compares each VDD and VSS pin shape with the M7 strap wires of its net found 46
supply pin shapes, 0 off their straps, and 1 off when one VDD pin shape was moved 100 nm in its copy of the
database. These views are release 2.0.

``doc/layout_units.png`` is drawn from run 19's ``3_place.odb`` by the command of ``make image-units``, and
``doc/layout_final.png`` from its ``6_final.odb`` by that of ``make image-final``.

Not checked
-----------

- The drc check's deck ran on a sample of 85 of the die's 425 windows, as in every run.
- The repair stage's rounds still route every net again. In this run the first round lost 30 ps to it (+8.6 ps
  estimated, -21.8 ps extracted), more than release 1.3's, and the ECO round and the swap stage made it up.
- Lane paths were not timed apart: every setup path of the block has at least +11.6 ps, which covers them.
- No Murphi run: the area pass leaves the recall path as it is.
