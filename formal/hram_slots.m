-- ============================================================================
-- hram_slots.m  HyperRAM slot holds between DMA, trace and replay
-- ============================================================================

-- FAULT plants one fault for the self-check of make model (0: none).
--   1  hold granted on a slot that DMA holds
--   2  DMA header check ignores a REPLAY hold
--   3  record_done at the weights write, before the status block
--   4  ring of two slots (the rule as first written)
--   5  trace writer takes a COPY_START while a status block is due or two
--      copies wait for their solves
--   6  copy does not clear the status block first
--   7  DMA_WRITE to a ring slot accepted
--   8  DMA header check sees granted holds only, not waiting ones
--   9  ring wraps one slot past its last slot
--  10  ring of two slots, and a COPY_START waits in the port for the open
--      record in its slot
--  11  trace_copy_allow tied high, so a refused copy word stands in the port
--  12  trace_copy_allow high during a copy whatever the matrix queue's room
--
-- Slots 0 to RING - 1 are the trace ring and slot REPLAY_SLOT is the replay
-- region, with a replay list of one entry. Every link matrix is traced, and
-- every replayed one gets a record in the replay slot. A HyperRAM burst is
-- one rule, because the arbiter has one request in flight at a time (checked
-- in hram_pipeline.m). Data is followed by ghost flags rather than by
-- matrix identities: a ring slot's matrix area is intact from the last write
-- of its copy until another write reaches it, and a host read is dirty when
-- a write reaches its slot between its status and body reads.

const
  FAULT       : 0;
  RING        : 3;    -- ring slots, at least 3
  SMALL_RING  : 2;    -- ring slots with faults 4 and 10
  REPLAY_SLOT : 3;

type
  slot_t    : 0..REPLAY_SLOT;
  buffer_id : 0..1;
  source_t  : enum { LINK, REPLAY };
  state_t   : enum { FREE, FULL, COPY, READY, SOLVE };
  engine_t  : enum { IDLE, SOLVING, WEIGHTS };
  word_t    : enum { EMPTY, COPY_START, SAMPLES, COPY_END, SOLVE_START, R_ENTRY };
  copier_t  : enum { STOPPED, SEND_START, SEND_SAMPLES, SEND_END, WAIT_END };
  copy_t    : enum { C_IDLE, C_WANT, C_TAKE, C_WRITING };
  record_t  : enum { R_IDLE, R_WANT, R_OPEN, R_ROWS, R_WEIGHTS, R_STATUS };
  replay_t  : enum { P_IDLE, P_WANT, P_READ, P_SEND };
  holder_t  : enum { COPY_HOLD, RECORD_HOLD, REPLAY_HOLD };
  host_t    : enum { H_IDLE, H_WRITE, H_STATUS1, H_BODY, H_STATUS2 };

  buffer_t : record
    state    : state_t;
    replayed : boolean;
  end;

  hold_t : record
    request : boolean;
    slot    : slot_t;
    grant   : boolean;
    waited  : boolean;
  end;

var
  -- subsystem
  source        : source_t;
  buffer        : array [buffer_id] of buffer_t;
  oldest        : buffer_id;
  copier        : copier_t;
  copy_buffer   : buffer_id;
  engine        : engine_t;
  engine_buffer : buffer_id;
  engine_replay : boolean;
  solve_pending : boolean;
  rows_pending  : boolean;
  port          : word_t;

  -- trace writer
  ring_next     : slot_t;
  record_next   : slot_t;
  copy          : copy_t;
  copy_slot     : slot_t;
  recorder      : record_t;
  record_slot   : slot_t;
  record_replay : boolean;

  -- replay reader
  replay        : replay_t;

  -- slot manager
  hold          : array [holder_t] of hold_t;
  dma_held      : boolean;
  dma_slot      : slot_t;

  -- HyperRAM contents: each slot's status block valid, the replay slot's
  -- matrix whole
  status        : array [slot_t] of boolean;
  replay_loaded : boolean;

  -- host: a DMA_WRITE of one matrix in two bursts, or a record read as three
  -- DMA_READs (status, body, status) of ring slot 0 or the replay slot. A
  -- status block written into the slot during the read (renewed) carries
  -- another sequence number, which the host sees.
  host          : host_t;
  host_slot     : slot_t;
  host_burst    : 0..1;
  host_accepted : boolean;
  host_dirty    : boolean;
  host_renewed  : boolean;

  -- ring records open from copy start to status block, and the last record
  -- counted in TRACE_RECORDS while its slot has not been copied into again
  open          : array [slot_t] of boolean;
  intact        : array [slot_t] of boolean;
  counted       : boolean;
  counted_slot  : slot_t;

