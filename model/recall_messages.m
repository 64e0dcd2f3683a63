-- SIZES
const
  ONU_COUNT: 2;
  RING_SLOTS: 3;                                 -- ring slots, late grants included
  RING_SIZE: RING_SLOTS - 1;                     -- forwarding window in recalls
  RECALL_DEPTH: 1;
  RETURN_DEPTH: 1;
  BUFFER_SIZE: 1;
  REPORT_SIZE: 1;                                -- burst and error entries, read slot apart
  QUEUE_SIZE: RECALL_DEPTH + RING_SIZE + RETURN_DEPTH;

-- TYPES
type
  Onu: scalarset(ONU_COUNT);
  Distance: 0..RING_SIZE;
  Slot: 0..RING_SLOTS - 1;
  SetId: 0..1;

  -- A copy of a tracked word. current is false once a newer state of its ONU exists.
  Word: record
    owner: Onu;
    current: boolean;
  end;

  Kind: enum { GRANT, SHORT_GRANT, RESERVED, WRITE_CONFIGURED, WRITE_TRACKED, READ_CONFIGURED, READ_TRACKED };

  Recall: record
    onu: Onu;
    distance: Distance;
    tracked: Word;                               -- distance 0 only
  end;

  SourceKind: enum { SOURCE_WORD, SOURCE_SET };

  -- Where a recall takes its tracked fields: a word, or the final state of the burst in a set
  Source: record
    kind: SourceKind;
    word: Word;
    set: SetId;
  end;

  Pending: record
    valid: boolean;
    onu: Onu;
    slot: Slot;
    source: Source;
    forwarded: boolean;                          -- its source is read from source_slot until it leaves
    source_slot: Slot;
    loaded: boolean;                             -- set loaded
    copy: boolean;                               -- decided at the load: the burst copies the other set
    discard: boolean;                            -- recalled before a core reset
  end;

  SlotState: enum { SLOT_EMPTY, SLOT_FILLED, SLOT_WAIT_SET };

  RingSlot: record
    state: SlotState;
    word: Word;
    set: SetId;
    onu: Onu;
    late: boolean;
    owed: boolean;                               -- completion not yet pushed
  end;

  StateSet: record
    busy: boolean;                               -- burst loaded, not yet captured
    used: boolean;                               -- holds some burst's state
    onu: Onu;
    word: Word;
    slot: Slot;
    discard: boolean;
    mirror: boolean;                             -- loaded by copy, takes the other set's late updates
  end;

  Completion: record
    late: boolean;
    onu: Onu;
    word: Word;
  end;

  BufferEntry: record
    valid: boolean;
    word: Word;
  end;

  CorePhase: enum { CORE_RUN, CORE_RESET };
  SamplePhase: enum { SAMPLE_RUN, SAMPLE_RESET };

-- STATE
var
  resets_left: 0..1;                             -- one reset, so liveness cannot lean on it
  head_valid: boolean;                           -- a grant at the head of the stream
  head_onu: Onu;

  core_phase: CorePhase;
  sample_phase: SamplePhase;

  queue: array [0..QUEUE_SIZE - 1] of Onu;       -- outstanding, recall order
  queue_count: 0..QUEUE_SIZE;

  tracked: array [Onu] of Word;                  -- macro T
  buffer: array [Onu] of BufferEntry;            -- searched by ONU, one entry each
  buffer_count: 0..ONU_COUNT;

  report_count: 0..REPORT_SIZE;
  read_slot: boolean;

  recall_fifo: array [0..RECALL_DEPTH - 1] of Recall;
  recall_count: 0..RECALL_DEPTH;

  return_fifo: array [0..RETURN_DEPTH - 1] of Completion;
  return_count: 0..RETURN_DEPTH;

  pending: Pending;
  sets: array [SetId] of StateSet;
  last_set: SetId;                               -- set of the last started burst
  any_started: boolean;
  ring: array [Slot] of RingSlot;
  take_slot: Slot;
  push_slot: Slot;

