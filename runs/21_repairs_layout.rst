Layout of the repairs: one make signoff from an empty folder
============================================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` alone, on a clean checkout of commit b88f858 with an empty build
folder, followed on the same results by ``make handoff`` and ``make handoff-arcs``. Commit b88f858 carries the
repairs after release 2.0 (``runs/20_repairs.rst``, design review cases D1 to D6) on release 2.0's outline of
247.050 x 164.700 um, with the locked limits as copied from the lock and an empty ``signoff/pending``. The repairs
move the figures that the record check compares with ``runs/signoff.csv`` (cells, areas, power, wire), so the
sign-off run inside ``make signoff`` records them (``--record``). Each stage's thread count is pinned in
``flow/flow.mk``: 8 through the clock tree and 12 from global routing on. The sign-off run failed one check,
``rtl``, so run 21 is not a release and no ``--release`` run was made.

Stages to detailed routing
--------------------------

Synthesis, floorplan, placement, the tree and global routing repeat run 20's stages of commit 8c750dd, whose flow
inputs and RTL are those of b88f858, figure for figure:

=================================== ===================================================================
Stage                               Run 21 (release 2.0, run 19, in brackets)
=================================== ===================================================================
synthesis                           131,333 standard cells (the synthesis report's 131,343 counts the ten
                                    macros), 16,257.5 um2 of them (126,466, 15,782.3)
placement gates                     clean in all four modes; flow mode setup -3.84 ps, clk_core +47.4 ps,
                                    TNS -12.3 ps, hold +0.13 ps (-1.40 ps)
tree stage repair, setup            -30.8 ps on 698 endpoints to +10.1 ps; 3,866 hold buffers (-24.0 ps
                                    on 477 to +3.9 ps; 3,243)
global routing                      no overflow after 8 congestion iterations, 1,009,328 um of wire (6,
                                    959,311 um)
global routing repair, setup        -29.2 ps on 694 endpoints to +9.7 ps; hold +10.0 ps with 255 buffers
                                    (-28.6 ps to +0.8 ps)
detailed routing                    clean after its eighth iteration (36,010 violations after the first),
                                    780,733 um of wire (clean after the seventh, 34,510 after the first)
=================================== ===================================================================

``make check-floorplan``'s check (``tests/flow/check_floorplan.py``) on run 21's ``3_place.odb`` passed: starting
utilization 57.7%, placed 60.9% (136,519 cells), chains of 890 and 891 flops on ``clk_smp`` and 860 and 861 on
``clk_core``, every floorplan and scan target met.

Repair and swap stages
----------------------

The repair stage's two rounds read, in its own lines::

    repair: before, slow corner: setup -8.9 ps (TNS -8.9 ps), hold 1.5 ps (TNS 0.0 ps), 36 slew pins
    repair: before, fast corner: setup 232.6 ps (TNS 0.0 ps), hold 0.5 ps (TNS 0.0 ps), 38 slew pins
    repair: 253 cells added, 0 resized, 1 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup 0.2 ps (TNS 0.0 ps), hold 25.1 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 232.7 ps (TNS 0.0 ps), hold 6.8 ps (TNS 0.0 ps), 0 slew pins
    repair: 0 repeaters for 0 pins over 90% of the slew limit
    repair: 51 cells added, 0 resized, 1 swapped to another threshold voltage, 0 removed
    repair: after, slow corner: setup 12.3 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps), 0 slew pins
    repair: after, fast corner: setup 232.6 ps (TNS 0.0 ps), hold 7.3 ps (TNS 0.0 ps), 0 slew pins

The route stage's extraction read -8.9 ps at SS on one endpoint (run 19: -73.9 ps), far less than release 2.0's,
since global routing's repair already held +9.7 ps. The first round's timing repair swapped one cell to a faster
threshold voltage (``u_sequencer.load_fields[36]``), added 7 repeaters for slew and 246 hold buffers, and ended at
+10.0 ps on its estimate of the changed nets; after routing every net again the extraction read +0.2 ps. The ECO
round swapped one cell of the fit unit's ``engine_digits`` and added 2 repeaters and 49 hold buffers, and read
+12.3 ps after its routing. Each round's detailed routing was clean after its seventh iteration (36,406 and 36,394
violations after the first).
The swap stage then made 3 swaps in one round and reverted none::

    swap: 3 endpoints under 15 ps of setup slack at the slow corner
    swap: 3 cells swapped to another threshold voltage
    swap: 0 swaps reverted for hold, 3 kept
    swap: after, slow corner: setup 15.2 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)
    swap: after, fast corner: setup 232.6 ps (TNS 0.0 ps), hold 7.3 ps (TNS 0.0 ps)

Stage times
-----------

From the logs' file times, against run 19 (release 2.0):

=================================== ========== ==========
Stage                               Run 19     Run 21
=================================== ========== ==========
synthesis                           6          5
floorplan                           1          1
placement and its gates             18         16
clock tree                          14         15
global routing and its repair       28         25
detailed routing                    55         41
repair stage, two rounds            122        117
swap stage                          7          6
final stage and GDS                 7          7
to GDS                              258        233
=================================== ========== ==========

The build took 3 hours 53 minutes to GDS. Within the repair stage, the first round's detailed routing took 50
minutes and the ECO round's 58.

Detailed routing held 41.2 GB in the route stage by the router's own ``peak =`` lines (42.2 GB by the session's
``Peak memory`` line), and 42.0 and 42.3 GB in the repair stage's two rounds (run 19: 41.1, 41.6 and 41.5 GB).

Sign-off
--------

The whole ``signoff run`` inside ``make signoff`` ran for 36 minutes (from the final stage's last log at 10:42 to
the report at 11:18), beside the hand-off views from 10:44 on. Some of its checks' lines and the verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 610 s
    PASS  slack        60 of 60 items passed, 810 s
    FAIL  rtl          4 of 6 items passed, 1045 s
            fail registers: 3458 of 14144 registers' next states differ from the RTL: u_sample_path.lane_array.lane_slice[0].result_decision_high, ...
            fail macros: 2 of 888 macro inputs differ from the RTL: u_recall_fifo.u_regfile_b.u_macro/ren_in, u_recall_fifo.u_regfile_a.u_macro/ren_in
            note: 621 registers of the RTL have no partner: u_sample_path.track_trees.block_error[2][15], ...
            note: 254 registers of the final netlist have no partner: _242710_, _242711_, ...
    PASS  clocks       21 of 21 items passed, 1566 s
    PASS  routing      6 of 6 items passed, 2173 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kuduro_bmr (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them lock (the checkout stood beside the locked limits), goals (die area 40,689.135
um2 against at most 43,401.1 um2), drc, lvs, slack, electrical, clocks and ir. ``runs/signoff.csv`` in this commit
is the record that the run wrote.

================================ ============================================= =============================================
Sign-off figure                  Run 19 (release 2.0)                          Run 21
================================ ============================================= =============================================
Setup, SS, func and capture      +11.6 ps, the FIFO's ``rdata_out[32]``        +15.2 ps, the loop's ``update_base_step[0]``
                                 to ``u_sequencer.target_plain[19]``           to the sets' ``broadcast_base_copy[26]``
Setup, SS, shift                 +353.2 ps                                     +264.7 ps, the sample clock controller's
                                                                               ``gate_open`` to its clock gate
Hold, FF, every mode             +8.8 ps, a scan path in the report queue      +7.3 ps, a scan path in the fit unit's
                                                                               ``engine_digits``
Worst slew, SS / TT / FF         0.296 / 0.287 / 0.298 ns                      0.291 / 0.282 / 0.280 ns
Clock slew, TT                   54.3 ps, none of 13,557 pins over             50.5 ps, none of 14,152 pins over
IR drop, VDD / VSS               2.16% / 2.25%, worst at the recall FIFO       2.16% / 2.25%, worst at the recall FIFO
Power, func, TT                  115.9 mW (65.3 mW of it in the macros)        113.7 mW (65.3 mW of it in the macros)
Synthesized standard cells       126,466                                       131,333 (+3.8%)
Final cell area                  17,276.6 um2                                  18,032.6 um2 (+4.4%)
Wire                             744,455 um                                    780,779 um (+4.9%)
Timed endpoints                  84,616                                        88,186
Bench, gatesim                   17/17, 24/24                                  17/17, 24/24
Coverage, lines / branches       98.8% / 96.7%                                 98.4% / 95.5%
Mutants, all / control           30/30, 19/20                                  29/30, 19/20
================================ ============================================= =============================================

The bench, coverage and mutant figures equal run 20's on commit 4224ad7, whose RTL, bench and cases b88f858
carries. The shift mode's worst setup path moved from +353.2 to +264.7 ps; run 19's path was not kept, so what
moved it was not read.

The rtl check
-------------

``equiv`` proves the final netlist equal to the synthesized one, so what ``rtl`` finds lies between the RTL and the
synthesized netlist, or in how the check pairs their registers. The check's list of points that are not proved
(``points.txt`` in its folder) holds 651 registers found to differ, 2,807 left without a partner, 82 undecided and
the two read enables. Those that differ are mostly the ring's ``word``, ``filled`` and ``marked`` (528), lane
results fed by the broadcast copies of the sets, and single flags of the state sets and the first stage; those
without a partner include the ring's ``late``, ``mark_set`` and allocation pointer, the recall FIFO's read-side
pointers, the sets' broadcast copies and the lanes' ``s2_centered_high``, although the final netlist holds
registers of those names. The ring's slots, the forwarding window, the sequencer and the loop changed with the
repairs; the recall FIFO did not. Release 2.0's layout passed the same check with the same synthesis script. The
bench on the final netlist (24 runs) passes, so no run of the bench sees a difference at the ports.

Three further runs, in scratch folders and not part of the repository, read it further:

- ``signoff run signoff/kuduro_bmr.toml --only rtl`` on run 21's results from another clean checkout of b88f858
  failed in the same way, with a ``points.txt`` byte for byte run 21's, in 523 s. With ``--seed 1`` it failed
  with 3,419 of 14,112 registers, 656 registers of the RTL and 289 of the netlist without a partner, and the same
  two read enables.
- A Verilator co-simulation of the RTL beside the synthesized netlist (``1_2_yosys.v``), which compared every
  output but ``scan_out`` in every cycle and 680 registers (the whole ring and the recall FIFO's read and write
  registers), found no output differing in the 12 bench runs, in 15 cases generated by ``tools/gen_cases.py``
  with other seeds, and in 8 runs of 50,000 ``clk_smp`` cycles of grants mutated one bit at a time with both
  resets pulsed at random. The registers agreed in every cycle after they first agreed, apart from the ring's
  ``word`` and ``onu``, which have no reset and power up at different values. This is simulation, not a proof.
- Several of the points that the check reports as differing are whole vectors without a bit index
  (``s1_start_mask``, ``s1_start_lane``, and the state sets' ``tracking``, ``preamble``, ``active`` and
  ``owns_last_lane``), and registers of the same name on both sides, such as the state sets' ``window`` and
  ``end_mask``, are listed without a partner.

The ring's next state depends on ``capture_valid`` and ``capture_set``, which come from the state sets'
``draining``, ``drain_count`` and ``fit_pending`` (``rtl/kbmr_state_sets.sv``), and those registers are among the
ones left without a partner; that the failure spreads from there is suspected, not shown. So no difference between
the RTL and the netlist has been seen, and the check's failure is not explained. It is
not shown to be the check's fault either, so ``signoff/pending`` holds no row for it. The next step is to find the
repair commit between 8f87af9 and b88f858 with which the check first fails, each commit synthesized and checked on
a database of its own.

Own checks
----------

``make -k checks`` ran after the sign-off run, beside the hand-off views' arc checks, and took 13 minutes. Eight
checks passed and utilization failed:

================== ===================================================================================
Check              Run 21
================== ===================================================================================
clock_tree         insertion delay 312.4 ps (``clk_smp``) and 305.9 ps (``clk_core``) at SS, 214.4 and
                   214.6 ps at FF; skew 44.3 and 59.7 ps at SS, 35.3 and 60.2 ps at FF (run 19: 299.5 and
                   297.0 ps, skew 37.3 and 49.2 ps at SS). Each controller's 8 registers ahead of its gate,
                   outside the check, arrive at 351.8 to 355.0 ps (``clk_smp``) and 296.3 to 304.7 ps
                   (``clk_core``) at SS; those of ``clk_smp`` are above the 350 ps limit (run 19: up to
                   335.2 ps).
slvt_share         10.4% of 135,809 cells without fill, tap and decap (run 19: 9.6% of 129,644)
utilization        FAIL: 57.7% at the start, against 56% within one point; 62.0% final (run 19: 56.2% and
                   60.0%)
scan_shift         16 chains shift through on the final netlist (939 shift cycles in Icarus, 360 s)
capture_pulses     pass on the final netlist's clock controllers (884 and 1,286 ps apart)
xprop              no unknown control output after reset
capture_exceptions 9 exceptions, none inside a clock domain
outline            247.050 x 164.700 um, 731 signal ports on their edges
lane_equivalence   0 differing words over all 2^24 gain and difference pairs
================== ===================================================================================

``make signoff`` therefore ended with status 2, after 4 hours 42 minutes in all. The largest process of the build
held 43.3 GB (``Maximum resident set size`` of ``/usr/bin/time -v``), one of the routing sessions.

The utilization miss was already in run 20's trial placement (57.7% on the same outline), where only the CI
floorplan check's two points were read against it. The repairs add 3.0% of synthesized cell area (16,384.2 um2 of
cells with the ten macros' 6,086.1 um2 on a core of 38,929.0 um2). A 3:2 die at 56% by the area pass's rule is
about 250.3 x 166.9 um (618 rows; 56.2%), which moves every pin.

Hand-off views
--------------

``make -j3 handoff`` took 7 minutes and ``make handoff-arcs HANDOFF_RUN='run 21'`` 6, beside the sign-off run and
the own checks, and both passed::

    outline 247.05 x 164.7 um, equal to the die
    731 signal pins, each equal to the layout's and centred on a track of its layer
    supply pins VDD and VSS with 46 shapes on M7
    routing layers blocked over the whole outline: M1 M2 M3 M4 M5 M6 M7
    handoff: 15 views of .../6_final.odb in build/handoff
    handoff_arcs: SPEF read back, 233 drivers without parasitics, each with its output open
    handoff_arcs: 33 arcs of func shift compared, table in build/handoff/checks/arcs.rst.part

The models' port arcs equal flat timing on setup and hold without derates, and their clock to output is 0.4 to 1.7
ps early (run 19: 0.5 to 6.6 ps). With sign-off's 5% of on-chip variation the flat setup values are 20.6 to 35.7 ps
larger and the hold values 11.4 to 12.6 ps larger than the models give. The pin table that ``make pin-order
HANDOFF_RUN='run 21'`` writes from the final database equals ``doc/integration_pins.rst`` (run 19's) in every line
but the one that names the run. A scratch OpenROAD session that compares each VDD and VSS pin shape with the M7
strap wires of its net found 46 supply pin shapes, 0 off their straps, and 1 off when one VDD pin shape was moved
100 nm in its copy of the database. These views are not a release, and the integration notes still describe
release 2.0's.

``doc/layout_units.png`` is drawn from run 21's ``3_place.odb`` by the command of ``make image-units``, and
``doc/layout_final.png`` from its ``6_final.odb`` by that of ``make image-final``.

Not checked
-----------

- The drc check's deck ran on 85 of the die's 425 windows, as in every run.
- No ``signoff run --release``: the run inside ``make signoff`` failed, and nothing may be open in a release run.
- No Murphi run in this run: the models were run on the repaired RTL in run 20, and the layout changes no RTL.

Open
----

- The ``rtl`` check's failure (above), whose cause decides the next layout.
- The starting utilization of 57.7%, against 56% within one point; the next layout takes a die sized for 56%.
- The sample clock controller's own registers at up to 355.0 ps at SS, above 350 ps.
- The repair stage's rounds still route every net again: the first round's estimate of +10.0 ps read +0.2 ps
  after its routing.
