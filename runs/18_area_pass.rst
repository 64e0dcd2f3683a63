Area pass over the lane arithmetic, and the smaller outline
===========================================================

Release 1.3 synthesizes to 139,178 standard cells and 17,198.1 um2 of them, beside 5,958.6 um2 of macros (the
flow's synthesis of commit 7e23756, ``synth_stat.txt``, Liberty areas). The lane array holds 82,000 of those cells.
We measured where the area goes, changed how the lanes compute without changing what they compute, and placed the
result on an outline sized for it. Every synthesis here is the flow's own (``make synth``, flat, the settings of
``flow/config.mk``) unless a row says otherwise. Nothing past global placement and its gates has run on the new
design, so none of its figures is signed off.

Where the area goes
-------------------

A hierarchical synthesis (``SYNTH_HIERARCHICAL=1``, every module kept, otherwise the flow's settings) splits the
block by unit. It is larger than the flat synthesis, since no logic moves across a module boundary. Modules below
the flow's kept size (the loop filter, the FIFOs' control, the time base, the clock and reset logic) are counted in
the top level, with the port and delay registers.

=============================== ====================== ====================== =================
Unit                            Release 1.3, um2       Area pass, um2         Flops, 1.3 / pass
=============================== ====================== ====================== =================
lane array                      9,801.0                8,261.0                6,693 / 4,714
fit unit with its reciprocal    1,711.2                1,677.2                1,115 / 1,115
state sets and broadcast        1,376.5                1,367.8                1,074 / 1,074
tracking trees                  1,174.3                1,177.6                799 / 799
top level and smaller modules   802.2                  802.2                  1,870 / 1,870
outstanding queue               604.5                  609.5                  853 / 853
sequencer and ring              875.6                  879.6                  881 / 881
report queue                    563.2                  563.2                  808 / 808
record store control            544.4                  544.4                  564 / 564
write-back buffer               543.9                  535.6                  634 / 634
grant intake                    251.9                  251.9                  304 / 304
preamble sums                   239.7                  239.7                  163 / 163
=============================== ====================== ====================== =================

The area pass column is the RTL of commit 057fc9c. The units outside the lane array did not change, and their
small differences come from the mapper. Inside the lane array, a synthesis of the array alone with one function
taken out at a time gives its split (RTL of commit 057fc9c, 8,203.5 um2 alone):

=================================== =========== =============================================================
Function                            um2         Measured as
=================================== =========== =============================================================
gain multiply, S3                   3,929       array without it (4,274.3 um2)
flops, 4,713                        1,374       count times DFFHQNx1's 0.2916 um2, before the scan swap
S1 select, offset and ramp adders   1,593       array without the adders (6,610.6 um2)
S2, S4 saturation, set selects      1,084       the rest
S5 slice, error and rounding        223         array without it (7,980.7 um2)
=================================== =========== =============================================================

Before the pass, the same split on the released RTL (a scratch synthesis with each function a module of its own,
summed over the 44 lanes) gave 3,151 um2 for the multiply rows, 2,267 for the triple operand, 1,586 for the ramp,
1,080 for the difference, 1,024 for the slicer and errors, 615 for the product sum, 468 for the rounding, 389 for
the offset and 2,691 for the flops and group state.

Changes
-------

The triple operand of the radix-4 rows is exactly 3 x sat12(difference), since its saturation limits (6141 and
-6144) are three times those of sat12, and the product G * u fits the 25-bit sum without wrapping. Any exact
multiply therefore gives the same bits. Commit 057fc9c makes these changes, listed under the specification's RTL
freeze:

- The gain multiply is one sum of seven radix-4 Booth rows of the gain in S3 (digits -2 to 2, the last 0 or 1),
  with the rows' sign extensions folded into one constant. The triple operand, its adder and its 14 flops a lane go,
  and so do the two 19-bit partial products between S3 and S4. S4 holds the product's upper 15 bits.
- S4 saturates to 12 bits, and S5 compares the saturated value with the threshold, which lies inside the
  saturation range, so the decision is the same. S5 then selects the level and subtracts once.
- S1 takes x - O into the adder of the ramp's upper part, so S2 holds one 13-bit value and the carry count instead
  of x - O, the ramp and the carry count.
- A lane holds 104 flops instead of 155.

