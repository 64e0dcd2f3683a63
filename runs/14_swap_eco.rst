Swap stage on run 13's database
===============================

Run 14 is the first run of the swap stage (``make swap``, commit b9bc5f2). Its folder was a copy of run 13's, whose
stamps up to the repair stage match commit b9bc5f2's stage inputs, so ``make final FLOW_DIR=build/flow14
FLOW_THREADS=12`` ran only the swap and final stages on run 13's repaired database. It is therefore no build from
an empty folder. The final stage wrote its GDS. The sign-off run and the own checks on its final database were
started and then lost with the machine before they ended, so run 14 has no sign-off verdict.

Cause
-----

Run 13 missed setup at SS by 1.9 ps on one endpoint after its repair stage's ECO round, which repairs with 10 ps of
margin and then routes every net again. In the flow's own extraction that round left +0.2 ps, and sign-off read
12 more endpoints within 7 ps of zero. Any further repair that adds or moves cells needs another routing of the
design, with the same loss of margin.

Fix
---

The swap stage moves cells of the paths under 15 ps of setup slack at the slow corner to a faster threshold
voltage. The three threshold voltages of an ASAP7 cell share one layout, so every wire stays as routed and no
routing follows. ``repair_timing -sequence vt_swap`` makes the swaps. Its estimate of a swapped cell's nets is
optimistic, so each round is judged on the extraction read again, for up to three rounds. The stage then checks that
every change is a swap in place (same layout, origin and orientation, no cell added or removed) and reverts any swap
on a hold path under the smaller of the hold margin and the corner's worst hold slack before the swap.

The stage's log (``5_6_swap.log``) was lost with the machine. Its figures, on the flow's own extraction of run
13's repaired database, as they were read from the log during the run:

======== ============== =================== ==========================
Round    Cells swapped  Setup, SS           Endpoints under 15 ps, SS
======== ============== =================== ==========================
before                  +0.2 ps             52
1        47             +9.9 ps             6
2        3              +11.2 ps            2
3        1              +13.3 ps            1
======== ============== =================== ==========================

The first round's own estimate was +15.0 ps, against +9.9 ps on the extraction, which is why the rounds repeat on
the extraction. Among the 51 swaps are 8 scan flops (SDFH, LVT to SLVT), 3 OA33x2 (RVT to SLVT) and 4 BUFx3 (LVT to
SLVT). None was reverted for hold.

=========================== =================== ===================
Flow's extraction, run 14   Before the swaps    After the swaps
=========================== =================== ===================
Setup, SS                   +0.2 ps             +13.3 ps
Endpoints under 15 ps, SS   52                  1
Hold, SS                    +25.1 ps            +25.1 ps
Hold, FF                    +7.5 ps             +7.5 ps
=========================== =================== ===================

The stage took about 7 minutes at 12 threads. Its first attempt at 8 threads was stopped and restarted once, after
the list of barred cells was corrected to the sized stages' list.

Not checked
-----------

- No sign-off verdict exists for run 14. The figures above are the flow's own extraction.
- In run 14 the swap-in-place check and the hold guard found nothing, so neither had been seen to fail. The probes
  of ``make swap-probe`` were written after it and first ran in run 15.
- The ECO round still routes every net again. Routing only the nets that it changed was planned after run 13 and
  was not done.
