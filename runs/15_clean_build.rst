Build from an empty folder with the swap stage
==============================================

Run 15 is ``make cts FLOW_THREADS=8 FLOW_DIR=build/flow15`` and then ``make signoff FLOW_THREADS=12
FLOW_DIR=build/flow15``, on a clean checkout of commit 00762db (RTL of commit c530ef7) with an empty build folder.
``make signoff`` builds the remaining stages to GDS, runs the whole ``signoff run`` on the final database and then
``make -k checks``. Its stage inputs up to the repair stage equal those of run 13, and the swap stage is that of run
14, here built in full on the run's own repaired database.

Stages
------

Up to the repair stage the run repeats run 13 exactly, as the fixed thread counts should make it: the global route
repair ends at -0.3 ps, detailed routing is clean after the seventh iteration, and the repair stage reads the same
figures before repair (-44.0 ps of setup at SS, -7.2 ps of hold at FF, 60 and 62 slew pins) and makes the same 421
additions, 17 resizes and 13 swaps.

The repair stage's two rounds also repeat run 13's, line for line in the logs::

    repair: after, slow corner: setup -5.6 ps (TNS -17.8 ps), hold 26.4 ps (TNS 0.0 ps), 2 slew pins
    repair: after, fast corner: setup 221.6 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 2 slew pins
    repair: 6 repeaters for 37 pins over 90% of the slew limit
    repair: 76 cells added, 8 resized, 20 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps), 0 slew pins

Each round's detailed routing was clean after its seventh iteration and peaked at 43.8 to 44.4 GB.

Swap stage
----------

The swap stage repeats run 14's figures exactly (``5_6_swap.log``)::

    swap: before, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps)
    swap: before, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps)
    swap: 52 endpoints under 15 ps of setup slack at the slow corner
    swap: round 1, 47 cells swapped, setup 9.9 ps at the slow corner, 6 endpoints under 15 ps
    swap: round 2, 3 cells swapped, setup 11.2 ps at the slow corner, 2 endpoints under 15 ps
    swap: round 3, 1 cells swapped, setup 13.3 ps at the slow corner, 1 endpoints under 15 ps
    swap: 51 cells swapped to another threshold voltage
    swap: 0 swaps reverted for hold, 51 kept
    swap: after, slow corner: setup 13.3 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps)

Stage times, from the logs' file times:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           7
floorplan                           1
placement and its gates             16
clock tree                          15
global routing and its repair       44
detailed routing                    55
repair stage, two rounds            105
swap stage                          7
final stage and GDS                 5
=================================== ==========

The build took 4 hours 16 minutes to GDS.

Sign-off
--------

``make signoff``'s own sign-off run gave SIGNOFF FAIL. Its slack check failed only on the two pending rows for
setup, whose misses were gone ("nothing fails under the pending row ... remove the row"). Its routing check ended
in an error: the design rule session of one routing tile was killed for lack of memory (``openroad exited with
-9``, tile 17-2), because a second whole sign-off run on the same database had been started beside it. Every other
check passed, and the die area goal stayed open::

    FAIL  slack        60 of 62 items passed, 758 s
            fail pending/setup/func/SS: nothing fails under the pending row kuduro_bmr:slack:setup/func/SS: remove the row
            fail pending/setup/capture/SS: nothing fails under the pending row kuduro_bmr:slack:setup/capture/SS: remove the row
    ERROR routing      5 of 6 items passed, 1456 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 70 STEP 2428 ;; see .../routing/tile17-2.log
    SIGNOFF FAIL kuduro_bmr (not signed off): 25 passed; failed: routing, slack; open: goals; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

The two setup rows were then removed from ``signoff/pending``, and the whole ``signoff run --record -j 10`` ran on
run 15's final database alone. Its verdict::

    PASS  slack        60 of 60 items passed, 677 s
    PASS  routing      6 of 6 items passed, 1761 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43401 (at most 43401) [open: the locked goal of at most 43,401 um2 rounds down ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kuduro_bmr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The run took 29 minutes. Every check passes except the die area goal, whose locked limit misstates the frozen
outline.

Setup is met at SS in func and capture by +11.1 ps, on the same kind of path as run 13's miss (``rpt_ready`` to
``u_core.rpt_data[54]``), and +370.6 ps in shift. Hold is +7.5 ps at FF in every mode. The sign-off extraction
reads the worst endpoint 2.2 ps below the flow's own (+13.3 ps), as in run 13 (2.1 ps).

================================ ==================== ====================
Sign-off figure                  Run 13               Run 15
================================ ==================== ====================
Setup, SS, func and capture      -1.9 ps (1 endpoint) +11.1 ps
Setup, SS, shift                 +370.6 ps            +370.6 ps
Hold, FF, every mode             +7.5 ps              +7.5 ps
Worst slew, SS / TT / FF         0.293 / 0.277 /      0.293 / 0.277 /
                                 0.279 ns             0.279 ns