A check of our own, ``checks/lane_equivalence.py`` (``make check-lane-equivalence``, run in CI), simulates the lane
array beside release 1.3's (``checks/reference/``) in Verilator and compares every output bit of every word. A
sweep of 786,432 words brings every one of the 2^24 gain and difference pairs to the multiply, and a million random
words with extreme values follow. It passes with no differing word. It fails on a copy with the sign constant off
by one bit (596,343 words differ) and on a copy whose 12-bit saturation gives 2046 (368 words differ), and on a
missing file, and ``tests/checks/test_lane_equivalence.py`` keeps the first and the last of these.

The bench, coverage and mutants ran again on the new RTL (``signoff run --only lock,design,bench``, ``--only
coverage``, ``--only mutants``): 3 of 3 items pass with the same figures (44 samples a cycle, 3,410 cycles, loop
latency 10, grant to ready 9.274 ns), coverage is 98.7% of lines and 96.7% of branches, and mutants 30 of 30 and 19
of 20, the same survivor as before. On commit 00c0eb1 they ran again with the same figures, except coverage at 98.8% of
lines.

Synthesis
---------

================================== ============ ============= ============ =====================================
Synthesis                          Std cells    Std cell      Flops        Note
                                                area, um2
================================== ============ ============= ============ =====================================
release 1.3 (7e23756)              139,178      17,198.1      14,832
area pass (057fc9c)                127,555      15,769.1      12,765       -8.3%
variant b, release 1.3's S1        127,544      15,787.2      13,248       -8.2%
variant c, Booth digits in S2      124,419      15,665.2      13,029       -8.9%
00c0eb1 (HEAD), S3 in carry-save   126,466      15,782.3      13,557       -8.2%
057fc9c with FAx1 full adders      114,157      14,166.0      12,763       -17.6%, -816.9 ps at synthesis
057fc9c with Brent-Kung carries    125,918      15,573.3      12,765       -9.4%, not taken
057fc9c with ABC's area script     150,865      17,643.2      12,765       +2.6%
================================== ============ ============= ============ =====================================

Variant b keeps release 1.3's S1 adders, with x - O and the ramp's upper part in registers of their own. Variant c
forms the seven Booth digits of the gain in S2 and registers them (19 bits) in place of the gain (12 bits), so that
S3 starts from the row selects. Commit 00c0eb1 ends S3 with the product as a carry-save pair of its upper 15 bits and
the carry out of its lower ten (31 flops instead of 15), and S4 adds the pair before it saturates, which takes the
product's carry-propagate adder out of S3. All three pass the lane equivalence check, and each was placed on the new
outline beside 057fc9c (below). Variants b and c are not committed. Commit 00c0eb1 placed best and is the design
that the flow now builds; a lane holds 120 flops, against 155 in release 1.3.

The aim was 15% below the release's cell area. The pass reaches 8.3% in 057fc9c and 8.2% in 00c0eb1, and three
further attempts at the rest were made and measured:

- Full adders mapped to the kit's FAx1 (0.204 um2, against 0.45 um2 for the two XNOR2 and the MAJ that ABC uses)
  by an adder map after extract_fa. The area falls 17.6%, but ABC sees each FAx1 as a box whose output arrives at
  time zero, so it maps the carry after a tree as a ripple chain and buffers the tree's inputs blind. Our STA on the
  synthesized netlist, without wires, reads -816.9 ps at SS on the S1 adder (eight MAJx2 in a chain, and an INVx1
  driving 26 loads at 568 ps of slew), where the pass's netlist reads +45.7 ps on the same path. The flow's
  floorplan repair reached -280 ps before we stopped it.
- Radix-8 Booth rows of the difference, four rows of multiples of the gain with 3G formed once per group and set in
  S2: the lane array alone is 8,255.1 um2 against 8,203.5, since the five-way row select costs what the three fewer
  rows save.
