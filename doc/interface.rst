Kuduro-BMR interface
====================

Kuduro-BMR sits between the receive PHY and the equalizer of one 50G-PON OLT port. Every ``clk_smp`` cycle it
takes a word of 44 samples on the west edge and gives a corrected word on the east edge, with no stall. On the
north edge the bandwidth scheduler sends grants and configuration packets on ``clk_core``, and the block returns
burst reports and configuration read data. This note gives everything that is seen at the ports, fully enough to
verify from. Sizes and timing margins are derived in the specification.

Ports
-----

Every data port is registered next to its pin, with no logic between the pin and the register. There are two
exceptions. ``gnt_ready`` and ``rpt_valid`` pass through one AND gate with the raw ``rst_core_n`` after their register,
so that they fall the instant the reset asserts. ``rpt_ready`` is registered too, but also steers the load enable of
the report output registers directly, so that a report beat stays valid until it is taken and the next beat follows
in the cycle after, as usual for a valid/ready stream.

============================ ===== ====== ========= ==== =====================================================
Port                         Dir   Width  Clock     Edge Description
============================ ===== ====== ========= ==== =====================================================
``clk_smp``                  in    1                W    Sample clock, 1.131 GHz, forwarded with the samples
``rst_smp_n``                in    1      async     W    Sample-side reset, active low
``smp_in_valid``             in    1      clk_smp   W    The word holds samples
``smp_in_data``              in    264    clk_smp   W    Lane k in bits 6k+5..6k, lane 0 earliest, two's complement
``smp_in_frame``             in    1      clk_smp   W    An upstream frame starts in this word
``smp_in_frame_lane``        in    6      clk_smp   W    Lane of the frame start, 0 to 43
``smp_in_frame_num``         in    5      clk_smp   W    Low five bits of that frame's number
``smp_out_valid``            out   1      clk_smp   E    The word holds corrected samples
``smp_out_data``             out   264    clk_smp   E    Corrected samples, same lane order
``smp_out_start``            out   1      clk_smp   E    A burst starts in this word
``smp_out_start_lane``       out   6      clk_smp   E    First lane of that burst
``smp_out_onu_id``           out   10     clk_smp   E    ONU of the lanes from the start lane on, else of the word
``clk_core``                 in    1                N    Core clock, 777.6 MHz
``rst_core_n``               in    1      async     N    Core-side reset, active low
``gnt_valid``                in    1      clk_core  N    Grant stream beat offered
``gnt_data``                 in    64     clk_core  N    Grant or configuration beat
``gnt_ready``                out   1      clk_core  N    The beat is taken when ``gnt_valid`` and ``gnt_ready`` are 1
``rpt_valid``                out   1      clk_core  N    Report beat offered
``rpt_data``                 out   64     clk_core  N    Report beat
``rpt_ready``                in    1      clk_core  N    The MAC takes the beat
``scan_clk``                 in    1                S    Shift clock, 100 MHz
``scan_mode``                in    1      static    S    1 in shift and capture
``scan_en``                  in    1      scan_clk  S    1 in shift
``scan_capture_sel``         in    1      static    S    0 captures ``clk_smp``, 1 captures ``clk_core``
``scan_in``                  in    16     scan_clk  S    Chain inputs; chains 0 to 11 on ``clk_smp``, 12 to 15 on ``clk_core``
``scan_out``                 out   16     scan_clk  S    Chain outputs
============================ ===== ====== ========= ==== =====================================================

``smp_in_frame_num`` is an addition to the plan. It gives the sequencer the frame number that grants use, so that a
reset of the sample side alone, a mark that arrives before reset release or a missed mark cannot shift the grants
against the frames.

Sample stream
-------------

A word with ``smp_in_valid`` low carries no samples. It is passed to the output with ``smp_out_valid`` low and does
not count as time for grants, ramps or the tracking loop. The block never stalls: each input word leaves the east
edge a fixed number of cycles later (the specification gives the count).

Each corrected sample is the input sample corrected with the state of the ONU whose burst owns that lane, rounded
and saturated to six bits. A burst owns its samples from its start sample for its length. Samples before the first
burst after ``rst_smp_n``, and samples between bursts, are corrected with the state of the last burst that started
(before any burst, with gain 1 and no offset or wander, so the word passes unchanged).

``smp_out_start`` is 1 in the word where a burst starts, with ``smp_out_start_lane`` its first lane. In that word
``smp_out_onu_id`` is the new burst's ONU; in every other word it is the ONU of the last burst that started (0
before any). A dropped grant produces no start.

Time base
~~~~~~~~~

A frame mark (``smp_in_frame`` = 1 in a valid word) says that frame ``smp_in_frame_num`` starts at lane
``smp_in_frame_lane`` of this word. The sequencer loads its frame number at every mark, so it needs no count of its
own. After ``rst_smp_n`` no burst starts before the first mark.

A grant starts ``offset`` samples after the mark of frame ``frame``, counting samples in valid words only:

* start word = mark word + floor((mark lane + offset) / 44)
* start lane = (mark lane + offset) mod 44

