-- One copy lane, cycle by cycle: op FIFO and credit, copy engine, deferred queue, bank ports, serve and drain

-- Cut down to 2 banks, 3 lane-local granules of 2 bytes, an op FIFO of 4 with a credit window of 1, a deferred
-- queue of 2, and at most 2 serve requests outstanding, all to bank 0. The last granule takes literal ops only.
-- Serve tags and byte values are not carried: serve requests are counted, and a bank byte only records whether
-- it has been written in this record, which is enough to see a lost request or a stale write-back. Source reads
-- are answered after any delay, so the crossbar and the other lanes are not modelled here. Liveness is checked
-- by a cooperating environment with a progress bound, because rumur's liveness check does not finish at this size.

-- ECO 1 checks revision B, the functional ECO, with a deferred queue of 4 that holds off op_ready from a count
-- of 3 and releases it at 2, three quarters and one half as at the real depth. The environment rebuilds the
-- hold from the defer_count pin and checks op_ready against it, and it bounds the wait of a serve request
-- while the hold is on.

-- Ops pass the input register and the decode register before the FIFO, and neither ever stalls. A serve
-- request in its port register is offered to the banks only while the serve queue is empty, so it reaches the
-- SRAM pins one cycle after serve_valid, as the seven-cycle remote read needs.

const
  -- 0 is revision A, the frozen lane, and 1 is revision B
  ECO: 0;

  -- 0 is the lane as specified. A value from the list below plants exactly that fault.
  BUG: 0;

  RETRY_BEHIND_FIFO: 1;
  NO_RMW_INTERLOCK: 2;
  SHORT_SERVE_QUEUE: 3;
  LATE_READY: 4;
  SHORT_REPORT_COVER: 5;
  LATE_FRONTIER_CLEAR: 6;
  READY_WITHOUT_DECODE: 7;

  -- faults of revision B
  HOLD_NEVER_RELEASED: 8;
  HOLD_ENTER_EARLY: 9;
  HOLD_LEAVE_LATE: 10;
  HOLD_READY_LATE: 11;
  SERVE_BEHIND_DISPATCH: 12;
  RETRY_NOT_FIRST: 13;
  SERVE_MASKED_IN_HOLD: 14;

  -- sizes
  BANKS: 2;
  GRANULES: 3;
  GRANULE_BYTES: 2;
  RECORD_END: 7;
  NONE: 8;
  OP_FIFO_DEPTH: 4;
  OP_CREDIT_WINDOW: 1;
  DEFER_DEPTH: ECO = 1 ? 4 : 2;
  HOLD_ENTER: 3 * DEFER_DEPTH / 4;
  HOLD_LEAVE: DEFER_DEPTH / 2;
  SERVE_TAGS: 2;
  SERVE_DEPTH: 2;

  -- op_ready is high while the input register, the decode register and the FIFO together hold at most this
  -- many ops
  READY_LIMIT: OP_FIFO_DEPTH - OP_CREDIT_WINDOW - 3;

  -- drain_valid to drain_rvalid at the lane pins: input register, SRAM, output register
  DRAIN_LATENCY: 3;

  -- cycles, counted from the one in which the first op may be at op_valid, in which the frontier pin still
  -- shows the previous record
  FRONTIER_CLEAR_LAG: 2;

  -- cycles a cooperating environment may wait for the next written byte, F step or drain response
  PROGRESS_BOUND: 16;

  -- cycles a serve request may wait for its bank while the hold is on
  SERVE_HOLD_WAIT: 2;

  -- environment choices: none, an op of one of 3 kinds in one of 2 shapes, or the end of the record
  OP_CHOICES: 7;

