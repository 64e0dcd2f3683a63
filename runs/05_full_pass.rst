First full pass
===============

Run 05 took the RTL of commit 3e20653 through placement, the clock trees and global routing, with the flow of commit
1306b8c, on 8 threads up to the clock tree and 14 after it. It was stopped during the timing repair after global
routing, before detailed routing, when the gate-level bench on its netlists failed and the RTL had to change. It did
not reach GDS, so no whole sign-off verdict exists yet.

Placement
---------

Synthesis gave 139,050 cells (23,167 um2). The core is sized for 55.7% and the die is 255.96 x 170.64 um. Global
placement again ended on its routability loop without reaching its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1014] Final placement area: 20347.70 (+4.77%)
    scan: chain lengths 0 949 1 950 ... 11 950 12 847 13 847 14 847 15 848

The setup repair that now follows detailed placement found 270 failing endpoints at -56.5 ps in the flow's mode,
most of them the broadcast state's copies in the state sets, and left the flow's mode at -4.3 ps (TNS -29 ps).
Our STA in ``func`` mode on ``3_place.odb`` gave -4.3 ps on ``clk_smp`` and +34.2 ps on ``clk_core``, within the
5% bars of -44 ps and -64 ps. The placement gate was clean in all four modes.

Clock trees
-----------

Each controller moved to the centre of its domain's registers, (137, 60) um for ``clk_smp`` and (103, 130) um for
``clk_core``, and the sample clock's pin now enters the west edge level with that centre. The sample tree has 275
buffers, five or six deep. After the tree, the constraints were sourced again and repair left two setup endpoints at
-20 ps (``u_sequencer.target_plain[19]``, TNS -28 ps) and inserted 3,813 hold buffers.

Arrival at the clock pins of ``4_cts.odb``, with wires estimated on M5 and no derates, from our own STA:

============ ================= ================= ================ =================
Domain       Registers         Earliest, latest  Macros, latest   Spread
============ ================= ================= ================ =================
clk_smp      11,402            287 ps, 332 ps    338 ps           51 ps
clk_core     3,392             280 ps, 338 ps    349 ps           69 ps
============ ================= ================= ================ =================

On run 03's placement, before the controllers moved, the same figures were 431 ps to 536 ps and 593 ps to 743 ps
with the constraints' derates.

Routing
-------

Global routing needed 13 extra iterations and ended with no overflow, at 27.9% of the resources. M2 carries 53% and
M5 to M7 under 11%::

    M2              952638        508820           53.41%             0 /  0 /  0
    M5             1024431        112208           10.95%             0 /  0 /  0
    M7              714920         18139            2.54%             0 /  0 /  0
    Total          5696115       1588289           27.88%             0 /  0 /  0

Repair after global routing first stopped on a dont_touch controller cell (RSZ-3006), which the route hook now frees.
On the second attempt the global-route parasitics showed far more than placement and the tree had estimated::

    [INFO RSZ-0094] Found 3044 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 304 out of 3044 (10.00%) violating endpoints...
           0* | ... | -147.976 |   -32414.3 |   -98419.1 |   3044 | u_sample_path.state_sets.broadcas...
        1410* | ... |  -44.679 |   -17962.2 |   -27176.1 |   3044 | u_sequencer.target_plai...

After 25 minutes the worst path had stood at -44.7 ps for over 800 iterations, and the run was stopped there. Most
wiring sits on M2 to M4, whose resistance is several times that of M5 to M7, and placement and the tree stage
estimate every wire at the platform's average.

Sign-off
--------

Checks that need no routed layout were run on the clock-tree database (``4_cts.odb``, with the synthesized netlist),
each with its own ``--out`` (``-D results=`` on a copy of the database)::

    PASS  equiv        ... note: compared only with scan_en = 0
    PASS  structure
    FAIL  crossings    6 of 11 items passed    (then PASS after the entries were corrected, commit df87e31)
    FAIL  gatesim      0 of 24 items passed, 322 s
          fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL at 1.326 ns:
          smp_out_valid 0 smp_out_start 1 while rst_smp_n is low
    ERROR constrained  extraction found no routed net

``size`` passed on the synthesized netlist (``synth_cells=1.3904e+05``). The crossings entries had named a net that the netlist
does not have (``*flush_ack``, which leaves its domain as the register ``ack_delay[2]``) and two schemes that no
signoff mode has (``scan_en`` and the raw core reset to ``gnt_ready``). The gatesim failure is a design fault: the
sample flags were reset only through the synchronized reset, so from a random start they stayed up for two edges of
an applied reset, against the interface note. Commit 28a369e gates them with the raw reset, as the core's flags
already were. The RTL bench passes with it, and so does the gate-level bench on the synthesized netlist of run 06
(``signoff --only gatesim`` with that netlist standing in for the final one too: 24 of 24 items, 287 s). The final
netlist's gatesim waits for run 06's layout.

Not run in this pass: detailed routing, fill, GDS, the final report and SPEF, and the signoff checks that need
them (placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, record), and the own checks that read the final database (scan shift,
SLVT share, utilization, insertion delay and skew, outline).

What the next round must fix
----------------------------

- RTL: none known beyond 28a369e. Run gatesim on its netlists first.
- Wires: the gap between the placement estimate and global routing (-20 ps after the tree, -148 ps at global
  route after its repair of slews) is the largest risk. We global-routed run 05's tree database twice in a scratch
  session, in the flow's mode with no repair, to judge a fix there. With the platform's 0.25 on every layer it gave
  -384 ps (TNS -179 ns). With 0.5 on M2, 0.4 on M3, 0.35 on M4 and 0.15 above, and resistance-aware routing, it gave
  -37 ps (TNS -17 ns), with no overflow and M6 38% used instead of 21%::

      M2              631636        361120           57.17%             0 /  0 /  0
      M6              812503        307746           37.88%             0 /  0 /  0
      Total          5200359       1563947           30.07%             0 /  0 /  0

  flow/route.tcl now sets these for the route stage. Placement and the tree stage still estimate every wire at the
  platform's average, which the next pass should compare with the routed figures.
- Repair effort: the repair after the tree took 14 minutes and the one after global routing over 25 without
  converging. With wires closer to their estimate this shrinks.
- Time: global routing took 9 minutes and pin access 6 at 14 threads. Detailed routing is still unmeasured.