-- ---- procedures ------------------------------------------------------------

function ring_size() : 1..RING+1;
begin
  if FAULT = 4 | FAULT = 10 then
    return SMALL_RING;
  elsif FAULT = 9 then
    return RING + 1;
  end;
  return RING;
end;

function waiting(b : buffer_id) : boolean;
begin
  return buffer[b].state = FULL | buffer[b].state = COPY | buffer[b].state = READY;
end;

function any_state(s : state_t) : boolean;
begin
  return exists b : buffer_id do buffer[b].state = s end;
end;

function holds(h : holder_t; s : slot_t) : boolean;
begin
  return hold[h].request & hold[h].grant & hold[h].slot = s;
end;

function requests(h : holder_t; s : slot_t) : boolean;
begin
  return hold[h].request & hold[h].slot = s;
end;

procedure request_hold(h : holder_t; s : slot_t);
begin
  hold[h].request := true;
  hold[h].slot := s;
  hold[h].grant := false;
  hold[h].waited := false;
end;

procedure release_hold(h : holder_t);
begin
  undefine hold[h];
  hold[h].request := false;
end;

procedure capture(replayed : boolean);
var
  b : buffer_id;
begin
  b := (buffer[0].state = FREE ? 0 : 1);
  buffer[b].state := FULL;
  buffer[b].replayed := replayed;
  if !waiting(1 - b) then
    oldest := b;
  end;
end;

procedure clear_buffer(b : buffer_id);
begin
  undefine buffer[b];
  buffer[b].state := FREE;
end;

procedure host_done();
begin
  host := H_IDLE;
  undefine host_slot;
  undefine host_burst;
  host_accepted := false;
  host_dirty := false;
  host_renewed := false;
end;

-- a write to the matrix or results area of slot s
procedure touch(s : slot_t);
begin
  if host = H_BODY & host_slot = s then
    host_dirty := true;
  end;
end;

procedure count_record();
begin
  if !record_replay then
    counted := true;
    counted_slot := record_slot;
  end;
end;

-- copies taken whose solves have not started, the writer's table of two
function copies_waiting() : 0..RING+1;
var
  count : 0..RING+1;
begin
  count := 0;
  for s : slot_t do
    if open[s] then
      count := count + 1;
    end;
  end;
  if recorder != R_IDLE & !record_replay then
    count := count - 1;
  end;
  return count;
end;

function copy_start_ready() : boolean;
begin
  return copy = C_IDLE
         & (FAULT = 5 | (copies_waiting() != 2 & recorder != R_WEIGHTS & recorder != R_STATUS))
         & (FAULT != 10 | !open[ring_next]);
end;

-- trace_ready for a copy word
function writer_takes(w : word_t) : boolean;
begin
  switch w
  case COPY_START: return copy_start_ready();
  case SAMPLES:    return copy = C_TAKE;
  case COPY_END:   return copy = C_WRITING;
  else             return false;
  end;
end;

-- the writer takes the copy word in the port
procedure take_copy_word();
begin
  switch port
  case COPY_START:
    assert !open[ring_next] "copy overwrites an open record";
    open[ring_next] := true;
    if counted & counted_slot = ring_next then
      counted := false;
      undefine counted_slot;
    end;
    copy_slot := ring_next;
    ring_next := (ring_next + 1 = ring_size() ? 0 : ring_next + 1);
    request_hold(COPY_HOLD, copy_slot);
    copy := C_WANT;

  case SAMPLES:
    intact[copy_slot] := false;
    touch(copy_slot);
    copy := C_WRITING;

  case COPY_END:
    intact[copy_slot] := true;
    touch(copy_slot);
    release_hold(COPY_HOLD);
    copy := C_IDLE;
    undefine copy_slot;
  end;
  port := EMPTY;
end;

