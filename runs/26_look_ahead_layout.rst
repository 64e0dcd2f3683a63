Layout of the repairs with the look-ahead registers
===================================================

Run 26 builds the repairs after release 2.0 with the mend of design review case D11 on the outline frozen at RTL
freeze, 255.150 x 170.100 um, with the core four rows inside the die. It is ``make signoff SIGNOFF_ARGS=--record`` in
the working folder at the RTL and flow inputs of commit 92db332, each stage at its pinned thread count (8 through the
clock tree, 12 from global routing on). The stages ran one make target at a time (``make synth``, ``place``, ``cts``,
``route``), each from the database of the one before, and ``make signoff`` went on from the routed database.

RTL change
----------

Commit 8b22d43 had a grant that waits for its frame's mark with a quotient of 0 or 1 force the capture of the set
it needs in every cycle of the wait. The burst two before was captured as soon as it ended, without its fit and the
loop updates of its last words, even when the mark came long after that burst's own capture (D11). The mark can come
in any cycle, and the sequencer saw it at S0, too late for a start in the mark word to ask then.

Commit 1948b98 puts two registers, A and S0, between the port registers and the sequencer, so the sequencer sees
the word two cycles ahead of S0 in the port registers and one cycle ahead in A. A waiting grant asks for its set when
its mark is in the port registers (start in the mark word), in A (the word after) or at S0 (two words after), which
is two cycles before its start word can be at S0, the same lead as a placed start. The set is captured then only if
its drain and fit have not yet captured it. A drops the words taken while ``rst_smp_n`` was low, through the reset
synchronizer's first stage, and S0 those in flight at its assertion. Samples now leave ten cycles after the port
register instead of eight, and the grant-to-start figure falls by two ``clk_smp`` cycles.