type
  BankId: 0..BANKS-1;
  GranuleId: 0..GRANULES-1;
  ByteId: 0..GRANULE_BYTES-1;
  Position: 0..NONE;
  SlotId: 0..1;
  PathId: 0..1;

  Op: record
    valid: boolean;
    granule: GranuleId;
    lo: ByteId;
    hi: ByteId;
    need: Position;
    reads: 0..2;
  end;

  -- head_late marks a head that is still in the ring, after a push in the cycle that popped the last head
  FifoQueue: record
    count: 0..OP_FIFO_DEPTH;
    head_late: boolean;
    entry: array [0..OP_FIFO_DEPTH-1] of Op;
  end;

  DeferQueue: record
    count: 0..DEFER_DEPTH;
    entry: array [0..DEFER_DEPTH-1] of Op;
  end;

  Engine: record
    op: Op;
    retry: boolean;
    pending: array [SlotId] of boolean;
  end;

  WriteStage: enum {WRITE_IDLE, WRITE_PENDING, WRITE_MERGE};
  Writer: record
    stage: WriteStage;
    op: Op;
    captured: array [ByteId] of boolean;
  end;

  ReadRequest: record
    valid: boolean;
    slot: SlotId;
  end;


  DrainEntry: record
    valid: boolean;
    index: GranuleId;
    data: array [ByteId] of boolean;
  end;

  Lane: record
    in_op: Op;
    in_fresh: boolean;
    decode_op: Op;
    fifo: FifoQueue;
    deferred: DeferQueue;
    engine: Engine;
    writer: array [PathId] of Writer;
    bank: array [GranuleId] of array [ByteId] of boolean;

    read_request: ReadRequest;
    second_read: boolean;
    read_response: array [SlotId] of boolean;

    serve_port: boolean;
    serve_queue: 0..SERVE_DEPTH;
    serve_sram: boolean;
    serve_out: boolean;

    drain_in: DrainEntry;
    drain_sram: DrainEntry;
    drain_out: DrainEntry;

    frontier: Position;
    op_ready: boolean;
    low: Position;
    hold: boolean;
  end;

  Phase: enum {SENDING, WAITING, DRAINING, DONE};
  Environment: record
    phase: Phase;
    next_pos: Position;
    length: Position;
    f: Position;
    stale: 0..FRONTIER_CLEAR_LAG + 1;
    last_low: Position;
    prev_ready: boolean;
    budget: 0..OP_CREDIT_WINDOW;
    read_out: array [SlotId] of boolean;
    serve_outstanding: 0..SERVE_TAGS;
    drain_next: 0..GRANULES;
    drain_pipe: array [1..DRAIN_LATENCY] of DrainEntry;
    cooperating: boolean;
    watch: 0..PROGRESS_BOUND;
    hold: boolean;
    serve_wait: 0..SERVE_HOLD_WAIT;
  end;

var
  lane: Lane;
  env: Environment;


-- Op fields

-- Position 0 stands for the bytes of other lanes below this lane's first byte.
function OpLow(x: Op): Position;
begin
  return 1 + x.granule * GRANULE_BYTES + x.lo;
end;

function ByteAt(g: GranuleId; p: ByteId): Position;
begin
  return 1 + g * GRANULE_BYTES + p;
end;

function BankOf(g: GranuleId): BankId;
begin
  return g % BANKS;
end;

function Partial(x: Op): boolean;
begin
  return x.lo != 0 | x.hi != GRANULE_BYTES - 1;
end;

function Idle(): Op;
var x: Op;
begin
  undefine x;
  x.valid := false;
  return x;
end;

function IdleDrain(): DrainEntry;
var e: DrainEntry;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function IdleWriter(): Writer;
var w: Writer;
begin
  undefine w;
  w.stage := WRITE_IDLE;
  return w;
end;

function IdleEngine(): Engine;
var e: Engine;
begin
  undefine e;
  e.op.valid := false;
  for s: SlotId do e.pending[s] := false; endfor;
  return e;
end;

-- the op offered by environment choice c at the next free byte
function Offer(c: 1..OP_CHOICES-1; pos: Position): Op;
var x: Op;
begin
  x.valid := true;
  x.granule := (pos - 1) / GRANULE_BYTES;
  x.lo := (pos - 1) % GRANULE_BYTES;
  x.hi := (c % 2 = 0 & x.lo = 0) ? 0 : GRANULE_BYTES - 1;
  switch (c - 1) / 2
    case 0:
      -- literal or own-seed copy
      x.need := 0;
      x.reads := 0;
    case 1:
      -- copy from below this lane's first byte, one source granule
      x.need := 1;
      x.reads := 1;
  else
    -- copy of the bytes just below it, two source granules
    x.need := OpLow(x);
    x.reads := 2;
  endswitch;
  return x;
