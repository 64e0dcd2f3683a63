-- SIZES
const
  ONU_COUNT: 4;                                  -- bank = onu mod 2, row = onu div 2
  BANK_COUNT: 2;
  ROW_COUNT: 2;
  BUFFER_SIZE: 3;
  PRIORITY_LEVEL: 2;                             -- drain wins the bank from here up
  QUEUE_SIZE: 3;                                 -- outstanding entries

-- TYPES
type
  Onu: 0..ONU_COUNT - 1;
  Bank: 0..BANK_COUNT - 1;
  Row: 0..ROW_COUNT - 1;

  -- A copy of a tracked word. current is false once a newer state of its ONU exists.
  Word: record
    owner: Onu;
    current: boolean;
  end;

  Offer: enum { IDLE, GRANT, WRITE_TRACKED, WRITE_CONFIGURED, READ_TRACKED, READ_CONFIGURED };

  IntakeKind: enum { INTAKE_EMPTY, INTAKE_GRANT, INTAKE_WRITE_TRACKED_1, INTAKE_WRITE_TRACKED_2,
                     INTAKE_WRITE_CONFIGURED_1, INTAKE_WRITE_CONFIGURED_2, INTAKE_READ_TRACKED, INTAKE_READ_CONFIGURED };

  AccessKind: enum { ACCESS_EMPTY, ACCESS_RECALL, ACCESS_FORWARD, ACCESS_WRITE_CONFIGURED,
                     ACCESS_READ_TRACKED, ACCESS_READ_CONFIGURED };

  Stage: record
    onu: Onu;
  end;

  BufferEntry: record
    onu: Onu;
    word: Word;
  end;

  QueueEntry: record
    onu: Onu;
    sent: boolean;                               -- recall written to the FIFO
  end;

  Phase: enum { RUN, SWEEP };

-- STATE
var
  resets_left: 0..1;                             -- one reset, so liveness cannot lean on it
  phase: Phase;
  sweep_row: Row;

  tracked: array [Onu] of Word;                  -- macro T of bank, row
  configured: array [Onu] of boolean;            -- macro C holds the latest configured word

  intake: IntakeKind;                            -- packet registered from gnt_data
  intake_onu: Onu;
  access: AccessKind;                            -- macro access stage
  access_onu: Onu;

  buffer: array [0..BUFFER_SIZE - 1] of BufferEntry;   -- oldest first
  buffer_count: 0..BUFFER_SIZE;

  queue: array [0..QUEUE_SIZE - 1] of QueueEntry;
  queue_count: 0..QUEUE_SIZE;

  read_slot: boolean;

-- HELPERS

function BankOf(onu: Onu): Bank;
begin
  return onu % BANK_COUNT;
end;

function RowOf(onu: Onu): Row;
begin
  return onu / BANK_COUNT;
end;

function Outstanding(onu: Onu): boolean;
begin
  for i: 0..QUEUE_SIZE - 1 do
    if i < queue_count & queue[i].onu = onu then
      return true;
    endif;
  endfor;
  return false;
end;

function Find(onu: Onu): 0..BUFFER_SIZE;
begin
  for i: 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].onu = onu then
      return i;
    endif;
  endfor;
  return BUFFER_SIZE;
end;

-- Tracked word as the recall path sees it: buffer if pending, else macro T
function Lookup(onu: Onu): Word;
var hit: 0..BUFFER_SIZE;
begin
  hit := Find(onu);
  if hit < BUFFER_SIZE then
    return buffer[hit].word;
  endif;
  return tracked[onu];
end;

function StoredCurrent(onu: Onu): boolean;
var word: Word;
begin
  word := Lookup(onu);
  return word.current;
end;

procedure Supersede(onu: Onu);
begin
  tracked[onu].current := false;
  for i: 0..BUFFER_SIZE - 1 do
    if i < buffer_count & buffer[i].onu = onu then
      buffer[i].word.current := false;
    endif;
  endfor;
end;

procedure ClearPipeline();
begin
  intake := INTAKE_EMPTY;
  undefine intake_onu;
  access := ACCESS_EMPTY;
  undefine access_onu;
end;

procedure ClearQueue();
begin
  undefine queue;
  queue_count := 0;
end;

procedure ClearBuffer();
begin
  undefine buffer;
  buffer_count := 0;
end;

-- START
startstate
begin
  phase := RUN;
  undefine sweep_row;
  resets_left := 1;
  for o: Onu do
    tracked[o].owner := o;
    tracked[o].current := true;
    configured[o] := true;
  endfor;
  ClearPipeline();
  ClearBuffer();
  ClearQueue();
  read_slot := false;
end;

-- ONE CLK_CORE CYCLE
-- Inputs are the packet offered on gnt_data and a write-back popped from the return FIFO.