Frame numbers are compared modulo 32. When a grant reaches the head of the sequencer:

================================================ ===========================================================
Grant frame against the current frame            Outcome
================================================ ===========================================================
1 to 15 frames ahead                             waits for its frame's mark
the current frame, start word 2 or more ahead    scheduled
the current frame, start word less than 2 ahead  dropped as late, error report code 1
16 to 31 frames ahead (that is, behind)          dropped as late, error report code 1
================================================ ===========================================================

A burst placed at offset 0 of a frame is served, because the samples pass four registers after the port register
and the start is placed from the mark of the same word. A burst ends after ``length`` samples, or at the
start of the next burst if that comes first.

A start may cut the burst before it at any point, and the start after the cutting one is then served with its own
ONU's state as well. If that start comes within 16 words of the cutting start, or within about 30 words of the cut
burst's start when the cut burst runs the preamble fit and the cutting one does not, the cut burst's tracked word is
written back without the loop updates of its last few words, and without its fit if that has not landed. A grant
that waits for its frame's mark asks for the set of the burst two before as that mark comes in, two cycles before
its start word is due, so that burst loses its last updates only when the start comes that close to its end. The
specification gives the cycles.

Grant stream
------------

The stream is valid/ready on ``clk_core``; a beat is taken on an edge with ``gnt_valid`` and ``gnt_ready`` both 1.
The type is in bits 63:62.

=============================== ====== ==========================================================================
Packet                          Beats  Fields of beat 1
=============================== ====== ==========================================================================
Grant (00)                      1      61:52 ONU-ID, 51:47 frame, 46:24 offset in samples, 23:1 length in samples, 0 ignored
Configuration write (01)        2      61:52 ONU-ID, 51 word (0 configured, 1 tracked); beat 2 is the 64-bit word
Configuration read (10)         1      61:52 ONU-ID, 51 word
Reserved (11)                   1      refused with error report code 3
=============================== ====== ==========================================================================

A grant shorter than 704 samples (16 words), or longer than 4,194,303 samples, is refused with error report code 2
and is not recalled. Bits that are
ignored may hold any value.

``gnt_ready`` is low in these cases only:

* during ``rst_core_n``, from the instant it asserts, and during the 256-cycle sweep that follows it;
* from a reset of either side until both crossing FIFOs have been emptied on both sides;
* while the recall FIFO is full, or while 72 grants have been recalled or forwarded without their write-back, which
  late grants waiting behind a running burst can cause before the FIFO is full;
* while a grant is held (below);
* for one cycle when a recall meets a write-back buffer drain that has priority on the same bank.

Configuration packets are never held. A configuration write completes on its second beat, and a read completes in the
cycle it reaches the head, or either is rejected and counted. A packet taken behind a held grant before ``gnt_ready``
falls waits with it, in stream order. Grants behind a configuration packet therefore never wait for it.

Record
------

Each of the 1,024 ONUs has a 128-bit record of two words. The tracked word belongs to the tracking loop and is
written by write-backs; the configured word belongs to the MAC.

Tracked word
~~~~~~~~~~~~

====== ======= ================================================================
Bits   Field   Meaning
====== ======= ================================================================
63:52  G       gain, unsigned, 1024 = 1.0
51:42  O       offset, signed, 1/32 LSB
41:28  B       wander base, signed, 1/256 LSB, the ramp at the burst's first sample
27:16  S       wander slope, signed, 2^-16 LSB per sample
15:0   words   valid words holding at least one sample of the last burst, saturating at 65535
====== ======= ================================================================

Configured word
~~~~~~~~~~~~~~~

====== ========= ==============================================================
Bits   Field     Meaning
====== ========= ==============================================================
63:58  L0        lower level, signed, LSB
57:52  L1        upper level, signed, LSB; L1 must be greater than L0
51     rate      0 for 50G (one sample per symbol), 1 for 25G (two samples per symbol)
50     fit       1 runs the preamble fit at the burst start
49:48  preset    tracking loop gains, 0 stops the loop
47:0   spare     stored and read back, no effect
====== ========= ==============================================================

After ``rst_core_n`` every record holds the default: G = 1024, O = B = S = 0, words 0, L0 = -16, L1 = 16, rate 0,
fit 1, preset 1, spare 0.

Report stream
-------------

Every report is two beats on ``rpt_*`` (valid/ready on ``clk_core``); the beats of one report are never split by
another report.

===== ============ ====================================================================
Beat  Bits         Field
===== ============ ====================================================================
1     63:62        kind: 00 burst report, 01 configuration read data, 10 error report
1     61:52        ONU-ID
1     51:48        code
1     47:40        reports dropped since the last report sent, saturating at 255
1     39:32        configuration packets rejected since the last report sent, saturating at 255
1     31:0         zero
2     63:0         burst report: the tracked word written back; read data: the word read;
                   error report: beat 1 of the refused packet, or for a late grant the tracked word
                   written back
===== ============ ====================================================================

===== ======================================================================
Code  Meaning
===== ======================================================================
0     done
1     late grant, dropped by the sequencer (beat 2 is the tracked word written back, unchanged)
2     grant length out of range, refused
3     reserved packet type
4     configuration write rejected
5     configuration read rejected
===== ======================================================================