end;

function OfferValid(c: 1..OP_CHOICES-1; pos: Position): boolean;
begin
  if c = OP_CHOICES - 1 | pos >= RECORD_END then
    return false;
  endif;
  if c % 2 = 0 & (pos - 1) % GRANULE_BYTES != 0 then
    return false;
  endif;

  -- the last granule takes literals only, enough ops to fill the FIFO without the copy choices
  if (pos - 1) / GRANULE_BYTES = GRANULES - 1 & c > 2 then
    return false;
  endif;
  return true;
end;

function OfferEnd(x: Op): Position;
begin
  return ByteAt(x.granule, x.hi) + 1;
end;


-- Lane state views

function LowOf(var s: Lane): Position;
var low: Position;
begin
  low := NONE;
  if s.in_op.valid & OpLow(s.in_op) < low then low := OpLow(s.in_op); endif;
  if s.decode_op.valid & OpLow(s.decode_op) < low then low := OpLow(s.decode_op); endif;
  for i: 0..OP_FIFO_DEPTH-1 do
    if i < s.fifo.count then
      if OpLow(s.fifo.entry[i]) < low then low := OpLow(s.fifo.entry[i]); endif;
    endif;
  endfor;
  for i: 0..DEFER_DEPTH-1 do
    if i < s.deferred.count then
      if OpLow(s.deferred.entry[i]) < low then low := OpLow(s.deferred.entry[i]); endif;
    endif;
  endfor;
  if s.engine.op.valid & OpLow(s.engine.op) < low then low := OpLow(s.engine.op); endif;
  for w: PathId do
    if s.writer[w].stage != WRITE_IDLE then
      if OpLow(s.writer[w].op) < low then low := OpLow(s.writer[w].op); endif;
    endif;
  endfor;
  return low;
end;

-- lowest op held, leaving out an op that entered the input register at the last edge
function SettledLow(var s: Lane): Position;
var t: Lane;
begin
  t := s;
  if t.in_fresh then
    t.in_op := Idle();
  endif;
  return LowOf(t);
end;

-- Deferred ops are older than the FIFO entries, and those are older than the ops in the decode and input
-- registers, so the report compares only the oldest queued op. A FIFO head still in the ring is not seen.
function ReportLow(var s: Lane): Position;
var
  queued: Op;
  low: Position;
begin
  if s.deferred.count > 0 then
    queued := s.deferred.entry[0];
  elsif s.fifo.count > 0 & !s.fifo.head_late then
    queued := s.fifo.entry[0];
  elsif s.decode_op.valid then
    queued := s.decode_op;
  else
    queued := s.in_op;
  endif;

  low := NONE;
  if queued.valid then low := OpLow(queued); endif;
  if s.engine.op.valid & OpLow(s.engine.op) < low then low := OpLow(s.engine.op); endif;
  for w: PathId do
    if s.writer[w].stage != WRITE_IDLE then
      if OpLow(s.writer[w].op) < low then low := OpLow(s.writer[w].op); endif;
    endif;
  endfor;
  return low;
end;

function Occupancy(var s: Lane): 0..OP_FIFO_DEPTH+2;
var held: 0..OP_FIFO_DEPTH+2;
begin
  held := s.fifo.count + (s.in_op.valid ? 1 : 0);
  if BUG != READY_WITHOUT_DECODE & s.decode_op.valid then
    held := held + 1;
  endif;
  return held;
end;

function Interlocked(var s: Lane; w: PathId): boolean;
begin
  return BUG != NO_RMW_INTERLOCK
    & s.writer[1 - w].stage = WRITE_MERGE
    & s.writer[1 - w].op.granule = s.writer[w].op.granule;
end;

