Recall protocol models
======================

The recall protocol moves each ONU's tracked state from the record store on clk_core to the sample side and back.
Its ordering rules decide whether every burst starts from its ONU's latest state, so we check them with two small
Murphi models before the record store RTL is written. Both are in ``model/`` and run with ``make model`` (rumur,
outside CI). This note gives what each model contains, what it checks, what it leaves out, the results of our runs,
the rules the models made us settle, and the counterexamples found on the way. Each counterexample is to become a
testbench case.

Message model
-------------

``model/recall_messages.m`` treats every unit as a set of messages. A rule fires when its message can be taken, and
a message that a state does not expect fails an assertion. It contains:

- the grant stream with grants (recalled, forwarded with a distance, held), short and reserved grants, configuration
  writes of the configured and the tracked word, and configuration reads
- the outstanding queue in recall order, the distance search and the hold of a grant whose ONU is outstanding
  beyond the forwarding window or whose recall FIFO is full
- the recall FIFO, the sequencer with its pending grant, the load of its set (where a copy is decided) and its
  start, the two state sets, the ring with its in-order completion pointer and forwarding from up to one recall less
  than its slots, late grants dropped by the sequencer or by the late-grant filter while a grant is held,
  captures, and the return FIFO
- the core's pop of the return FIFO, the write-back buffer searched by ONU, drains to macro T and the report queue
  with its read slot and drops
- ``rst_core_n`` and ``rst_smp_n`` alone, each in two steps: the domain's own reset, then the other domain seeing
  the synchronized request. Between the two steps the other side goes on with what it had.

Tracked words carry their ONU and a flag that goes false once a newer state of that ONU exists. A newer state is
made by a capture, by an accepted tracked-word write, by the sweep and, after ``rst_smp_n``, by declaring the stored
word the latest (refinements in flight are lost). Bursts are not modelled sample by sample. A burst's set simply
holds the word it started from until capture, and a set loaded by copy takes the captured word of the set it copies,
which is what the mirrored updates of design review finding R11 give.

Properties:

- ownership: every burst starts, and every late grant is written back, from its own ONU's current word. For a copy
  load the other set must hold the last started burst of the same ONU, and a set mirrors only the running burst of
  its own ONU that it copied
- order: every write-back matches the head of the outstanding queue, the ring never forwards from an empty slot,
  and no slot is taken again while a held grant reads it as its source
- data: an ONU with nothing outstanding has its current word stored (buffer if pending, else macro T), and a
  tracked-word read of such an ONU returns it
- size: the outstanding queue holds the recall FIFO, the forwarding window and the return FIFO, and a grant is held
  while it is full
- deadlock: no state without an enabled rule, and from every state a quiescent state is reachable (rumur
  ``liveness``). The grant stream always has room to send, so the second check is the one that catches a held grant
  that is never released. Each run allows one reset, so that this check cannot escape a stuck state through a reset.

Pipeline model
--------------

``model/recall_pipeline.m`` steps the record store one clk_core cycle at a time. Each step takes one packet from the
stream (or none) and one write-back from the return FIFO (or none), and updates every table at once. It contains:

- the intake register, with the distance search and the append to the outstanding queue, and configuration writes
  over two beats
- the access stage, which reads macro C for every grant, reads macro T and searches the buffer for a recall and for a
  tracked-word read, and writes macro C for a configured-word write
- macro T and macro C per bank and row, the write-back buffer oldest first, and the outstanding queue with a flag for
  recalls already written to the FIFO
- bank arbitration between the access stage and the drain, with the priority of the buffer from the priority level
  up, the one-cycle wait of a recall that loses, and the rejection of a tracked-word read that loses
- the read slot of the report queue, freed by the MAC at any cycle
- the sweep after ``rst_core_n`` (one row of every bank per cycle, ``gnt_ready`` low) and the core's side of
  ``rst_smp_n``.

Properties: a recall returns the current tracked word of its ONU and the configured word of the last configuration
write ahead of it, a tracked-word read of an ONU with nothing outstanding returns its current word, the buffer never
overflows and holds one entry per ONU, an ONU with nothing outstanding has its current word stored, no stuck state,
and from every state the pipeline, buffer and queue can empty (``liveness``).

Sizes and results
-----------------

Both models are at the smallest size at which requests collide: two grants of one ONU within the forwarding window,
one further back (held), a late grant between them, a write-back in the same cycle as a recall, a tracked-word write
or a drain, and a buffer that reaches its priority level.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - ONUs
     - 1,024
     - 2
     - 4 (two per bank)
   * - banks, rows
     - 4, 256
     - not modelled
     - 2, 2
   * - forwarding window, ring slots
     - 15, 16
     - 2, 3
     - not modelled
   * - recall FIFO, return FIFO
     - 64, 4
     - 1, 1
     - not modelled
   * - outstanding queue
     - 72
     - 4
     - 3
   * - write-back buffer, priority level
     - 8, 4
     - 1, none
     - 3, 2
   * - report queue (burst and error, read slot)
     - 7, 1
     - 1, 1
     - read slot only

