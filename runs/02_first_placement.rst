First placement of the full design
==================================

The first ``make place`` on the full RTL (``TRACK_LANES`` = 44, RTL of commit d1ec4db) ran synthesis, the floorplan,
the power grid, scan swap and stitching, global and detailed placement, and the placement gate in all four modes, on
eight threads in 40 minutes. Timing below is at the slow corner with wires estimated from placement and ideal clocks.

Floorplan and placement::

    size_core: ... utilization 55.7%
    [INFO IFP-0104] Effective utilization: 0.557
    [INFO GPL-1014] Final placement area: 20907.65 (+7.63%)
    placed utilization 60.3% (154212 cells)
    check_floorplan: PASS
    scan: chain lengths 866-867 (chains 0-11), 847-848 (chains 12-15)

The die is 256.77 x 171.18 um (core 252.45 x 166.86 um), 3:2 west to east. Global placement stopped on a divergence
at an overflow of 0.197 (``GPL-0999 Revert to iter: 1720 overflow: 0.197``) and kept the snapshot with the least wire
length. That is a warning sign for routing, and the next round must look at the density target and the channels.

Timing at placement, ``func`` mode (own STA on ``3_place.odb``)::

    clk_core  u_core.u_outstanding_queue.count[6]  5.9 (MET)
    clk_smp   u_sample_path.fit_unit.fit_slope[1]  -210.7 (VIOLATED)

======================= ========= =========
Module                  Failing   Worst ps
======================= ========= =========
lane array              1,174     -156.7
fit unit                112       -210.7
state sets              85        -103.2
tracking trees          74        -56.8
sequencer               35        -43.5
preamble sums           1         -3.0
======================= ========= =========

In the lane array most of the failures end in the S1 ramp register (431) and the S2 difference (419). The worst lane
path starts at ``d2_valid``, spends 220 ps in fanout buffers and then runs through the set select and the 23-bit ramp
add. In the fit unit the carry chain of the slope product and its saturation is too long for one cycle. The flow's
own report for the same run gave ``worst slack max -210.69``, ``tns max -63910.36`` and ``worst slack min -8.98``.

The bar for this stage is -44 ps on ``clk_smp`` and -64 ps on ``clk_core``. ``clk_core`` meets it, ``clk_smp`` misses
it by 167 ps. The fixes go into the RTL of the sample path: no valid bit in the S1 select, the ramp add split across
stages, and a faster carry structure in the fit unit.

``signoff run --early`` on this database passed lock, placement, constrained, exceptions and sdc.