-- the bank access each requester wants this cycle, in priority order
function WantsBank(var s: Lane; requester: 0..3; b: BankId): boolean;
begin
  switch requester
    case 0:
      return s.drain_in.valid & BankOf(s.drain_in.index) = b;
    case 1:
      return s.writer[0].stage != WRITE_IDLE & BankOf(s.writer[0].op.granule) = b
        & !(s.writer[0].stage = WRITE_PENDING & Partial(s.writer[0].op) & Interlocked(s, 0));
    case 2:
      return (s.serve_queue > 0 | s.serve_port) & b = 0 & !(BUG = SERVE_MASKED_IN_HOLD & s.hold);
  else
    return s.writer[1].stage != WRITE_IDLE & BankOf(s.writer[1].op.granule) = b
      & !(s.writer[1].stage = WRITE_PENDING & Partial(s.writer[1].op) & Interlocked(s, 1));
  endswitch;
end;

-- Revision B serves deferred writes, remote reads and then dispatcher writes while the hold is on
function Requester(var s: Lane; rank: 0..3): 0..3;
begin
  if !s.hold | BUG = RETRY_NOT_FIRST | rank = 0 then
    return rank;
  endif;
  if BUG = SERVE_BEHIND_DISPATCH then
    return rank = 1 ? 3 : rank - 1;
  endif;
  return 4 - rank;
end;

function Grant(var s: Lane; b: BankId): 0..4;
begin
  for rank: 0..3 do
    if WantsBank(s, Requester(s, rank), b) then
      return Requester(s, rank);
    endif;
  endfor;
  return 4;
end;

function HoldNext(count: 0..DEFER_DEPTH; hold: boolean): boolean;
begin
  return count >= HOLD_ENTER | (hold & count > HOLD_LEAVE);
end;

-- a copy may start only when every byte below its need is final, so no held op lies below it
procedure CheckSources(var s: Lane; x: Op);
begin
  if x.need > env.f then
    error "copy starts on a frontier that is not this record's";
  endif;
  if LowOf(s) < x.need then
    error "copy starts before its source bytes are final";
  endif;
end;


-- Writer bank access

procedure BankAccess(var n: Lane; var o: Lane; w: PathId);
var
  x: Op;
begin
  x := o.writer[w].op;
  if o.writer[w].stage = WRITE_PENDING & Partial(x) then
    if o.writer[1 - w].stage = WRITE_MERGE & o.writer[1 - w].op.granule = x.granule then
      error "two read-modify-writes of one word in flight";
    endif;
    n.writer[w].captured := o.bank[x.granule];
    n.writer[w].stage := WRITE_MERGE;
  else
    for p: ByteId do
      if p >= x.lo & p <= x.hi then
        if o.bank[x.granule][p] then
          error "byte written twice in one record";
        endif;
        n.bank[x.granule][p] := true;
      elsif o.writer[w].stage = WRITE_MERGE then
        if o.writer[w].captured[p] != o.bank[x.granule][p] then
          error "read-modify-write writes back a stale byte";
        endif;
      endif;
    endfor;
    n.writer[w] := IdleWriter();
  endif;
end;


-- One clock cycle

ruleset
  choice: 0..OP_CHOICES-1;
  serve: boolean;
  answer0: boolean;
  answer1: boolean;
  step: boolean;
  drain: boolean