-- GHOST HELPERS

-- A newer state of onu exists: every older copy goes stale
procedure Supersede(onu: Onu);
begin
  tracked[onu].current := false;
  if buffer[onu].valid then
    buffer[onu].word.current := false;
  endif;
  for i: 0..RECALL_DEPTH - 1 do
    if i < recall_count & recall_fifo[i].onu = onu & recall_fifo[i].distance = 0 then
      recall_fifo[i].tracked.current := false;
    endif;
  endfor;
  for i: 0..RETURN_DEPTH - 1 do
    if i < return_count & return_fifo[i].onu = onu then
      return_fifo[i].word.current := false;
    endif;
  endfor;
  for s: Slot do
    if ring[s].state = SLOT_FILLED & ring[s].word.owner = onu then
      ring[s].word.current := false;
    endif;
  endfor;
  for x: SetId do
    if sets[x].used & sets[x].word.owner = onu then
      sets[x].word.current := false;
    endif;
  endfor;
  if pending.valid & pending.source.kind = SOURCE_WORD & pending.source.word.owner = onu then
    pending.source.word.current := false;
  endif;
end;

function Stored(onu: Onu): Word;
begin
  if buffer[onu].valid then
    return buffer[onu].word;
  endif;
  return tracked[onu];
end;

function Outstanding(onu: Onu): boolean;
begin
  for i: 0..QUEUE_SIZE - 1 do
    if i < queue_count & queue[i] = onu then
      return true;
    endif;
  endfor;
  return false;
end;

-- Recalls back to the latest outstanding one of onu, 0 if none
function DistanceOf(onu: Onu): 0..QUEUE_SIZE;
var found: 0..QUEUE_SIZE;
begin
  found := 0;
  for i: 0..QUEUE_SIZE - 1 do
    if i < queue_count & queue[i] = onu then
      found := queue_count - i;
    endif;
  endfor;
  return found;
end;

-- A report that finds the queue full is dropped and counted
procedure Report();
begin
  if report_count < REPORT_SIZE then
    report_count := report_count + 1;
  endif;
end;

procedure ClearSample();
begin
  undefine pending;
  pending.valid := false;
  for x: SetId do
    undefine sets[x];
    sets[x].busy := false;
    sets[x].used := false;
  endfor;
  undefine last_set;
  any_started := false;
  for s: Slot do
    undefine ring[s];
    ring[s].state := SLOT_EMPTY;
    ring[s].owed := false;
  endfor;
  take_slot := 0;
  push_slot := 0;
end;

procedure ClearQueue();
begin
  undefine queue;
  queue_count := 0;
end;

procedure ClearRecallFifo();
begin
  undefine recall_fifo;
  recall_count := 0;
end;

procedure ClearReturnFifo();
begin
  undefine return_fifo;
  return_count := 0;
end;

-- Forget what no later recall can read, so equal states compare equal
procedure Tidy();
begin
  for x: SetId do
    if !sets[x].busy & sets[x].used then
      if !(any_started & x = last_set) | !Outstanding(sets[x].onu) then
        undefine sets[x];
        sets[x].busy := false;
        sets[x].used := false;
      endif;
    endif;
    if !sets[x].busy then
      undefine sets[x].discard;
      undefine sets[x].mirror;
      undefine sets[x].slot;
    endif;
    if !sets[x].busy & !sets[x].used then
      undefine sets[x].onu;
    endif;
  endfor;
  for s: Slot do
    if !ring[s].owed then
      undefine ring[s].late;
      if ring[s].state = SLOT_FILLED then
        if !Outstanding(ring[s].onu) then
          undefine ring[s];
          ring[s].state := SLOT_EMPTY;
          ring[s].owed := false;
        endif;
      endif;
    endif;
  endfor;
end;