Runs of ``make model`` with 2 threads (rumur v2025.02.02, ``--deadlock-detection stuck``, C compiled with
``cc -O2 -mcx16``):

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - recall_messages
     - 1,948,070
     - 18,820,296
     - 54 s
     - No error found
   * - recall_pipeline
     - 395,782
     - 16,240,436
     - 101 s
     - No error found

The message model at three ONUs with a buffer of two and FIFOs of one entry ran clean at 350,492 states in 10 s.
With FIFOs of two entries it had explored 8.8 million states without finishing when it was stopped at five minutes,
so we keep two ONUs. With the ring at twice the window and a separate load step, FIFOs of two entries had explored
20.7 million states without finishing at five minutes, and a ring of three slots with those FIFOs took 302 s for 9.4
million states, so both FIFOs of the message model have one entry. With the forwarding window one less than the
ring, as in the design, four slots and a window of three ran clean at 9,962,606 states but took 321 s, so the model
has three slots and a window of two. It still checks forwarding from the slot next to the one being taken, which
is what a window of one less than the ring adds. Times vary with the load on the machine.
``make model-broken`` runs the message model with the outstanding check of the tracked-word write removed by a
``sed`` edit. The model target then fails with "late grant written back from an old or foreign tracked word" (or
the same error for a burst start, depending on the search order), as it must. A variant that sets the mirror at every
copy fails the mirror invariant at 2,623 states.

What the models leave out
-------------------------

- Time on the sample side. Whether a grant is late, when a burst ends and when it is captured are free choices.
  Only the two facts the sequencer relies on are kept: a set is loaded only once captured, and captures come in
  burst order. The filter may drop the head recall at any time while a grant is held. The models therefore show
  that the ring and the filter keep order and data, not that a grant behind late grants reaches the sequencer
  before its start. The reference model checks that timing.
- More than one recall waiting in the recall FIFO, or more than one completion in the return FIFO, in the message
  model.
- The datapath, the fit and the loop. A burst's refinement is one new word at capture.
- Report contents. Codes, counts and beat order are not checked, only that a report is queued or dropped and that
  reports never block the return FIFO.
- Configured-word values in the message model (the pipeline model checks them).
- The recall FIFO, the ring and the sample side in the pipeline model. Write-backs arrive in recall order at any
  cycle after the recall was written to the FIFO, and a grant of an outstanding ONU is always forwarded there.
- Overlapping resets, and more than one reset per run.
- The registered ``gnt_ready``. Both models let the core refuse a packet in the cycle it decides to, so the RTL needs
  a skid entry behind the intake register.
- The skid entries of the intake. A full outstanding queue holds the intake in both models, as in the design, where
  it can fill before the recall FIFO.
- Sizes. Four banks, 72 queue entries and a buffer of 8 are argued from the rules below, not explored.

Rules decided
-------------

The specification leaves some rules open, and the models showed a few of the planned ones wrong. These are the rules the
RTL must follow.

#. Distances count recalls written to the recall FIFO, late grants included. Short, reserved and configuration
   packets are not recalls. A grant is held while its ONU is outstanding more than fifteen recalls back or while the
   recall FIFO or the outstanding queue is full. The search uses the queue as it was at the start of the cycle. A grant that finds its ONU
   retiring in the same cycle is forwarded, which is correct because that recall's ring slot is still intact.
#. The ring is also the sequencer's completion queue. Each recall takes the next slot when the sequencer takes it
   from the FIFO, and a slot is taken only after its previous completion was pushed into the return FIFO. Late grants
   behind a running burst keep their completions until its capture, so the ring has sixteen slots and the recall
   after them does not wait for the completion of the burst eight back (counterexample 15). Forwarding reaches
   fifteen recalls back, one less than the slots, so a grant behind late grants is held only when its ONU is
   outstanding sixteen or more recalls back (counterexample 17). A forwarded recall carries its distance in the
   tracked bits of its macro A word, which it takes from the ring. The sample side can then hold sixteen recalls without completion, so the outstanding
   queue of 72 entries can fill before the recall FIFO, and it holds the intake while it is full.
#. The sequencer resolves a recall's source when it takes the recall. Distance 0 gives the recalled fields. Distance
   d, from 1 to 15, gives slot (n - d) mod 16, never the slot that the recall takes. At distance 15 that is the next
   slot to be taken, which the sequencer takes only after this recall has left it, and which the late-grant filter
   does not take while this recall is held. A slot holds either fields or a mark that it waits for the capture of
   set A or B.