do
  rule "clock"
    env.phase != DONE
    & (choice = 0 | (env.phase = SENDING
                     & (choice = OP_CHOICES - 1 ? env.next_pos > 1 | env.cooperating : OfferValid(choice, env.next_pos))
                     & (choice = OP_CHOICES - 1 | lane.op_ready | env.prev_ready | env.budget > 0)))
    & (!answer0 | env.read_out[0])
    & (!answer1 | env.read_out[1])
    & (!serve | env.serve_outstanding < SERVE_TAGS)
    & (!drain | (env.phase = DRAINING & env.drain_next < GRANULES
                 & ByteAt(env.drain_next, 0) < env.length))
    & (!env.cooperating
       | (choice = (env.phase = SENDING ? OP_CHOICES - 1 : 0) & !serve
          & answer0 = env.read_out[0] & answer1 = env.read_out[1] & step
          & drain = (env.phase = DRAINING & env.drain_next < GRANULES & ByteAt(env.drain_next, 0) < env.length)))
  ==>
  var
    o: Lane;
    n: Lane;
    pin_op: Op;
    f_pin: Position;
    bound: Position;
    retry_ready: boolean;
    fifo_ready: boolean;
    take: 0..3;
    fifo_pop: boolean;
    fifo_valid: boolean;
    pending_next: array [SlotId] of boolean;
    target: PathId;
    r: 0..4;
    serve_granted: boolean;
    serve_push: boolean;
    serve_fill: 0..SERVE_DEPTH;
    ready_rule: boolean;
    hold_pin: boolean;
  begin
    o := lane;
    n := lane;

    -- environment drives the pins
    pin_op := Idle();
    if choice = OP_CHOICES - 1 then
      env.phase := WAITING;
      env.length := env.next_pos;
    elsif choice != 0 then
      pin_op := Offer(choice, env.next_pos);
      env.next_pos := OfferEnd(pin_op);
    endif;
    f_pin := env.stale > 0 ? RECORD_END : env.f;

    -- pin registers
    n.frontier := f_pin;
    n.read_response[0] := answer0;
    n.read_response[1] := answer1;
    n.drain_in := IdleDrain();
    if drain then
      n.drain_in.valid := true;
      n.drain_in.index := env.drain_next;
      undefine n.drain_in.data;
    endif;

    -- copy engine choice, retry ahead of the FIFO head
    take := 0;
    fifo_valid := o.fifo.count > 0 & !o.fifo.head_late;
    if !o.engine.op.valid then
      retry_ready := o.deferred.count > 0 & o.deferred.entry[0].need <= o.frontier;
      fifo_ready := fifo_valid & o.fifo.entry[0].need <= o.frontier;
      if BUG = RETRY_BEHIND_FIFO then
        if fifo_ready then
          take := 2;
        elsif fifo_valid & o.deferred.count < DEFER_DEPTH then
          take := 3;
        elsif !fifo_valid & retry_ready then
          take := 1;
        endif;
      else
        if retry_ready then
          take := 1;
        elsif fifo_ready then
          take := 2;
        elsif fifo_valid & o.deferred.count < DEFER_DEPTH then
          take := 3;
        endif;
      endif;
      if retry_ready & take != 1 then
        error "retry held up by the FIFO head";
      endif;
    endif;

    -- retry, execute or defer
    fifo_pop := false;
    if take = 1 then
      CheckSources(o, o.deferred.entry[0]);
      n.engine.op := o.deferred.entry[0];
      n.engine.retry := true;
      for i: 0..DEFER_DEPTH-2 do
        if i + 1 < o.deferred.count then n.deferred.entry[i] := o.deferred.entry[i + 1]; endif;
      endfor;
      n.deferred.entry[o.deferred.count - 1] := Idle();
      n.deferred.count := o.deferred.count - 1;
    elsif take = 2 then
      CheckSources(o, o.fifo.entry[0]);
      n.engine.op := o.fifo.entry[0];
      n.engine.retry := false;
      fifo_pop := true;
    elsif take = 3 then
      n.deferred.entry[o.deferred.count] := o.fifo.entry[0];
      n.deferred.count := o.deferred.count + 1;
      fifo_pop := true;
    endif;

    -- Slot 0 is requested from the selection cycle and slot 1 in the cycle after it
    n.read_request.valid := false;
    undefine n.read_request.slot;
    n.second_read := false;
    if take = 1 | take = 2 then
      n.engine.pending[0] := n.engine.op.reads > 0;
      n.engine.pending[1] := n.engine.op.reads > 1;
      if n.engine.op.reads > 0 then
        n.read_request.valid := true;
        n.read_request.slot := 0;
      endif;
      n.second_read := n.engine.op.reads > 1;
    elsif o.second_read then
      n.read_request.valid := true;
      n.read_request.slot := 1;
    endif;

    -- responses, and the hand-over to an idle writer in the cycle of the last one
    for s: SlotId do
      if o.read_response[s] & !o.engine.pending[s] then
        error "read response on a slot with nothing outstanding";
      endif;
      pending_next[s] := o.engine.pending[s] & !o.read_response[s];
    endfor;
    if o.engine.op.valid then
      n.engine.pending := pending_next;
      target := o.engine.retry ? 1 : 0;
      if !pending_next[0] & !pending_next[1] & o.writer[target].stage = WRITE_IDLE then
        n.writer[target].stage := WRITE_PENDING;
        n.writer[target].op := o.engine.op;
        undefine n.writer[target].captured;
        n.engine := IdleEngine();
      endif;
    endif;

    -- bank ports: drain, dispatcher writes, remote reads, deferred read-modify-writes
    if o.drain_in.valid & LowOf(o) != NONE then
      error "drain read while the lane holds an op";
    endif;
    n.drain_sram := IdleDrain();
    n.serve_sram := false;
    for b: BankId do
      r := Grant(o, b);
      if ECO = 1 & env.hold & WantsBank(o, 3, b) & r != 3 then
        error "deferred write waits during the hold";
      endif;
      if r = 0 then
        n.drain_sram := o.drain_in;
        n.drain_sram.data := o.bank[o.drain_in.index];
      elsif r = 1 then
        BankAccess(n, o, 0);
      elsif r = 2 then
        n.serve_sram := true;
      elsif r = 3 then
        BankAccess(n, o, 1);
      endif;
    endfor;
    n.drain_out := o.drain_sram;
    n.serve_out := o.serve_sram;

    -- serve queue, with the port register as a bypass while it is empty
    serve_granted := n.serve_sram;
    serve_push := o.serve_port & !(serve_granted & o.serve_queue = 0);
    serve_fill := o.serve_queue - ((serve_granted & o.serve_queue > 0) ? 1 : 0);
    if serve_push then
      if serve_fill = (BUG = SHORT_SERVE_QUEUE ? SERVE_DEPTH - 1 : SERVE_DEPTH) then
        error "serve queue overflow";
      endif;
      serve_fill := serve_fill + 1;
    endif;
    n.serve_queue := serve_fill;
    n.serve_port := serve;

    -- op FIFO, fed from the decode register
    if fifo_pop then
      for i: 0..OP_FIFO_DEPTH-2 do
        if i + 1 < o.fifo.count then n.fifo.entry[i] := o.fifo.entry[i + 1]; endif;
      endfor;
      n.fifo.entry[o.fifo.count - 1] := Idle();
      n.fifo.count := o.fifo.count - 1;
    endif;
    n.fifo.head_late := fifo_pop & o.decode_op.valid & o.fifo.count = 1;
    if o.decode_op.valid then
      if n.fifo.count = OP_FIFO_DEPTH then
        error "op FIFO overflow";
      endif;
      n.fifo.entry[n.fifo.count] := o.decode_op;
      n.fifo.count := n.fifo.count + 1;
    endif;
    n.decode_op := o.in_op;
    n.in_op := pin_op;
    n.in_fresh := pin_op.valid;

    -- registered outputs, op_ready gated by the next hold in revision B
    ready_rule := Occupancy(o) <= (BUG = LATE_READY ? READY_LIMIT + 1 : READY_LIMIT);
    n.op_ready := ready_rule;
    if ECO = 1 then
      if BUG = HOLD_NEVER_RELEASED then
        n.hold := o.hold | o.deferred.count >= HOLD_ENTER;
      elsif BUG = HOLD_ENTER_EARLY then
        n.hold := o.deferred.count >= HOLD_ENTER - 1 | (o.hold & o.deferred.count > HOLD_LEAVE);
      elsif BUG = HOLD_LEAVE_LATE then
        n.hold := o.deferred.count >= HOLD_ENTER | (o.hold & o.deferred.count >= HOLD_LEAVE);
      else
        n.hold := HoldNext(o.deferred.count, o.hold);
      endif;
      n.op_ready := ready_rule & !(BUG = HOLD_READY_LATE ? o.hold : n.hold);
    endif;
    n.low := ReportLow(o);

    -- The environment rebuilds the hold from the defer_count pin and holds op_ready to it
    if ECO = 1 then
      hold_pin := HoldNext(o.deferred.count, env.hold);
      if n.op_ready != (ready_rule & !hold_pin) then
        error "op_ready does not follow the hold";
      endif;

      if env.hold & (o.serve_queue > 0 | o.serve_port) & !serve_granted then
        if env.serve_wait = SERVE_HOLD_WAIT then
          error "remote read waits too long behind deferred copies";
        endif;
        env.serve_wait := env.serve_wait + 1;
      else
        env.serve_wait := 0;
      endif;
      env.hold := hold_pin;
    endif;

    -- environment sees the output pins
    if o.read_request.valid then
      if env.read_out[o.read_request.slot] then
        error "second read on a slot with one outstanding";
      endif;
    endif;
    if answer0 then env.read_out[0] := false; endif;
    if answer1 then env.read_out[1] := false; endif;
    if o.read_request.valid then
      env.read_out[o.read_request.slot] := true;
    endif;

    if o.serve_out then
      if env.serve_outstanding = 0 then
        error "serve response that was not asked for";
      endif;
      env.serve_outstanding := env.serve_outstanding - 1;
    endif;
    if serve then
      env.serve_outstanding := env.serve_outstanding + 1;
    endif;

    if o.drain_out.valid != env.drain_pipe[DRAIN_LATENCY].valid then
      error "drain response not exactly DRAIN_LATENCY cycles after its request";
    endif;
    if o.drain_out.valid then
      if o.drain_out.index != env.drain_pipe[DRAIN_LATENCY].index then
        error "drain response for another index";
      endif;
      for p: ByteId do
        if ByteAt(o.drain_out.index, p) < env.length & !o.drain_out.data[p] then
          error "drain reads a byte that is not written";
        endif;
      endfor;
    endif;
    for k: 2..DRAIN_LATENCY do
      env.drain_pipe[DRAIN_LATENCY + 2 - k] := env.drain_pipe[DRAIN_LATENCY + 1 - k];
    endfor;
    env.drain_pipe[1] := n.drain_in;
    if drain then
      env.drain_next := env.drain_next + 1;
    endif;

    -- op_ready credit: free in a cycle with op_ready high or in the first low cycle, then the window
    if pin_op.valid & !lane.op_ready & !env.prev_ready then
      env.budget := env.budget - 1;
    endif;
    if lane.op_ready then
      env.budget := OP_CREDIT_WINDOW;
    endif;
    env.prev_ready := lane.op_ready;

    -- An op at op_valid in cycle t first shows in low_byte in cycle t + 2, so F for the next cycle is also
    -- held to the ops of this cycle and the one before.
    bound := o.low;
    if env.phase = SENDING & env.next_pos < bound then bound := env.next_pos; endif;
    if env.phase != SENDING & env.length < bound then bound := env.length; endif;
    if pin_op.valid & OpLow(pin_op) < bound then bound := OpLow(pin_op); endif;
    if BUG != SHORT_REPORT_COVER & env.last_low < bound then bound := env.last_low; endif;
    if step & env.f < bound then
      env.f := bound;
    endif;
    env.last_low := pin_op.valid ? OpLow(pin_op) : NONE;
    if env.stale > 0 then
      env.stale := env.stale - 1;
    endif;

    -- drain once F reaches the record length, then wait for the last response
    if env.phase = WAITING & env.f >= env.length then
      env.phase := DRAINING;
    endif;
    if env.phase = DRAINING & !drain & (env.drain_next = GRANULES | ByteAt(env.drain_next, 0) >= env.length)
       & env.serve_outstanding = 0
       & !(exists k: 1..DRAIN_LATENCY do env.drain_pipe[k].valid endexists)
       & !o.drain_out.valid & !o.drain_sram.valid & !o.drain_in.valid then
      env.phase := DONE;
    endif;

    if env.cooperating & env.phase != DONE then
      if env.f != f_pin | n.bank != o.bank | o.drain_out.valid then
        env.watch := 0;
      elsif env.watch = PROGRESS_BOUND then
        error "record does not complete with a cooperating environment";
      else
        env.watch := env.watch + 1;
      endif;
    endif;

    lane := n;
  end;