-- The port as it was before trace_copy_allow, for every copy word or for
-- COPY_START only
function allow_tied() : boolean;
begin
  return FAULT = 11 | (FAULT = 10 & copy = C_IDLE);
end;

-- The writer has no matrix queue here, so during a copy there is room only
-- once its hold is granted and the status block cleared.
function copy_allow() : boolean;
begin
  switch copy
  case C_IDLE: return copy_start_ready();
  case C_WANT: return FAULT = 12;
  else         return true;
  end;
end;

function copy_word() : word_t;
begin
  switch copier
  case SEND_START:   return COPY_START;
  case SEND_SAMPLES: return SAMPLES;
  case SEND_END:     return COPY_END;
  else               return EMPTY;
  end;
end;

-- ---- subsystem -------------------------------------------------------------

rule "link frame captured"
  source = LINK & any_state(FREE)
==>
  capture(false);
end;

rule "source switches"
  replay = P_IDLE
==>
  source := (source = LINK ? REPLAY : LINK);
end;

rule "replayed matrix ready"
  exists b : buffer_id do buffer[b].state = FULL & buffer[b].replayed end
==>
  for b : buffer_id do
    if buffer[b].state = FULL & buffer[b].replayed then
      buffer[b].state := READY;
    end;
  end;
end;

ruleset b : buffer_id do
  rule "copier starts"
    copier = STOPPED & buffer[b].state = FULL & !buffer[b].replayed
    & b = (buffer[oldest].state = FULL ? oldest : 1 - oldest)
  ==>
    buffer[b].state := COPY;
    copy_buffer := b;
    copier := SEND_START;
  end;
end;

rule "copier finishes"
  copier = WAIT_END & port != COPY_END & copy = C_IDLE
==>
  buffer[copy_buffer].state := READY;
  copier := STOPPED;
  undefine copy_buffer;
end;

-- The R store is read for the trace in the engine's idle cycles, and the
-- rows must be out before the next solve rewrites them. The next solve
-- therefore starts only when they are out.
rule "engine starts"
  engine = IDLE & buffer[oldest].state = READY & !rows_pending
==>
  buffer[oldest].state := SOLVE;
  engine_buffer := oldest;
  engine_replay := buffer[oldest].replayed;
  oldest := 1 - oldest;
  engine := SOLVING;
  solve_pending := true;
  rows_pending := true;
end;

rule "engine releases buffer"
  engine = SOLVING
==>
  clear_buffer(engine_buffer);
  undefine engine_buffer;
  engine := WEIGHTS;
end;

-- The trace writer taps the weight stream and holds weight_ready low until
-- the record's R rows are written.
rule "engine sends weights"
  engine = WEIGHTS & recorder = R_ROWS & !solve_pending & !rows_pending
==>
  engine := IDLE;
  undefine engine_replay;
  recorder := R_WEIGHTS;
end;

-- ---- trace port ------------------------------------------------------------

-- The copier and the R store share the port register, so an engine word waits
-- behind a copy word that the writer refuses. A copy word enters the register
-- only at an edge with trace_copy_allow high and is then taken in the next
-- cycle. The model has no cycles, so the load and the take are one rule.
rule "copier word to port"
  port = EMPTY & copy_word() != EMPTY & (allow_tied() | copy_allow())
==>
var
  taken : boolean;
begin
  taken := !allow_tied();
  port := copy_word();
  switch copier
  case SEND_START:   copier := SEND_SAMPLES;
  case SEND_SAMPLES: copier := SEND_END;
  case SEND_END:     copier := WAIT_END;
  end;
  if taken then
    assert writer_takes(port) "copy word allowed and refused";
    take_copy_word();
  end;
end;

rule "engine word to port"
  port = EMPTY & (solve_pending | (rows_pending & engine != IDLE))
==>
  if solve_pending then
    port := SOLVE_START;
    solve_pending := false;
  else
    port := R_ENTRY;
  end;
end;

-- ---- trace writer ----------------------------------------------------------

rule "writer takes copy word"
  (port = COPY_START | port = SAMPLES | port = COPY_END) & writer_takes(port)
==>
  take_copy_word();
end;

rule "writer clears status block"
  copy = C_WANT & hold[COPY_HOLD].grant
