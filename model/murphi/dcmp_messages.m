-- Pass two of one engine: dispatcher, copy lanes, round control and crossbar, two lanes and two records

-- Left out at this size: bank conflicts and arbiter priority (every order of bank accesses is explored),
-- the op_ready window (op_ready is an exact credit here, the window is checked in dcmp_lane_pipeline.m),
-- tokens and the dispatcher's expansion of them (ops come from a table per record), errors and resets.

-- ECO 1 adds the hold of revision B, the functional ECO. A lane's hold register follows its deferred count
-- after any delay and keeps the dispatcher from issuing to that lane. With a deferred queue of 2 the hold
-- starts when the queue is full and ends when it holds 1, which keeps the gap between the thresholds. The
-- bank order of revision B needs no change here, because every order of bank accesses is explored. Revision B
-- adds a record in which a lane defers two copies while another lane reads its banks and the dispatcher
-- holds a third op for it, which takes six ops and five tokens.

const
  -- 0 is revision A, the frozen design, and 1 is revision B
  ECO: 0;

  -- 0 is the protocol as specified. A value from the list below plants exactly that fault.
  BUG: 0;

  F_NOT_CLEARED: 1;
  NO_FIRST_OP_HOLD: 2;
  DRAIN_ON_EMPTY_LANES: 3;
  RETRY_BEHIND_FIFO: 4;
  NO_RMW_INTERLOCK: 5;
  SHARED_RESPONSE_PORT: 6;
  SHORT_FRONTIER_DELAY: 7;
  NO_DRAIN_WAIT: 8;

  -- faults of revision B
  HOLD_NEVER_RELEASED: 9;
  HOLD_STOPS_RETRIES: 10;

  -- sizes
  LANES: 2;
  GRANULE_BYTES: 4;
  LANE_WORDS: 2;
  RECORD_BYTES: 16;
  BEAT_BYTES: 8;
  RECORDS: 2;
  MAX_OPS: ECO = 1 ? 6 : 5;
  MAX_TOKENS: ECO = 1 ? 5 : 4;
  QUEUE_MAX: 2;
  BAND_DEPTH: 2;
  OP_FIFO_DEPTH: 2;
  DEFER_DEPTH: 2;
  HOLD_ENTER: 2;
  HOLD_LEAVE: 1;
  SERVE_DEPTH: 4;
  PAIRS: ECO = 1 ? 12 : 10;
  NONE: 17;

type
  LaneId: 0..LANES-1;
  SlotId: 0..1;
  PathId: 0..1;
  RecordId: 0..RECORDS-1;
  Offset: 0..NONE;
  Address: 0..RECORD_BYTES-1;
  Position: 0..GRANULE_BYTES-1;
  GranuleId: 0..LANES*LANE_WORDS-1;
  WordId: 0..LANE_WORDS-1;
  OpIndex: 0..MAX_OPS-1;
  BeatId: 0..1;

  -- 0 is a byte never written, otherwise record * RECORD_BYTES + literal address + 1
  Value: 0..RECORDS*RECORD_BYTES;
  WordData: array [Position] of Value;

  Scenario: enum {ZERO_RUN, ABC_RUN, CHAIN, TINY, SHORT_COPY, HOLD_READ};

  TokenKind: enum {LITERAL_TOKEN, MATCH_TOKEN};
  TokenDesc: record
    kind: TokenKind;
    length: 0..RECORD_BYTES;
    distance: 0..RECORD_BYTES;
  end;

  -- a granule op as the dispatcher sends it: mask lo..hi, copy_mask clo..chi
  OpDesc: record
    granule: GranuleId;
    lo: Position;
    hi: Position;
    copy: boolean;
    clo: Position;
    chi: Position;
    seed_base: Address;
    seed_len: 0..GRANULE_BYTES-1;
    phase: Position;
  end;

  OpRef: record
    rec: RecordId;
    index: OpIndex;
  end;

  OpQueue: record
    count: 0..QUEUE_MAX;
    entry: array [0..QUEUE_MAX-1] of OpRef;
  end;

  EngineStage: enum {ENGINE_IDLE, ENGINE_READ, ENGINE_READY};
  Engine: record
    stage: EngineStage;
    op: OpRef;
    retry: boolean;
    base: GranuleId;
    want: array [SlotId] of boolean;
    asked: array [SlotId] of boolean;
    got: array [SlotId] of boolean;
    data: array [SlotId] of WordData;
  end;

  WriteStage: enum {WRITE_IDLE, WRITE_PENDING, WRITE_MERGE};
  WriteSlot: record
    stage: WriteStage;
    op: OpRef;
    bytes: WordData;
    old: WordData;
  end;

  Pending: record
    valid: boolean;
    word: WordId;
  end;

  ServeEntry: record
    word: WordId;
    requester: LaneId;
    slot: SlotId;
  end;

  ServeQueue: record
    count: 0..SERVE_DEPTH;
    entry: array [0..SERVE_DEPTH-1] of ServeEntry;
  end;

  Response: record
    valid: boolean;
    slot: SlotId;
    data: WordData;
  end;

  PassState: enum {PASS_IDLE, PASS_RUN};

