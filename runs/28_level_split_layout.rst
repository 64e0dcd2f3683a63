Layout with clk_core's wide level nets split
============================================

Run 28 builds commit b20a09e in the working folder, which held run 27's synthesis, floorplan and placement of the
same RTL and placement inputs, so it starts at the tree stage. It is one ``make signoff SIGNOFF_ARGS=--record``,
each stage at its pinned thread count (8 through the clock tree, 12 from global routing on). Its stages are kept
in the working folder, and a later ``make signoff SIGNOFF_ARGS=--record`` goes on from the last one finished.

Cause of the port skew
----------------------

Run 25's sign-off read the ``clk_core`` port registers up to 82.9 ps after the domain's mean clock arrival at SS,
against 64.3 ps, with ``u_core.rpt_data[50]`` latest, and its slew check read its worst pins, about 306 ps at every
corner, at the inputs of leaf buffers on the second-level net ``clknet_2_3__leaf_core_clock_regs``. On run 26's
routed database the latest ``clk_core`` sink at SS was again a report port register, ``u_core.rpt_data[55]``.

The tree builder gives ``clk_core``, whose 3,529 registers fill the north half of the die, only two levels above its
leaf buffers. Each of the four second-level nets runs from one BUFx16f to 11 to 17 leaf buffers spread over 86 to
123 um of half perimeter and up to 93 um in one direction. The nets of ``clk_smp`` that feed its leaf buffers, five
levels deep, spread over at most 57.5 um of half perimeter and 36.1 um in one direction, and its root's two
branches over 70.6 um (the tree stage's databases of runs 27 and 28). On run 27's global routing database, with wires estimated from the global routes, those
nets carried 59 to 70 fF, and their far leaf buffer inputs slewed 64 to 117 ps at SS without derates. The report
port registers hang on ``clkbuf_leaf_32_core_clock_regs`` at (197.6, 163.4) um, 73 um from their level driver at
the end of such a net. The estimates put them within 16 ps of the mean arrival; the extracted wires of run 25 put
them 83 ps after it.

Change
------

Commit b20a09e adds a step to the tree stage (``flow/cts_post.tcl``, section WIDE LEVEL NETS). The loads of each
tree net that spreads over more than 80 um of half perimeter go, in groups within 20 um, to copies of the net's
driver that stand beside it and share its input. The group nearest the driver stays on it, and the tree builder's
dummy loads stay as well. Every leaf keeps its depth in the tree, and each group's wire gets a driver of its own.
On this run the step split the four second-level nets of ``clk_core`` and two nets of the ungated ``core_clock``
branch that feed functional clock gates, with 16 copies. It touched no net of ``clk_smp``.

The same commit makes global and detailed routing stages of their own in ``flow/flow.mk`` (``make grt``, ``make
route``), so that a run stopped in detailed routing goes on from its global routing database.

The tree stage's database against run 27's, with placement estimates at SS and the sign-off's measure of the mean
arrival (every register of the domain, midway between early and late):

=================================== ======================== ========================
Figure, ``clk_core``                Run 27                   Run 28
=================================== ======================== ========================
mean arrival                        265.8 ps                 259.8 ps
earliest register                   228.7 ps                 236.6 ps
latest register                     302.9 ps                 302.9 ps
port registers against the mean     -10.3 to +12.5 ps        -3.3 to +8.2 ps
worst slew on a second-level net    110.6 ps                 55.3 ps
worst slew on a first-level net     38.7 ps                  68.1 ps
=================================== ======================== ========================

The latest registers in both are the controller's own, ahead of its gate. In run 28 the registers below the gate
reach 276.5 ps. The first-level net ``clknet_1_0_0_core_clock_regs`` now drives twelve buffer inputs, the second-level
drivers and their copies, 37.6 fF.

Stages
------

The tree stage started at 03:10 with ``.ci/run`` on a clean clone of b20a09e beside it, on 7 of the 15 cores; from
global routing on nothing else heavy ran.

=================================== ===================================================================
Stage                               Run 28 (run 27, commit 53a59b7's inputs, in brackets)
=================================== ===================================================================
tree stage                          47 minutes (44); five split buffers for far registers, 12 copies of
                                    level drivers for the macro buffers and split buffers, and 16
                                    copies for the wide level nets; setup -30.3 ps on 877 endpoints to
                                    -4.65 ps on 15 (-30.3 ps on 930 to -4.65 ps on 15); 3,467 hold
                                    buffers, hold -52.9 ps to +10.0 ps (3,627, from -65.4 ps)
global routing                      73 minutes with its repair (64); no overflow, 1,100,339 um of wire
                                    (1,096,058 um)
global routing repair               setup -31.2 ps on 1,347 endpoints to -17.3 ps on 364 (-35.4 ps on
                                    1,024 to -17.2 ps on 360); hold +1.2 ps to +10.0 ps with 298
                                    buffers (267)
detailed routing                    108 minutes, clean after 7 iterations (stopped in the third
                                    after 100 minutes); 37,827 violations after the first iteration
                                    (38,418), 4,369 after the second (4,448), 59 after the fourth;
                                    852,967 um of wire; 45.6 GB at its peak (45.0)
repair stage, first try             stopped at 07:17 in its first round, after the extraction, to free
                                    the machine for the checks below
repair stage, second try            started again at 09:32 from the route stage's database (section
                                    Repair stage)
=================================== ===================================================================

The worst path after the global routing repair is the same as run 27's, into the state sets' broadcast copies of the
set's base (``u_sample_path.state_sets.broadcast[0].broadcast_base_copy[39]``), in ``clk_smp``, which the change
does not touch.

Clock trees on the routed database
----------------------------------

The route stage's database (``5_route.odb``) with the repair stage's extraction (``5_4_routed.spef``), before any
repair. The own clock tree check (``checks/clock_tree.py --odb 5_route.odb --spef 5_4_routed.spef``) passes:

========== ======================== ======================== ========================
Domain     Insertion delay, SS      Skew, SS                 Skew, FF
========== ======================== ======================== ========================
clk_smp    304.6 ps (run 26: 301.4) 50.9 ps (43.0)           39.7 ps (31.5)
clk_core   280.5 ps (303.3)         36.5 ps (68.9)           32.8 ps (57.7)
========== ======================== ======================== ========================

The latest ``clk_core`` sink at SS is now the clock pin of an SRAM, ``u_core.u_record_store.gen_bank[3].u_tracked``,
behind ``clkbuf_added_4``, and no longer a report port register. The check reads the controller at 80.0 ps against
its budget of 45 ps, the trunk at 29.6 ps and the tree at 135.6 ps; ``clk_smp``'s port segment is 74.9 ps against
65 ps. The controllers' own registers, ahead of their gates, see the clock at up to 306.4 ps (``clk_core``) and
342.8 ps (``clk_smp``).

A scratch OpenROAD session on the same database and extraction, at SS, with the sign-off's measure of each
register's arrival (``::clock_arrival::latencies`` of the sign-off's SDC helper, midway between early and late) and
its port registers (the first registers behind the inputs that are no clock, and the last ahead of the outputs),
reads ``clk_core``'s mean arrival at 258.7 ps over its 3,529 registers. Its 138 port registers lie from 3.8 ps
before to 9.5 ps after it, against the 64.3 ps that ``clocks`` allows; the registers below the gate lie from 237.2
to 270.2 ps. The same session reads ``clk_smp``'s 571 port registers within its 44.2 ps as well.