- Other multiplier forms: a plain product (Yosys' own array, 8,177.2 um2 for the array alone) and Yosys' Booth
  mapping (9,157.9 um2).

Brent-Kung carries instead of the flow's Kogge-Stone map (``SYNTH_OPERATIONS_ARGS``) save 1.2%, but change every
adder of the block, whose release closed with 11.1 ps of setup. They are not taken.

What limits the figure is the multiply: 3,929 um2, 48% of the lane array and 25% of the block. Its full adders are
mapped as XNOR2x2 and MAJx2, since the flow bars the kit's sub-x1 cells and FAx1 defeats the mapper's timing. The
remaining flops (13,557 in 00c0eb1, 3,953 um2 before the scan swap) are the next largest item.

Outline and placement
---------------------

The new outline is sized as the requirements ask: 3:2 along the sample path, at 56% starting utilization. A 3:2 die
of 0.81m x 0.54m um lies on the site and row grid. With the pass's 15,769.1 um2 of cells and 6,086.1 um2 of macro
outlines, m = 305 gives 56.15% and m = 306 gives 55.78%, so we take m = 305: 247.050 x 164.700 um (40,689.1 um2,
6.2% below the release's 43,401.0 um2), with the core 242.730 x 160.380 um at (2.16, 2.16). The floorplan script
places the bank row, the FIFO pair, the corridor and the pins from the core's edges, so it needed no change, and the
bank row leaves 68.75 um for the corridor and gaps. Both variants give the same die.

=============================== ============ ================ ================ ================ ================
Figure                          Release 1.3  057fc9c          Variant b        Variant c        00c0eb1 (HEAD)
                                (run 17)
=============================== ============ ================ ================ ================ ================
Starting utilization            56.0%        56.1%            56.2%            55.9%            56.2%
Global placement overflow       0.193        0.193            0.193            0.193            0.195
Repair after detailed placement              -85.2 to -8.0    -111.8 to -5.1   -102.4 to -6.5   -63.0 to +0.2
                                             ps, 755 ends     ps, 910 ends     ps, 801 ends     ps, 342 ends
Setup at placement, flow mode   -3.0 ps      -4.45 ps         -5.00 ps         -6.22 ps         -1.40 ps
TNS at placement, flow mode                  -24.6 ps         -62.6 ps         -54.3 ps         -3.2 ps
Hold at placement, flow mode                 +0.22 ps         -0.33 ps         -0.70 ps         -0.05 ps
Placement gates                 clean        clean, 4 modes   clean, 4 modes   clean, 4 modes   clean, 4 modes
=============================== ============ ================ ================ ================ ================

The setup and hold rows are the placement gate's own STA in the flow's mode. The repair row is the flow's
repair after detailed placement, from its first to its last line, with the count of endpoints under its margin at
the start. Its worst endpoints were the broadcast copies in the state sets at the start and S1, S3 and the tracking
trees on the way. In 00c0eb1 the repair started from less than half of the failing endpoints, and the placement
stage took 21 minutes from the floorplan's end to the gates, where 057fc9c's took 26.

Clock tree and global routing
-----------------------------

Commits 057fc9c and 00c0eb1 went on through the clock tree and global routing at the pinned thread counts.

================================ ======================== ========================
Figure                           057fc9c                  00c0eb1 (HEAD)
================================ ======================== ========================
Tree stage repair, setup         -30.4 ps to +5.0 ps      -24.0 ps to +3.9 ps
Hold buffers                     3,162                    3,243
Tree stage time                  29.5 min                 13.3 min
Global routing stage time        43 min, 5.4 GB           25 min, 4.9 GB
Global routing wire              968,226 um               959,311 um
Global routing repair, setup     -26.1 ps to -6.0 ps      -28.6 ps to +0.8 ps
Global routing overflow          0 after 9 iterations     0 after 6 iterations
================================ ======================== ========================

00c0eb1's repair after global routing started on 673 endpoints with the fit unit worst, and ended with two endpoints
inside its 10 ps margin (the sequencer's ``target_plain``), no lane among the worst, and hold at +10.0 ps. Run 10,
on the release's RTL, ended the same repair at -0.3 ps. The rest of this section is 057fc9c's.

- Clock tree: the tree stage's repair (29.5 minutes, against 21 in run 17) ended setup at +5.0 ps against its
  10 ps margin with one endpoint inside it, and inserted 3,162 hold buffers, ending hold at +10.0 ps.
- Global routing: no overflow after 9 congestion iterations (run 17: 6), 968,226 um of wire, M2 55.3% and M4 41.7%
  used. The repair after global routing (43 minutes in all, 5.4 GB at most) started at
  -26.1 ps on 1,069 endpoints, with S1 and S3 of the lanes worst, and ended at -6.0 ps (TNS -0.14 ns), with the
  tracking trees worst and 385 endpoints inside its 10 ps margin, and hold at +10.0 ps. Run 10, on the release's RTL,
  ended the same repair at -0.3 ps.

Not run
-------

Detailed routing, the repair and swap stages, sign-off, the own checks on a final database and the hand-off views
have not run on the new design, so its detailed routing memory is not known. The figures above come from the
flow's logs in scratch build folders of this run, each stage at its pinned thread count.