var
  scenario: array [RecordId] of Scenario;

  -- round control
  pass: PassState;
  rec: RecordId;
  started: 0..RECORDS;
  next_op: 0..MAX_OPS;
  frontier_delayed: Offset;
  report: array [LaneId] of Offset;
  lane_f: array [LaneId] of Offset;
  hold: array [LaneId] of boolean;

  -- drain
  draining: boolean;
  drain_rec: RecordId;
  drain_beat: BeatId;
  drained: 0..RECORDS;

  -- op path and lanes
  band: array [LaneId] of OpQueue;
  fifo: array [LaneId] of OpQueue;
  deferred: array [LaneId] of OpQueue;
  engine: array [LaneId] of Engine;
  writer: array [LaneId] of array [PathId] of WriteSlot;
  bank: array [LaneId] of array [WordId] of WordData;

  -- crossbar
  pending: array [LaneId] of array [LaneId] of array [SlotId] of Pending;
  serve: array [LaneId] of ServeQueue;
  response: array [LaneId] of array [SlotId] of Response;


-- Record contents

function FirstScenario(pair: 0..PAIRS-1): Scenario;
begin
  if pair >= 10 then
    return HOLD_READ;
  endif;
  switch pair % 5
    case 0: return ZERO_RUN;
    case 1: return ABC_RUN;
    case 2: return CHAIN;
    case 3: return TINY;
  else
    return SHORT_COPY;
  endswitch;
end;

function SecondScenario(pair: 0..PAIRS-1): Scenario;
begin
  if pair < 5 | pair = 10 then
    return SHORT_COPY;
  endif;
  return TINY;
end;

function Token(s: Scenario; i: 0..MAX_TOKENS-1): TokenDesc;
var t: TokenDesc;
begin
  t.kind := LITERAL_TOKEN;
  t.length := 0;
  t.distance := 0;
  switch s
    case ZERO_RUN:
      -- 0x00 then distance 1, length 11
      if i = 0 then t.length := 1; endif;
      if i = 1 then t.kind := MATCH_TOKEN; t.length := 11; t.distance := 1; endif;
    case ABC_RUN:
      -- "abc" then distance 3, length 9
      if i = 0 then t.length := 3; endif;
      if i = 1 then t.kind := MATCH_TOKEN; t.length := 9; t.distance := 3; endif;
    case CHAIN:
      -- "ABCD", then copies of distance 4, 6 and 8
      if i = 0 then t.length := 4; endif;
      if i = 1 then t.kind := MATCH_TOKEN; t.length := 2; t.distance := 4; endif;
      if i = 2 then t.kind := MATCH_TOKEN; t.length := 6; t.distance := 6; endif;
      if i = 3 then t.kind := MATCH_TOKEN; t.length := 4; t.distance := 8; endif;
    case TINY:
      if i = 0 then t.length := 4; endif;
      if i = 1 then t.length := 2; endif;
    case SHORT_COPY:
      -- "ABCD" then distance 4, length 4
      if i = 0 then t.length := 4; endif;
      if i = 1 then t.kind := MATCH_TOKEN; t.length := 4; t.distance := 4; endif;
    case HOLD_READ:
      -- "ABCDEFGH", then four copies of distance 4 that split the last granule three ways
      if i = 0 then t.length := 8; endif;
      if i = 1 then t.kind := MATCH_TOKEN; t.length := 4; t.distance := 4; endif;
      if i = 2 then t.kind := MATCH_TOKEN; t.length := 2; t.distance := 4; endif;
      if i = 3 then t.kind := MATCH_TOKEN; t.length := 1; t.distance := 4; endif;
      if i = 4 then t.kind := MATCH_TOKEN; t.length := 1; t.distance := 4; endif;
  endswitch;
  return t;
end;