-- START
startstate
begin
  undefine head_onu;
  head_valid := false;
  core_phase := CORE_RUN;
  sample_phase := SAMPLE_RUN;
  resets_left := 1;
  ClearQueue();
  for o: Onu do
    tracked[o].owner := o;
    tracked[o].current := true;
    undefine buffer[o];
    buffer[o].valid := false;
  endfor;
  buffer_count := 0;
  report_count := 0;
  read_slot := false;
  ClearRecallFifo();
  ClearReturnFifo();
  ClearSample();
end;

-- GRANT STREAM

ruleset onu: Onu do
  rule "scheduler offers a grant"
    !head_valid
  ==>
  begin
    head_valid := true;
    head_onu := onu;
  end;
end;

-- Configuration packets complete when taken, only a grant is ever held
ruleset kind: Kind; onu: Onu do
  rule "core takes a packet other than a grant"
    core_phase = CORE_RUN & !head_valid & kind != GRANT
  ==>
  var word: Word;
  begin
    switch kind
    case SHORT_GRANT, RESERVED:
      Report();
    case WRITE_CONFIGURED:
    case WRITE_TRACKED:
      if Outstanding(onu) | (!buffer[onu].valid & buffer_count = BUFFER_SIZE) then
        Report();
      else
        Supersede(onu);
        if !buffer[onu].valid then
          buffer_count := buffer_count + 1;
        endif;
        buffer[onu].valid := true;
        buffer[onu].word.owner := onu;
        buffer[onu].word.current := true;
      endif;
    case READ_CONFIGURED:
      if !read_slot then
        read_slot := true;
      endif;
    case READ_TRACKED:
      if !read_slot then
        if !Outstanding(onu) then
          word := Stored(onu);
          assert word.owner = onu & word.current "configuration read returns an old tracked word";
        endif;
        read_slot := true;
      endif;
    endswitch;
  end;
end;

-- Held while the ONU is outstanding beyond the forwarding window, or the recall FIFO or the queue is full
rule "core recalls or forwards a grant"
  core_phase = CORE_RUN & head_valid
  & DistanceOf(head_onu) <= RING_SIZE & recall_count < RECALL_DEPTH & queue_count < QUEUE_SIZE
==>
var onu: Onu;
    distance: Distance;
begin
  onu := head_onu;
  distance := DistanceOf(onu);

  recall_fifo[recall_count].onu := onu;
  recall_fifo[recall_count].distance := distance;
  if distance = 0 then
    recall_fifo[recall_count].tracked := Stored(onu);
  endif;
  recall_count := recall_count + 1;

  queue[queue_count] := onu;
  queue_count := queue_count + 1;

  undefine head_onu;
  head_valid := false;
end;

-- REPORT QUEUE

rule "MAC takes a burst or error report"
  report_count > 0
==>
begin
  report_count := report_count - 1;
end;

rule "MAC takes configuration read data"
  read_slot
==>
begin
  read_slot := false;
end;

-- WRITE-BACK AND BUFFER

rule "core pops the return FIFO"
  core_phase = CORE_RUN & return_count > 0
  & (buffer[return_fifo[0].onu].valid | buffer_count < BUFFER_SIZE)
==>
var entry: Completion;
begin
  entry := return_fifo[0];
  for i: 0..RETURN_DEPTH - 1 do
    if i + 1 < return_count then
      return_fifo[i] := return_fifo[i + 1];
    else
      undefine return_fifo[i];
    endif;
  endfor;
  return_count := return_count - 1;

  assert queue_count > 0 & queue[0] = entry.onu "write-back out of recall order";
  for i: 0..QUEUE_SIZE - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;

  assert entry.word.owner = entry.onu "write-back carries another ONU's word";
  if !buffer[entry.onu].valid then
    buffer_count := buffer_count + 1;
  endif;
  buffer[entry.onu].valid := true;
  buffer[entry.onu].word := entry.word;

  Report();
  Tidy();
end;

