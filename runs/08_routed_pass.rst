First routed pass
=================

Run 08 is the first run to reach GDS and a whole sign-off verdict. It is a clean build of commit a0a3751 (RTL of
commit 28a369e) by ``make final`` on an empty build folder, 8 threads up to the tree and 12 in the route stage, and
then ``signoff run --record`` and ``make -k checks`` on its final database. Synthesis, floorplan, placement and the
tree reproduced run 07 exactly (the same stage hashes and the same repair logs), so the two runs differ only in the
route stage's iteration cap and violation report.

Placement, tree and global routing
----------------------------------

As in run 07: the placement gate clean in all four modes, the tree's repair down to -17.3 ps with 3,509 hold
buffers, and global routing with no overflow after 18 congestion iterations (19 minutes), 30.8% of the resources
and M2 at 58%. The repair after global routing again left -25.7 ps on 406 endpoints (TNS -2.51 ns), worst on the
state sets' broadcast base copies. The route stage took 58 minutes up to detailed routing.

Detailed routing
----------------

With 12 threads, detailed routing was clean after its seventh iteration, in 66 minutes, at a peak of 44.6 GB::

    iteration     0        1       2       3     4     5     6
    violations    39,954   4,151   2,610   35    5     5     0
    minutes       21.1     24.6    12.9    5.2   0.5   0.1   1.7

After the first iteration, two thirds of the 4,151 violations were on M2 (end-of-line keep-out and spacing), spread
over the whole core, with the densest tile (25.5 x 17.0 um) at x 102 to 128 um, y 85 to 102 um, just south-west
of the recall FIFO pair. Run 06's attempt at 8 threads had been stopped in its second iteration, before this
convergence showed. The iteration cap of 12 (``FLOW_DRT_ITERATIONS``) was not reached. The antenna check found no
violation, the finish stage took 8 minutes and the GDS merge 5.

Sign-off
--------