function RecordLength(s: Scenario): Offset;
var
  total: 0..RECORD_BYTES;
  t: TokenDesc;
begin
  total := 0;
  for i: 0..MAX_TOKENS-1 do
    t := Token(s, i);
    total := total + t.length;
  endfor;
  return total;
end;

-- reference output: follow matches back to the literal each byte copies
function Origin(s: Scenario; a: Address): Address;
var
  x: Address;
  start: 0..RECORD_BYTES;
  i: 0..MAX_TOKENS;
  found: boolean;
  t: TokenDesc;
begin
  x := a;
  found := false;
  while !found do
    start := 0;
    i := 0;
    t := Token(s, 0);
    while x >= start + t.length do
      start := start + t.length;
      i := i + 1;
      t := Token(s, i);
    endwhile;
    if t.kind = LITERAL_TOKEN then
      found := true;
    else
      x := x - t.distance;
    endif;
  endwhile;
  return x;
end;

function Literal(r: RecordId; a: Address): Value;
begin
  return r * RECORD_BYTES + a + 1;
end;

function Reference(r: RecordId; a: Address): Value;
begin
  return Literal(r, Origin(scenario[r], a));
end;

function OpCount(s: Scenario): 0..MAX_OPS;
begin
  switch s
    case ZERO_RUN: return 3;
    case ABC_RUN: return 3;
    case CHAIN: return 5;
    case TINY: return 2;
    case HOLD_READ: return 6;
  else
    return 2;
  endswitch;
end;

procedure SetOp(var d: OpDesc; g: GranuleId; lo: Position; hi: Position);
begin
  d.granule := g;
  d.lo := lo;
  d.hi := hi;
  d.copy := false;
  d.clo := 0;
  d.chi := 0;
  d.seed_base := 0;
  d.seed_len := 0;
  d.phase := 0;
end;

procedure SetCopy(var d: OpDesc; clo: Position; chi: Position; base: Address; len: 0..GRANULE_BYTES-1; phase: Position);
begin
  d.copy := true;
  d.clo := clo;
  d.chi := chi;
  d.seed_base := base;
  d.seed_len := len;
  d.phase := phase;
end;

-- granule ops of each record, in output order
function Op(s: Scenario; i: OpIndex): OpDesc;
var d: OpDesc;
begin
  SetOp(d, 0, 0, 3);
  switch s
    case ZERO_RUN:
      if i = 0 then SetOp(d, 0, 0, 3); SetCopy(d, 1, 3, 0, 1, 0); endif;
      if i = 1 then SetOp(d, 1, 0, 3); SetCopy(d, 0, 3, 0, 1, 0); endif;
      if i = 2 then SetOp(d, 2, 0, 3); SetCopy(d, 0, 3, 0, 1, 0); endif;
    case ABC_RUN:
      if i = 0 then SetOp(d, 0, 0, 3); SetCopy(d, 3, 3, 0, 3, 0); endif;
      if i = 1 then SetOp(d, 1, 0, 3); SetCopy(d, 0, 3, 0, 3, 1); endif;
      if i = 2 then SetOp(d, 2, 0, 3); SetCopy(d, 0, 3, 0, 3, 2); endif;
    case CHAIN:
      if i = 0 then SetOp(d, 0, 0, 3); endif;
      if i = 1 then SetOp(d, 1, 0, 1); SetCopy(d, 0, 1, 0, 0, 0); endif;
      if i = 2 then SetOp(d, 1, 2, 3); SetCopy(d, 2, 3, 0, 0, 0); endif;
      if i = 3 then SetOp(d, 2, 0, 3); SetCopy(d, 0, 3, 2, 0, 0); endif;
      if i = 4 then SetOp(d, 3, 0, 3); SetCopy(d, 0, 3, 4, 0, 0); endif;
    case TINY:
      if i = 0 then SetOp(d, 0, 0, 3); endif;
      if i = 1 then SetOp(d, 1, 0, 1); endif;
    case SHORT_COPY:
      if i = 0 then SetOp(d, 0, 0, 3); endif;
      if i = 1 then SetOp(d, 1, 0, 3); SetCopy(d, 0, 3, 0, 0, 0); endif;
    case HOLD_READ:
      if i = 0 then SetOp(d, 0, 0, 3); endif;
      if i = 1 then SetOp(d, 1, 0, 3); endif;
      if i = 2 then SetOp(d, 2, 0, 3); SetCopy(d, 0, 3, 4, 0, 0); endif;
      if i = 3 then SetOp(d, 3, 0, 1); SetCopy(d, 0, 1, 8, 0, 0); endif;
      if i = 4 then SetOp(d, 3, 2, 2); SetCopy(d, 2, 2, 10, 0, 0); endif;
      if i = 5 then SetOp(d, 3, 3, 3); SetCopy(d, 3, 3, 11, 0, 0); endif;
  endswitch;
  return d;