endruleset;

-- From here on the environment ends the record, answers every read, raises F as far as it may and drains.
-- It must then see progress at least every PROGRESS_BOUND cycles, which stands in for a liveness property.
rule "environment starts to cooperate"
  !env.cooperating & env.phase != DONE
==>
begin
  env.cooperating := true;
  env.watch := 0;
end;

rule "idle after the record"
  env.phase = DONE
==>
begin
end;


-- Start of a record, the previous record's F still in the lane

startstate "record start"
begin
  undefine lane;
  lane.in_op := Idle();
  lane.in_fresh := false;
  lane.decode_op := Idle();
  lane.fifo.count := 0;
  lane.fifo.head_late := false;
  for i: 0..OP_FIFO_DEPTH-1 do lane.fifo.entry[i] := Idle(); endfor;
  lane.deferred.count := 0;
  for i: 0..DEFER_DEPTH-1 do lane.deferred.entry[i] := Idle(); endfor;
  lane.engine := IdleEngine();
  for w: PathId do lane.writer[w] := IdleWriter(); endfor;
  for g: GranuleId do
    for p: ByteId do lane.bank[g][p] := false; endfor;
  endfor;
  lane.read_request.valid := false;
  lane.second_read := false;
  for s: SlotId do lane.read_response[s] := false; endfor;
  lane.serve_port := false;
  lane.serve_queue := 0;
  lane.serve_sram := false;
  lane.serve_out := false;
  lane.drain_in := IdleDrain();
  lane.drain_sram := IdleDrain();
  lane.drain_out := IdleDrain();
  lane.frontier := RECORD_END;
  lane.op_ready := true;
  lane.low := NONE;
  lane.hold := false;

  undefine env;
  env.phase := SENDING;
  env.next_pos := 1;
  env.length := 0;
  env.f := 0;
  env.stale := BUG = LATE_FRONTIER_CLEAR ? FRONTIER_CLEAR_LAG + 1 : FRONTIER_CLEAR_LAG;
  env.last_low := NONE;
  env.prev_ready := true;
  env.budget := OP_CREDIT_WINDOW;
  for s: SlotId do env.read_out[s] := false; endfor;
  env.serve_outstanding := 0;
  env.drain_next := 0;
  for k: 1..DRAIN_LATENCY do env.drain_pipe[k] := IdleDrain(); endfor;
  env.cooperating := false;
  env.watch := 0;
  env.hold := false;
  env.serve_wait := 0;