``checks/utilization.py`` on the same database passes: 56.0% at the start (17,694.8 um2 of cells and 6,086.1 um2 of
macros) and 60.5% before repair without fill, tap and decap cells.

Sign-off ``clocks`` on the routed database
------------------------------------------

``signoff run signoff/kuduro_bmr.toml --only clocks,constrained`` with the route stage's database offered as the
final one (``-D results=build/trial_route28``, 43 minutes, with its own extraction) passes every port skew item of
``clocks``: ``clk_core``'s 136 port registers lie within 9.5 ps of the mean arrival at SS (258.7 ps), 9.3 ps at TT
and 9.5 ps at FF, against 64.3 ps, the farthest ``u_core.gnt_data_port[22]``; ``clk_smp``'s 569 within 11.8 ps
against 44.2 ps. Run 25's final database read 82.9, 82.4 and 85.0 ps on ``clk_core``. Clock pin slew is 58.5 ps at
TT against 60 ps (run 25: 53.2 ps), on ``u_core.u_record_store.bypass_hit_word[53]``. The check's verdict is fail
only on the six pending rows of those items, under which nothing fails now, so the rows are removed from
``signoff/pending``. ``constrained`` passes and counts 97,348 timed endpoints; the figure was not recorded, since
the record is renewed from a final database. This is not a sign-off of the layout: the repair, swap and final
stages have not run.