#. While the sequencer holds a grant, the late-grant filter may drop the recall at the FIFO head. That recall takes
   the next slot in recall order and stores its source there at once, as a dropped recall does. It waits while its
   source is the held grant's slot, which holds neither fields nor a mark until that grant starts or is dropped, and
   while the slot to take is the held grant's source, which the sequencer reads until the grant leaves. Without the
   second wait the message model fails at 5,044 states ("ring slot taken again while a held grant reads it").
#. A burst is loaded by copy (``load_copy``, with the mirrored updates of R11) exactly when its source slot still
   waits for a set in the cycle its own set is loaded, one cycle after the sequencer takes the recall or later if
   the set is not yet free. That set is then always the other set, holding the last started burst. In every other case the
   set loads the slot's fields, at distance 1 as well. This replaces "distance 1 copies the other set", which is
   wrong after a late grant (counterexample 1), and it also covers distances 2 to 7 when the recalls between were
   late. The copy is decided when the set is loaded, and a source captured between the load and the start word is
   copied with nothing mirrored (counterexample 14).
#. A late grant's slot holds its source: the recalled fields at distance 0, else a copy of the source slot, which
   may be a mark that waits for a set. A capture fills every slot that waits for its set. The late grant's completion
   (code 1, the slot's tracked word) is pushed in recall order once its slot is filled.
#. Completions are pushed strictly in slot order, each when its slot is filled and the return FIFO has room.
#. Captures come in burst order. With a fixed fit latency and capture at the later of end plus 12 and fit landing
   plus 1, this holds. A later burst captured first would lose the updates it mirrors.
#. A write-back replaces a pending buffer entry of its ONU, and a tracked-word write does the same. The buffer never
   holds two entries of one ONU and never merges fields.
#. A tracked-word write is rejected if its ONU is outstanding at the start of the cycle (a write-back in the same
   cycle still counts), or if the buffer is full with no entry for the ONU. It is also rejected when the buffer is
   full, counting a write-back of the same cycle, and the ONU's entry is the one that drains in that cycle: late
   write-backs can arrive one per cycle, and the write-back and the tracked-word write would otherwise both take the
   slot that the drain frees. The models predate this case and were not run again with it.
#. Macro T of a bank has one user per cycle, in this order: the sweep, a drain with priority (4 or more entries),
   a recall or a tracked-word read, a drain without priority. The drain takes the oldest entry. A recall that loses
   waits a cycle with ``gnt_ready`` low. A tracked-word read that loses is rejected (code 5, counted). It may not
   win over a drain with priority, because reads then starve the drain and the buffer overflows (counterexample 12).
#. A write-back or tracked-word write searches the buffer as it was at the start of the cycle. If it lands on the
   entry that drains in that cycle, the drain writes the old word to macro T and the entry stays with the new word
   (counterexample 10).
#. A recall and a tracked-word read search the buffer in the cycle they read macro T, and search again when the
   recall waits. The registered result is the buffer word, never an entry index, because the entry can drain and
   be reused while the recall waits.
#. A configured-word write reaches macro C in the stage where grants read it, so every grant behind it in the
   stream reads the new word.
#. ``gnt_ready`` stays low until the last row of the sweep is written (counterexample 13).
#. After ``rst_smp_n`` the core keeps its own count of the recall FIFO until ``smp_reset_active`` arrives, then empties
   the outstanding queue and both FIFO ends. Every grant without a report at that point is lost without a report,
   including grants taken between the assertion of ``rst_smp_n`` and ``smp_reset_active``. If the core took the
   FIFO for empty at once, the queue would overflow (counterexample 9). A grant that reaches the head of the intake
   while ``smp_reset_active`` is high is dropped, held grants included (counterexample 16).
#. On ``core_reset_active`` the sequencer drops its pending grant, clears the ring and its pointers, and marks the
   bursts still running so that their captures fill no slot and push no completion.

Counterexamples
---------------

Each was found during development, by the model, by a variant with one rule changed or in the RTL, and each is to
become a testbench case. ONUs a and b differ in their tracked words (set by tracked-word writes first), so that a wrong source
shows at ``smp_out_data`` and in the burst reports. "Late" means a grant whose frame and offset are already past when
the sequencer takes it. "Long" means a burst long enough to be still running when the next grant is taken.