ruleset onu: Onu do
  rule "buffer drains an entry to macro T"
    core_phase = CORE_RUN & buffer[onu].valid
  ==>
  begin
    tracked[onu] := buffer[onu].word;
    undefine buffer[onu];
    buffer[onu].valid := false;
    buffer_count := buffer_count - 1;
  end;
end;

-- SEQUENCER

-- The head recall takes the next ring slot, and its source is resolved from the recall or the ring
procedure TakeHead(var onu: Onu; var source: Source; var forwarded: boolean; var source_slot: Slot);
var entry: Recall;
begin
  if pending.valid then
    if pending.forwarded then
      assert pending.source_slot != take_slot "ring slot taken again while a held grant reads it";
    endif;
  endif;
  entry := recall_fifo[0];
  for i: 0..RECALL_DEPTH - 1 do
    if i + 1 < recall_count then
      recall_fifo[i] := recall_fifo[i + 1];
    else
      undefine recall_fifo[i];
    endif;
  endfor;
  recall_count := recall_count - 1;

  onu := entry.onu;
  undefine source;
  undefine source_slot;
  forwarded := entry.distance != 0;
  if entry.distance = 0 then
    source.kind := SOURCE_WORD;
    source.word := entry.tracked;
  else
    source_slot := (take_slot + RING_SLOTS - entry.distance) % RING_SLOTS;
    assert ring[source_slot].state != SLOT_EMPTY "forwarded from an empty ring slot";
    if ring[source_slot].state = SLOT_FILLED then
      source.kind := SOURCE_WORD;
      source.word := ring[source_slot].word;
    else
      source.kind := SOURCE_SET;
      source.set := ring[source_slot].set;
    endif;
  endif;

  undefine ring[take_slot];
  ring[take_slot].state := SLOT_EMPTY;
  ring[take_slot].onu := entry.onu;
  ring[take_slot].owed := true;
  take_slot := (take_slot + 1) % RING_SLOTS;
end;

-- A late grant's slot keeps the fields the burst would have started from
procedure StoreDropped(slot: Slot; onu: Onu; source: Source);
begin
  if source.kind = SOURCE_WORD then
    assert source.word.owner = onu & source.word.current
      "late grant written back from an old or foreign tracked word";
    ring[slot].state := SLOT_FILLED;
    ring[slot].word := source.word;
  else
    ring[slot].state := SLOT_WAIT_SET;
    ring[slot].set := source.set;
  endif;
  ring[slot].late := true;
end;

-- A slot is reused only after its completion is pushed
rule "sequencer takes a recall"
  sample_phase = SAMPLE_RUN & recall_count > 0 & !pending.valid & !ring[take_slot].owed
==>
var onu: Onu;
    source: Source;
    forwarded: boolean;
    source_slot: Slot;
begin
  pending.slot := take_slot;
  TakeHead(onu, source, forwarded, source_slot);
  pending.valid := true;
  pending.loaded := false;
  undefine pending.copy;
  pending.discard := false;
  pending.onu := onu;
  pending.source := source;
  pending.forwarded := forwarded;
  if forwarded then
    pending.source_slot := source_slot;
  else
    undefine pending.source_slot;
  endif;
end;

-- While a grant is held, the late-grant filter drops a late head recall in its own slot. It waits while the
-- recall's source is the held grant's slot, which is decided only when that grant starts or is dropped, and while
-- the slot to take is the held grant's source.
rule "late-grant filter drops the head recall"
  sample_phase = SAMPLE_RUN & recall_count > 0 & pending.valid & !pending.discard & !ring[take_slot].owed
  & (recall_fifo[0].distance = 0
     | (take_slot + RING_SLOTS - recall_fifo[0].distance) % RING_SLOTS != pending.slot)
  & (pending.forwarded ? take_slot != pending.source_slot : true)
==>
var onu: Onu;
    source: Source;
    forwarded: boolean;
    source_slot: Slot;
    slot: Slot;
