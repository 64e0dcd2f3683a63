Second full pass
================

Run 06 took the RTL of commit 28a369e from synthesis into detailed routing with the flow of commit 9a06433, on 8
threads, and the route stage's pin fix of commit e960f69. Its stages ran from the repository's content, each when
the hash of its inputs changed. The die (255.150 x 170.100 um)
is the one that became the frozen outline, which the flow has taken as an input since; for this synthesis the new
input gives the same die and core (``flow/size_core.py`` writes an identical ``core_size.mk``).

Placement
---------

Synthesis gave 17,196 um2 of cells and 6,086 um2 of macros, 56.0% of the core. Global placement ended on its
routability loop again (overflow 0.195, area +4.2%). The scan chains hold 949 or 950 flops in ``clk_smp`` (0 to 11)
and 847 or 848 in ``clk_core`` (12 to 15). The setup repair after detailed placement found 241 endpoints and left
one at -2.2 ps. The placement gate was clean in all four modes, and ``signoff run --early`` passed.

Clock trees
-----------

The repair after the tree started from -104.9 ps on 810 endpoints, the worst at a clock gate enable in the record
store's write-back buffer, and left ten endpoints in the sequencer at up to -42.3 ps. It inserted 3,503 hold
buffers. Arrivals at the clock pins, from our STA on ``4_cts.odb`` with wires on M5 and no derates, were 284 to 337 ps
on ``clk_smp`` and 275 to 337 ps on ``clk_core``.

The worst path starts at the recall FIFO's read port, whose clock arrived 82 ps after that of the capturing
register, and ends on ``target_plain`` after a ripple adder of 16 majority cells::

    u_recall_fifo.u_regfile_b.u_macro/rclk (fakeregfile_64x64)     457.3
    u_recall_fifo.u_regfile_b.u_macro/rdata_out[32]         239.8  697.1
    _184887_/Y (MAJx2_ASAP7_75t_SL) ... _184900_/Y (MAJx2_ASAP7_75t_SL)
    u_sequencer.target_plain[18]$_DFF_P_/D                        1286.9
                                            -43.1   slack (VIOLATED)

Feeding the two read clocks one tree level higher through a BUFx12f, on a copy of ``4_cts.odb`` in our STA, put
this path at +11 ps and the domain's worst, before repair, at -9 ps. Paths into the read port keep 189 ps. The
clock stage does this from commit 8be88e1 on, and run 07's tree stage then left -17.3 ps (32 endpoints) instead
of -42.3 ps.

Global routing
--------------

The route stage's layer settings (commit 9a06433) were used here for the first time. Global routing needed all 30
of its congestion iterations and took 40 minutes, and ended with no overflow::

    M2              626691        365041           58.25%             0 /  0 /  0
    M4              788986        361589           45.83%             0 /  0 /  0
    M6              806211        291814           36.20%             0 /  0 /  0
    Total          5164760       1589487           30.78%             0 /  0 /  0

The congestion is all at the centre of the north half. Global routing's cells in overflow, counted in tiles of
25.5 x 17.0 um from its reports after 5 and 20 iterations (west at the left, north at the top, x from 102 to 153 um
in the two middle columns):

=========== ============= ============= ============= =============
y (um)      5 iterations                20 iterations
----------- --------------------------- ---------------------------
            102 to 128    128 to 153    102 to 128    128 to 153
=========== ============= ============= ============= =============
153 to 170  27            23            0             0
136 to 153  124           39            0             0
119 to 136  139           48            7             0
102 to 119  62            10            7             0
85 to 102   26            3             3             0
68 to 85    4             0             0             0
=========== ============= ============= ============= =============

Another 12 cells lay west of 102 um after 5 iterations, and none after 20. The hot spot is the corridor between
banks 1 and 2 (x 117.9 to 137.1 um), which carries the grant and report wires from the north pins and the record
store's read data to the core, and the recall FIFO pair (x 116.3 to 139.0 um, y 95.9 to 123.9 um) that closes the
corridor's south end, so that its wires turn west round the pair.

The repair of slews then inserted 644 buffers in 18 minutes, and the setup repair went from -45.6 ps to -35.2 ps
(434 endpoints, TNS -3.2 ns) in 28 minutes, worst again on ``u_sequencer.target_plain[18]``. Hold repair inserted
323 buffers. The stage took 1 h 42 min.

Detailed routing
----------------