end;

function Desc(x: OpRef): OpDesc;
begin
  return Op(scenario[x.rec], x.index);
end;

function GranuleOf(x: OpRef): GranuleId;
var d: OpDesc;
begin
  d := Desc(x);
  return d.granule;
end;

function HasCopy(x: OpRef): boolean;
var d: OpDesc;
begin
  d := Desc(x);
  return d.copy;
end;


-- Op fields derived as the lane derives them

function OpLow(d: OpDesc): Offset;
begin
  return d.granule * GRANULE_BYTES + d.lo;
end;

function Source(d: OpDesc; p: Position): Address;
begin
  if d.seed_len = 0 then
    return d.seed_base + (p - d.clo);
  endif;
  return d.seed_base + ((d.phase + p - d.clo) % d.seed_len);
end;

-- one past the highest source byte read from the banks, or 0
function Need(d: OpDesc): Offset;
var n: Offset;
begin
  n := 0;
  if d.copy then
    for p: Position do
      if p >= d.clo & p <= d.chi then
        if Source(d, p) < OpLow(d) & Source(d, p) + 1 > n then
          n := Source(d, p) + 1;
        endif;
      endif;
    endfor;
  endif;
  return n;
end;

function LowestSource(d: OpDesc): Address;
var lowest: Address;
begin
  lowest := RECORD_BYTES - 1;
  for p: Position do
    if p >= d.clo & p <= d.chi then
      if Source(d, p) < lowest then
        lowest := Source(d, p);
      endif;
    endif;
  endfor;
  return lowest;
end;

function Partial(d: OpDesc): boolean;
begin
  return d.lo != 0 | d.hi != GRANULE_BYTES - 1;
end;

function LaneOf(g: GranuleId): LaneId;
begin
  return g % LANES;
end;

function WordOf(g: GranuleId): WordId;
begin
  return g / LANES;
end;


-- Watermark

function Frontier(): Offset;
var f: Offset;
begin
  f := frontier_delayed;
  for l: LaneId do
    if report[l] < f then
      f := report[l];
    endif;
  endfor;
  return f;
end;

function IssueFrontier(): Offset;
begin
  if next_op = OpCount(scenario[rec]) then
    return RecordLength(scenario[rec]);
  endif;
  return OpLow(Op(scenario[rec], next_op));
end;

function LaneLow(l: LaneId): Offset;
var low: Offset;
begin
  low := NONE;
  for i: 0..QUEUE_MAX-1 do
    if i < fifo[l].count then
      if OpLow(Desc(fifo[l].entry[i])) < low then low := OpLow(Desc(fifo[l].entry[i])); endif;
    endif;
    if i < deferred[l].count then
      if OpLow(Desc(deferred[l].entry[i])) < low then low := OpLow(Desc(deferred[l].entry[i])); endif;
    endif;
  endfor;
  if engine[l].stage != ENGINE_IDLE then
    if OpLow(Desc(engine[l].op)) < low then low := OpLow(Desc(engine[l].op)); endif;
  endif;
  for w: PathId do
    if writer[l][w].stage != WRITE_IDLE then
      if OpLow(Desc(writer[l][w].op)) < low then low := OpLow(Desc(writer[l][w].op)); endif;
    endif;
  endfor;
  return low;
end;

-- The delayed issue frontier may pass an op only once that op sits in its lane and the lane's report at
-- round control already covers it. That is what FRONTIER_DELAY cycles of history must guarantee.
function FrontierBound(): Offset;
var
  bound: Offset;
  low: Offset;
begin
  bound := IssueFrontier();
  if BUG = SHORT_FRONTIER_DELAY then
    return bound;
  endif;
  for lane: LaneId do
    for i: 0..QUEUE_MAX-1 do
      if i < band[lane].count then
        low := OpLow(Desc(band[lane].entry[i]));
        if low < bound then bound := low; endif;
      endif;
    endfor;
    if LaneLow(lane) < report[lane] & LaneLow(lane) < bound then
      bound := LaneLow(lane);
    endif;
  endfor;
  return bound;