Repair stage
------------

The second try of the repair stage started at 09:32 in ``make signoff SIGNOFF_ARGS=--record``, at 12 threads, with
nothing else heavy beside it. Figures are the stage's own (``5_4_repair.rpt``, the round logs), on its extraction
of each routed database, without derates.

=================================== ===================================================================
Step                                Run 28
=================================== ===================================================================
extraction of the routed database   setup -17.9 ps at SS on 11 endpoints (run 26: -36.1 ps), hold +4.5 ps
                                    at SS and +2.1 ps at FF, 19 pins over the slew repair's margin
first round, repair                 10 minutes; setup repair to -6.05 ps, 120 hold buffers for 266
                                    endpoints; 270 cells added, 2 resized, 3 swapped to another
                                    threshold voltage; 548 nets changed
first round, detailed routing       2 hours 12 minutes, every net routed again: 38,212 violations after
                                    the first iteration (37 minutes), 4,432 after the second (44), clean
                                    after the last; 853,036 um of wire; 45.8 GB at its peak
first round, extracted              setup -25.8 ps at SS (TNS -189.6 ps), hold +12.2 ps at SS and
                                    +7.4 ps at FF, no slew or capacitance pin over
ECO round, repair                   13 minutes; 3 slew violations, 1 repeater for 15 pins over 90% of
                                    the slew limit; setup repair at 10 ps past zero to -1.4 ps past it;
                                    54 hold buffers for 82 endpoints; 92 cells added, 4 resized, 38
                                    swapped; 198 nets changed
ECO round, detailed routing         started at 12:30, every net routed again: 38,003 violations after the
                                    first iteration (58 minutes), 4,146 after the second (62); stopped
                                    at 15:15, 27 minutes into the third, to end the working session
=================================== ===================================================================

Each round's detailed routing took longer than the route stage's 108 minutes, whose first two iterations took
about 80 minutes together. The first round's setup at SS fell from -6.05 ps estimated to -25.8 ps once routed
again and extracted, as the rounds of earlier runs did (section Open of the README); the ECO round and the swap
stage are there to make it up.

The first round's stamp
~~~~~~~~~~~~~~~~~~~~~~~

Each round routes every net again, so a run stopped in the ECO round used to start the repair stage over. The
flow now gives the first round a stamp of its own (``repair_round``) and keeps its database as
``5_4_repaired.odb``, from which the ECO round starts. This run began before that change: its first round's
database, written at 12:08, was copied to ``5_4_repaired.odb`` while the ECO round routed, and the stamp was
written for it by hand, dated 12:16, when the first round ended. ``make -n repair`` in the working folder then
lists the ECO round and nothing before it. The stage's inputs are unchanged, so the stamp's hash is the one that the
recipe would write.

Not run
-------

The repair stage's ECO round to its end, the swap and final stages, the whole ``signoff run`` with ``--record``, ``make -k
checks`` on a final database, ``--release``, the hand-off views, the pin table and the layout picture. ``.ci/run`` on
a clean clone of b20a09e with an empty HOME passed in 41 minutes 14 seconds, on 7 cores beside the tree stage.