end;


invariant "op FIFO within its depth"
  lane.fifo.count <= OP_FIFO_DEPTH;

invariant "deferred queue within its depth"
  lane.deferred.count <= DEFER_DEPTH;

invariant "low_byte covers every op held for two cycles"
  lane.low <= SettledLow(lane);

-- In revision B every op that can defer fits in the queue of 4, so a full queue never has a copy behind it
cover "deferred queue full behind a waiting FIFO head"
  ECO = 1 | (lane.deferred.count = DEFER_DEPTH & lane.fifo.count > 0 & lane.fifo.entry[0].need > lane.frontier);

cover "op FIFO full"
  lane.fifo.count = OP_FIFO_DEPTH;

cover "read-modify-write waits on the other path"
  lane.writer[0].stage = WRITE_PENDING & lane.writer[1].stage = WRITE_MERGE
  & lane.writer[0].op.granule = lane.writer[1].op.granule;

cover "serve queue full"
  lane.serve_queue = SERVE_DEPTH;

cover "FIFO head still in the ring"
  lane.fifo.head_late & lane.decode_op.valid;

cover "held lane with a full queue, a serve request waiting and an op held off"
  ECO = 0
  | (lane.hold & lane.deferred.count = DEFER_DEPTH & (lane.serve_queue > 0 | lane.serve_port)
     & env.phase = SENDING & env.next_pos < RECORD_END & !lane.op_ready & !env.prev_ready & env.budget = 0);

cover "hold rises while the dispatcher path is between read and write-back"
  ECO = 0 | (lane.hold & lane.writer[0].stage = WRITE_MERGE & !lane.op_ready);

cover "queue falls to half during a hold with ops still to send"
  ECO = 0 | (lane.hold & lane.deferred.count = HOLD_LEAVE & env.phase = SENDING);