end;


-- Queues

procedure Push(var q: OpQueue; x: OpRef);
begin
  q.entry[q.count] := x;
  q.count := q.count + 1;
end;

procedure Pop(var q: OpQueue);
begin
  for i: 0..QUEUE_MAX-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

function Executable(l: LaneId; x: OpRef): boolean;
begin
  return !HasCopy(x) | Need(Desc(x)) <= lane_f[l];
end;

function RetryReady(l: LaneId): boolean;
begin
  if BUG = HOLD_STOPS_RETRIES & hold[l] then
    return false;
  endif;
  return deferred[l].count > 0 & Need(Desc(deferred[l].entry[0])) <= lane_f[l];
end;

function HoldNext(l: LaneId): boolean;
begin
  if BUG = HOLD_NEVER_RELEASED & hold[l] then
    return true;
  endif;
  return deferred[l].count >= HOLD_ENTER | (hold[l] & deferred[l].count > HOLD_LEAVE);
end;

function FifoReady(l: LaneId): boolean;
begin
  return fifo[l].count > 0 & Executable(l, fifo[l].entry[0]);
end;

procedure ClearEngine(l: LaneId);
begin
  undefine engine[l];
  engine[l].stage := ENGINE_IDLE;
end;

procedure ClearWriter(l: LaneId; w: PathId);
begin
  undefine writer[l][w];
  writer[l][w].stage := WRITE_IDLE;
end;

procedure StartOp(l: LaneId; x: OpRef; retry: boolean);
var
  d: OpDesc;
  low: Offset;
begin
  d := Desc(x);
  undefine engine[l];
  engine[l].op := x;
  engine[l].retry := retry;
  engine[l].stage := ENGINE_READY;
  for s: SlotId do
    engine[l].want[s] := false;
    engine[l].asked[s] := false;
    engine[l].got[s] := false;
  endfor;
  if Need(d) > 0 then
    -- slot 0 reads the lower source granule, slot 1 the one above it
    low := LowestSource(d) / GRANULE_BYTES;
    engine[l].base := low;
    engine[l].want[0] := true;
    engine[l].want[1] := (Need(d) - 1) / GRANULE_BYTES != low;
    engine[l].stage := ENGINE_READ;
  endif;
end;

function Assemble(l: LaneId): WordData;
var
  d: OpDesc;
  out: WordData;
  source: Address;
  slot: 0..GRANULE_BYTES;
begin
  d := Desc(engine[l].op);
  undefine out;
  for p: Position do
    if p >= d.lo & p <= d.hi then
      if d.copy & p >= d.clo & p <= d.chi then
        source := Source(d, p);
        if source >= OpLow(d) then
          -- own seed: the op's own literal bytes below the copy
          assert source / GRANULE_BYTES = d.granule & source % GRANULE_BYTES < d.clo "own seed outside the op's literals";
          out[p] := Literal(engine[l].op.rec, source);
        else
          slot := source / GRANULE_BYTES - engine[l].base;
          assert slot <= 1 & engine[l].got[slot] "source outside the granules read";
          out[p] := engine[l].data[slot][source % GRANULE_BYTES];
        endif;
      else
        out[p] := Literal(engine[l].op.rec, d.granule * GRANULE_BYTES + p);
      endif;
    endif;
  endfor;
  return out;
end;


-- Checks

-- every byte below F holds its final value
function FinalBelowFrontier(): boolean;
var a: Address;
begin
  if pass != PASS_RUN then
    return true;
  endif;
  for i: 0..RECORD_BYTES-1 do
    if i < Frontier() & i < RecordLength(scenario[rec]) then
      a := i;
      if bank[LaneOf(a / GRANULE_BYTES)][WordOf(a / GRANULE_BYTES)][a % GRANULE_BYTES] != Reference(rec, a) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- band, FIFO and deferred queue of a lane each hold ops in output order, deferred ones oldest
function InOrder(l: LaneId): boolean;
var
  last: Offset;
  x: OpRef;
begin
  last := 0;
  for i: 0..QUEUE_MAX-1 do
    if i < deferred[l].count then
      x := deferred[l].entry[i];
      if x.rec = rec & OpLow(Desc(x)) < last then return false; endif;
      if x.rec = rec then last := OpLow(Desc(x)); endif;
    endif;
  endfor;
  for i: 0..QUEUE_MAX-1 do
    if i < fifo[l].count then
      x := fifo[l].entry[i];
      if x.rec = rec & OpLow(Desc(x)) < last then return false; endif;
      if x.rec = rec then last := OpLow(Desc(x)); endif;
    endif;
  endfor;
  for i: 0..QUEUE_MAX-1 do
    if i < band[l].count then
      x := band[l].entry[i];
      if x.rec = rec & OpLow(Desc(x)) < last then return false; endif;
      if x.rec = rec then last := OpLow(Desc(x)); endif;
    endif;
  endfor;
  return true;
