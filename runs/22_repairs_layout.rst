Layout of the repairs on the outline frozen with the RTL
========================================================

Run 22 builds the repairs after release 2.0, with the three of late grants and cut bursts (design review cases D7
to D9), on the outline frozen at RTL freeze, 255.150 x 170.100 um. It is ``make final`` in the working folder, at
the RTL and flow inputs of commit 1a05abf (the RTL of this record's commit), with each stage's thread count pinned
in ``flow/flow.mk``: 8 through the clock tree and 12 from global routing on. Every stage ran anew, since no stage of
that RTL was in the folder. A trial placement of commit f77f474 came first and is given below. The repair, swap and
final stages, the sign-off run and the own checks on a final database were not reached in this record.

Function
--------

Each figure is from ``signoff run signoff/kuduro_bmr.toml --only ...`` on this machine, on the RTL, bench and cases
of the named commit.

================================ ========================================================================
Run                              Result (``--only lock,design,bench,coverage,mutants`` at commit 380241b)
================================ ========================================================================
lock, design, bench              3 of 3, 14 of 14, 17 of 17 items (``bench_cycles=3410``, loop latency 10
                                 cycles, grant ready 9.274 ns)
coverage                         98.5% of lines (1,677 of 1,703), 95.8% of branches (634 of 662)
mutants                          29 of 30 (survivor 17, the reset link), 18 of 20 in control (survivors 93,
                                 the pattern register's reset, and 98, the ring's slot 1 waiting flag)
model (commit 4f65e26)           ``make model``: ``recall_messages`` 1,948,070 states, ``recall_pipeline``
                                 395,782 states, no error; the models have not changed since
================================ ========================================================================

The regenerated cases fail on the RTL before the repairs (commit 1905ffb's ``rtl/`` with this commit's bench and
cases): ``fit_lanes`` stops at output word 3,205, the first start after a cut burst, which is not started, and
``forwarding`` at output word 3,062, the first timely grant behind late grants (15 of 17 items pass). Every earlier
output word and report of the five cases is the same as before the regeneration.

Mutant 93 only drops the reset of the preamble pattern register, whose value is never read before a start reloads
it. Mutant 98 changes only the clear of slot 1's waiting flag in a cycle that also allocates it, which never
happens; Yosys's ``equiv_induct -seq 4`` proves the mutated sequencer equal to the original in every register and
output (a scratch proof, not in the repository). A hand-made copy of each passes the bench, 17 of 17.

The sign-off rtl check
----------------------

Each run is ``signoff run signoff/kuduro_bmr.toml --only rtl --out <folder> -D results=<folder>`` on a synthesized
netlist, with the synthesis's ``1_synth.odb`` offered as the final database, so that a trial costs one synthesis and
one check (7 to 10 minutes at 1 or 2 cores) instead of a layout.

========================================== ================ ====================================================
RTL and netlist                            Draw             Result
========================================== ================ ====================================================
b88f858, run 21's synthesis                default, 2       fail: 3,412 and 3,417 registers, both FIFO read
                                                            enables (run 21's final netlist: 3,458)
8f87af9 (release 2.0)                      default, 1       pass: 14,319 of 14,319 registers, 888 of 888 macro
                                                            inputs
b88f858 with ab2ca5c reverted              default          fail: 5 of 15,213, all through the fit unit's
                                                            ``slope_removed[1:0]``, which have no partner
b88f858 with ab2ca5c reverted              1                fail: 3,445 of 14,131, both read enables
ab2ca5c reverted, with 3472cdd             default          pass: 15,208 of 15,212 proved, 4 on random runs
1905ffb with 3472cdd                       default          fail: 3,415 of 14,113, both read enables
1905ffb with 3472cdd                       3, 4             pass: 15,194 of 15,198 proved, 4 on random runs, 888
                                                            of 888 macro inputs, no difference in 64 random runs
1a05abf (this RTL), run 22's synthesis     default, 3, 4    fail: 5,294, 5,291 and 5,291 of about 14,846
                                                            registers, both read enables; about 780 RTL and 420
                                                            netlist registers without a partner
1a05abf, with ``signoff/pending``          default          open: the two items on the pending list
b8dd57e (this RTL), run 23's synthesis     default          open: 5,268 of 14,844 registers and both read enables,
                                                            the two items on the pending list
========================================== ================ ====================================================

Reverting 5e948be or c110147 alone left the failure as it was. The same netlist and RTL pass at two draws and fail at
another, and a proof of a register's next state cannot depend on a random draw, so the check's failures are taken
as its own and stand in ``signoff/pending``. Two flip-flops of the fit unit (``slope_removed[1:0]``, constant ones
once written, without reset) were folded into constants by synthesis and left the check without their partners;
commit 3472cdd wires those bits instead, which removed them from every later run's points. The stand-in is
``checks/rtl_cosim.py``: commit 1a05abf's RTL against run 22's synthesized netlist passes, with 165,580 samples of
every output but ``scan_out`` and none different, in 4 minutes 16 seconds, and so does this RTL against run 23's
(``make check-rtl-cosim``, 165,580 samples, none different); run 21's final netlist against commit b88f858's RTL
passes with 142,727 samples, and the same netlist with one AOI21 turned into an OAI21 fails on 73,202 samples of
``smp_out_data``.

Trial placement
---------------

The first placement of the repaired RTL on the new outline (commit f77f474, 8 threads) failed the placement
stage's gate: the flow's mode read -99.38 ps on ``clk_smp`` against the limit of -44 ps, and +35.22 ps on
``clk_core``. Of the 19 endpoints below zero, one was far off: ``u_sequencer.filter_pop``, where the late-grant
filter added the head recall's 18-bit quotient and carry to the mark offset and compared the sum, after the
register file's 240 ps read (23 cells from ``rdata_out[25]``, arriving at 934.4 ps against 835.1 ps required). The
others were the broadcast base copies (-8.0 ps) and a few lane and fit unit registers (-2.6 ps and better). Commit
8593262 compares the quotient with two counters of the words since the mark instead, so no adder follows the read.

Stages to global routing
------------------------

Run 22 started at 14:59 with the RTL and flow inputs of commit 1a05abf. Its function runs and the sign-off check
runs above ran beside it, and ``make ci FLOW_THREADS=4`` beside its placement, so its stage times are longer than
they would be alone.

=================================== ===================================================================
Stage                               Run 22 (run 21, commit b88f858 on release 2.0's outline, in brackets)
=================================== ===================================================================
synthesis                           141,419 standard cells (131,333); 17,507.0 um2 by the floorplan's
                                    sizing (16,384.2), 56.7% of the core at the start (57.7%)
placement                           36 minutes (16); gates clean in all four modes; flow mode setup
                                    -17.98 ps on clk_smp, +37.88 ps on clk_core, TNS -51.2 ps, hold
                                    -3.76 ps (-3.84 ps, +47.4 ps, -12.3 ps, +0.13 ps)
tree stage repair                   27 minutes (15); setup -59.3 ps on 1,672 endpoints to -14.1 ps on 10,
                                    worst ``u_sequencer.target_plain[19]``; 3,574 hold buffers, hold
                                    -66.4 ps to +10.0 ps (-30.8 ps on 698 to +10.1 ps; 3,866 buffers)
global routing                      33 minutes with its repair (25); no overflow after 7 congestion
                                    iterations, 1,109,324 um of wire (8 iterations, 1,009,328 um)
global routing repair, setup        -47.5 ps on 1,793 endpoints to -20.4 ps on 284, TNS -258.7 ps, worst
                                    ``u_sequencer.base_value[13]``; hold -10.7 ps to +10.0 ps with 364
                                    buffers (-29.2 ps on 694 to +9.7 ps; hold +10.0 ps with 255 buffers)
=================================== ===================================================================

``make check-floorplan``'s check (``tests/flow/check_floorplan.py``) on run 22's ``3_place.odb`` passed: starting
utilization 56.7%, placed 60.4% (148,861 cells), chains of 956 and 957 flops on ``clk_smp`` and 879 and 880 on
``clk_core``. The own check ``checks/utilization.py`` on the same database passed at 56.7% (59.9% placed without
fill, tap and decap cells).

With setup at -20.4 ps on 284 endpoints after global routing's repair, where runs 19 and 21 stood at +9.7 ps or
better, detailed routing was not started, and run 22 was stopped at 16:48. Our STA on its ``5_1_grt.odb`` with
wires estimated from the placement and propagated clocks put ``u_sequencer.target_plain[19]`` worst at -15.5 ps,
from the register file's read through the 20-bit add of the take (word count plus the head's quotient), and
``base_value[13]`` at +3.5 ps, from ``carry_limit`` through the mark compare and the mark-word base. Commit b8dd57e
forms the word target in the cycle after the take from the registered quotient.

Run 23: the word target's add moved
-----------------------------------

Run 23 is ``make route`` of commit 380241b (the RTL of commit b8dd57e) in the same folder at the pinned counts,
meant to be stopped after global routing. Synthesis gave 141,088 standard cells and 17,429.3 um2 by the floorplan's
sizing (56.6% at the start). The placement stage's timing repair started at -165.8 ps on 2,935 endpoints, worst
``u_sample_path.state_sets.broadcast[1].broadcast_base_copy[25]`` (run 22: -117.7 ps on 2,080, worst
``u_sequencer.filter_source_fields[42]``), and after 4,590 iterations still held -68.0 ps, worst
``u_sample_path.lane_array.lane_slice[37].s2_centered_high[12]``, with TNS down to -27.3 ns. Run 22's repair had
ended at -17.8 ps after 3,764 iterations. Since the gate's limit is -44 ps, run 23 was stopped at 17:58, before its
gate and before a ``3_place.odb`` was written, so its paths were not read.

The netlists of runs 22 and 23 differ only in the sequencer's word target, which is far from the lane array, so the
difference is the placement's: the lane array's S1 and S2 paths from the broadcast copies of the state sets move by
tens of picoseconds from one global placement to the next. The next layout needs those paths read on a placed
database and held by the floorplan (for example the broadcast copies kept by their lane groups) before detailed
routing is started again.

This RTL's synthesized netlist passes ``checks/rtl_cosim.py`` (``make check-rtl-cosim``, 165,580 samples of every
output but ``scan_out``, none different), and the sign-off ``rtl`` check on it is open on the pending list (5,268 of
14,844 registers and the FIFO's two read enables).

Not run
-------

No detailed routing, repair, swap or final stage of the repairs' RTL on this outline was run, so there is no
sign-off run, no ``--release`` run, no own check on a final database, no hand-off view and no record written to
``runs/signoff.csv`` in this record.
