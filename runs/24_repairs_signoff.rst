Layout of the repairs with the state sets' masters kept
=======================================================

Run 24 builds the repairs after release 2.0 on the outline frozen at RTL freeze, 255.150 x 170.100 um, with two RTL
changes that the placements of runs 23 and 24 showed to be needed. It is ``make signoff SIGNOFF_ARGS=--record`` in
the working folder at the RTL and flow inputs of commit bffa919, with each stage's thread count pinned in
``flow/flow.mk`` (8 through the clock tree, 12 from global routing on). Synthesis and placement ran first by ``make
synth`` and ``make place``; ``make signoff`` then went on from the placement stage's database, since the stamps
are named by the hash of each stage's inputs and nothing of them changed in between.

Two RTL changes from the placed paths
-------------------------------------

Run 23's placement (commit b8dd57e) was read on its ``3_4_place_resized.odb`` with our STA (wires estimated from the
placement, SS): the worst paths ran from ``u_sample_path.state_sets.broadcast[3].broadcast_base_copy[12]`` through
the base candidates' adders into the other groups' copies, -162.5 ps. That copy was also the master: b8dd57e's
netlist held no master register of the state sets at all. Yosys reads each set's master gain, offset, base and
slope, declared as register arrays, as memories, which the keep attribute of their process does not reach, and
merged them into the lane groups' kept copies, whose inputs are the same. One copy's register then fed its eleven
lanes' S1 adders as well as the sets' update adders, and the placement left it between them: lanes 33 to 43 had
their S2 registers 40 to 60 um from their copy, and the stage's repair ended at -68.0 ps on lane 37. Commit 7cb155c
makes each set's master a kept register of its own, 112 more flip-flops (a Yosys test of the two forms showed
the merge, and b8dd57e's and 7cb155c's netlists show the masters gone and kept).

The first placement of 7cb155c (stopped in its repair) started at -147.5 ps and held -92.2 ps on
``u_sequencer.start_gap[19]`` after 960 iterations: the register file's read, 240 ps, then the capture request's
20-bit add on a path of 22 cells with short wires, which no sizing mends. Commit 1c7e94a stores the gap at the take
without the quotient and adds the registered quotient in the next cycle; the due test of that cycle, where a
placement from the stored mark can read the gap, compares the sum with 0, 1 or 2 without its carries.

Function
--------

``signoff run signoff/kuduro_bmr.toml --only lock,design,bench,coverage,mutants`` on the RTL of 1c7e94a (the RTL of
bffa919): lock 3 of 3, design 14 of 14, bench 17 of 17 (``bench_cycles=3410``, loop latency 10 cycles, grant ready
9.274 ns), coverage 98.5% of lines (1,686 of 1,712) and 95.8% of branches (640 of 668), mutants 29 of 30 and 18 of
20 in control with the same survivors as before (17, 93 and 98). The run on 7cb155c's RTL gave the same figures.
The Murphi models do not change with either commit, since neither touches the recall path's messages.

The sign-off rtl check
----------------------

``signoff run signoff/kuduro_bmr.toml --only rtl -D results=<folder>`` on the synthesized netlist, with its
``1_synth.odb`` offered as the final database:

========================================== ================ ====================================================
RTL and netlist                            Draw             Result
========================================== ================ ====================================================
7cb155c, its synthesis                     default          open: 5,370 of 14,978 registers and both read
                                                            enables, the two items on the pending list
bffa919 (this RTL), its synthesis          default          pass: 7 of 7 items, 827 s; 4 of 49,546 compare
                                                            points on 20,000 random cycles; nothing fails under
                                                            either pending row
========================================== ================ ====================================================

Keeping the masters as registers did not by itself change the verdict; the next RTL, whose sequencer differs only
in the capture request's gap, passes. On commit 3472cdd's RTL the check had failed at the default draw and passed at
seeds 3 and 4 (run 22). Why the verdict moves is not known, so nothing here says that a fault of the design or of the
tool caused the earlier failures. Since nothing fails under the two pending rows on this RTL, they are removed
(commit bb8303b), and ``checks/rtl_cosim.py`` stays in ``make checks``.

Stages
------

Synthesis of bffa919's RTL started at 19:37 and the placement stage's gate passed at 20:02; ``make signoff`` went on
from there at 20:02. The rtl check above and a function run shared the machine with synthesis and placement, and
nothing heavy ran beside detailed routing.

=================================== ===================================================================
Stage                               Run 24 (run 22, commit 1a05abf, in brackets)
=================================== ===================================================================
synthesis                           6 minutes; 141,647 standard cells (141,419); 17,566.0 um2 by the
                                    floorplan's sizing (17,507.0), 56.9% of the core at the start (56.7%)
placement                           16 minutes (36); the stage's repair from -133.7 ps on 879 endpoints
                                    (-117.7 ps on 2,080) to -13.0 ps on one, ``u_sequencer.filter_pop``,
                                    in 254 s; gates clean in all four modes; flow mode setup -1.44 ps on
                                    clk_smp, +50.63 ps on clk_core, hold -5.58 ps (-17.98, +37.88, -3.76)
tree stage repair                   10 minutes (27); setup -28.2 ps on 1,162 endpoints to +10.0 ps (-59.3
                                    ps to -14.1 ps); 3,642 hold buffers, hold -72.7 ps to +10.0 ps (3,574)