ruleset offer: Offer; offer_onu: Onu; writeback: boolean do
  rule "clk_core cycle"
    phase = RUN
    & (offer = IDLE -> offer_onu = 0)
    & (writeback -> queue_count > 0 & queue[0].sent)
  ==>
  var drain: boolean;
      drain_onu: Onu;
      drain_refilled: boolean;
      stall: boolean;
      word: Word;
      ready: boolean;
      onu: Onu;
      hit: 0..BUFFER_SIZE;
      next_intake: IntakeKind;
      next_intake_onu: Onu;
      next_access: AccessKind;
      next_access_onu: Onu;
      insert_count: 0..2;
      insert_onu: array [0..1] of Onu;
      insert_word: array [0..1] of Word;
      insert_hit: array [0..1] of 0..BUFFER_SIZE;
  begin
    -- Bank arbitration for macro T
    drain := buffer_count > 0;
    stall := false;
    if drain then
      drain_onu := buffer[0].onu;
      if (access = ACCESS_RECALL | access = ACCESS_READ_TRACKED) & BankOf(access_onu) = BankOf(drain_onu) then
        if buffer_count >= PRIORITY_LEVEL then
          -- the recall waits a cycle, a tracked read is rejected
          if access = ACCESS_RECALL then
            stall := true;
          else
            read_slot := false;
            access := ACCESS_EMPTY;
            undefine access_onu;
          endif;
        else
          drain := false;
        endif;
      endif;
    endif;

    -- Macro access stage, searched against the buffer at the start of the cycle
    switch access
    case ACCESS_RECALL:
      if !stall then
        word := Lookup(access_onu);
        assert word.owner = access_onu & word.current "recall returns an old tracked word";
        assert configured[access_onu] "recall returns an old configured word";
      endif;
    case ACCESS_FORWARD:
      assert configured[access_onu] "forwarded grant returns an old configured word";
    case ACCESS_READ_TRACKED:
      if !Outstanding(access_onu) then
        word := Lookup(access_onu);
        assert word.owner = access_onu & word.current "configuration read returns an old tracked word";
      endif;
    case ACCESS_READ_CONFIGURED:
      assert configured[access_onu] "configuration read returns an old configured word";
    case ACCESS_WRITE_CONFIGURED:
      configured[access_onu] := true;
    endswitch;

    -- Write-back from the return FIFO, in recall order
    insert_count := 0;
    undefine insert_onu;
    undefine insert_word;
    if writeback then
      onu := queue[0].onu;
      Supersede(onu);
      insert_onu[insert_count] := onu;
      insert_word[insert_count].owner := onu;
      insert_word[insert_count].current := true;
      insert_count := insert_count + 1;
    endif;

    -- Intake stage
    next_access := ACCESS_EMPTY;
    undefine next_access_onu;
    next_intake := INTAKE_EMPTY;
    undefine next_intake_onu;
    ready := !stall;
    if stall then
      next_intake := intake;
      if intake != INTAKE_EMPTY then
        next_intake_onu := intake_onu;
      endif;
    else
      switch intake
      case INTAKE_GRANT:
        if stall | queue_count = QUEUE_SIZE then
          ready := false;
          next_intake := intake;
          next_intake_onu := intake_onu;
        else
          next_access := Outstanding(intake_onu) ? ACCESS_FORWARD : ACCESS_RECALL;
          next_access_onu := intake_onu;
          queue[queue_count].onu := intake_onu;
          queue[queue_count].sent := false;
          queue_count := queue_count + 1;
        endif;
      case INTAKE_WRITE_TRACKED_1:
        ready := false;
        next_intake := INTAKE_WRITE_TRACKED_2;
        next_intake_onu := intake_onu;
      case INTAKE_WRITE_TRACKED_2:
        -- a write-back in this cycle still counts as outstanding
        hit := Find(intake_onu);
        if !Outstanding(intake_onu) & (hit < BUFFER_SIZE | buffer_count < BUFFER_SIZE) then
          Supersede(intake_onu);
          insert_onu[insert_count] := intake_onu;
          insert_word[insert_count].owner := intake_onu;
          insert_word[insert_count].current := true;
          insert_count := insert_count + 1;
        endif;
      case INTAKE_WRITE_CONFIGURED_1:
        ready := false;
        next_intake := INTAKE_WRITE_CONFIGURED_2;
        next_intake_onu := intake_onu;
      case INTAKE_WRITE_CONFIGURED_2:
        configured[intake_onu] := false;
        next_access := ACCESS_WRITE_CONFIGURED;
        next_access_onu := intake_onu;
      case INTAKE_READ_TRACKED, INTAKE_READ_CONFIGURED:
        if !read_slot then
          read_slot := true;
          next_access := intake = INTAKE_READ_TRACKED ? ACCESS_READ_TRACKED : ACCESS_READ_CONFIGURED;
          next_access_onu := intake_onu;
        endif;
      endswitch;
    endif;

    -- The access stage moves on unless it stalls
    if access = ACCESS_RECALL | access = ACCESS_FORWARD then
      if !stall then
        for i: 0..QUEUE_SIZE - 1 do
          if i < queue_count & !queue[i].sent & (i = 0 | queue[i - 1].sent) then
            queue[i].sent := true;
          endif;
        endfor;
      endif;
    endif;
    if stall then
      next_access := access;
      next_access_onu := access_onu;
    endif;

    -- Retire the queue head of the write-back
    if writeback then
      for i: 0..QUEUE_SIZE - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      queue_count := queue_count - 1;
    endif;

    -- Buffer update. Insertions search the buffer as it was at the start of the cycle, so a
    -- write-back may land on the entry that drains in this cycle. That entry then stays.
    if drain then
      tracked[drain_onu] := buffer[0].word;
    endif;
    drain_refilled := false;
    for k: 0..1 do
      insert_hit[k] := BUFFER_SIZE;
      if k < insert_count then
        insert_hit[k] := Find(insert_onu[k]);
        if insert_hit[k] < BUFFER_SIZE then
          buffer[insert_hit[k]].word := insert_word[k];
          if drain & insert_hit[k] = 0 then
            drain_refilled := true;
          endif;
        endif;
      endif;
    endfor;
    if drain & !drain_refilled then
      for i: 0..BUFFER_SIZE - 1 do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        else
          undefine buffer[i];
        endif;
      endfor;
      buffer_count := buffer_count - 1;
    endif;
    for k: 0..1 do
      if k < insert_count & insert_hit[k] = BUFFER_SIZE then
        assert buffer_count < BUFFER_SIZE "write-back buffer overflow";
        buffer[buffer_count].onu := insert_onu[k];
        buffer[buffer_count].word := insert_word[k];
        buffer_count := buffer_count + 1;
      endif;
    endfor;

    -- New packet from the stream when ready
    if ready & next_intake = INTAKE_EMPTY & offer != IDLE then
      next_intake_onu := offer_onu;
      switch offer
      case GRANT:
        next_intake := INTAKE_GRANT;
      case WRITE_TRACKED:
        next_intake := INTAKE_WRITE_TRACKED_1;
      case WRITE_CONFIGURED:
        next_intake := INTAKE_WRITE_CONFIGURED_1;
      case READ_TRACKED:
        next_intake := INTAKE_READ_TRACKED;
      case READ_CONFIGURED:
        next_intake := INTAKE_READ_CONFIGURED;
      endswitch;
    endif;

    intake := next_intake;
    if intake = INTAKE_EMPTY then
      undefine intake_onu;
    else
      intake_onu := next_intake_onu;
    endif;
    access := next_access;
    if access = ACCESS_EMPTY then
      undefine access_onu;
    else
      access_onu := next_access_onu;
    endif;
  end;