The whole run (``signoff run --record -j 10``) took 49 minutes, most of it in the timing audit of the ports (about
15 minutes a mode) and the routing check's strips. Its verdict::

    SIGNOFF FAIL kuduro_bmr (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Layout and logic pass: lvs (7 of 7), drc (3 of 3, the deck on 94 of 468 windows, 48,912 markers in the 17 rules
that stock blocks break), routing, ir (2.47% on VDD and 2.06% on VSS, with the macros' assumed power), grid,
placement, parasitics, equiv, rtl, structure, crossings, sdc, constrained, exceptions, gatesim (24 of 24), bench
(17 of 17), coverage, mutants and power (122.7 mW). It wrote the first ``runs/signoff.csv``. The misses, each now a
row of ``signoff/pending``::

    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 154 pins over; worst _254171_/B 0.4235 ns (at most 0.32)
          fail slew/func/TT: 27 pins over ...   fail slew/func/FF: 28 pins over ...   (the same in shift and capture)
          fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[13], scan_in[14], ...
    FAIL  slack        55 of 63 items passed
          fail setup/func/SS: -0.052963 ns, ...lane_slice[39].s2_centered[10] to ...lane_slice[39].s3_triple[12];
               182 of 30326 endpoints miss, by 2.491 ns in all       (the same in capture)
          fail output_setup/shift/SS: -1.4153 ns, rst_smp_n to smp_out_valid; 4 of 364 endpoints miss
          fail hold/shift/FF: -0.004791 ns, scan_in[13] to u_reset_link_smp.u_sync_request.sync_meta/SI
    FAIL  clocks       18 of 21 items passed
          fail slew/func/TT: 75.017 ps (at most 60), u_sequencer.grant_config[2]/CLK; 51 of 14808 pins over
               (the same in shift and capture)

``clk_core`` meets setup at SS by 14.2 ps, and hold in ``func`` at FF holds by 1.3 ps. The pending list was written
after this run had started, so a second whole run judged the same database with it. It took 47 minutes, matched
every miss to its row, and its record check held the figures to those of the first::

    OPEN  electrical   9 of 19 items passed
    OPEN  slack        55 of 63 items passed
    OPEN  clocks       18 of 21 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN kuduro_bmr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

The causes, as far as the reports show them:

- Setup at SS is 27 ps worse than the flow's own figure after global routing (-53.0 against -25.7 ps). The flow
  repairs on global-route parasitics and has no repair after detailed routing yet.
- Slew: the flow repairs slew on global-route parasitics too, and 154 pins exceed 0.32 ns on the extracted wires.
- The shift output paths are combinational. ``rst_smp_n`` and ``rst_core_n`` clear ``smp_out_valid``,
  ``smp_out_start`` and ``rpt_valid`` through an AND gate (0.30 ns), and signoff bounds an asynchronous input by
  0.884 ns, from which the tester's 2 ns output strobe in shift leaves -1.116 ns. Either the reset gating moves
  behind a register or the shift budget of these ports changes.
- The scan ports are added by the scan stage after the flow has buffered its ports, so ``scan_in[13]`` drives the
  first stage of a reset request synchronizer directly, which is both the hold miss and one of the 15 unbuffered
  ports.
- Clock slew at TT: 51 leaf pins see 60 to 75 ps. The tree stage is given no clock slew target.

Own checks
----------

``make -k checks`` on the final database::

    PASS capture_pulses 884/1286
    PASS scan_shift 16
    PASS slvt_share 12.1%
    PASS utilization 56.0%
    PASS xprop 0
    PASS outline 255.150x170.100um
    FAIL clock_tree 407ps/68ps slow clk_smp: insertion delay 406.8 ps above 350 ps; slow clk_core: insertion delay
         393.2 ps above 350 ps

The clock tree check first stopped on a command that OpenROAD does not have (``reset_timing_derate``); it has never
run on a database before. With ``unset_timing_derate`` it measured:

======= ========= ========= ====== ========= ========= =========
Corner  Domain    Registers Macros Earliest  Latest    Skew
======= ========= ========= ====== ========= ========= =========
slow    clk_smp   11,401    2      345.5 ps  406.8 ps  61.3 ps
slow    clk_core  3,391     10     325.1 ps  393.2 ps  68.1 ps
fast    clk_smp   11,401    2      205.4 ps  249.4 ps  44.0 ps
fast    clk_core  3,391     10     189.3 ps  254.6 ps  65.3 ps
======= ========= ========= ====== ========= ========= =========

Insertion delay misses the 350 ps limit at the slow corner by 57 and 43 ps. Our STA on the final database, at SS
with the final SPEF and no derates, shows where the time goes on ``clk_smp``::

      2   25.2  204.0   97.1   97.1 ^ clk_smp (in)
      1    2.5   19.4   26.0  123.1 ^ clkbuf_0_clk_smp/Y (BUFx12f_ASAP7_75t_SL)
      ...                          157.5 ^ u_clock_ctrl_smp.u_icg.u_icg/GCLK
      ...                          182.9 ^ u_clock_ctrl_smp.u_clock_mux.u_mux/Y
      (five tree levels)           382.0 ^ clkbuf_leaf_54_smp_clock/Y
                      40.7    6.2  388.2 ^ .../CLK

The port's driving cell (BUFx2) drives 25 fF of wire from the west edge to the tree's root at the controller, and
takes 97 ps with a 204 ps slew. On ``clk_core`` the port takes 52 ps, the clock gate drives its mux over 8.9 fF
(51 ps slew), and latency balancing inserted two delay buffers after the mux.

Hand-off
--------

``make -j3 handoff`` wrote all 15 views from the final database (GDS, LEF, netlist, pin table, SPEF at both corners,
SDC per mode, Liberty per mode and corner), each in its own session, and ``make pin-order HANDOFF_RUN='run 08'``
wrote the integration notes' pin table again from it. The pins now stand on their tracks, moved there by the route
stage, so their positions differ from run 06's table by up to 24 nm.

Floorplan trial for the next round
----------------------------------

A trial widened the centre corridor to hold the recall FIFO pair with a bank channel on each side (19.2 to 42.7
um) and placed every pin on a track of its layer. It was judged at placement and at a global routing of the placed
database with the route stage's layer settings, against the same probe on run 08's ``3_place.odb``:

=================================== ================= =================
Figure                              Run 08 placement  Trial
=================================== ================= =================
Overflow after the first routing    6,668 edges       3,984 edges
Congestion iterations to no overflow 18               9
Wirelength                          1,159,618 um      1,072,062 um
Global placement overflow           0.195             0.194
Setup after placement repair        -2.2 ps           -7.6 ps
Pins off their track                721               0
=================================== ================= =================

The overflow left lies where the pair reaches into the lane region. The change is kept on the branch
``floorplan-corridor`` and has not been taken through the tree or detailed routing.

Clock trial for the next round
------------------------------

A second trial reran the tree stage on run 08's placement with a BUFx12f placed by each functional clock pin,
added after the tree, and each controller's mux held beside its clock gate. Both tree databases were measured with
``checks/clock_tree.py`` on wires from a global routing, which read well above the final SPEF's figures, so only the
difference counts:

========= ========= ==================== ====================
Corner    Domain    Run 08, latest/skew  Trial, latest/skew
========= ========= ==================== ====================
slow      clk_smp   472.6 / 69.3 ps      417.7 / 66.6 ps
slow      clk_core  595.6 / 167.3 ps     540.9 / 172.5 ps
fast      clk_smp   298.7 / 56.5 ps      291.4 / 54.2 ps
fast      clk_core  406.1 / 150.7 ps     417.3 / 175.5 ps
========= ========= ==================== ====================

The tree stage's setup result was unchanged (-17.3 ps, 32 endpoints), with 49 more hold buffers. The port buffer
saves the BUFx2's 97 ps, but the 137 um wire from the pin to the tree's root then costs 74 ps at the root's input,
so the net gain is 55 ps at SS and about none at FF. Holding the mux at its gate only moved the long wire behind
the mux. On ``clk_core`` the latency balancing puts three delay buffers ahead of the register tree, and one leaf
buffer drives 58 fF over 50 sinks with a 318 ps slew at its registers. The change was not kept: the long wire needs
a repeater or a controller nearer its pin, and ``clk_core`` needs its leaf clustering and the balancing between
its gated and free branches looked at.

What the next round must fix
----------------------------

- Clock: insertion delay at SS, by a buffered wire from each clock pin to its controller (the trial above gained
  55 ps with a pin buffer alone), and on ``clk_core`` by the leaf clustering and the latency balancing's delay
  buffers.
- Time: a timing and slew repair on the routed database, as a stage of the flow, for the -53 ps at SS and the 154
  slew pins.
- Scan: buffers on the scan ports in the scan stage, which also mends the hold miss at ``scan_in[13]``.
- Clock slew: a slew target for the tree's leaves that holds 60 ps at TT.
- Shift: the reset gating of the valid outputs against the shift output budget.
- Floorplan: the corridor trial above.