end;


-- Round control

rule "pass two starts"
  pass = PASS_IDLE & started < RECORDS & (!draining | BUG = NO_DRAIN_WAIT)
==>
begin
  rec := started;
  started := started + 1;
  next_op := 0;
  if BUG != F_NOT_CLEARED then
    frontier_delayed := 0;
  endif;
  pass := PASS_RUN;
end;

rule "frontier history advances"
  pass = PASS_RUN & FrontierBound() > frontier_delayed
==>
begin
  frontier_delayed := FrontierBound();
end;

ruleset l: LaneId do
  rule "lane report reaches round control"
    report[l] != LaneLow(l)
  ==>
  begin
    report[l] := LaneLow(l);
  end;

  rule "lane registers F"
    lane_f[l] != Frontier()
  ==>
  begin
    lane_f[l] := Frontier();
  end;

  rule "lane hold register follows the deferred count"
    ECO = 1 & hold[l] != HoldNext(l)
  ==>
  begin
    hold[l] := HoldNext(l);
  end;
endruleset;

rule "pass two complete, drain starts"
  pass = PASS_RUN & !draining & next_op = OpCount(scenario[rec])
  & (BUG = DRAIN_ON_EMPTY_LANES -> report[0] = NONE & report[1] = NONE)
  & (BUG != DRAIN_ON_EMPTY_LANES -> Frontier() >= RecordLength(scenario[rec]))
==>
begin
  pass := PASS_IDLE;
  draining := true;
  drain_rec := rec;
  drain_beat := 0;
end;

rule "drain beat"
  draining
==>
var
  a: Address;
  v: Value;
  length: Offset;
begin
  length := RecordLength(scenario[drain_rec]);
  for l: LaneId do
    for p: Position do
      if (drain_beat * LANES + l) * GRANULE_BYTES + p < length then
        a := (drain_beat * LANES + l) * GRANULE_BYTES + p;
        v := bank[l][drain_beat][p];
        if v != Reference(drain_rec, a) then
          if v > 0 & (v - 1) / RECORD_BYTES != drain_rec then
            error "drained byte belongs to another record";
          endif;
          error "drained byte differs from the reference";
        endif;
      endif;
    endfor;
  endfor;
  if (drain_beat + 1) * BEAT_BYTES >= length then
    draining := false;
    undefine drain_rec;
    undefine drain_beat;
    drained := drained + 1;
  else
    drain_beat := drain_beat + 1;
  endif;
end;

rule "idle after the last record"
  drained = RECORDS
==>
begin
end;


-- Dispatcher

-- lane of the next op to issue, for the cover below
function NextLane(): LaneId;
var x: OpRef;
begin
  x.rec := rec;
  x.index := next_op;
  return LaneOf(GranuleOf(x));
end;

function CanIssue(): boolean;
var
  x: OpRef;
  l: LaneId;
begin
  if pass != PASS_RUN | next_op = OpCount(scenario[rec]) then
    return false;
  endif;

  -- first op of a record waits until every lane holds the cleared F
  if next_op = 0 & BUG != NO_FIRST_OP_HOLD then
    for k: LaneId do
      if lane_f[k] != 0 then return false; endif;
    endfor;
  endif;

  -- op_ready as an exact credit: FIFO room for every op in the band, and no hold in revision B
  x.rec := rec;
  x.index := next_op;
  l := LaneOf(GranuleOf(x));
  return band[l].count < BAND_DEPTH & fifo[l].count + band[l].count < OP_FIFO_DEPTH & !hold[l];
end;

rule "dispatcher issues an op"
  CanIssue()
==>
var
  x: OpRef;
begin
  x.rec := rec;
  x.index := next_op;
  Push(band[LaneOf(GranuleOf(x))], x);
  next_op := next_op + 1;
end;


-- Lanes