begin
  slot := take_slot;
  TakeHead(onu, source, forwarded, source_slot);
  StoreDropped(slot, onu, source);
  Tidy();
end;

-- Sets alternate, and a set is loaded only once captured. The load fixes whether the burst copies the other set.
rule "sequencer loads the set"
  sample_phase = SAMPLE_RUN & pending.valid & !pending.loaded
  & !sets[any_started ? 1 - last_set : 0].busy
==>
begin
  pending.loaded := true;
  pending.copy := !pending.discard & pending.source.kind = SOURCE_SET;
  if pending.copy then
    assert any_started & pending.source.set = last_set "copy from a set other than the last started burst";
  endif;
end;

-- A copy whose source was captured after the load takes the captured state and mirrors nothing
rule "sequencer starts the burst"
  sample_phase = SAMPLE_RUN & pending.valid & pending.loaded
==>
var target: SetId;
    other: SetId;
begin
  target := any_started ? 1 - last_set : 0;
  other := 1 - target;

  if !pending.discard then
    if !pending.copy then
      assert pending.source.word.owner = pending.onu & pending.source.word.current
        "burst starts from an old or foreign tracked word";
      sets[target].word := pending.source.word;
      sets[target].mirror := false;
    else
      assert sets[other].used & sets[other].onu = pending.onu & sets[other].word.current
        "copied set is not this ONU's latest state";
      sets[target].word := sets[other].word;
      sets[target].mirror := sets[other].busy;
    endif;
    ring[pending.slot].state := SLOT_WAIT_SET;
    ring[pending.slot].set := target;
    ring[pending.slot].late := false;
  else
    undefine sets[target].word;
    sets[target].mirror := false;
  endif;

  sets[target].busy := true;
  sets[target].used := true;
  sets[target].onu := pending.onu;
  sets[target].slot := pending.slot;
  sets[target].discard := pending.discard;
  if pending.discard then
    undefine sets[target].slot;
    undefine sets[target].word;
    sets[target].used := false;
  endif;
  last_set := target;
  any_started := true;

  undefine pending;
  pending.valid := false;
  Tidy();
end;

-- Late: the slot keeps the fields the burst would have started from
rule "sequencer drops a late grant"
  sample_phase = SAMPLE_RUN & pending.valid
==>
begin
  if !pending.discard then
    StoreDropped(pending.slot, pending.onu, pending.source);
  endif;
  undefine pending;
  pending.valid := false;
  Tidy();
end;

-- Capture fills every slot that waits for this set, dropped grants' slots included
-- Captures come in burst order: both end and fit landing times grow with the start
ruleset x: SetId do
  rule "sample path captures a set"
    sample_phase = SAMPLE_RUN & sets[x].busy & !(sets[1 - x].busy & x = last_set)
  ==>
  var onu: Onu;
  begin
    sets[x].busy := false;
    if !sets[x].discard then
      onu := sets[x].onu;
      Supersede(onu);
      sets[x].word.owner := onu;
      sets[x].word.current := true;
      if sets[1 - x].busy & sets[1 - x].mirror then
        sets[1 - x].word := sets[x].word;
        sets[1 - x].mirror := false;
      endif;
      for s: Slot do
        if ring[s].state = SLOT_WAIT_SET & ring[s].set = x then
          ring[s].state := SLOT_FILLED;
          undefine ring[s].set;
          ring[s].word := sets[x].word;
        endif;
      endfor;
      if pending.valid & !pending.discard & pending.source.kind = SOURCE_SET & pending.source.set = x then
        pending.source.kind := SOURCE_WORD;
        undefine pending.source.set;
        pending.source.word := sets[x].word;
      endif;
    endif;
    undefine sets[x].slot;
    sets[x].mirror := false;
    Tidy();
  end;
end;

rule "sequencer pushes the next completion in recall order"
  sample_phase = SAMPLE_RUN & ring[push_slot].owed & ring[push_slot].state = SLOT_FILLED
  & return_count < RETURN_DEPTH