Configuration read data reports carry code 0. Reports leave in the order in which they entered the queue.

The report queue holds eight reports. Burst and error reports may fill seven; the eighth is kept for configuration
read data. A burst or error report that finds seven in use is dropped and counted. A rejected configuration packet
is counted and also gives an error report, which is itself subject to the drop rule. Both counts are attached to a
report when it enters the queue, so a rejection's own report already counts it, and they restart once attached.
A late grant's write-back leaves the tracked fields unchanged and sets the word count to 0.
``rpt_ready`` never holds up the sample side or the write-backs.

Where requests meet
-------------------

Grants, recalls and write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst starts from its ONU's latest state: the tracked word written back by its last completed burst, or the last
tracked-word configuration write, whichever came later. The record store keeps this true as follows.

============================================================ ==================================================
Case                                                         Outcome
============================================================ ==================================================
ONU not outstanding                                          recalled: configured word from its bank, tracked word from the write-back buffer if pending there, else from its bank
ONU outstanding within the last fifteen recalls              forwarded with that distance: configured word from its bank, tracked fields from the earlier burst's final state on the sample side
ONU outstanding further back                                 held with ``gnt_ready`` low until that ONU's last write-back arrives; grants behind it wait
Two grants for one ONU a guard time apart                    the second is forwarded at distance 1 and continues the first burst's state, including its last loop updates
Late grant                                                   dropped with error report code 1; it still returns one completion in order, its tracked word is written back unchanged, and it keeps its place for the forwarding distances
Write-back and recall on one bank in one cycle               the recall goes first; the buffer drains later, unless it holds four or more, when the drain goes first and the grant waits one cycle
============================================================ ==================================================

A held grant is served when its start word comes 38 or more valid words after the last word of the burst that it
waits for, or when at least three of the grants recalled between the two are bursts of 16 words or more that no
start cuts short. Otherwise it can be dropped as late (code 1), under the condition that the specification gives in
its ordering rules.

Write-backs arrive in recall order. The write-back buffer holds eight tracked words, is searched by ONU-ID and always
accepts a write-back.

Configuration on one ONU
~~~~~~~~~~~~~~~~~~~~~~~~

================================================== ==========================================================
Case                                               Outcome
================================================== ==========================================================
Configured-word write                              written to the bank at once; used from that ONU's next grant, forwarded or not
Tracked-word write, ONU not outstanding            enters the write-back buffer, replacing any pending write-back of that ONU; later recalls read it
Tracked-word write, ONU outstanding                rejected, code 4, counted
Tracked-word write, buffer full with no entry      rejected, code 4, counted
for that ONU, or with its entry draining
Read of either word                                configured word from the bank; tracked word from the buffer if pending, else the bank; the data goes to the read slot
Read while the read slot is in use                 rejected, code 5, counted
Tracked-word read while the buffer drains with     rejected, code 5, counted
priority to that bank
Write followed by read of the same word            the read returns the written value
Grant after a configured-word write                the grant uses the new configured word
================================================== ==========================================================

The order between a configuration packet and grants is the order of the stream. Within one cycle only one packet is
taken, so no other order arises.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a synchronizer in its own domain.

============================== =================================================================================
Event                          Outcome
============================== =================================================================================
``rst_core_n`` asserted        ``gnt_ready`` and ``rpt_valid`` fall at once. The outstanding queue, the write-back buffer and the report queue are emptied; pending reports are lost, and the dropped and rejected counts restart at 0. Both crossing FIFOs are emptied on both sides. The sample side drops the grants it had not started; a running burst is finished with its state, but its write-back is discarded.
``rst_core_n`` released        The store writes the default record to all 1,024 ONUs in 256 cycles, with ``gnt_ready`` low. ``gnt_ready`` rises once the sweep and the FIFO flush are done: with the sample side idle, its port register rises on the 259th ``clk_core`` edge after the release (two synchronizer edges, 256 sweep cycles and the port register). A beat offered in the first cycle with ``gnt_ready`` high is taken.
``rst_smp_n`` asserted         ``smp_out_valid`` and ``smp_out_start`` are 0 while it is applied. Words in the pipeline are lost. Both crossing FIFOs are emptied on both sides, ``gnt_ready`` falls, and the core empties its outstanding queue, so no grant waits for a write-back that will not come. The refinement of bursts in flight is lost; the records keep their last written-back state. The assertion reaches the core through a synchronizer and the flush handshake, up to seven ``clk_core`` cycles later, or up to nine when it follows the release of the previous reset within a few cycles, since the new request first waits for the old acknowledgement to fall; grants taken in that window, and every grant without a report, are lost without a report.
``rst_smp_n`` released         Words are corrected with the default state until the first burst. No burst starts before the first frame mark. ``gnt_ready`` rises once the flush is done on both sides, and a grant taken in the first cycle after is served from the next mark on.
============================== =================================================================================

The first valid word after ``rst_smp_n`` is released is passed through and counted; a frame mark in it is used.