Clock slew, TT                   49.5 ps              49.5 ps
IR drop, VDD / VSS               2.47% / 2.06%        2.47% / 2.06%
Power, func, TT                  124.9 mW             124.9 mW
Bench, gatesim                   17/17, 24/24         17/17, 24/24
Coverage, lines / branches       98.7% / 96.6%        98.7% / 96.6%
Mutants, all / control           30/30, 19/20         30/30, 19/20
================================ ==================== ====================

Own checks
----------

The own checks, run by ``make signoff`` after its sign-off run, all pass, with run 13's figures, since the swaps
touch no clock cell:

================== ===================================================================================
Check              Run 15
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

Supply pins, read from ``6_final.odb`` in a scratch OpenROAD session that compares each VDD and VSS pin shape with
the M7 strap wires of its net: 47 supply pin shapes, 0 off their straps.

``make handoff`` and ``make handoff-arcs`` ran on the final database (``build/handoff15``) and passed: the abstract
equals the layout, with 731 signal pins on their tracks and 47 supply pin shapes on M7, the SPEF reads back with
every driver annotated except 258 clock tree dummy loads, and the models' port arcs match flat timing within 1.7 ps
without derates. These views are release 1.2.

Swap stage probes
-----------------

``make swap-probe`` (commit after 00762db, not a stage input) ran the swap stage on copies of run 15's repaired
database and extraction, each with one bad move in place of the resizer's first round::

    swap probe: hold28979 resized to BUFx4_ASAP7_75t_R
    Error: swap_probe.tcl, 60 swap: cell hold28979 changed from BUFx2_ASAP7_75t_R {6210 39420} R0 to
      BUFx4_ASAP7_75t_R {6210 39420} R0, which is no threshold voltage swap
    swap probe: hold28979 moved by one site
    Error: swap_probe.tcl, 60 swap: cell hold28979 changed from BUFx2_ASAP7_75t_R {6210 39420} R0 to
      BUFx2_ASAP7_75t_R {6264 39420} R0, which is no threshold voltage swap
    swap probe: 3 cells of the worst hold path at the fast corner swapped to SLVT
    swap: hold round 1, 1 swaps reverted
    swap: 1 swaps reverted for hold, 2 kept
    swap: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 2.8 ps (TNS 0.0 ps)
    Error: swap_probe.tcl, 60 swap: hold at the fast corner reads 2.8 ps after the swaps, under its floor of 7.5 ps

The swap-in-place check stops the resize and the move. The hold probe fails, and the target with it: the hold guard
reverted one of the three swaps (``hold29512``) and kept two, and the stage's last check then stopped it, with no
database written. The guard matches the timer's instance names against the database's, and the two differ for a
name with brackets (``gen_entry[7]`` in the timer, ``gen_entry\[7\]`` in the database, read in a scratch session on
run 15's final database). A swapped cell with such a name, as most registers have, is never reverted for hold. That
explains the two kept swaps: the rerun below reverts them, and both are registers with brackets in their names. The
stage still cannot write a database with hold under its floor, but it stops instead of mending it. In run 15 no swap
brought a hold path under its floor (hold +25.1 and +7.5 ps before and after), so the guard had nothing to revert.

The guard now takes each name from the database (commit after 8dbd01a). ``make swap-probe`` then depends on the
repair stage alone and extracts its own copy, so that a changed swap script is probed without a rebuild. Its first
form depended on the swap stage, and its start with the changed script cleared the swap and final stamps of run
15's folder, and the swap stage's extraction and reports, before it was stopped. The databases, GDS and logs of run
15 were kept. Rerun on run 15's repaired database with the fix::

    swap probe: 3 cells of the worst hold path at the fast corner swapped to SLVT
    replace_cell u_core.u_record_store.u_writeback_buffer.gen_entry\[3\].stored\[53\]$_DFF_P_ SDFHx1_ASAP7_75t_L
    replace_cell hold29512 BUFx2_ASAP7_75t_R
    replace_cell u_core.u_record_store.u_writeback_buffer.gen_entry\[2\].stored\[52\]$_DFF_P_ SDFHx1_ASAP7_75t_L
    swap: hold round 1, 3 swaps reverted
    swap: 3 swaps reverted for hold, 0 kept
    swap: after, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 221.5 ps (TNS 0.0 ps), hold 7.5 ps (TNS 0.0 ps)

The resize and move probes stop as before, and ``make swap-probe`` passes.

Not checked
-----------

- Run 15 and release 1.2 carry the swap stage before the hold guard's fix. No whole build has run the fixed
  stage.
- Only the swap stage was rebuilt with a new script against run 13. The ECO round still routes every net again.
- The drc check's deck ran on 94 of the die's 468 windows, as in every run.