==>
  if FAULT != 6 then
    status[copy_slot] := false;
  end;
  copy := C_TAKE;
end;

-- The record of a link matrix goes to the slot of its copy. Copies and
-- solves of link matrices come in the same order, so a second ring pointer
-- finds it.
rule "writer takes SOLVE_START"
  port = SOLVE_START & recorder = R_IDLE
==>
  record_replay := engine_replay;
  if engine_replay then
    record_slot := REPLAY_SLOT;
  else
    record_slot := record_next;
    record_next := (record_next + 1 = ring_size() ? 0 : record_next + 1);
  end;
  request_hold(RECORD_HOLD, record_slot);
  recorder := R_WANT;
  port := EMPTY;
end;

rule "writer record granted"
  recorder = R_WANT & hold[RECORD_HOLD].grant
==>
  recorder := R_OPEN;
end;

rule "writer writes R rows"
  port = R_ENTRY & recorder = R_OPEN
==>
  touch(record_slot);
  rows_pending := false;
  recorder := R_ROWS;
  port := EMPTY;
end;

rule "writer writes weights"
  recorder = R_WEIGHTS
==>
  touch(record_slot);
  if FAULT = 3 then
    count_record();
  end;
  recorder := R_STATUS;
end;

rule "writer writes status block"
  recorder = R_STATUS
==>
  if !record_replay then
    assert intact[record_slot] "record completed over another matrix";
    open[record_slot] := false;
  end;
  status[record_slot] := true;
  if host != H_IDLE & host_slot = record_slot then
    host_renewed := true;
  end;
  if FAULT != 3 then
    count_record();
  end;
  release_hold(RECORD_HOLD);
  recorder := R_IDLE;
  undefine record_slot;
  undefine record_replay;
end;

-- ---- replay reader ---------------------------------------------------------

-- A frame starts when capture_free is high, and only replay frames are
-- captured while replay is the source, so the buffer is still free when the
-- frame arrives.
rule "replay wants slot"
  replay = P_IDLE & source = REPLAY & any_state(FREE)
==>
  request_hold(REPLAY_HOLD, REPLAY_SLOT);
  replay := P_WANT;
end;

rule "replay reads first burst"
  replay = P_WANT & hold[REPLAY_HOLD].grant
==>
  assert replay_loaded "replay reads a matrix being written";
  replay := P_READ;
end;

rule "replay reads last burst"
  replay = P_READ
==>
  assert replay_loaded "replay frame mixes two matrices";
  release_hold(REPLAY_HOLD);
  replay := P_SEND;
end;

rule "replay frame captured"
  replay = P_SEND
==>
  capture(true);
  replay := P_IDLE;
end;

-- ---- slot manager ----------------------------------------------------------

ruleset h : holder_t do
  rule "hold granted"
    hold[h].request & !hold[h].grant
    & (FAULT = 1 | !(dma_held & dma_slot = hold[h].slot))
  ==>
    hold[h].grant := true;
  end;
end;

function dma_rejected(s : slot_t; write : boolean) : boolean;
begin
  if write & s != REPLAY_SLOT & FAULT != 7 then
    return true;
  end;
  for h : holder_t do
    if h = REPLAY_HOLD & FAULT = 2 then
    elsif FAULT = 8 then
      if holds(h, s) then return true; end;
    elsif requests(h, s) then
      return true;
    end;
  end;
  return false;
end;

-- ---- host and DMA engine ---------------------------------------------------

ruleset s : slot_t do
  rule "host sends DMA_WRITE"
    host = H_IDLE & (s = 0 | s = REPLAY_SLOT)
  ==>
    host := H_WRITE;
    host_slot := s;
    host_burst := 0;
  end;

  rule "host reads status block"
    host = H_IDLE & (s = 0 | s = REPLAY_SLOT)
  ==>
    host := H_STATUS1;
    host_slot := s;
  end;
end;

rule "DMA header checked"
  host != H_IDLE & !host_accepted
==>
  if dma_rejected(host_slot, host = H_WRITE) then
    host_done();
  else
    dma_held := true;
    dma_slot := host_slot;
    host_accepted := true;
  end;
end;

