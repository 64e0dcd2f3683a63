Third closure pass
==================

Run 11 is ``make final FLOW_DIR=build/flow11`` at commit b07a753 (RTL of commit c530ef7), 12 threads, followed by
``signoff run --record -j 11`` on its final database and ``make -k checks``. ``build/flow11`` began as a copy of
run 10's folder. The stages are stamped by the content of their inputs, and no input of synthesis, floorplan,
placement, tree or route changed between run 10's commit 72bc274 and b07a753, so make kept run 10's results up to
the routed database and ran the repair stage and the final stage again. Run 11 is therefore the repair stage of
commit b07a753 in full, on run 10's routed database, and not a build from an empty folder.

It takes two changes over run 10e, both in the repair stage (b07a753):

- The ECO round's repeater rule. Run 10e left one pin over the slew limit, a third register of the lane-2 group
  whose two other pins the round had mended. It read under the limit when the round listed the pins and 326.7 ps
  after the round's routing, which takes the wires off every net and routes the design again, so any pin near the
  limit can cross it. On run 10e's final database, with sign-off's SS parasitics, 40 input pins on 7 nets read
  over 90% of the 320 ps limit (288 ps), and 509 over 80%. The round now takes, per net, the input pins over 90%
  of the limit on the extracted wires, the margin that repair_design is given, and moves them to a BUFx6f halfway
  between the driver and their centre. On run 10e's database that gives 7 repeaters for the 40 pins, including
  the one that sign-off found over (a scratch session on that database, with the rule's Tcl block as committed).
- Each round's detailed routing runs in a session of its own (``repair_route``, ``eco_route``), which loads the
  round's database with its guides and without the repair session's two corners of parasitics. Run 10e's ECO
  round peaked at 47.7 GB with the parasitics held beside the router, and the machine swapped about 2 GB.

Repair stage
------------

The repair round repeated run 10's exactly: the same figures before repair (-44.1 ps at SS, -7.2 ps of hold at
FF, 58 and 59 slew pins), the same 425 cells added, 17 resized and 13 swapped, and in its own routing session the
same violation counts (38,308, 3,988 and 2,334 after the first three iterations, clean after the seventh), with
the same figures after it (-6.8 ps, +7.3 ps, 2 and 2 slew pins). The ECO round then listed the pins over 288 ps::

    repair: net net28155, 8 of 8 input pins to a repeater at 141.7095 122.527
    repair: net net32867, 26 of 79 input pins to a repeater at 148.4405 124.984
    repair: net net21051, 11 of 69 input pins to a repeater at 55.4085 104.4275
    repair: net net19653, 1 of 1 input pins to a repeater at 137.7865 6.067
    repair: net net19663, 1 of 1 input pins to a repeater at 135.05 3.651
    repair: net net19654, 1 of 1 input pins to a repeater at 139.964 4.854
    repair: net net19659, 1 of 1 input pins to a repeater at 134.888 4.719
    repair: 7 repeaters for 49 pins over 90% of the slew limit
    repair: 76 cells added, 6 resized, 46 swapped to another threshold voltage, 0 removed
    repair: 174 nets changed, 145686 nets to route, 0 of them without guides

The four nets of one pin each are the lane-2 stage-3 registers' data nets, run 10e's three and a fourth. Its
routing session was clean after the seventh iteration (39,245 violations after the first), and its own
extraction read::

    repair: after, slow corner: setup 3.7 ps (TNS 0.0 ps), hold 25.6 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 221.6 ps (TNS 0.0 ps), hold 8.6 ps (TNS 0.0 ps), 0 slew pins
    repair: after, 0 capacitance pins over at any corner

========================== ===================== ===================== =====================
Repair stage, run 11       Extraction            Repair round          ECO round
========================== ===================== ===================== =====================
Setup, SS                  -44.1 ps              -6.8 ps               +3.7 ps
Hold, FF                   -7.2 ps               +7.3 ps               +8.6 ps
Slew pins, SS and FF       58 and 59             2 and 2               0 and 0
Routing violations         0                     0                     0
Session minutes            1.5                   5.5, routing 52       5, routing 53
Peak memory, routing       (none)                44.3 GB               44.3 GB
========================== ===================== ===================== =====================

Minutes are from the sessions' log times, and the memory from the router's own ``peak =`` lines (run 10: 47.6 GB
in the repair round, run 10e: 47.7 GB in the ECO round). The stage took 117 minutes, the final stage 7.

Sign-off
--------

The whole ``signoff run --record -j 11`` on the final database took 31 minutes. Before it, ``signoff/pending`` lost
its slew row, since the round's own extraction read no pin over. Its verdict::

    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       21 of 21 items passed
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43401 (at most 43401) [open: the locked goal of at most 43,401 um2 rounds down ...]
    SIGNOFF OPEN kuduro_bmr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every check passes except the die area goal, whose locked limit misstates the frozen outline (``signoff/pending``).
From the report: setup +3.7 ps at SS in func and capture (``d2_valid`` to a broadcast base copy of the state
sets), +377 ps in shift; hold +8.6 ps at FF in every mode (a report queue entry to the record store's bypass word,
through its scan input); worst slew 0.290 ns at SS, 0.275 ns at TT, 0.283 ns at FF, none over; clock slew 48.8 ps
at TT; port skew 17.1 and 24.6 ps at SS; IR drop 2.47% on VDD and 2.06% on VSS; power 124.95 mW at TT; drc and lvs
pass. The bench passes 17 of 17 and gatesim 24 of 24, coverage is 98.7% of lines and 96.6% of branches, and 30 of
30 and 19 of 20 mutants are caught, with the same survivor as before.

The own checks (``make -k checks FLOW_DIR=build/flow11``, beside sign-off, 11 minutes) all pass:

================== ===================================================================================
Check              Run 11
================== ===================================================================================
clock_tree         insertion delay 323.8 ps (``clk_smp``) and 309.8 ps (``clk_core``) at SS, 226.4 and
                   212.5 ps at FF; skew 44.2 and 59.4 ps at SS, 38.0 and 56.2 ps at FF
slvt_share         12.7% of 144,937 cells without fill, tap and decap
utilization        56.0% at the start, 60.4% final
scan_shift         16 chains shift through on the final netlist
capture_pulses     pass on the final netlist's clock controllers
xprop              no unknown control output after reset
capture_exceptions 9 exceptions, none inside a clock domain
outline            255.150 x 170.100 um
================== ===================================================================================

The clock tree's segment report gives, on the path to the latest sink at SS, the port segment of ``clk_smp`` 78.3 ps
against its budget of 65 ps and the controllers 56.8 and 73.1 ps against 45 ps, while ``clk_smp``'s trunk takes 0.5
ps of its 30 and the trees 188.2 and 171.8 ps of their 190. Only the total is a limit (``doc/spec.rst``, insertion
delay budget), and both totals are under 350 ps.

What was not run on run 11: a build from an empty folder at commit b07a753 (the stages before the repair stage are
run 10's, as above), and the Murphi models (the recall protocol is unchanged since commit 986c7d0).
