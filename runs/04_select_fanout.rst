Lane select fanout and the clock mux
====================================

Run 03 left ``clk_smp`` at -57.1 ps at placement behind a register called ``s2_info[1]``, which drove the set select
of every lane through about 300 ps of buffers. The register was not the word pipeline's set bit. Synthesis had merged
that bit with ``current_set``, which has the same input, and in the same way had merged the four group copies of
the broadcast state and of the group gain into one register each. The comment in the RTL that claimed the copies
stayed apart was wrong, and ``1_2_yosys.v`` of run 03 shows only ``broadcast[3]``.

Commit 1ec5d8d gave each lane its own ``current_set`` and ``next_set`` flops and put the keep attribute on the
processes of the copies, which Yosys respects when it merges registers. Run 04 placed that RTL::

    size_core: cells 17005.1 um2, macros 6086.1 um2, die 254.340 x 169.560 um, core 250.020 x 165.240 um, utilization 55.9%
    check: mode flow clean / func clean
    check: FAIL in mode shift, Warning: There are 3399 register/latch pins with multiple clocks.

Our STA on its ``3_place.odb`` in ``func`` mode gave -232.1 ps on ``clk_smp`` and -38.2 ps on ``clk_core``. The worst
path had moved one register back, to ``u_sequencer.s1_start``, which fans out to the set select of all 44 lanes::

    u_sequencer.s1_start$_SDFF_PN0_/QN      68.7
    place31422/Y (BUFx6f)                  105.0
    place31419/Y (BUFx5)                   193.9
    place31415/Y (BUFx3)                   245.7
    _158737_/Y (OAI21x1)                   348.8   lane select
    ...                                   1062.8   lane_slice[35].s2_ramp_carry[0]/D, slack -232.1

The ramp add behind the select also came out of synthesis as a ripple chain of 650 ps, against 390 ps in run 03. The
two runs differ only in the select's registers, so we read this as ABC seeing slack on the add once the select
arrived from a local flop, and not knowing about the placement's fanout buffers ahead of it.

The shift-mode failure had a different cause. Placement repair had swapped the two inputs of the core clock mux
(``A1`` and ``A2`` of the AO22), so the constraint that cuts the gated clock's arc in shift named the select input
instead, and the core registers saw both ``scan_clk`` and ``clk_core``. The gate of ``make place`` caught it.

Run 04 also showed a flow-mode slack of -1966 ps, from ``scan_mode`` through the core mux to a register file's clock
pin. The bound on ``scan_mode`` had lost its endpoint list in commit 716ed3b, and before the tree the mux drives
2,065 loads.

Fixes, in commits 3e20653 and those after it:

- the start mask is empty without a start, so each lane's select reads its own mask bit and its own set flops, and
  ``s1_start`` no longer fans out to the array;
- the controllers' gate, mux and select inverter are dont_touch from the power grid on, so repair neither swaps nor
  resizes them (the clock stage sizes them itself);
- the ``scan_mode`` bound ends at the controllers' register inputs, the only data pins that it reaches;
- the reset link sets its flush request first during reset, a change of form only, so that a request that powers
  up unknown resolves in reset (the four-state simulation saw ``gnt_ready`` unknown before).

================ =========== =========== ===========
Figure           Run 03      Run 04      Bar
================ =========== =========== ===========
clk_smp WNS      -57.1 ps    -232.1 ps   -44 ps
clk_core WNS     +13.4 ps    -38.2 ps    -64 ps
Placement gate   clean       shift fails clean
================ =========== =========== ===========

Run 04 was stopped after placement. Its database is not the base of any later run.