The mended model moved the reports of the burst two before a start at a mark in both cases that hold such starts
(``forwarding``: ONUs 30, 52, 55, 402 and 725, and ONUs 932 to 965 of the ``mark_word_behind_cut`` rounds;
``fit_lanes``: ONUs 635, 662 and 665), which now keep their fit and last updates. The new ``fit_lanes`` round
``mark_word_behind_ended`` (commits ad73f85 and 0146a08) holds the input of D11 with the start in the mark word and
in the word after, the 60-word variants with and without a fit, and a burst N+1 of N's ONU that copies N's set. A
case of that round alone, generated from the mended model, fails the bench on commit 7caf4d0's RTL at report beat 1
(ONU 680's burst N reports its starting record) and passes on 1948b98's RTL. The 18 new model tests
(``test_start_at_a_mark_keeps_the_record_of_the_burst_two_before``) fail on 7caf4d0's model and pass on the mended
one, and the earlier rounds of D10 still pass.

Function
--------

``signoff run signoff/kuduro_bmr.toml --only lock,design,bench,coverage,mutants`` at commit 07f1d06's RTL: bench 17
of 17, coverage 98.5% of lines and 95.8% of branches, mutants 29 of 30 and 18 of 20 with the survivors 18, 93 and
98. ``make test``: 221 passed before the new model tests, and the model's 235 tests pass with them. The recall path
does not change, so the Murphi models were not run again.

The sign-off ``rtl`` check on the synthesized netlist of this RTL (``--only rtl`` with ``1_synth.odb`` offered as the
final database, 734 s) passed all 7 items, with 4 of 49,259 compare points resting on its random cycles.

Stages
------

Synthesis of 1948b98's RTL started at 14:36 and took 8 minutes. The floorplan, placement, the tree stage and the
route stage ran from 14:53 with the function run, the sign-off ``rtl`` check of the synthesized netlist and a trial of the tree stage
on run 25's RTL beside them. The route stage ran on 9 of the machine's 15 cores at its 12 threads, which slowed
detailed routing to 92 minutes, and nothing heavy ran beside it.

=================================== ===================================================================
Stage                               Run 26 (run 25, commit c65da5c's inputs, in brackets)
=================================== ===================================================================
synthesis                           8 minutes; 142,437 standard cells (142,219); 17,710.4 um2 by the
                                    floorplan's sizing (17,619.4), 56.0% of the core at the start
                                    (57.0% of the old core)
placement                           41 minutes with the floorplan, on 3 to 7 cores (15); the stage's repair from -96.4 ps on
                                    2,273 endpoints (-23.6 ps on 488) to +0.03 ps; gates clean in all
                                    four modes; flow mode setup -4.34 ps on clk_smp, +43.36 ps on
                                    clk_core (-1.48, +56.54)
tree stage                          29 minutes (15); seven leaves split and 13 copies of level drivers
                                    take the macro buffers and the copies; setup -29.4 ps on 1,008
                                    endpoints to +9.9 ps (-33.3 ps to +10.2 ps); 3,606 hold buffers, hold
                                    -71.4 ps to +10.0 ps (2,694)
global routing                      47 minutes with its repair (44); no overflow after 7 extra
                                    iterations (10), 1,093,868 um of wire (1,112,914 um)
global routing repair               setup -29.0 ps on 1,131 endpoints to +0.1 ps (-42.9 ps to +2.1 ps);
                                    hold -5.1 ps to +10.0 ps with 300 buffers (1,018)
detailed routing                    92 minutes (47.5); 38,602 violations after the first iteration, clean
                                    after 8; 847,545 um of wire (867,198); peak 45.9 GB (43.8)
repair stage, first round           extraction at SS: setup -36.1 ps (TNS -268.2 ps), 223 slew pins within
                                    10% of the limit (238 at FF), no capacitance pin, hold +15.4 ps at SS
                                    and +1.7 ps at FF (run 25: -119.3 ps, 69 slew pins at up to 462 ps,
                                    hold -8.2 ps at FF); 282 cells added and 3 swapped; stopped in its
                                    routing of every net
=================================== ===================================================================

The first repair round's extraction reads 36.1 ps of setup to mend instead of run 25's 119.3 ps. The round was
stopped at 19:07 while it routed every net again, about 2 hours before its two rounds would have ended, so that
``make ci`` could run on a clean clone of this commit with the machine's memory free. The route stage's database and
its extraction stay in the working folder, and the repair stage starts from them.

Clock tree on the routed database
---------------------------------

The own clock tree check on the route stage's database, with the wires of the repair stage's extraction
(``checks/clock_tree.py --odb 5_route.odb --spef 5_4_routed.spef``), before any repair:

========== ======================== ======================== ========================
Domain     Insertion delay, SS      Skew, SS                 Skew, FF
========== ======================== ======================== ========================
clk_smp    301.4 ps (run 25: 311.2) 43.0 ps (40.0)           31.5 ps (27.1)
clk_core   303.3 ps (369.7)         68.9 ps (111.6)          57.7 ps (111.9)
========== ======================== ======================== ========================

Both domains are within 350 ps and 80 ps. The latest ``clk_core`` sink at SS is the port register
``u_core.rpt_data[55]``, the earliest ``u_core.u_outstanding_queue.entry_onu[46][7]``. Run 25's figures are from its
final database. On the tree stage's database, with wires estimated from a global routing, the same check read
316.6 ps and 66.0 ps on ``clk_core``. The tree stage split seven leaves for their far registers and moved the
macro clock buffers and far-sink copies, in 13 groups, off the level nets of six drivers. Four of the groups, five
macro buffers and two copies, came off ``clknet_2_3__leaf_core_clock_regs``.

``checks/utilization.py`` on the same database passes: 56.0% at the start (17,710.4 um2 of cells and 6,086.1 um2
of macros on the core of 252.990 x 167.940 um) and 60.3% before repair without fill, tap and decap cells.

``make image-units`` drew ``doc/layout_units.png`` from this run's placement, with the port and look-ahead
registers among the port registers (``flow/layout_units.py``).

Not run
-------

The repair and swap stages, the final stage, the whole ``signoff run``, ``make -k checks`` on a final database,
``--release`` and the hand-off views were not run on this layout. The last layout that reached sign-off is run 25
(``25_mark_word_signoff.rst``), with SIGNOFF FAIL on the port skew of ``clocks`` and the own clock tree and
utilization checks failing.
