Timing round on the sample path
===============================

Run 02b left ``clk_smp`` at -136 ps and ``clk_core`` at -94 ps at placement. Its failing endpoints, by module:

======================= ========= =========
Module                  Failing   Worst ps
======================= ========= =========
lane array              1,321     -136.2
clk_core logic          343       -93.7
state sets              107       -99.5
fit unit                75        -108.2
sequencer               33        -52.0
tracking trees          28        -87.8
======================= ========= =========

The lane and fit paths were known from run 02a, so the RTL changes of commit c818f8e went in before run 02b had
finished:

- lane array: the offset is taken in S1, the 23-bit ramp add is split into its upper part in S1 and the carries of
  its lower 11 bits, finished in S2; the multiply uses radix-4 partial products; saturation moved to S5; and the
  lane select takes the start flag without the valid bit, which took 220 ps of fanout buffering off the S1 paths;
- fit unit: the slope saturates by checks on the top bits, the advance steps of the base correction are kept in
  carry-save form, and the operands are formed side by side;
- state sets: every base sum uses a split carry-select add with its own saturation check.

Every bench run passed unchanged after each change, and old-against-new comparison benches of each module showed no
difference. Module synthesis alone could not show the gain, because ABC's delay target made no difference to its
netlist and runs differed by about 100 ps from one another, so run 03 is the measurement.

Run 03 placed commit c818f8e (139,335 cells after synthesis, 55.9% starting utilization, die 255.15 x 170.10 um)::

    size_core: cells 17157.4 um2, macros 6086.1 um2, die 255.150 x 170.100 um, core 250.830 x 165.780 um, utilization 55.9%
    [INFO GPL-1014] Final placement area: 20155.36 (+4.34%)
    worst slack max -57.07
    tns max -1782.93
    worst slack min -8.97
    scan: chain lengths 0 908 ... 11 909 12 847 13 847 14 847 15 848
    check: mode flow clean / func clean / shift clean / capture clean

Our STA on its ``3_place.odb`` in ``func`` mode::

    u_sample_path.lane_array.lane_slice[40].s2_ramp[7]  -57.1 (VIOLATED)   116 endpoints, all but one in the lane array
    u_core.u_grant_intake.skid_data[0][20]               13.4 (MET)        worst clk_core endpoint

================ =========== =========== ===========
Figure           Run 02b     Run 03      Bar
================ =========== =========== ===========
clk_smp WNS      -136.2 ps   -57.1 ps    -44 ps
clk_core WNS     -93.7 ps    +13.4 ps    -64 ps
TNS              -79.0 ns    -1.78 ns
Failing          1,909       116
================ =========== =========== ===========

``clk_core`` moved from -94 ps to +13 ps with no change to its RTL. Its worst path, from the grant skid through
the outstanding-queue search back into the skid registers, depends on where the placer puts the 72-entry queue, so
it needs an RTL margin too: a registered search result would make it independent of placement.

The remaining ``clk_smp`` miss is one path shape. A group register of the lane array (``s2_info``, the set select
and flags of a lane group) drives about 300 ps of fanout buffers before the S1 ramp logic of its lanes. The next
change replicates that register per lane or per pair of lanes, as was done for the gain. Global placement again
stopped on a divergence at an overflow of 0.194.

Not run in this round: the clock tree, routing, and a second placement after the change above.