The first attempt ended after its first iteration (45 minutes, 23,186 violations, 38.7 GB) on the connectivity
check::

    Error: gnt_data[60] 1 pin not visited #guides = 14
    Error: checkConnectivity break, net rpt_valid
    [ERROR DRT-0206] checkConnectivity error.

All 69 broken nets ended on north pins (``gnt_data``, ``rpt_data``, ``gnt_valid``, ``rpt_valid``), which are M5
shapes 24 nm wide whose centres lay 3 nm off the M5 tracks. The floorplan spaces pins from the core's size, and
the router warned of 439 pins with no track through their centre (DRT-0422). The route stage now moves every pin
along its edge to the nearest track before detailed routing (``flow/route_detail.tcl``, commit e960f69), which
moved 756 of them.

The second attempt, from the same global routing, passed the check::

    route: 756 pins moved onto tracks
    [INFO DRT-0199]   Number of violations = 38917.
    [INFO DRT-0267] cpu time = 05:01:22, elapsed time = 00:39:51, memory = 37788.63 (MB), peak = 40197.17 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 20255 violations.
        elapsed time = 00:31:59, memory = 42172.95 (MB).

It was stopped there, 1 h 20 min in. At that rate it needed about two more hours, and at 42 GB of the machine's
47 it left no room for any other run, so the machine went to run 07's global routing instead. This run has no
GDS, no final report and no sign-off verdict.

Run 07
------

Run 07 is a clean checkout of commit 8be88e1, with its own build folder, started by ``make signoff`` on 6 threads.
Synthesis (the same netlist as run 06, by its hash), floorplan and placement ran as in run 06. Its tree stage,
the first with the earlier recall FIFO read clocks, started its setup repair from -104.9 ps on 797 endpoints and
left -17.3 ps on 32 endpoints (TNS -0.18 ns), worst on a broadcast base copy in the state sets, against run 06's
-42.3 ps on the sequencer's adder. It was stopped in global routing so that run 06's detailed routing had the
memory, and restarted at its route stage from commit c81b633 when run 06 was stopped.

Its global routing needed 18 extra iterations (25 minutes) and ended with no overflow at 30.8% of the resources,
M2 again at 58%. The setup repair after it started from -39.7 ps (run 06: -45.6 ps) and left -25.7 ps on 406
endpoints (TNS -2.51 ns), worst on a broadcast base copy in the state sets, and hold repair inserted 374 buffers::

       0* | ... | -39.702 |   -11615.7 |   -16550.4 |   1265 | u_sample_path.lane_array.lane_slice\[37\].s2_ram...
    final | ... | -25.672 |    -1662.9 |    -2513.2 |    406 | u_sample_path.state_sets.broadcast\[0\].broadcast_base_cop...

The sequencer's adder is no longer among the worst paths. Its detailed routing had begun when this record was
written, and was not expected to finish before the machine was needed again.

With its tree-stage database standing in for the final one (``-D results=`` on a copy), the logic checks pass::

    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    6 of 6 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  crossings    9 of 9 items passed, 479 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  rtl          6 of 6 items passed, 948 s

``signoff run --early`` on its ``3_place.odb`` passed (lock, placement, exceptions, constrained, sdc). The own
checks that read a database passed on its ``4_cts.odb``, each with its own result file::

    PASS scan_shift 16           (998 shift cycles in Icarus, 512 s)
    PASS slvt_share 10.9%        (15,623 SLVT cells)
    PASS utilization 56.0%       (59.9% after the tree)
    PASS outline 255.150x170.100um

What the next round must fix
----------------------------

- Floorplan: the centre corridor between banks 1 and 2, closed at its south end by the recall FIFO pair, held
  nearly all of global routing's overflow, and routing needed all 30 iterations to clear it. Moving the pair off
  the corridor's axis, or widening the corridor, is the change to judge at global route.
- Clock: the recall FIFO read clocks (done in commit 8be88e1).
- Pins: the floorplan should place pins on their tracks; the route stage now moves them (commit e960f69).
- Detailed routing: 38,917 violations after the first iteration, about 40 minutes an iteration at 8 threads, and
  up to 42 GB. The stock flow writes its violation report every fifth iteration, so none exists: the next attempt
  should write one after the first, to show where the violations are. M2, which global routing filled to 58%, is
  the first suspect.
- Time: no timing ECO stage exists yet for the last violations on the routed database. After global routing,
  run 07's worst paths are the state sets' broadcast copies, at -25.7 ps.
