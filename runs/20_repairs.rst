Repairs after release 2.0: bench, models and a trial placement
================================================================

Run 20 is the function sign-off of the repairs made after release 2.0 (design review cases D1 to D6), and a trial
placement of their RTL. It is not a layout: the routed database and the sign-off of this RTL are still to be made.
Every bench figure below is from ``signoff run signoff/kuduro_bmr.toml --only lock,design,bench`` (and
``coverage``, ``mutants``) on the merged RTL, and the "before" lines are the same bench and cases run on the RTL of
release 2.0 (commit 0fbbfe1's ``rtl/``), or on the RTL just before the repair where named.

Faults and repairs
------------------

#. The tracking loop. The slope step from E1 answered an offset error with the sum of the tracked lane indices
   (473), which left a damping of 0.15 and a phase margin below zero at the ten-cycle latency. The slope now
   integrates E0, each set keeps the remainders of its gain, offset and slope steps, and the presets are
   resized to a phase margin of at least 45 degrees for N*g from 16 to 64 (eb5ba48). A second fault showed in the
   bench's long bursts after a fit: the least-squares slope from the preamble spreads by about 260 units of S, and
   above about 300 to 430 units the loop is left on wrong decisions. The fit now weighs its slope against a prior
   at zero slope and takes the stored slope out with it (8f9cb2a).
#. A copy loaded after its source set was captured kept mirroring that set, so the next burst loaded into it wrote
   its updates into the copy's write-back. The mirror is set only while the source is busy (5e948be).
#. A start in its mark word 16 words after the burst two before it found its set still busy. The mark-word base
   is now taken from the recall's fields of the cycle before the mark, so the set needs to be captured only two
   cycles before the start word is at S0 (ab2ca5c).
#. Grants in the intake's skid entries, or held for an outstanding ONU, waited through the ``rst_smp_n`` flush and
   were then recalled. A grant at the intake's head is now dropped while ``smp_reset_active`` is high (75f3a9d).
#. Late grants took ring slots without taking time, so a timely grant behind them waited for a slot's completion,
   and a grant held five recalls back behind late grants reached the sequencer after its start. The ring has eight
   slots (d7ca84f) and the core forwards up to seven recalls back (c110147).
#. After a burst cut 6 to 15 words short, both swing divisions aborted the division of the next fit's r2, which
   then read a stale value. r2 has a reciprocal unit of its own (4c00251).

Bench before and after
----------------------

The same bench and cases on release 2.0's RTL fail in eight of twelve runs (9 of 17 items pass), for example::

    run test=reset_smp: output word 60: start 1 lane 8 onu 71, expected no start and onu 0
    run test=frame_late: output word 3104: start 0 lane 1 onu 821, expected the start of ONU 822 in lane 1
    run test=latency: report for ONU 720 (burst): 2d00000000000000 402ff7ed8e610015,
                      expected 2d00000000000000 4000000000000015

and the tests of each fault, each first run on the RTL before its repair, read:

======= ================================================================ ================================================
Fault   Before                                                           After
======= ================================================================ ================================================
1       ONU 896: mean error 11.96 LSB over samples 7,000 to 7,999,       0.09 to 0.11 LSB in every 1,000 samples from
        limit 1.00 LSB (release 2.0's loop)                              sample 2,000
1, fit  ONU 901, preset 3 after a fit: 6.4 to 9.0 LSB for the whole      0.18 to 0.22 LSB (ONU 902: 0.25 to 0.29,
        burst; ONU 902 7.2 to 10.0; ONU 904 4.0 LSB at sample 2,000      ONU 904: 0.08 to 0.14)
        (eb5ba48's fit)
2       ONU 720's second report carries the next ONU's updates           every report equal to the ONU's own state
3       0 of 8 starts in the mark word served                            8 of 8
4       ONU 71 starts after the flush, and its completion reports        no unplanned start, no report
5       ONU 916 behind two late grants dropped (release 2.0's ring);     16 of 16 behind or among late grants served,
        ONU 972 five recalls back dropped (d7ca84f's core)               2 of 2 five back, 2 of 2 held eight back
6       ONU 776 after its fit: O -62, S -532, expected O -32 +- 4 and    within the bounds at every cut from 4 to 20
        \|S\| <= 60                                                      words
======= ================================================================ ================================================

On commit 4224ad7, with every repair and every new test, the bench passes 17 of 17 items, with ``bench_samples_per_cycle=44``,
``bench_loop_latency_cycles=10`` and ``bench_grant_ready_ns=9.274``. The latency probe now steps every lane by 27
LSB, because at the new presets one update from the old 14 LSB step moved the ramp by 0.3 LSB, changed no output
bit, and the probe read 11. Coverage read 98.4% of lines and 95.5% of branches. Mutants first caught 28 of 30 and 19 of 20 in control on the
merged RTL, with two new survivors besides the preamble pattern's reset value. On 4224ad7 they read 29 of 30 and 19
of 20, with coverage unchanged:

- bit 4 of the forwarding window's ONU copies stuck at 0 (``rtl/kbmr_outstanding_queue.sv``, line 72). The
  forwarding case now has ONUs whose IDs differ only in bit 4, two to seven recalls apart, and the run fails on the
  mutant (``output word 2869: start 1 lane 16 onu 288 data 3f4ccfcf...``).
- the sample side's reset request no longer waiting for the old acknowledgement to fall
  (``rtl/kbmr_reset_link.sv``, line 33). A new part of run ``reset_smp`` asserts a second ``rst_smp_n`` one to six
  cycles after the release of the first, in 36 trials, and checks that every grant without a report is lost, that
  ``gnt_ready`` rises once and that the next beat is taken. It fails on a request side whose pending flag is never
  set, but passes with this mutant, which still survives. By our timing argument, not proved, the mutant only
  brings the second request to the core earlier, within the nine ``clk_core`` cycles that the interface note
  allows.

Models
------

The reference model follows every repair. It also captured a burst that the next start cuts at lane 0 one cycle
earlier than the RTL, which counts the cutting start word as the last word, as the specification says. It now
counts that word too, and ``test_cut_burst_is_captured_from_the_start_word`` failed on the earlier model at lane 0
(capture at cycle 75 against 76). No case moved.

The model's tests hold the loop to the figures of the specification (sections Loop stability, and Loop residual
and settling): a matched ONU within 0.15 LSB at every preset for 22 and 44 lanes over 48,000-sample bursts, and no
burst on wrong decisions in 900 random bursts after a fit for each lane count. Each of these tests failed on the loop or fit before its repair. ``make model`` on the merged RTL's models:

=============== ============ ============== ====== ============
Model           States       Rules fired    Time   Result
=============== ============ ============== ====== ============
recall_messages 1,745,750    16,668,072     50 s   no error
recall_pipeline 395,782      16,240,436     110 s  no error
=============== ============ ============== ====== ============

Trial placement
---------------

``make place FLOW_THREADS=6`` on clean clones, outside the pinned thread counts, so the figures are a guide:

=========== ================ ============ ================ ==================== ================
RTL         Synthesized      Std area     Flow setup       Worst path           clk_core setup
=========== ================ ============ ================ ==================== ================
25c84b8     129,758 cells    16,034.8 um2 -16.03 ps        FIFO read to         +34.3 ps
                                                           ``target_plain[18]``
f5390c5     131,343 cells    16,257.5 um2 -3.84 ps         fit's base step to   +47.4 ps
                                                           the broadcast base
=========== ================ ============ ================ ==================== ================

Standard cell area is the synthesized area without the ten macros. At 25c84b8 (every repair but the wider
forwarding window and the fit's prior) the worst path is release 2.0's worst path: the recall FIFO's read data
(240 ps from its clock) into the 20-bit sum ``word_count + head_quotient`` of the sequencer's target word, as an
18-stage carry chain. At f5390c5, with every repair, it is the fit unit's registered base step into the set's
broadcast copy of the base (-3.8 ps on three endpoints, -1.3 ps and better on two lane registers), with hold at
+0.13 ps. Both trials pass the placement gate's limit of -44 ps, and release 2.0's RTL read -1.40 ps at the pinned
counts (run 18). The synthesized cells grow by 3.9% and their area by 3.0% over release 2.0 (126,466 cells,
15,782.3 um2), from the ring's four more slots, the forwarding window's copies and the fit's second reciprocal
unit. ``make check-floorplan`` on the f5390c5 placement passes: starting utilization 57.7%, placed 60.9% (136,519
cells), chains of 890 and 891 flops on ``clk_smp`` and 860 and 861 on ``clk_core``.

Stages at the pinned thread counts
----------------------------------

``make route`` on commit 8c750dd, whose flow inputs and RTL are those of f5390c5, at the pinned counts (8 through
the tree, 12 from global routing), from an empty build folder:

=================================== ===================================================================
Stage                               Run 20 (release 2.0, run 19, in brackets)
=================================== ===================================================================
synthesis                           131,343 cells, 16,257.5 um2 of standard cells (126,466, 15,782.3)
placement gates                     clean in all four modes; flow mode setup -3.84 ps, clk_core +47.4 ps,
                                    TNS -12.3 ps, hold +0.13 ps (-1.40 ps)
tree stage repair, setup            -30.8 ps on 698 endpoints to +10.1 ps; 3,866 hold buffers (-24.0 ps
                                    on 477 to +3.9 ps; 3,243)
global routing                      no overflow after 8 congestion iterations, 1,009,328 um of wire (6,
                                    959,311 um)
global routing repair, setup        -29.2 ps on 694 endpoints to +9.7 ps, 7 endpoints under the stage's
                                    10 ps margin; hold +10.0 ps with 255 buffers (-28.6 ps to +0.8 ps)
=================================== ===================================================================

The placement reads the same slack as the trial at 6 threads. The whole run from synthesis to the end of global
routing took 85 minutes, of which the tree stage took 20 and global routing 35. Detailed routing was
started after global routing and was stopped unfinished at the end of the session, so no routed database, repair,
swap or sign-off of this RTL exists yet.

Open
----

- The layout of this RTL and its sign-off. Release 2.0 remains the signed-off layout, of the RTL before the
  repairs.
- A grant held eight or more recalls back can still be late when five or more of the seven recalls between are
  late grants or bursts cut below 16 words, since it reaches the sequencer 33 to 34 cycles after the last word of
  the burst it waits for.
- A start can still find its set busy when the burst before it had no fit and cut a fitted burst within about 14
  words of its start, because the cut burst's fit delays its capture by up to 13 cycles. The reference model
  refuses such a case.
- The trial placements ran at 6 threads, outside the pinned counts. The run at the pinned counts reached global
  routing; detailed routing was stopped unfinished.
