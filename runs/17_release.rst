Release run: one make signoff from an empty folder, release 1.3
===============================================================

Run 17 is ``make signoff`` alone, on a clean checkout of commit 7e23756 (RTL of commit c530ef7) with an empty build
folder, followed on the same results by ``signoff run signoff/kuduro_bmr.toml --release``, ``make handoff`` and
``make handoff-arcs``. Commit 7e23756 holds the locked limits as copied from the lock, with the die area goal at
most 43,401.1 um2, an empty ``signoff/pending``, and each stage's thread count pinned in ``flow/flow.mk``: 8 through
the clock tree and 12 from global routing on, the counts that runs 15 and 16 gave on the command line. Nothing else
heavy ran beside the build or the sign-off runs.

Thread counts
-------------

Each stage's log names the count that it ran with (``[INFO ORD-0030] Using N thread(s).``):

=================================== ========================================================
Stage                               Threads, from the logs
=================================== ========================================================
synthesis, floorplan, placement     8 (``1_synth.log``, ``2_1`` to ``2_4``, ``3_1`` to ``3_5``)
placement gates                     2 each (``3_check_*.log``, fixed in the stage's recipe)
clock tree                          8 (``4_1_cts.log``)
global and detailed routing         12 (``5_1_grt.log``, ``5_2_route.log``, ``5_3_fillcell.log``)
final stage                         12 (``6_1_fill.log``, ``6_report.log``)
=================================== ========================================================

The repair and swap sessions run through the flow's ``run`` target, whose logs print no thread count. A sampler
that read the machine's process list once a minute through the build shows each of them started with
``-threads 12`` (``flow/repair_route.tcl`` from 17:27 to 19:28, ``flow/eco_swap.tcl`` up to 19:37).

Stages
------

Run 17 repeats run 16 at every stage. The databases of synthesis, floorplan, placement and the tree are the same
files as run 16's (``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` compared by checksum or ``cmp``). Global
routing and detailed routing report the same figures in every iteration: their logs differ from run 16's only in
times, memory and the database's checksum, and detailed routing ends with no violation after its seventh
iteration. The repair stage's two rounds read the same figures, line for line::

    repair: before, slow corner: setup -44.0 ps (TNS -200.3 ps), hold 0.5 ps (TNS 0.0 ps), 60 slew pins
    repair: before, fast corner: setup 221.4 ps (TNS 0.0 ps), hold -7.2 ps (TNS -28.6 ps), 62 slew pins
    repair: 421 cells added, 17 resized, 13 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup -5.6 ps (TNS -17.8 ps), hold 26.4 ps (TNS 0.0 ps), 2 slew pins
    repair: after, fast corner: setup 221.6 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 2 slew pins
    repair: 6 repeaters for 37 pins over 90% of the slew limit
    repair: 76 cells added, 8 resized, 20 swapped to another threshold voltage, 0 removed

Each round's detailed routing was clean after its seventh iteration. The swap stage makes the same 51 swaps in three
rounds and reverts none::

    swap: 51 cells swapped to another threshold voltage
    swap: 0 swaps reverted for hold, 51 kept
    swap: after, slow corner: setup 13.3 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps)

The final netlist (``6_final.v``) and DEF (``6_final.def``) are byte for byte those of run 16, and so of run 15 and
release 1.2 (``cmp``).

Stage times, from the logs' file times:

=================================== ========== ========== ==========
Stage                               Run 15     Run 16     Run 17
=================================== ========== ========== ==========
synthesis                           7          10         7
floorplan                           1          2          2
placement and its gates             16         26         20
clock tree                          15         20         21
global routing and its repair       44         41         33
detailed routing                    55         67         44
repair stage, two rounds            105        124        121
swap stage                          7          9          10
final stage and GDS                 5          6          7
to GDS                              256        303        266
=================================== ========== ========== ==========

The build took 4 hours 26 minutes to GDS. Within the repair stage, the first round's detailed routing took 53
minutes and the second's 59.

Detailed routing peaked at 43.7 GB in the route stage and at 44.6 and 44.1 GB in the repair stage's two rounds (run 16: 45.6, 44.1 and
44.0 GB). The route stage's figure is the ``Peak memory`` line at the end of ``5_2_route.log``; the repair rounds'
logs print none, so theirs are the router's own largest ``peak =`` figure in its ``DRT-0267`` lines (the route
stage's reads 43.7 GB the same way), on the 47 GB that the machine reports.

Sign-off
--------

