Build from an empty folder with the fixed swap stage
====================================================

Run 16 is ``make cts FLOW_THREADS=8 FLOW_DIR=build/flow16`` and then ``make signoff FLOW_THREADS=12
FLOW_DIR=build/flow16``, on a clean checkout of commit d433100 (RTL of commit c530ef7) with an empty build folder.
Its stage inputs equal run 15's except for the swap stage's script, whose hold guard now takes instance names from
the database. It is the first whole build with that script, and its sign-off is the one run inside ``make
signoff``, with nothing else running beside it.

Stages
------

Run 16 repeats run 15 at every stage. The databases of synthesis, floorplan, placement and the tree are the same
files as run 15's, global routing and detailed routing report the same figures in each iteration, and the repair
stage's two rounds read the same figures before and after, line for line in the logs::

    repair: 421 cells added, 17 resized, 13 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup -5.6 ps (TNS -17.8 ps), hold 26.4 ps (TNS 0.0 ps), 2 slew pins
    repair: after, fast corner: setup 221.6 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 2 slew pins
    repair: after, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps), 0 slew pins

The swap stage with the hold guard's fix makes run 15's 51 swaps in three rounds, and its guard reverts none::

    swap: 51 cells swapped to another threshold voltage
    swap: 0 swaps reverted for hold, 51 kept
    swap: after, slow corner: setup 13.3 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps)

The final netlist (``6_final.v``) and DEF (``6_final.def``) are byte for byte those of run 15, so release 1.2's
database is the one that the fixed script builds.

Stage times, from the logs' file times. The probe below ran beside placement and the tree at 4 threads, and
detailed routing was slower in each iteration than in run 15 with the same figures, so the times are longer:

=================================== ========== ==========
Stage                               Run 15     Run 16
=================================== ========== ==========
synthesis                           7          10
floorplan                           1          2
placement and its gates             16         26
clock tree                          15         20
global routing and its repair       44         41
detailed routing                    55         67
repair stage, two rounds            105        124
swap stage                          7          9
final stage and GDS                 5          6
=================================== ========== ==========

The build took 5 hours 3 minutes to GDS (run 15: 4 hours 16 minutes). Detailed routing peaked at 45.6 GB in the route stage and at 44.1 and 44.0 GB in
the repair stage's rounds, on the 47 GB that the machine reports.

Sign-off
--------

The whole ``signoff run`` inside ``make signoff`` ran alone on the machine for 28 minutes and gave its verdict
in one run::

    PASS  slack        60 of 60 items passed, 659 s
    PASS  routing      6 of 6 items passed, 1655 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43401 (at most 43401) [open: the locked goal of at most 43,401 um2 rounds down ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN kuduro_bmr (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Every check passes except the die area goal, whose locked limit misstates the frozen outline. The lock check was
not applicable in this checkout, which stands outside the project's working tree and so has no locked limits to
compare against; CI compares them (``signoff run --only lock``). The record check compared all 19 figures with
``runs/signoff.csv`` (run 15) within its 2% and passed.

The figures are run 15's, as the equal netlist and DEF lead one to expect:

================================ ==================================================================
Sign-off figure                  Run 16 (equal to run 15)
================================ ==================================================================
Setup, SS, func and capture      +11.1 ps, ``rpt_ready`` to ``u_core.rpt_data[54]``
Setup, SS, shift                 +370.6 ps
Hold, FF, every mode             +7.5 ps
Worst slew, SS / TT / FF         0.293 / 0.277 / 0.279 ns
Clock slew, TT                   49.5 ps, none of 14,832 pins over
IR drop, VDD / VSS               2.47% / 2.06%
Power, func, TT                  124.9 mW
Bench, gatesim                   17/17, 24/24
Coverage, lines / branches       98.7% / 96.6%
Mutants, all / control           30/30, 19/20
================================ ==================================================================

Own checks
----------

``make -k checks`` ran after the sign-off run, took 7 minutes, and every check passed with run 15's figures:
insertion delay 323.9 ps (``clk_smp``) and 311.2 ps (``clk_core``) at SS, skew 43.7 and 60.3 ps at SS, SLVT share
12.7% of 144,933 cells, utilization 56.0% at the start and 60.4% final, 16 scan chains shifting through, the clock
controllers' capture pulses, no unknown control output after reset, 9 capture exceptions with none inside a clock
domain, and the 255.150 x 170.100 um outline. ``make signoff`` therefore ended with status 0.

Supply pins, read from ``6_final.odb`` in a scratch OpenROAD session that compares each VDD and VSS pin shape with
the M7 strap wires of its net: 47 supply pin shapes, 0 off their straps.

No hand-off views were written from run 16, since its netlist and DEF equal those of release 1.2.

Repair stage probe: routing only the changed nets
-------------------------------------------------

The ECO round routes every net again from its guides, which takes 42 minutes of detailed routing at 12 threads and
peaks at 43.8 GB (run 15). A scratch copy of ``flow/repair_route.tcl`` whose route session keeps the wires of every
net that repair leaves alone was run on run 15's repaired database and its extraction, beside run 16's placement
and clock tree, at 4 threads. The ECO round made 34 additions, 4 resizes and 9 swaps, and 86 nets changed, so 116
nets were left to route.

================================ ======================= =========================
Detailed routing, iteration 0    Every net (run 15, 12   Changed nets only (probe,
                                 threads)                4 threads)
================================ ======================= =========================
Pin access                       3 min                   15 min
Half of the die                  4 min 21 s, 6,760       20 min 15 s, 173
                                 violations              violations
Memory at half of the die        31.4 GB                 38.5 GB (39.9 GB peak)
================================ ======================= =========================

The router still sweeps the whole die in its first iteration, and its memory follows the design rather than the
thread count. At half of the die the probe held 39.9 GB, which left too little for run 16's tree beside it, so it
was stopped there. It therefore gives no figure for the time to a clean database, and the 173 violations, which
stood from 30% of the die on, were not read. Routing only the changed nets stays untried to its end, and the memory
figure shows that it would not let another heavy job run beside the repair stage.

Not checked
-----------

- The probe above was stopped in its first iteration.
- The drc check's deck ran on 94 of the die's 468 windows, as in every run.