==>
begin
  return_fifo[return_count].late := ring[push_slot].late;
  return_fifo[return_count].onu := ring[push_slot].onu;
  return_fifo[return_count].word := ring[push_slot].word;
  return_count := return_count + 1;
  ring[push_slot].owed := false;
  push_slot := (push_slot + 1) % RING_SLOTS;
  Tidy();
end;

-- RESETS

-- rst_core_n before the sample side has seen it, sweep included
rule "rst_core_n asserted"
  core_phase = CORE_RUN & sample_phase = SAMPLE_RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_phase := CORE_RESET;
  undefine head_onu;
  head_valid := false;
  ClearQueue();
  for o: Onu do
    Supersede(o);
  endfor;
  for o: Onu do
    tracked[o].owner := o;
    tracked[o].current := true;
    undefine buffer[o];
    buffer[o].valid := false;
  endfor;
  buffer_count := 0;
  report_count := 0;
  read_slot := false;
  ClearRecallFifo();
  ClearReturnFifo();

  -- pushes before core_reset_active are lost in the held FIFO
  for s: Slot do
    undefine ring[s];
    ring[s].state := SLOT_EMPTY;
    ring[s].owed := false;
  endfor;
  take_slot := 0;
  push_slot := 0;
  if pending.valid then
    pending.discard := true;
    undefine pending.source;
    pending.forwarded := false;
    undefine pending.source_slot;
  endif;
  for x: SetId do
    if sets[x].busy then
      sets[x].discard := true;
      sets[x].mirror := false;
    endif;
    undefine sets[x].word;
    undefine sets[x].slot;
    sets[x].used := false;
  endfor;
end;

-- core_reset_active seen on clk_smp, sweep and flush done
rule "core reset completes"
  core_phase = CORE_RESET
==>
begin
  undefine pending;
  pending.valid := false;
  core_phase := CORE_RUN;
end;

-- rst_smp_n before the core has seen it. The core keeps its FIFO count until smp_reset_active.
rule "rst_smp_n asserted"
  core_phase = CORE_RUN & sample_phase = SAMPLE_RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  sample_phase := SAMPLE_RESET;
  ClearSample();
end;

-- smp_reset_active seen on clk_core: queue emptied, refinements in flight and a held grant lost
rule "sample reset completes"
  sample_phase = SAMPLE_RESET
==>
begin
  undefine head_onu;
  head_valid := false;
  ClearQueue();
  ClearRecallFifo();
  ClearReturnFifo();
  for o: Onu do
    if buffer[o].valid then
      assert buffer[o].word.owner = o "buffer holds another ONU's word";
      buffer[o].word.current := true;
    else
      tracked[o].current := true;
    endif;
  endfor;
  sample_phase := SAMPLE_RUN;
end;

-- PROPERTIES

invariant "buffer within its size"
  buffer_count <= BUFFER_SIZE;

invariant "outstanding queue within recall FIFO, ring and return FIFO"
  queue_count <= QUEUE_SIZE;

invariant "a set mirrors only the running burst that it copied"
  forall x: SetId do
    (sets[x].busy & !sets[x].discard & sets[x].mirror) -> (sets[1 - x].busy & sets[1 - x].onu = sets[x].onu)
  end;

invariant "stored tracked words belong to their ONU"
  forall o: Onu do
    tracked[o].owner = o & (buffer[o].valid -> buffer[o].word.owner = o)
  end;

invariant "an ONU with nothing outstanding has its latest state stored"
  core_phase = CORE_RUN & sample_phase = SAMPLE_RUN ->
  forall o: Onu do
    Outstanding(o) | (buffer[o].valid ? buffer[o].word.current : tracked[o].current)
  end;

liveness "every packet is taken and all recalls retire"
  !head_valid & queue_count = 0 & recall_count = 0 & return_count = 0 & !pending.valid;