ruleset l: LaneId do
  rule "op reaches the lane FIFO"
    band[l].count > 0
  ==>
  begin
    if fifo[l].count = OP_FIFO_DEPTH then
      error "op FIFO overflow";
    endif;
    Push(fifo[l], band[l].entry[0]);
    Pop(band[l]);
  end;

  rule "copy engine retries the deferred head"
    engine[l].stage = ENGINE_IDLE & RetryReady(l)
    & (BUG = RETRY_BEHIND_FIFO -> fifo[l].count = 0)
  ==>
  begin
    StartOp(l, deferred[l].entry[0], true);
    Pop(deferred[l]);
  end;

  rule "copy engine takes the FIFO head"
    engine[l].stage = ENGINE_IDLE & FifoReady(l)
    & (BUG != RETRY_BEHIND_FIFO -> !RetryReady(l))
  ==>
  begin
    StartOp(l, fifo[l].entry[0], false);
    Pop(fifo[l]);
  end;

  rule "FIFO head moves to the deferred queue"
    engine[l].stage = ENGINE_IDLE & fifo[l].count > 0 & !FifoReady(l)
    & deferred[l].count < DEFER_DEPTH
    & (BUG != RETRY_BEHIND_FIFO -> !RetryReady(l))
  ==>
  begin
    Push(deferred[l], fifo[l].entry[0]);
    Pop(fifo[l]);
  end;

  ruleset s: SlotId do
    rule "source read request"
      engine[l].stage = ENGINE_READ & engine[l].want[s] & !engine[l].asked[s]
    ==>
    var
      g: GranuleId;
    begin
      g := engine[l].base + s;
      if pending[LaneOf(g)][l][s].valid then
        error "second request on one requester slot";
      endif;
      pending[LaneOf(g)][l][s].valid := true;
      pending[LaneOf(g)][l][s].word := WordOf(g);
      engine[l].asked[s] := true;
    end;

    rule "read response reaches the requester"
      response[l][s].valid
    ==>
    var
      slot: SlotId;
    begin
      slot := response[l][s].slot;
      if engine[l].stage != ENGINE_READ then
        error "read response with no op waiting";
      endif;
      if !engine[l].asked[slot] | engine[l].got[slot] then
        error "read response on a slot with nothing outstanding";
      endif;
      engine[l].got[slot] := true;
      engine[l].data[slot] := response[l][s].data;
      undefine response[l][s];
      response[l][s].valid := false;
      if engine[l].got[0] & (engine[l].got[1] | !engine[l].want[1]) then
        engine[l].stage := ENGINE_READY;
      endif;
    end;
  endruleset;

  rule "copy engine hands the op to its bank write"
    engine[l].stage = ENGINE_READY
    & writer[l][engine[l].retry ? 1 : 0].stage = WRITE_IDLE
  ==>
  var
    w: PathId;
  begin
    w := engine[l].retry ? 1 : 0;
    writer[l][w].op := engine[l].op;
    writer[l][w].bytes := Assemble(l);
    writer[l][w].stage := WRITE_PENDING;
    ClearEngine(l);
  end;

  ruleset w: PathId do
    rule "full granule write"
      writer[l][w].stage = WRITE_PENDING & !Partial(Desc(writer[l][w].op))
    ==>
    begin
      bank[l][WordOf(GranuleOf(writer[l][w].op))] := writer[l][w].bytes;
      ClearWriter(l, w);
    end;

    rule "read-modify-write read"
      writer[l][w].stage = WRITE_PENDING & Partial(Desc(writer[l][w].op))
      & (BUG = NO_RMW_INTERLOCK
         | !(writer[l][1 - w].stage = WRITE_MERGE
             & WordOf(GranuleOf(writer[l][1 - w].op)) = WordOf(GranuleOf(writer[l][w].op))))
    ==>
    begin
      if writer[l][1 - w].stage = WRITE_MERGE
         & WordOf(GranuleOf(writer[l][1 - w].op)) = WordOf(GranuleOf(writer[l][w].op)) then
        error "two read-modify-writes of one word in flight";
      endif;
      writer[l][w].old := bank[l][WordOf(GranuleOf(writer[l][w].op))];
      writer[l][w].stage := WRITE_MERGE;
    end;

    rule "read-modify-write write"
      writer[l][w].stage = WRITE_MERGE
    ==>
    var
      d: OpDesc;
      merged: WordData;
    begin
      d := Desc(writer[l][w].op);
      merged := writer[l][w].old;
      for p: Position do
        if p >= d.lo & p <= d.hi then
          merged[p] := writer[l][w].bytes[p];
        endif;
      endfor;
      bank[l][WordOf(d.granule)] := merged;
      ClearWriter(l, w);
    end;
  endruleset;
