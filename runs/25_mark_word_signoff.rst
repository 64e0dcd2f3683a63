Layout of the repairs with the capture for starts at a frame's mark
====================================================================

Run 25 builds the repairs after release 2.0 with three more RTL changes on the outline frozen at RTL freeze,
255.150 x 170.100 um. It is ``make signoff SIGNOFF_ARGS=--record`` in the working folder at the RTL and flow inputs
of commit c65da5c, with each stage's thread count pinned in ``flow/flow.mk`` (8 through the clock tree, 12 from
global routing on). Synthesis ran first by ``make synth``, and ``make signoff`` went on from its database. Once
the final stage was done, the sign-off run (the same ``signoff run ... --record``) and ``make -k checks`` ran side by
side instead of one after the other. The bench cases of commits c68d75c and 9a9e95e and ``design.json``'s new file
(commit 55cd80a) joined the working folder during the build; they are no input of a flow stage.

RTL changes
-----------

Commit 8b22d43 mends design review case D10: a grant that waits for its frame's mark with a quotient of 0 or 1 asks
for its set in every cycle while it waits, so that a start in the mark word or the word after it no longer finds the
set of the burst two before it still draining a cut burst or waiting for that burst's fit. The reference model
makes the same request. Before the mend the new bench rounds fail (``fit_lanes`` 13 of 16 starts and ``forwarding``
16 of 16 dropped as late on the RTL of commit 8e06b79), and after it they pass. The capture now also falls before a
drain or a fit that would have ended in time, which moves five bursts of the ``forwarding`` case (their reports fall
back to their starting gain and offset, and ONU 30's next burst moves with its forwarded state).

The first placement of 8b22d43's RTL, stopped in its repair, held ``u_sequencer.filter_pop`` at -89.1 ps for 2,000
iterations against the gate's -44 ps: synthesis had mapped the late-grant filter's compare of the head quotient with
the late limit as a ripple of 17 MAJx2 cells after the register file's 240 ps read. A tree of halves written as a
function (commit 9070417) was folded back into a ripple of 13 cells, since ABC does not see the read's delay and maps
the compare for area. Commit bb25ec6 puts the compare into ``kbmr_less_than``, whose tree levels are kept nets: on
the synthesized netlist with ideal wires and clocks at SS, ``filter_pop`` reads +150.1 ps against +11.9 ps before.

The tree stage (commit 93fdcb1) moves the registers of a leaf that lie more than 40 um from its buffer, in groups
within 20 um, to a copy of that buffer at the group's centre. Run 24's sign-off failed clock slew on the six far
registers of one leaf, 55 um from its buffer.

Function
--------

``signoff run signoff/kuduro_bmr.toml --only lock,design,bench,coverage,mutants`` at commit 9a9e95e: bench 17 of
17, coverage 98.5% of lines and 95.8% of branches, mutants 29 of 30 and 18 of 20 with the survivors 18, 93 and 98
(the same three as before, renumbered). On commit bb25ec6's RTL with the earlier cases the new compare left two more
control mutants alive (16 of 20), in the equal flags of bits 5 and 13 of the filter's compare, since every late
grant of the cases named a frame two back and the filter never used the compare. Commit c68d75c adds rounds of late
grants of the current frame behind a placed grant and a start 8,192 words after its mark, which catch both. The
Murphi models ran again (``make model``): 1,948,070 and 395,782 states, no error.

Stages
------

Synthesis of bb25ec6's RTL started at 02:16 and ``make signoff`` went on from its database at 02:23. A function
run (3 threads) and the Murphi models shared the machine with placement, and nothing heavy ran beside detailed
routing.

=================================== ===================================================================
Stage                               Run 25 (run 24, commit bffa919, in brackets)
=================================== ===================================================================
synthesis                           6 minutes; 142,219 standard cells (141,647); 17,619.4 um2 by the
                                    floorplan's sizing (17,566.0), 57.0% of the core at the start (56.9%)
placement                           15 minutes (16); the stage's repair from -23.6 ps on 488 endpoints
                                    (-133.7 ps on 879) to -9.2 ps; gates clean in all four modes; flow
                                    mode setup -1.48 ps on clk_smp, +56.54 ps on clk_core, hold -1.41 ps
                                    (-1.44, +50.63, -5.58)
tree stage                          15 minutes (10); four leaves split (4, 2, 8 and 5 registers); setup
                                    -33.3 ps on 1,056 endpoints to +10.2 ps (-28.2 ps to +10.0 ps); 2,694
                                    hold buffers, hold -90.5 ps to +10.0 ps (3,642)
global routing                      44 minutes with its repair (28); no overflow after 10 extra
                                    iterations (5), 1,112,914 um of wire (1,092,867 um)
global routing repair               setup -42.9 ps on 1,102 endpoints to +2.1 ps, 30 endpoints left under
                                    the 10 ps margin (-49.0 ps to +10.0 ps); hold to +10.0 ps with 1,018
                                    buffers (273)
detailed routing                    47.5 minutes; 39,017 violations after the first iteration, clean after
                                    7; 867,198 um of wire (850,199); peak 43.8 GB (43.4)
repair stage, first round           extraction at SS: setup -119.3 ps (TNS -1,306.0 ps) and 69 slew pins
                                    at up to 462 ps, hold -8.2 ps at FF; 460 cells
                                    added, 4 swapped; every net routed again, clean after 7 iterations;
                                    peak 44.9 GB; after it setup -19.0 ps at SS, hold -0.7 ps at FF
repair stage, ECO round             54 cells added (one repeater), 6 resized, 24 swapped; routed again
                                    clean after 7 iterations; peak 44.1 GB; after it setup -11.3 ps at SS
                                    (TNS -66.6 ps), hold +5.4 ps at FF, no slew or capacitance pin
repair stage                        117 minutes, both rounds (108)
swap stage                          10 minutes; 47 endpoints under 15 ps at SS; 44 cells swapped, none
                                    reverted for hold; setup +1.6 ps at SS, hold +5.4 ps at FF (+14.1, +7.9)
final stage and GDS                 6 minutes; 4 hours 23 minutes from synthesis to GDS (3 hours 54)
=================================== ===================================================================

The peaks are the router's own largest ``peak =`` figure in its ``DRT-0267`` lines, in MB divided by 1,024, on the
47 GB that the machine reports. The repair stage's first round came within about 2 GB of the machine's memory.

The tree stage's second-level net ``clknet_2_3__leaf_core_clock_regs`` carries 64.4 fF in the first round's
extraction against 36.3 fF in run 24, with 24 loads against 19 (one of them the copy of leaf 34's buffer), and its
far buffer inputs see 306 ps of slew at TT on the ECO round's database. The register clock pins behind it stay under
60 ps (53.2 ps at most on that database, our STA at TT), but the net spends most of the data slew limit.

Sign-off
--------

The whole ``signoff run`` with ``--record`` (34 minutes, started at 06:40 with the two ``rtl`` rows in
``signoff/pending``) gave SIGNOFF FAIL: 26 checks passed, ``clocks`` failed, ``rtl`` stayed open on its two pending
rows, and the record was written to ``runs/signoff.csv``.

================================ ========================================================================
Figure                           Run 25 (run 24, commit bffa919, in brackets)
================================ ========================================================================
setup, SS                        +1.6 ps in func and capture, +293.5 ps in shift (+14.1, +267.2); worst
                                 ``rdata_out[2]`` of the recall FIFO to ``u_sequencer.filter_source_fields[24]``
hold, FF                         +5.4 ps (+7.9)
slew                             0.3076, 0.3057 and 0.3153 ns at SS, TT and FF against 0.32 ns, all on
                                 ``clkbuf_leaf_37_core_clock_regs/A`` (0.286, 0.274, 0.281 on data pins)
clock slew                       53.2 ps at TT against 60 ps, 0 of 15,126 clock pins over (73.8 ps, 6 over)
clock port skew                  ``clk_core`` 82.9, 82.4 and 85.0 ps at SS, TT and FF against 64.3 ps, 54 of
                                 136 port registers over, ``u_core.rpt_data[50]`` latest: fail; ``clk_smp``
                                 9.0 to 10.4 ps against 44.2 ps
static IR drop                   2.47% on VDD, 2.06% on VSS (the same)
power, ``func``, TT              116.1 mW (115.6 mW)
cells and wire                   130,510 cells in the final netlist, buffers and ties aside; 19,412 um2 of
                                 cells; 867,580 um of wire; drc, lvs and routing clean
function                         bench 17 of 17, gatesim 24 of 24, coverage 98.5% and 95.8%, mutants 29 of
                                 30 and 18 of 20, equiv passes
rtl                              open: 5,405 of 14,975 registers and both FIFO read enables, under the two
                                 pending rows
================================ ========================================================================

The six ``clocks`` items now stand in ``signoff/pending`` with their figures, and the two ``rtl`` rows name run 25's
figures. The ``rtl`` check on the synthesized netlist of bb25ec6 (``--only rtl`` with its ``1_synth.odb`` offered as
the final database, 424 s) proved 15,481 of 15,485 next states and 888 of 888 macro inputs, and failed its random
item on four bits of ``u_sample_path.fit_unit.fit_base_step`` in cycle 3: that register has no reset and is loaded
in every cycle from ``extra_sum`` and ``extra_carry``, whose equal high bits synthesis merged (25 of 33 flops each), so
the check's random start values differ where the netlist holds one flop. On the final netlist the random item
passed, and the registers and macros items failed as in run 24.

The port skew miss follows from the tree, not from the port budgets: the latest port registers, ``rpt_data`` of the
report port, hang on leaves of the second-level net ``clknet_2_3__leaf_core_clock_regs``, whose far buffer inputs
are the block's worst slew pins. The own clock tree check below reads the same lateness as insertion delay.

Own checks
----------

``make -k checks`` beside the sign-off run: capture pulses, capture exceptions, lane equivalence, ``rtl_cosim`` (run
25's final netlist against this RTL, 226,800 samples of every output but ``scan_out``, none different), scan shift,
SLVT share (11.1%), outline and X propagation passed. Two failed:

* clock tree: ``clk_core`` 369.7 ps of insertion delay at SS against 350 ps, and 111.6 ps of skew at SS (111.9 ps
  at FF) against 80 ps, latest ``u_core.rpt_data[50]``; ``clk_smp`` 311.2 ps and 40.0 ps. On ``clk_core``
  the check reads the controller at 79.5 ps (budget 45 ps), the trunk at 31.4 ps (30 ps) and the tree at 223.9 ps
  (190 ps).
* utilization: 57.0% at the start (17,619.4 um2 of synthesized cells and 6,086.1 um2 of macros on a core of
  41,582.6 um2), one point above 56% where the check allows less; 61.3% final.

``make image-units`` and ``make image-final`` drew ``doc/layout_units.png`` and ``doc/layout_final.png`` from this
run's databases.

Not run
-------

No ``signoff run --release`` was made, since the sign-off run failed, and no hand-off views were written from this
run, so the integration notes keep run 24's views and pin table. ``make ci`` was not run here on this commit.