-- A holder may wait for the DMA request that holds its slot, and no more.
procedure release_dma();
begin
  for h : holder_t do
    if hold[h].request & !hold[h].grant & hold[h].slot = dma_slot then
      assert !hold[h].waited "holder waits for a second DMA request";
      hold[h].waited := true;
    end;
  end;
  dma_held := false;
  undefine dma_slot;
end;

rule "DMA burst"
  host_accepted
==>
  switch host
  case H_WRITE:
    intact[host_slot] := false;
    if host_burst = 0 then
      if host_slot = REPLAY_SLOT then
        replay_loaded := false;
      end;
      host_burst := 1;
    else
      replay_loaded := true;
      release_dma();
      host_done();
    end;

  case H_STATUS1:
    release_dma();
    if !status[host_slot] then
      host_done();
    else
      host := H_BODY;
      host_accepted := false;
    end;

  case H_BODY:
    release_dma();
    host := H_STATUS2;
    host_accepted := false;

  case H_STATUS2:
    if status[host_slot] & !host_renewed then
      assert !host_dirty "host record read mixes two matrices";
    end;
    release_dma();
    host_done();
  end;
end;

-- ---- reset -----------------------------------------------------------------

startstate
  source := LINK;
  undefine buffer;
  for b : buffer_id do
    buffer[b].state := FREE;
  end;
  oldest := 0;
  copier := STOPPED;
  undefine copy_buffer;
  engine := IDLE;
  undefine engine_buffer;
  undefine engine_replay;
  solve_pending := false;
  rows_pending := false;
  port := EMPTY;
  ring_next := 0;
  record_next := 0;
  copy := C_IDLE;
  undefine copy_slot;
  recorder := R_IDLE;
  undefine record_slot;
  undefine record_replay;
  replay := P_IDLE;
  undefine hold;
  for h : holder_t do
    hold[h].request := false;
  end;
  dma_held := false;
  undefine dma_slot;
  for s : slot_t do
    status[s] := false;
    open[s] := false;
    intact[s] := false;
  end;
  replay_loaded := true;
  undefine host_slot;
  undefine host_burst;
  host := H_IDLE;
  host_accepted := false;
  host_dirty := false;
  host_renewed := false;
  counted := false;
  undefine counted_slot;
end;

-- ---- properties ------------------------------------------------------------

-- ownership: one holder per slot, except a replayed solve's record beside
-- the replay reads of the same slot (record area and matrix area)
invariant "one holder per slot"
  forall s : slot_t do
    (dma_held & dma_slot = s
       -> !holds(COPY_HOLD, s) & !holds(RECORD_HOLD, s) & !holds(REPLAY_HOLD, s))
    & !(holds(COPY_HOLD, s) & holds(RECORD_HOLD, s))
    & !(holds(COPY_HOLD, s) & holds(REPLAY_HOLD, s))
  end;

invariant "writers hold their slot"
  (copy = C_TAKE | copy = C_WRITING -> holds(COPY_HOLD, copy_slot))
  & (recorder = R_OPEN | recorder = R_ROWS | recorder = R_WEIGHTS | recorder = R_STATUS
     -> holds(RECORD_HOLD, record_slot))
  & (replay = P_READ -> holds(REPLAY_HOLD, REPLAY_SLOT));

-- data: a record counted in TRACE_RECORDS is complete until the ring starts
-- a copy into its slot again
invariant "record counted before its status block"
  counted -> status[counted_slot];

invariant "ring writes stay out of the replay region"
  (copy != C_IDLE -> copy_slot != REPLAY_SLOT)
  & (recorder != R_IDLE & !record_replay -> record_slot != REPLAY_SLOT);

-- order: a copy that waits for a DMA request on its slot never stands in the
-- port ahead of the SOLVE_START and R_ENTRY words of the solve in progress
invariant "a copy waiting for its slot never holds the solve in progress"
  rows_pending & copy = C_WANT & dma_held & dma_slot = copy_slot
    -> port = EMPTY | port = SOLVE_START | port = R_ENTRY;

-- order and progress: every request ends and the pipeline can drain
liveness "every request completes"
  host = H_IDLE & copy = C_IDLE & recorder = R_IDLE & replay = P_IDLE
  & engine = IDLE & port = EMPTY & copier = STOPPED
  & forall b : buffer_id do buffer[b].state = FREE end;