endruleset;


-- Crossbar and serve ports

ruleset owner: LaneId do
  ruleset requester: LaneId do
    ruleset s: SlotId do
      rule "crossbar forwards a pending request"
        pending[owner][requester][s].valid
      ==>
      var
        n: 0..SERVE_DEPTH;
      begin
        n := serve[owner].count;
        if n = SERVE_DEPTH then
          error "serve queue overflow";
        endif;
        serve[owner].entry[n].word := pending[owner][requester][s].word;
        serve[owner].entry[n].requester := requester;
        serve[owner].entry[n].slot := s;
        serve[owner].count := n + 1;
        undefine pending[owner][requester][s];
        pending[owner][requester][s].valid := false;
      end;
    endruleset;
  endruleset;

  rule "owner answers a read"
    serve[owner].count > 0
  ==>
  var
    e: ServeEntry;
    port: SlotId;
  begin
    e := serve[owner].entry[0];
    port := BUG = SHARED_RESPONSE_PORT ? 0 : e.slot;
    if response[e.requester][port].valid then
      error "two read responses collide at one requester port";
    endif;
    response[e.requester][port].valid := true;
    response[e.requester][port].slot := e.slot;
    response[e.requester][port].data := bank[owner][e.word];
    for i: 0..SERVE_DEPTH-2 do
      if i + 1 < serve[owner].count then
        serve[owner].entry[i] := serve[owner].entry[i + 1];
      endif;
    endfor;
    undefine serve[owner].entry[serve[owner].count - 1];
    serve[owner].count := serve[owner].count - 1;
  end;
endruleset;


-- Start

ruleset pair: 0..PAIRS-1 do
  startstate "two records"
  begin
    scenario[0] := FirstScenario(pair);
    scenario[1] := SecondScenario(pair);

    pass := PASS_IDLE;
    rec := 0;
    started := 0;
    next_op := 0;
    frontier_delayed := 0;
    draining := false;
    undefine drain_rec;
    undefine drain_beat;
    drained := 0;

    for l: LaneId do
      report[l] := NONE;
      lane_f[l] := 0;
      hold[l] := false;
      undefine band[l];
      band[l].count := 0;
      undefine fifo[l];
      fifo[l].count := 0;
      undefine deferred[l];
      deferred[l].count := 0;
      ClearEngine(l);
      for w: PathId do
        ClearWriter(l, w);
      endfor;
      for k: WordId do
        for p: Position do
          bank[l][k][p] := 0;
        endfor;
      endfor;
      undefine serve[l];
      serve[l].count := 0;
      for r: LaneId do
        for s: SlotId do
          undefine pending[l][r][s];
          pending[l][r][s].valid := false;
        endfor;
      endfor;
      for s: SlotId do
        undefine response[l][s];
        response[l][s].valid := false;
      endfor;
    endfor;
  end;
endruleset;


invariant "every byte below F is final"
  FinalBelowFrontier();

invariant "lane queues hold ops in output order"
  forall l: LaneId do InOrder(l) endforall;

invariant "deferred queue within its depth"
  forall l: LaneId do deferred[l].count <= DEFER_DEPTH endforall;

liveness "every record is drained"
  drained = RECORDS;

cover "deferred queue full behind a waiting FIFO head"
  exists l: LaneId do deferred[l].count = DEFER_DEPTH & fifo[l].count > 0 & !FifoReady(l) endexists;

cover "two owners answer one requester"
  exists l: LaneId do response[l][0].valid & response[l][1].valid endexists;

cover "both write paths hold read-modify-writes of one word"
  exists l: LaneId do
    writer[l][0].stage != WRITE_IDLE & writer[l][1].stage != WRITE_IDLE
    & WordOf(GranuleOf(writer[l][0].op)) = WordOf(GranuleOf(writer[l][1].op))
  endexists;

cover "lane still holds the previous record's F"
  pass = PASS_RUN & rec = 1 & next_op = 0 & (lane_f[0] > 0 | lane_f[1] > 0);

cover "held lane with a full queue, a read waiting at it and the next op held"
  ECO = 0
  | exists l: LaneId do
      hold[l] & deferred[l].count = DEFER_DEPTH & pass = PASS_RUN & next_op < OpCount(scenario[rec])
      & (exists r: LaneId do exists s: SlotId do pending[l][r][s].valid endexists endexists | serve[l].count > 0)
      & NextLane() = l
    endexists;
