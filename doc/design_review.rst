Design review
=============

Before any design work, the plan was read in independent readings, each with only the requirements and the plan and
each hunting one kind of failure. Each reading worked concrete cases through the plan and reported the faults it could
show. A second review of the plan
followed (cases C1 to C5). Cases D1 to D11 were found in the design after release 2.0, and their fixes change the
tracking loop, the ring, the forwarding window, the handling of late grants and the capture of a set. The table keeps each failing case, its severity, the fix, and the test or run that covers
it. Bench runs are named by their ``+test`` argument, Murphi models by their file in ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ONUs 1, 2, 1, 2 with 25-word bursts. Grant 3 is held for burst 1's write-back, which lands about 33 words after
       its end, so burst 3 starts about 8 words before its state arrives.
     - serious
     - The sequencer keeps the final tracked fields of the last eight bursts. A grant whose ONU is outstanding within
       seven recalls is forwarded with its distance. Only farther ones are held. Bursts are at least 16 words.
     - bench ``forwarding``; ``recall_messages.m``
   * - R2
     - One ONU alone, every grant chained. A configuration write to its levels never reaches a burst, because
       chained grants skip the read.
     - serious
     - Every grant reads the configured word. Forwarded grants take only the tracked fields from the ring.
     - bench ``onu_config``
   * - R3
     - Configuration merged with field masks in an 8-entry buffer deadlocks when eight writes target outstanding ONUs,
       or an early drain lets a later write-back overwrite the new fields.
     - serious
     - The record is split by owner into a tracked word and a configured word in separate macros, with no masks.
       A tracked-word write to an outstanding ONU is rejected and counted (see C3 and C4).
     - ``recall_messages.m``, ``recall_pipeline.m``; bench ``config_outstanding``
   * - R4
     - ``rpt_ready`` low for 2 us while bursts end every 250 ns. Records and reports share the return FIFO, which
       fills, and a record is lost; its ONU is then held for ever.
     - serious
     - The core always pops the return FIFO. Tracked words go to the write-back buffer and reports to an 8-entry
       queue that drops and counts on overflow. One slot is kept for configuration read data.
     - bench ``backpressure``
   * - R5
     - A preamble fit with constants for start lane 0 returns offset 0.86 and slope 0.017 per lane for a burst that
       starts in lane 20 with a 1 LSB offset residual.
     - serious
     - Preamble sums in burst-relative time, masked to exactly the preamble. The normal matrix follows the summed
       samples and is tabulated for each start lane and rate.
     - bench ``fit_lanes``
   * - R6
     - A synchronizing glitch-free clock mux needs ``scan_clk`` edges, which the tester stops in capture, so the
       domain gets no capture pulse, and one or two at-speed pulses leak on return to shift.
     - serious
     - One ICG and one mux per domain. The mux passes ``scan_clk`` while ``scan_mode`` and ``scan_en`` are high. The
       ICG opens for exactly two pulses in capture and is closed while ``scan_en`` is high.
     - bench ``capture``: exactly two pulses a functional period apart in the selected domain, none in the other, clean entry and exit of shift
   * - R7
     - ``rst_core_n`` falls while ``gnt_valid`` is high, and the registered ``gnt_ready`` still reads 1 at the next
       edge. With ``rst_smp_n`` alone, flushed grants leave their ONUs outstanding and held for ever.
     - serious
     - ``gnt_ready`` and ``rpt_valid`` are forced low by the raw reset after the port register. After ``rst_smp_n``
       the core empties the outstanding queue, and ``gnt_ready`` stays low until the flush completes on both sides.
     - bench ``reset_core``, ``reset_smp``
   * - R8
     - ``rst_smp_n`` alone restarts the word counter at an instant the scheduler cannot know, a binary counter drifts
       against 125 us frames, and a late grant waits a full wrap under an equality compare.
     - serious
     - Frame mark ports. Starts are a frame number and a sample offset from the mark. A window compare drops a late
       grant with an error report. No burst starts before the first mark after reset.
     - bench ``frame_late``, ``reset_smp``
   * - R9
     - A mux and a capture ICG above a 300 ps tree give 388 ps of insertion delay, and a root gate about 434 ps,
       against 350.
     - serious
     - One ICG and one mux (about 75 ps), a tree of at most 260 ps, SLVT clock buffers, the controller at the centre.
     - clock script on the clock tree and the routed database (after the first full pass)
   * - R10
     - A north band of 42.3 um equals the macro height and leaves no room for the core flops and SRAM hold cells,
       which land in the centre at over 150%.
     - serious
     - A north region of about 62 um with a 20 um logic strip, and the SRAM hold cells counted in the area.
     - floorplan and placement run with utilization per region (``tests/flow``)
   * - R11
     - A chained burst copies the old set before its last updates drain, and its later write-back replaces them.
     - minor
     - At forwarding distance one the draining updates apply to both sets.
     - bench ``forwarding``
   * - R12
     - A burst shorter than 13 words lets burst N+2 reuse the set that burst N's updates still land on.
     - minor
     - Minimum burst length 16 words; shorter grants are refused with an error report.
     - bench ``frame_late``
   * - R13
     - ``TRACK_LANES`` = 22 as even lanes puts every tracked sample of an alternating 50G preamble on one level, so
       the fit is singular.
     - minor
     - Tracked lanes are the even lanes of the low half and the odd lanes of the high half. The table generator
       fails on a singular matrix.
     - ``tools/gen_fit_table.py`` over every start lane and rate; bench ``fit_lanes``
   * - R14
     - Port registers at mean plus 30 ps with zero minimum input delay miss hold at FF by about 33 ps.
     - minor
     - Input registers at or before the mean and output registers at or after it, within the sign-off window.
     - sign-off timing, hold at FF in ``func`` and ``capture`` (after the first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sample side cannot learn the frame number that grants use. After ``rst_smp_n`` alone its own count restarts,
       and every grant is then either far ahead or late.
     - serious
     - A frame-number input, ``smp_in_frame_num``, loaded at every mark.
     - bench ``reset_smp``, ``frame_late``
   * - C2
     - A dropped late grant takes no ring slot, so a later forwarding distance selects the wrong burst, and with no
       write-back for it every later write-back retires the wrong outstanding entry.
     - serious
     - A dropped grant takes its ring slot with the fields it would have started from and returns one in-order
       completion that retires its entry, with its tracked word unchanged.
     - ``recall_messages.m``; bench ``frame_late``
   * - C3
     - A configuration write held until a write-back lands, or a read waiting for the read slot, blocks the grants
       behind it, and their bursts are lost.
     - serious
     - Configuration packets are never held. Each completes at once or is rejected with a counted status.
     - ``recall_messages.m``; bench ``config_outstanding``
   * - C4
     - An older write-back waiting in the buffer drains over a newer tracked-word configuration write.
     - serious
     - Tracked-word writes go through the write-back buffer and replace any pending entry of that ONU.
     - ``recall_pipeline.m``; bench ``config_outstanding``
   * - C5
     - A burst at offset 0 of a frame needs its mask before the mark that places it.
     - serious
     - Delay registers D1 and D2 ahead of S1, outside the tracking loop.
     - bench ``frame_late``

Design after release 2.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One ONU with a matched tracked word at preset 2, gain 0.75, offset -2 LSB and 0.3 LSB of noise. The mean error
       grows from 0.2 to 19 LSB over 12,000 samples, because the slope step from E1 answers an offset error with the
       sum of the lane indices and leaves the loop a damping of 0.15 at the ten-cycle latency.
     - serious
     - The slope integrates E0, each set keeps the remainders of its gain, offset and slope steps, and the presets'
       shifts hold a phase margin of 45 degrees for N*g from 16 to 64.
     - model tests ``test_loop_holds_the_levels`` and ``test_loop_settles_after_a_fit``; bench ``onu_config``
   * - D2
     - A second grant of ONU a loaded by copy after the first burst's set was captured keeps mirroring that set, and
       reports the updates of the next burst loaded into it.
     - serious
     - The copy mirrors its source only while the source set is busy.
     - ``recall_messages.m``; bench ``forwarding``, ``latency``
   * - D3
     - A start in its frame's mark word 16 words after the last word of the burst two before it is dropped as late,
       because its set is free only in the cycle after the capture.
     - serious
     - A mark-word start takes its aligned base from the recall's fields of the cycle before the mark.
     - bench ``frame_late``, ``forwarding``
   * - D4
     - A grant held for an outstanding ONU, or waiting in the skid entries, at ``rst_smp_n`` is recalled and served
       after the flush.
     - serious
     - A grant at the head of the intake while ``smp_reset_active`` is high is dropped without a report.
     - ``recall_messages.m``; bench ``reset_smp``
   * - D5
     - A timely grant behind two late grants, or held five recalls back behind late grants, reaches the sequencer
       after its start and is dropped as late.
     - serious
     - Eight ring slots, and forwarding at distance 1 to 7, which D7 and D8 widen to sixteen slots and fifteen
       recalls back.
     - bench ``frame_late``
   * - D6
     - A fit after a burst cut 6 to 15 words after its start reads a stale r2, and leaves O and S unchanged.
     - serious
     - r2 has a reciprocal unit of its own, started by the solve's sums.
     - bench ``fit_lanes``, ``latency``
   * - D7
     - Grants a and b of 16 words, six late grants, then c where b ends. The sequencer holds b until its start and
       then spends three cycles on each late grant, so c reaches it after its start and is dropped as late.
     - minor
     - A late-grant filter at the FIFO head drops a late recall every two cycles while the held grant is placed or
       waits for its frame, and keeps its place in recall order. The ring has sixteen slots, so c does not take the
       slot of a, eight recalls back, whose completion comes 14 cycles after a's end. c is served behind up to ten
       late grants, and up to fourteen when b runs 32 words or more.
     - model tests ``test_timely_grant_behind_late_grants``, ``test_filter_waits_for_the_held_grant_slot`` and
       ``test_filter_is_off_behind_a_late_grant``; bench ``frame_late``
   * - D8
     - Grant a of 60 words, five late grants, b and c of 16 words, then a again 32 words after a's end. The core counts
       the late grants in its distances, so a is eight recalls back and the last grant is held until a's write-back,
       33 cycles after a's end, and dropped as late.
     - minor
     - Forwarding from up to fifteen recalls back, with the distance in the tracked bits of macro A. A held grant can
       be late only with thirteen or more late grants or cut bursts among the fifteen or more recalls between.
     - model test ``test_held_grant_behind_late_grants``; bench ``forwarding``, ``frame_late``, ``reset_smp``
   * - D9
     - Burst N of 40 words with the fit on, burst N+1 without a fit 3 to 8 words into it, and burst N+2 where N+1
       ends; or N+2 4 to 15 words after the start of N+1. N+2 needs the set of N, which is captured 12 cycles after
       the start word of N+1 is in S1, or one cycle after its fit lands, so N+2 is dropped as late.
     - minor
     - The sequencer asks for the set two cycles before the start word can be at S0, and a set that still drains or
       waits for its fit is captured then. A generation bit per set keeps the captured burst's late updates and fit
       off the next burst. A start in its frame's mark word or the word after it is placed too late to ask (D10).
     - model tests ``test_start_after_a_cut_burst_is_served``, ``test_timely_grants_are_served``; bench ``fit_lanes``
   * - D10
     - Burst N of 60 words, N+1 of 704 samples from 20 words into it, and N+2 in the next frame's mark word (or the
       word after it) 6 to 13 words after N+1's start; or N with the fit on, N+1 without a fit 5 to 12 words into
       it for 16 to 21 words, and N+2 where N+1 ends, in its mark word or the word after. N+2 is placed at the mark,
       too late to ask for the set of N, which still drains or waits for its fit, so N+2 is dropped as late.
     - minor
     - The sequencer works two registers behind the port registers, so a grant that waits for its frame's mark sees
       the mark two cycles before a start in the mark word is at S0, and asks for its set then (D11).
     - model tests ``test_start_at_a_mark_behind_a_cut_burst_is_served``,
       ``test_start_at_a_mark_behind_a_running_fit_is_served``; bench ``forwarding``, ``fit_lanes``
   * - D11
     - Burst N of 20 words with its fit, N+1 of 100 words from two words after N's end, and N+2 in the next frame's
       mark word (or the word after it) 150 words after N's end. N+2 reaches the sequencer while N+1 runs and waits
       for its mark. The fix of D10 captured the set of N as soon as N ended, so N reported its starting record
       without its fit or last loop updates, and a copy by N+1 of N's ONU stopped mirroring N.
     - serious
     - Two registers between the port registers and S0 let the sequencer see a mark two cycles before the mark word
       is at S0. A waiting grant asks for its set from the mark as it comes in, two cycles before its start word can
       be at S0, like every placed start.
     - model test ``test_start_at_a_mark_keeps_the_record_of_the_burst_two_before``; bench ``fit_lanes``