The whole ``signoff run`` inside ``make signoff`` gave its verdict in one run of 30 minutes (six of its
checks' lines, and the verdict)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 780 s
    PASS  clocks       21 of 21 items passed, 1416 s
    PASS  routing      6 of 6 items passed, 1823 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kuduro_bmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the block's first SIGNOFF PASS. The checkout stood beside the locked limits, so the lock check compared
its copies with them and passed, and the goals check passed all four goals, the die area among them (43,401.015
um2 against at most 43,401.1 um2). The record check compared all 19 figures with ``runs/signoff.csv`` (run 15)
within its 2% and passed, so the record was not rewritten. Every figure equals run 16's, as the equal netlist and DEF
lead one to expect:

================================ ==================================================================
Sign-off figure                  Run 17
================================ ==================================================================
Setup, SS, func and capture      +11.1 ps, ``rpt_ready`` to ``u_core.rpt_data[54]``
Setup, SS, shift                 +370.6 ps
Hold, FF, every mode             +7.5 ps
Worst slew, SS / TT / FF         0.293 / 0.277 / 0.279 ns, on a lane flop's scan enable
Clock slew, TT                   49.5 ps, none of 14,832 pins over
IR drop, VDD / VSS               2.47% / 2.06%, with the macros' assumed power
Power, func, TT                  124.9 mW
Bench, gatesim                   17/17, 24/24
Coverage, lines / branches       98.7% / 96.6%
Mutants, all / control           30/30, 19/20
Die area                         43,401.015 um2 (at most 43,401.1)
================================ ==================================================================

Own checks
----------

``make -k checks`` ran after the sign-off run, took 8 minutes, and every check passed with run 16's figures:

================== ===================================================================================
Check              Run 17
================== ===================================================================================
clock_tree         insertion delay 323.9 ps (``clk_smp``) and 311.2 ps (``clk_core``) at SS, 225.8 and
                   213.9 ps at FF; skew 43.7 and 60.3 ps at SS, 36.8 and 57.5 ps at FF
slvt_share         12.7% of 144,933 cells without fill, tap and decap
utilization        56.0% at the start, 60.4% final
scan_shift         16 chains shift through on the final netlist
capture_pulses     pass on the final netlist's clock controllers (884 and 1,286 ps apart)
xprop              no unknown control output after reset
capture_exceptions 9 exceptions, none inside a clock domain
outline            255.150 x 170.100 um
================== ===================================================================================

``make signoff`` therefore ended with status 0.

Release verdict
---------------

``signoff run signoff/kuduro_bmr.toml --release -D results=build/flow/results/asap7/kuduro_bmr/base --out
build/signoff_release`` then ran on the same results, alone, for 31 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1809 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kuduro_bmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, and nothing was: its ``report.json`` records the verdict PASS with the
release flag set and no check left out. A scratch comparison of the two runs' ``report.json`` files found every figure and every item equal to those of
the run inside ``make signoff``, apart from the RTL simulation's run time and the folder names that four items
quote.

Hand-off views
--------------

``make handoff`` (``make -j3``) took 8 minutes and ``make handoff-arcs HANDOFF_RUN='run 17'`` 5, and both
passed::

    outline 255.15 x 170.1 um, equal to the die
    731 signal pins, each equal to the layout's and centred on a track of its layer
    supply pins VDD and VSS with 47 shapes on M7
    routing layers blocked over the whole outline: M1 M2 M3 M4 M5 M6 M7
    handoff: 15 views of .../6_final.odb in build/handoff

Compared with ``cmp`` against release 1.2's views (run 15), the LEF, the netlist, the six Liberty models and the six
SDC files are equal; the two SPEF files differ only in their ``*DATE`` line and the GDS only in its header. The arc
table (``checks/arcs.rst``) equals run 15's value for value, and the integration notes now give it as run 17's. The
pin table that ``tools/pin_order.py`` writes from run 17's final database equals ``doc/integration_pins.rst`` apart
from the line that names its source. A scratch OpenROAD session that compares each VDD and VSS pin shape with the
M7 strap wires of its net found 47 supply pin shapes, 0 off their straps. These views are release 1.3.

``doc/layout_units.png`` is drawn from run 17's ``3_place.odb`` by the command of ``make image-units``, and ``doc/layout_final.png``
from its ``6_final.odb`` by that of ``make image-final``.

Not checked
-----------

- The drc check's deck ran on 94 of the die's 468 windows, as in every run.
- The ECO round of the repair stage still routes every net again.
