Layout of the look-ahead registers without the synchronizer's first stage
==========================================================================

Run 27 builds commit 53a59b7 from an empty build folder on the outline frozen at RTL freeze, 255.150 x 170.100 um,
with the core four rows inside the die. It is one ``make signoff SIGNOFF_ARGS=--record`` in the working folder at
the RTL and flow inputs of 53a59b7, each stage at its pinned thread count (8 through the clock tree, 12 from global
routing on). It was stopped at 01:00 in detailed routing, so it has no routed or final database and no whole sign-off run.

RTL change
----------

On commit 4426e52's RTL the sign-off crossings check fails ``reset/rst_smp_n``: the first stage of the sample reset
synchronizer, ``u_reset_sync_smp.u_reset_meta``, feeds ``ahead_valid`` beside the second stage
``u_reset_sync_smp.u_reset_stable`` (``--only crossings`` on 4426e52's synthesized netlist, 10 of 11 items). Commit 53a59b7 takes A's valid bit from the port registers without that mask,
and ``kbmr_reset_sync`` has no early output. The mask changed no output: while ``smp_rst`` is high, S0's valid bit
is reset and the sequencer's ``evaluate`` term, which gates every use of ``port_valid`` and ``ahead_valid``, is low,
and when ``smp_rst`` releases, A holds the first word taken after the release of ``rst_smp_n`` with or without it.

``signoff run signoff/kuduro_bmr.toml --only crossings`` on this RTL's synthesized netlist (``1_synth.odb`` offered
as the final database, 100 s) passed 11 of 11 items. ``--only lock,design,bench``: bench 17 of 17 with the
committed cases, ``bench_grant_ready_ns`` 7.006 as before.

Stages
------

Synthesis started at 20:12 with the function run beside it. The floorplan and placement ran with ``.ci/run`` on a
clean clone of 53a59b7 beside them, on 7 of the 15 cores; from the tree stage on nothing else heavy ran.

=================================== ===================================================================
Stage                               Run 27 (run 26, commit 92db332's inputs, in brackets)
=================================== ===================================================================
synthesis                           11 minutes; 142,396 standard cells (142,437); 56.0% of the core at
                                    the start (IFP's effective utilization 0.559)
placement                           67 minutes with the floorplan (41); the stage's repair from -131.9 ps
                                    on 2,064 endpoints (-96.4 ps on 2,273) to +0.003 ps; gates clean in
                                    all four modes; flow mode setup -1.87 ps on clk_smp, +33.22 ps on
                                    clk_core (-4.34, +43.36)
tree stage                          44 minutes (29); five split buffers for far registers of four
                                    leaves, and 12 copies of level drivers on six tree nets take the
                                    macro buffers and the split buffers; setup -30.3 ps on 930
                                    endpoints to -4.65 ps on 15 (-29.4 ps to +9.9 ps); 3,627 hold
                                    buffers, hold -65.4 ps to +10.0 ps (3,606)
global routing                      64 minutes with its repair (47); no overflow after 7 extra
                                    iterations (7), 1,096,058 um of wire (1,093,868 um)
global routing repair               setup -35.4 ps on 1,024 endpoints to -17.2 ps on 360 (-29.0 ps to
                                    +0.1 ps); hold +0.7 ps to +10.0 ps with 267 buffers (300)
detailed routing                    stopped after 100 minutes in its third iteration (92 minutes and
                                    8 iterations to clean on 9 cores); 38,418 violations after the
                                    first iteration (38,602), 4,448 after the second, 2,820 at 80% of
                                    the third; 45.0 GB at its peak (45.9)
=================================== ===================================================================

The tree stage and the global routing repair end short of run 26's setup, on the state sets' broadcast copies of
the set's base (``u_sample_path.state_sets.broadcast[0].broadcast_base_copy[39]`` after global routing).

Record
------

The whole sign-off run could not be reached: from the stop, detailed routing, the repair stage's two rounds (117
minutes in run 25), the swap and final stages and the 34-minute sign-off run would have taken about four more
hours. The figures that do not need a routed database were renewed with ``--record`` and ``--only`` from run 27's
global routing database (``5_1_grt.odb`` offered as the final database, ``-D results=build/trial_grt``):

``signoff run signoff/kuduro_bmr.toml --record --only lock,design,bench,placement,constrained,crossings``: lock,
design, bench (17 of 17), placement (4 of 4) and crossings (9 of 9 in ``func`` and ``capture``; ``shift`` only
shifts the chains and is not searched) passed. ``constrained`` could not run, since it extracts the routed nets and
the database has none. The run wrote seven figures to ``runs/signoff.csv``, three of them changed:

======================== ==================== ====================================================================
Figure                   Recorded before      Now
======================== ==================== ====================================================================
``bench_grant_ready_ns`` 9.274                7.006, the bench on 53a59b7's RTL
``core_area_um2``        41,582.6             42,487.1, the core four rows inside the die
``cell_area_um2``        19,411.8             19,608.1, run 27's global routing database, before the repair stage
                         (run 25's final)
======================== ==================== ====================================================================

``timed_endpoints`` stays 94,024 in the file. This commit's netlist has 97,348 (``signoff run --early`` of
``.ci/run`` on the placed database of a clean clone of 53a59b7), and ``signoff/pending`` lists the item with both
figures until a whole sign-off run with ``--record`` renews it. The other figures of the file stay run 25's.

Not run
-------

The rest of detailed routing, the repair, swap and final stages, the whole ``signoff run``, ``make -k checks``,
``--release`` and the hand-off views. ``.ci/run`` on a clean clone of 53a59b7 with an empty HOME passed in 38
minutes 11 seconds, on 7 cores beside run 27's placement.
