Runs
====

Each row is a run that decided something. Timing is at the slow corner in ``func`` mode, with wires estimated from
placement and ideal clocks, from our own STA on the run's ``3_place.odb``. Overflow is global placement's final
density overflow, except in the global route rows, where it is global routing's. DRC is the detailed router's
count of violations at its end.

==== ========== ============ ============== ============== ============== ========== ========= ========= ========== ==========
Run  RTL        Stage        clk_smp WNS    clk_core WNS   TNS (ns)       Hold WNS   Overflow  DRC       Std cells  Core util
==== ========== ============ ============== ============== ============== ========== ========= ========= ========== ==========
01   4f9022e    synthesis                                                                                140,816
                (44 lanes)
02a  4f9022e    placement    -210.7 ps      +5.9 ps        -63.9          -9.0 ps    0.197               154,212    60.3%
                (44 lanes)
02b  3bd3e38    placement    -136.2 ps      -93.7 ps       -79.0          -8.9 ps    0.195               147,023    58% to 59%
                (22 lanes)
03   c818f8e    placement    -57.1 ps       +13.4 ps       -1.78          +12.2 ps   0.194               144,479    55.9% start
04   1ec5d8d    placement    -232.1 ps      -38.2 ps                                  0.192                          55.9% start
05   3e20653    placement    -4.3 ps        +34.2 ps       -0.03 (flow)   -9.5 ps    0.194               139,050    55.7% start
                                                                          (flow)
05   3e20653    global       -44.7 ps       (repair                                   0 (GRT)
                route        (flow, repair  stopped)
                             stopped)
06   28a369e    placement    -4.3 ps (flow)                -0.03 (flow)   -8.9 ps    0.195                          56.0% start
                                                                          (flow)
06   28a369e    clock tree   -42.3 ps       (flow, both    -0.10 (flow)   +10.0 ps
                             clocks)                                      (flow)
06   28a369e    global       -35.2 ps       (flow, both    -3.15 (flow)   +10.0 ps   0 (GRT)
                route        clocks)                                      (flow)
07   28a369e    clock tree   -17.3 ps       (flow, both    -0.18 (flow)
                             clocks)
07   28a369e    global       -25.7 ps       (flow, both    -2.51 (flow)   +10.0 ps   0 (GRT)
                route        clocks)                                      (flow)