#. Distance 1 after a late grant. Grants a (long), b (late), b. The third grant reaches the sequencer at distance 1
   while the other set holds a's burst. Expected: the third burst starts from b's stored word (the late grant's slot),
   not from a's set. Reports: a done, b late, b done.
#. Late grants and the in-order completion. Grants a (late), a (late, forwarded at distance 1), b. Expected reports
   in this order: a late, a late, b done. Both late reports carry a's stored word unchanged, and a later grant of a
   is recalled (distance 0) from that word.
#. Tracked-word write to an outstanding ONU. Grant a, then a tracked-word write of a before a's burst report.
   Expected: the write is rejected (code 4, counted in [39:32] of the next report), a's burst starts from the old
   word, and a tracked-word read after a's report returns a's burst word.
#. Grant after ``rst_smp_n``. Grant a, then ``rst_smp_n`` before a's burst starts, then a grant of a in the first
   cycle ``gnt_ready`` is high again. Expected: no report for the first grant, and the second is recalled from the
   store. With the queue kept over the reset, the second grant was forwarded from a ring that the reset had cleared.
#. Ring slot reuse. With the ring as small as the model's (two slots): grant a (long), b (late), b (late) while a
   runs. With four slots the same case needs a long burst followed by four late grants. Expected reports: a done,
   b late, b late, in that order, although the late grants are decided before a ends.
#. Late grant behind a running burst. Grant a (long), then a (late, forwarded at distance 1) while the first burst
   runs, then a again. Expected: the late report comes after a's done report and carries the same tracked word, and
   the third burst starts from that word. A capture that did not fill the late grant's slot left the completion
   waiting for ever (deadlock).
#. Write-back over a tracked-word write. Tracked-word write of a, then a grant of a at once, so that it is recalled
   from the buffer. Expected: a's write-back replaces the entry, a tracked-word read then returns the burst's word,
   and the next grant of a starts from it.
#. Capture order at distance 1. Grants a and a a guard time apart, the first cut short by the second start before its
   fit lands. Expected: the second burst's report includes the first burst's last loop and fit updates (R11). In the
   model the second set was captured first and lost the updates it mirrored.
#. Grants in the ``rst_smp_n`` window. Grants sent back to back while ``rst_smp_n`` asserts, until ``gnt_ready`` falls.
   Expected: no report for any grant without one at the reset, no overflow of the outstanding queue, and normal
   recalls after the flush.
#. Drain and rewrite of one entry. Grant a, and a tracked-word write of a whose second beat lands in the cycle after
   a's write-back arrives, when a's entry drains. Expected: a tracked-word read returns the written word. At the ports
   the bench moves the write over a window of cycles around a's burst report.
#. Drain starved by recalls. Without the priority level, grants to ONUs of one bank every cycle while write-backs of
   that bank return. The buffer overflowed. Expected: every record correct, with ``gnt_ready`` low for one cycle each
   time the buffer takes the bank.
#. Drain starved by tracked-word reads. Grants of three ONUs of one bank, their write-backs returning on
   consecutive cycles, a tracked-word read of that bank and a tracked-word write in between. With the read winning
   over a drain with priority the buffer overflowed. Expected: the read is rejected (code 5) while the buffer holds
   4 or more entries and drains to that bank, and every record is correct.
#. Access in the first cycle after the sweep. ``rst_core_n``, then a grant in the first cycle ``gnt_ready`` is high
   for an ONU in row 255. Expected: the default record. With ``gnt_ready`` released one row early the grant read the
   old word.
#. Copy whose source is captured before the start word. Grant a (fit off), then a again at distance 1, starting 20
   to 40 words after the first burst ends, so that its set is loaded by copy while the first burst runs and the first
   set is captured before the second start. Then grant b (fit off, preset 2, a tracked word far from its input) where
   the second burst of a ends or a few words before. Expected: a's second report holds its own final state, not b's.
   With the mirror set at every copy, b's updates landed in a's set (the mirror invariant in the model).
#. Late grants ahead of a timely grant. Grants a and b of 704 samples back to back, two late grants, then c where b
   ends or up to three words later, all sent about 200 words before a's start. Expected: c is served. With four ring
   slots c waited for a's completion and was dropped as late. With eight slots and the sequencer alone, c was dropped
   behind five late grants, at three cycles each, and behind six it again took a's slot. Found with the reference
   model, which keeps time.
#. Held grant at ``rst_smp_n``. Grant a (long), grants of seven other ONUs, a again (held), then ``rst_smp_n`` for a
   few cycles while it is held. Expected: no burst and no report for the held grant or the grants taken behind it.
   With the wait kept through the flush, they were recalled and served.
#. Held grant behind late grants. Grant a (long), then grants such that a is outstanding five to seven recalls back
   with two to four late grants among them, then a again, starting 16 to 40 words after a's burst ends. Expected: the
   last grant is forwarded and served. With forwarding up to four recalls back it was held until a's write-back,
   reached the sequencer 33 cycles after a's last word and was dropped as late in 203 of 285 such streams. Found with
   the reference model, which keeps time. Eight recalls back a grant is still held, and the specification gives the
   condition under which it can then be late.

Running
-------

``make model`` compiles and runs both models in ``build/model/`` and fails on any error, on a missing tool or on a run
past five minutes. The last lines of each log give the state count. ``make model-broken`` checks that the target
fails on a broken variant. ``MODEL_SED`` applies a ``sed`` edit to both models before they are compiled, for such
experiments.