end;

rule "MAC takes configuration read data"
  read_slot & access != ACCESS_READ_TRACKED & access != ACCESS_READ_CONFIGURED
==>
begin
  read_slot := false;
end;

-- SWEEP AFTER RST_CORE_N

rule "rst_core_n"
  phase = RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for o: Onu do
    Supersede(o);
    configured[o] := false;
  endfor;
  ClearPipeline();
  ClearBuffer();
  ClearQueue();
  read_slot := false;
  phase := SWEEP;
  sweep_row := 0;
end;

-- One row of every bank per cycle, gnt_ready low throughout
rule "sweep cycle"
  phase = SWEEP
==>
begin
  for o: Onu do
    if RowOf(o) = sweep_row then
      tracked[o].owner := o;
      tracked[o].current := true;
      configured[o] := true;
    endif;
  endfor;
  if sweep_row = ROW_COUNT - 1 then
    phase := RUN;
    undefine sweep_row;
  else
    sweep_row := sweep_row + 1;
  endif;
end;

-- RST_SMP_N SEEN ON CLK_CORE

-- Recalls in flight are flushed with the FIFO and their refinements are lost
rule "smp_reset_active"
  phase = RUN & resets_left > 0
==>
var hit: 0..BUFFER_SIZE;
begin
  resets_left := resets_left - 1;
  if intake = INTAKE_GRANT then
    intake := INTAKE_EMPTY;
    undefine intake_onu;
  endif;
  if access = ACCESS_RECALL | access = ACCESS_FORWARD then
    access := ACCESS_EMPTY;
    undefine access_onu;
  endif;
  ClearQueue();
  for o: Onu do
    hit := Find(o);
    if hit < BUFFER_SIZE then
      buffer[hit].word.current := true;
    else
      tracked[o].current := true;
    endif;
  endfor;
end;

-- PROPERTIES

invariant "buffer holds one entry per ONU"
  forall i: 0..BUFFER_SIZE - 1 do
    forall j: 0..BUFFER_SIZE - 1 do
      (i < j & j < buffer_count) -> buffer[i].onu != buffer[j].onu
    end
  end;

invariant "stored tracked words belong to their ONU"
  forall o: Onu do tracked[o].owner = o end
  & forall i: 0..BUFFER_SIZE - 1 do i < buffer_count -> buffer[i].word.owner = buffer[i].onu end;

invariant "an ONU with nothing outstanding has its latest state stored"
  phase = RUN ->
  forall o: Onu do
    Outstanding(o) | StoredCurrent(o)
  end;

liveness "pipeline and buffer empty out"
  phase = RUN & intake = INTAKE_EMPTY & access = ACCESS_EMPTY & buffer_count = 0 & queue_count = 0;