08   28a369e    global       -25.7 ps       (flow, both    -2.51 (flow)   +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
08   28a369e    final        -53.0 ps       +14.2 ps       -2.49 (func,   -4.8 ps              0 (DRT)   150,543    60.3%
                (signoff)    (func, SS)     (func, SS)     SS)            (shift FF)
09   28a369e    placement    -3.7 ps (flow)                -0.005 (flow)  -1.3 ps    0.193                          56.0% start
                                                                          (flow)
09   28a369e    clock tree   +0.3 ps        (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
09   28a369e    global       -6.4 ps        (flow, both    -0.02 (flow)   +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
09   28a369e    final        -3.7 ps (func, -67.1 ps       -1.14 (func,   +0.7 ps              0 (DRT)   148,638    59.9%
                (signoff)    SS, our STA)   (func, SS)     SS)            (func, FF)
09r  28a369e    repair       -16.3 ps       (both          -0.10 (flow,   +7.1 ps              315 (DRT)
                trial        (flow, SS,     clocks)        SS)            (flow, FF)
                             extracted)
10   c530ef7    placement    -3.0 ps (flow)                -0.004 (flow)  -1.5 ps    0.194                          56.0% start
                                                                          (flow)
10   c530ef7    clock tree   +10.0 ps       (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
10   c530ef7    global       -0.3 ps        (flow, both    -0.0003        +10.0 ps   0 (GRT)
                route        (flow)         clocks)        (flow)         (flow)
10   c530ef7    route        -44.1 ps       (flow, both    -0.20 (flow,   -7.2 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
10   c530ef7    repair       -6.8 ps        (flow, both    -0.02 (flow,   +7.3 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
10   c530ef7    final        -6.9 ps (func, -6.8 ps        -0.025 (func,  +7.3 ps              0 (DRT)   144,861    60.4%
                (signoff)    SS)            (func, SS)     SS)            (func, FF)
10e  c530ef7    ECO round    +2.2 ps        (flow, both    0.0 (flow,     +8.5 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
10e  c530ef7    final        +2.2 ps (func, (both          0.0 (func,     +8.5 ps              0 (DRT)   144,932    60.4%
                (signoff)    SS)            clocks)        SS)            (func, FF)
11   c530ef7    ECO round    +3.7 ps        (flow, both    0.0 (flow,     +8.6 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
11   c530ef7    final        +3.7 ps (func, (both          0.0 (func,     +8.6 ps              0 (DRT)   144,937    60.4%
                (signoff)    SS)            clocks)        SS)            (func, FF)
13   c530ef7    route        -44.0 ps       (flow, both    -0.20 (flow,   -7.2 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
13   c530ef7    repair       -5.6 ps        (flow, both    -0.02 (flow,   +2.5 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
13   c530ef7    ECO round    +0.2 ps        (flow, both    0.0 (flow,     +7.5 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
13   c530ef7    final        -1.9 ps (func, (both          -0.002 (func,  +7.5 ps              0 (DRT)   144,933    60.4%
                (signoff)    SS)            clocks)        SS)            (func, FF)
14   c530ef7    swap         +13.3 ps       (flow, both    0.0 (flow,     +7.5 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
15   c530ef7    ECO round    +0.2 ps        (flow, both    0.0 (flow,     +7.5 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
15   c530ef7    swap         +13.3 ps       (flow, both    0.0 (flow,     +7.5 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
15   c530ef7    final        +11.1 ps       (both          0.0 (func,     +7.5 ps              0 (DRT)   144,933    60.4%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
16   c530ef7    ECO round    +0.2 ps        (flow, both    0.0 (flow,     +7.5 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
16   c530ef7    swap         +13.3 ps       (flow, both    0.0 (flow,     +7.5 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
16   c530ef7    final        +11.1 ps       (both          0.0 (func,     +7.5 ps              0 (DRT)   144,933    60.4%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
17   c530ef7    final        +11.1 ps       (both          0.0 (func,     +7.5 ps              0 (DRT)   144,933    60.4%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
18   057fc9c    synthesis                                                                                127,555
18   057fc9c    placement    -4.45 ps                      -0.025 (flow)  +0.22 ps   0.193                          56.1% start
                             (flow)                                       (flow)
18   057fc9c    clock tree   +5.0 ps        (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
18   057fc9c    global       -6.0 ps        (flow, both    -0.14 (flow)   +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
18b  variant b  placement    -5.00 ps                      -0.063 (flow)  -0.33 ps   0.193                          56.2% start
                             (flow)                                       (flow)
18c  variant c  placement    -6.22 ps                      -0.054 (flow)  -0.70 ps   0.193                          55.9% start
                             (flow)                                       (flow)
18   00c0eb1    synthesis                                                                                126,466
18   00c0eb1    placement    -1.40 ps                      -0.003 (flow)  -0.05 ps   0.195                          56.2% start
                             (flow)                                       (flow)
18   00c0eb1    clock tree   +3.9 ps        (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
18   00c0eb1    global       +0.8 ps        (flow, both    0.0 (flow)     +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
19   00c0eb1    repair       -21.8 ps       (flow, both    -0.053 (flow,  +6.9 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
19   00c0eb1    ECO round    +8.5 ps        (flow, both    0.0 (flow,     +8.8 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
19   00c0eb1    swap         +11.6 ps       (flow, both    0.0 (flow,     +8.8 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
19   00c0eb1    final        +11.6 ps       (both          0.0 (func,     +8.8 ps              0 (DRT)   129,644    60.0%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
20   25c84b8    synthesis                                                                                129,758
                (trial)
20   25c84b8    placement    -16.03 ps      +34.3 ps
                (trial)      (flow)         (flow)
20   f5390c5    synthesis                                                                                131,343
                (trial)
20   f5390c5    placement    -3.84 ps       +47.4 ps       -0.012 (flow)  +0.13 ps   0.195                          57.7% start
                (trial)      (flow)         (flow)                        (flow)
20   f5390c5    clock tree   +10.1 ps       (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
20   f5390c5    global       +9.7 ps        (flow, both    0.0 (flow)     +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
21   b88f858    repair       +0.2 ps        (flow, both    0.0 (flow,     +6.8 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
21   b88f858    ECO round    +12.3 ps       (flow, both    0.0 (flow,     +7.3 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
21   b88f858    swap         +15.2 ps       (flow, both    0.0 (flow,     +7.3 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
21   b88f858    final        +15.2 ps       (both          0.0 (func,     +7.3 ps              0 (DRT)   135,809    62.0%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
22   f77f474    placement    -99.38 ps      +35.22 ps                                                                56.8% start
                (trial)      (flow)         (flow)
22   1a05abf    synthesis                                                                                141,419
22   1a05abf    placement    -17.98 ps      +37.88 ps      -0.051 (flow)  -3.76 ps   0.195                          56.7% start
                             (flow)         (flow)                        (flow)
22   1a05abf    clock tree   -14.1 ps       (flow, both    -0.014 (flow)  +10.0 ps
                             (flow)         clocks)                       (flow)
22   1a05abf    global       -20.4 ps       (flow, both    -0.259 (flow)  +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
23   b8dd57e    synthesis                                                                                141,088
23   b8dd57e    placement    -68.0 ps                      -27.3 (flow,                                             56.6% start
                (stopped)    (flow, repair)                repair)
24   bffa919    synthesis                                                                                141,647
24   bffa919    placement    -1.44 ps       +50.63 ps      -0.001 (flow)  -5.58 ps                                  56.9% start
                             (flow)         (flow)                        (flow)
24   bffa919    clock tree   +10.0 ps       (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
24   bffa919    global       +10.0 ps       (flow, both    0.0 (flow)     +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
24   bffa919    repair       -7.3 ps        (flow, both    -0.044 (flow,  +6.8 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
24   bffa919    ECO round    +3.3 ps        (flow, both    0.0 (flow,     +7.9 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
24   bffa919    swap         +14.1 ps       (flow, both    0.0 (flow,     +7.9 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
24   bffa919    final        +14.1 ps       (both          0.0 (func,     +7.9 ps              0 (DRT)   144,400    60.8%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
25   bb25ec6    synthesis                                                                                142,219
25   bb25ec6    placement    -1.48 ps       +56.54 ps                     -1.41 ps                                  57.0% start
                             (flow)         (flow)                        (flow)
25   bb25ec6    clock tree   +10.2 ps       (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
25   bb25ec6    global       +2.1 ps        (flow, both    0.0 (flow)     +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
25   bb25ec6    repair       -19.0 ps       (flow, both    -0.134 (flow,  -0.7 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
25   bb25ec6    ECO round    -11.3 ps       (flow, both    -0.067 (flow,  +5.4 ps              0 (DRT)
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
25   bb25ec6    swap         +1.6 ps        (flow, both    0.0 (flow,     +5.4 ps
                (extracted)  (flow, SS)     clocks)        SS)            (flow, FF)
25   bb25ec6    final        +1.6 ps        (both          0.0 (func,     +5.4 ps              0 (DRT)              61.3%
                (signoff)    (func, SS)     clocks)        SS)            (func, FF)
26   1948b98    synthesis                                                                                142,437
26   1948b98    placement    -4.34 ps       +43.36 ps                                                               56.0%
                             (flow)         (flow)                                                                  start
26   1948b98    clock tree   +9.9 ps        (flow, both    0.0 (flow)     +10.0 ps
                             (flow)         clocks)                       (flow)
26   1948b98    global       +0.1 ps        (flow, both    0.0 (flow)     +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
26   1948b98    detailed                                                                       0 (DRT)              60.3%
                route
26   1948b98    repair       -36.1 ps       (flow, both    -0.268 (flow,  +1.7 ps
                (extracted,  (flow, SS)     clocks)        SS)            (flow, FF)
                before)
27   53a59b7    synthesis                                                                                142,396
27   53a59b7    placement    -1.87 ps       +33.22 ps                                                               56.0%
                             (flow)         (flow)                                                                  start
27   53a59b7    clock tree   -4.65 ps       (flow, both    -0.008 (flow)  +10.0 ps
                             (flow)         clocks)                       (flow)
27   53a59b7    global       -17.2 ps       (flow, both    -0.147 (flow)  +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
27   53a59b7    detailed                                                                       2,820 at
                route                                                                          80% of
                (stopped)                                                                      iteration 3
28   53a59b7    clock tree   -4.65 ps       (flow, both    -0.008 (flow)  +10.0 ps
                (b20a09e's   (flow)         clocks)                       (flow)
                flow)
28   53a59b7    global       -17.3 ps       (flow, both    -0.149 (flow)  +10.0 ps   0 (GRT)
                route        (flow)         clocks)                       (flow)
28   53a59b7    detailed                                                                       0 (DRT)
                route
28   53a59b7    repair       -17.9 ps       (flow, both    -0.094 (flow,  +2.1 ps
                (extracted,  (flow, SS)     clocks)        SS)            (flow, FF)
                before)
28   53a59b7    repair       -25.8 ps       (flow, both    -0.190 (flow,  +7.4 ps              0 (DRT)
                (first       (flow, SS)     clocks)        SS)            (flow, FF)
                round,
                extracted)
==== ========== ============ ============== ============== ============== ========== ========= ========= ========== ==========

Records: ``01_first_synthesis.rst`` (cell count and ``TRACK_LANES``), ``02_first_placement.rst`` (run 02a),
``03_timing_round.rst`` (runs 02b and 03), ``04_select_fanout.rst`` (run 04), ``05_full_pass.rst`` (run 05),
``06_full_pass.rst`` (runs 06 and 07), ``08_routed_pass.rst`` (run 08), ``09_closure_pass.rst`` (run 09 and its
clock and repair trials), ``10_closure_pass.rst`` (run 10, its ECO round 10e and the repair trials on run 09's
database), ``11_closure_pass.rst`` (run 11, the repair stage of commit b07a753 on run 10's routed database), ``13_clean_build.rst`` (run 13, a build from an empty folder at commit 67bc488; run 12, the same build at
commit b4cbe34, was lost with its machine before sign-off). ``14_swap_eco.rst`` (run 14, the swap stage of commit b9bc5f2 on
run 13's repaired database; its sign-off run was lost with its machine). ``15_clean_build.rst`` (run 15, a build from an empty
folder at commit 00762db with the swap stage, and release 1.2). ``16_clean_build.rst`` (run 16, the same build at
commit d433100 with the swap stage's hold guard fixed, and a probe of routing only the changed nets). ``17_release.rst``
(run 17, one ``make signoff`` from an empty folder at commit 7e23756 with the thread counts pinned, SIGNOFF PASS,
and release 1.3). ``18_area_pass.rst`` (run 18, the area pass of commits 057fc9c and 00c0eb1 on the outline of
247.050 x 164.700 um through global routing, and variants b and c, which are not committed). ``19_release_2_0.rst``
(run 19, one ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at commit 8f87af9, SIGNOFF PASS, release
2.0, and two probes of detailed routing's memory). ``20_repairs.rst`` (run 20, the function sign-off of the
repairs after release 2.0, two trial placements of their RTL at 6 threads, and the stages to global routing at the
pinned counts). ``21_repairs_layout.rst`` (run 21, one ``make signoff SIGNOFF_ARGS=--record`` from an empty
folder at commit b88f858, the layout of the repairs, whose sign-off run fails the ``rtl`` check).
``22_repairs_layout.rst`` (run 22, the function sign-off of all the repairs, the ``rtl`` check on synthesized
netlists, and the stages to global routing on the outline of 255.150 x 170.100 um at the pinned counts, stopped
before detailed routing at -20.4 ps; run 23, the same build with the word target's add moved, stopped in placement
at -68.0 ps). ``24_repairs_signoff.rst`` (run 24, the state sets' masters kept and the capture request's add
moved, then one ``make signoff SIGNOFF_ARGS=--record`` at commit bffa919's inputs on the outline of 255.150 x
170.100 um: every stage to GDS, SIGNOFF FAIL on ``clocks`` and ``rtl``). ``25_mark_word_signoff.rst`` (run 25, the capture for
starts at a frame's mark and the kept compare trees, then one ``make signoff SIGNOFF_ARGS=--record`` at commit
c65da5c's inputs: every stage to GDS, SIGNOFF FAIL on the port skew of ``clocks``, ``rtl`` open). ``26_look_ahead_layout.rst`` (run 26, the look-ahead registers of
commit 1948b98 and the tree stage and margin of commit 92db332, through detailed routing; its repair stage was stopped
in its first round, so it has no final row). ``27_reset_sync_layout.rst`` (run 27, commit 53a59b7's look-ahead register without the
synchronizer's first stage, from an empty build folder, stopped in detailed routing; the figures that need no
routed database renewed in ``runs/signoff.csv``). ``28_level_split_layout.rst`` (run 28, commit b20a09e's split of
``clk_core``'s wide level nets, from run 27's placement in the same working folder; clean after detailed routing and after the repair stage's first round). Rows of runs 06 to 09 after placement come from the flow's own repair reports, except
the final rows of runs 08, 09, 10, 10e, 11, 13, 15, 16, 17, 19, 21, 24 and 25, which are the whole sign-off run on the final database, with extracted wires and 5% on-chip variation. Run 06's detailed routing was stopped in its second
iteration, and run 07's when the machine was needed, so run 08 is the first routed database.

Hold in run 03 is our STA's ``func`` figure with ideal clocks; the flow's own report in its own mode gave
``worst slack min -8.97``. Std cells counts placed instances other than macros, taps included, except for run 05,
where it is the synthesized count, and the final rows of runs 08 and 09, which leave out fill and decap cells. Run
09's ``clk_smp`` figure in its final row is our STA on the flow's SPEF with the sign-off constraints, since sign-off
reports the worst path of all clocks. Row 09r is the repair stage's trial on a copy of run 09's routed
database, from the stage's own extraction, with no sign-off run on it. Run 05's second
row is the timing repair after global routing in the flow's mode, with global-route parasitics, when the run was
stopped; its overflow is global routing's.