global routing                      28 minutes with its repair (33); no overflow after 5 extra iterations,
                                    1,092,867 um of wire (7, 1,109,324 um)
global routing repair               setup -49.0 ps on 1,193 endpoints to +10.0 ps (-47.5 ps to -20.4 ps on
                                    284); hold -3.5 ps to +10.0 ps with 273 buffers (364)
detailed routing                    48 minutes; 39,194 violations after the first iteration, clean after
                                    7; 850,199 um of wire; peak 43.4 GB
repair stage, first round           extraction at SS: setup -29.1 ps (TNS -443.0 ps), 10 slew pins at SS
                                    and 31 at FF, hold +0.7 ps at FF; 201 cells added, then every net
                                    routed again, clean after 7 iterations; peak 44.6 GB
repair stage, ECO round             extraction: setup -7.3 ps at SS (TNS -43.7 ps), hold +6.8 ps at FF, no
                                    slew pin; 53 cells added (52 hold buffers), 3 resized, 9 swapped;
                                    routed again clean after 7 iterations; peak 44.4 GB; after it setup
                                    +3.3 ps at SS, hold +7.9 ps at FF, no slew or capacitance pin
repair stage                        108 minutes, both rounds
swap stage                          10 minutes; 31 endpoints under 15 ps at SS; 13 cells swapped, none
                                    reverted for hold; setup +14.1 ps at SS, hold +7.9 ps at FF
final stage and GDS                 6 minutes; 3 hours 54 minutes from synthesis to GDS
=================================== ===================================================================

The peaks are the router's own largest ``peak =`` figure in its ``DRT-0267`` lines, in MB divided by 1,024, on the
47 GB that the machine reports.

Sign-off
--------

The whole ``signoff run`` with ``--record`` (29 minutes, started at 23:31 with ``signoff/pending`` empty) gave
SIGNOFF FAIL: 26 checks passed, ``rtl`` and ``clocks`` failed, and the record was written to ``runs/signoff.csv``.

================================ ========================================================================
Figure                           Run 24 (run 21, commit b88f858 on release 2.0's outline, in brackets)
================================ ========================================================================
setup, SS                        +14.1 ps in func and capture, +267.2 ps in shift (+15.2, +264.7); worst
                                 ``rdata_out[32]`` of the recall FIFO to ``u_sequencer.filter_pop``
hold, FF                         +7.9 ps (+7.3)
data slew                        0.286, 0.274 and 0.281 ns at SS, TT and FF against 0.32 ns (0.291,
                                 0.282, 0.280)
clock slew                       73.8 ps at TT against 60 ps, on 6 of 15,126 clock pins (50.5 ps): fail
static IR drop                   2.47% on VDD, 2.06% on VSS (2.16%, 2.25%)
power, ``func``, TT              115.6 mW (113.7 mW)
insertion delay and skew         288.6 ps (``clk_smp``) and 284.6 ps (``clk_core``) at SS; skew 66.8 ps
final cell area and utilization  19,187.6 um2, 61.2% of the core (18,032.6 um2, 62.0%)
wire                             850,359 um, drc and lvs clean, no router violation
function                         bench 17 of 17, gatesim 24 of 24, coverage 98.5% and 95.8%, mutants 29
                                 of 30 and 18 of 20, equiv passes
rtl                              fail: 5,365 of 14,977 registers and both FIFO read enables
================================ ========================================================================

The six clock pins over 60 ps hang on ``clknet_leaf_36_core_clock_regs``, a ``BUFx16f`` leaf buffer of
``clk_core`` at (193.4, 153.1) um whose 38 flip-flops (``u_core.u_grant_intake``'s ``op_word`` among them) spread
from x 137.5 to 201.2 um between the bank row's macros; the farthest, ``op_word[44]``, is 56 um from it. The tree
stage built that cluster, and no later stage judges clock slew, so this miss needs a split of the leaf (or a bound
on a leaf cluster's diameter in ``flow/cts.tcl``) and an ECO on the routed database, which this record does not
reach.

The ``rtl`` check fails on the final netlist of the RTL whose synthesized netlist it proves equal, while ``equiv``
in the same run proves the final netlist equal to that synthesized netlist. The check's verdict therefore does not
follow the design, and its two items stand in ``signoff/pending`` again with that reason, which starts with
'tool:'. ``checks/rtl_cosim.py`` stands in.

Own checks
----------

``make -k checks`` after the sign-off run: capture pulses, clock tree (insertion delay 311.1 ps on ``clk_smp`` and
326.0 ps on ``clk_core`` at SS, skew 40.8 and 53.9 ps; the controllers' own registers up to 348.6 ps), lane
equivalence, ``rtl_cosim`` (run 24's final netlist against this RTL, 165,580 samples of every output but
``scan_out``, none different), scan shift, capture exceptions, SLVT share (10.7%), utilization (56.9% at the start, 60.8% final) and
X propagation passed. The outline check failed there because the integration notes' pin edge table still gave
release 2.0's die; with that table moved to this outline it passes (``make check-outline``). ``make
check-floorplan`` on the placement passed (56.9%, chains of 965 and 966 flops on ``clk_smp`` and 879 and 880 on
``clk_core``). ``make -j3 handoff`` wrote the 15 views from the final database and ``make handoff-arcs
HANDOFF_RUN='run 24'`` passed; they are not a release.

Not run
-------

No ``signoff run --release`` was made, since the sign-off run failed. The clock slew miss has no ECO yet.
