#!/usr/bin/env python3
# Reference model of the Tongariro-DCMP engine: inflate, token writer, dispatcher, lanes and drain

# Rules that the contract leaves open
#
# Errors are judged in stream order. A header field, a code together with its extra bits, and a stored
# byte are each read whole before their value is checked, and ERR_TRUNCATED is raised only when such an
# item runs past the record's last valid bit. A prefix that no code can complete (the unused half of
# a single-code table) and a distance symbol of an empty distance code give ERR_SYMBOL without reading
# more bits. Symbols 286, 287, 30 and 31 carry no extra bits. A repeat code is checked after its
# extra bits. A match is checked for distance before size, and a literal at offset 32,768 is ERR_OVERSIZE.
#
# The op stream depends only on the record's literal bytes and copies, never on literal-token, block
# or token-half boundaries. Literal bytes join the open op of their granule, also after its copy
# segment. A new op of the same granule starts at a second copy segment and at the wrap point of a copy
# of distance 8 or more. An op is issued when the next byte falls in another granule, when the next op
# of its granule starts, or at the end or error token. A copy of distance below 8 is always a pattern
# segment, overlapping or not. A linear segment has phase 0, and data holds literal bytes only.
# An error record is expanded like any other and its error token closes it like an end token.
#
# Revision B, the functional ECO, holds off the issue to a lane once its deferred count reaches 3/4 of
# the depth, until it has fallen to 1/2. The dispatcher sees the hold in the cycle of the count, without
# the registers between the lane and the dispatcher, as it sees the FIFO room. The model has no bank
# ports, so the second bank order of revision B is not modelled, and the hold shows only as ops issued
# later. The bytes of every record are the same in both revisions.
#
# Pass one costs 2 cycles per Huffman symbol and one cycle per 4 stored bytes. Header and table build
# of a block cost 3 cycles if stored, 1 + 320 + build(288) + build(32) = 673 if fixed, and
# 2 + (HCLEN + 4) + build(19) + 2 * S + build(HLIT + 257) + build(HDIST + 1) if dynamic, where S is the
# number of code-length symbols. build(n) = 16 + n: the count registers are bumped as lengths are
# written, 16 cycles form the prefix sums, and every symbol then takes one read-modify-write of its
# length's slot register while its table entry is written.

import os
import sys
from collections import deque

# token fields
TOKEN_LITERAL = 0
TOKEN_MATCH = 1
TOKEN_END = 2
TOKEN_ERROR = 3
TOKEN_KIND_LSB = 62
TOKEN_OFFSET_LSB = 46
TOKEN_COUNT_LSB = 32
TOKEN_LENGTH_LSB = 16

# decoding errors
ERR_NONE = 0
ERR_BLOCK_TYPE = 1
ERR_STORED_LENGTH = 2
ERR_CODE_LENGTHS = 3
ERR_SYMBOL = 4
ERR_DISTANCE = 5
ERR_OVERSIZE = 6
ERR_TRUNCATED = 7
ERROR_NAMES = {
    ERR_NONE: "none",
    ERR_BLOCK_TYPE: "block type",
    ERR_STORED_LENGTH: "stored length",
    ERR_CODE_LENGTHS: "code lengths",
    ERR_SYMBOL: "symbol",
    ERR_DISTANCE: "distance",
    ERR_OVERSIZE: "oversize",
    ERR_TRUNCATED: "truncated",
}

RECORD_MAX_BYTES = 32768

# granule op fields
OP_GRANULE_LSB = 101
OP_MASK_LSB = 93
OP_COPY_MASK_LSB = 85
OP_DATA_LSB = 21
OP_SEED_BASE_LSB = 6
OP_SEED_LEN_LSB = 3
OP_PHASE_LSB = 0
OP_HEX_DIGITS = 29

# sizes
DEFER_DEPTH = 16
OP_FIFO_DEPTH = 16
HALF_TOKENS = 512
LANES = 4

# pass-one cycle costs
SYMBOL_CYCLES = 2
STORED_BYTES_PER_CYCLE = 4
STORED_HEADER_CYCLES = 3
TABLE_PREFIX_CYCLES = 16
RECORD_GAP_CYCLES = 4

# pass-two latencies in cycles
# A copy engine holds one op for 1 cycle if it writes a whole granule of literals, RMW_CYCLES if it
# writes part of one, and 1 + READ_LATENCY + 1 per source granule if it reads the banks. Bank and
# crossbar contention are left out, so the pass-two figure is optimistic there.
DISPATCH_LATENCY = 3
DISPATCH_BUFFER = 8
FRONTIER_LAG = 4
READ_LATENCY = 7
RMW_CYCLES = 3
TOKEN_READ_LATENCY = 2
LANE_DRAIN_LATENCY = 2
DRAIN_LATENCY = LANE_DRAIN_LATENCY + 2
CLEAR_CYCLES = 2

# RFC 1951 tables
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]
FIXED_LITLEN_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32


class DecodeError(Exception):
    def __init__(self, code):
        super().__init__(ERROR_NAMES[code])
        self.code = code


class BitReader:
    def __init__(self, data):
        self.data = bytes(data) + bytes(4)
        self.limit = 8 * len(data)
        self.position = 0

    def available(self):
        return self.limit - self.position

    def peek(self, count):
        index = self.position >> 3
        word = int.from_bytes(self.data[index:index + 4], "little")
        return (word >> (self.position & 7)) & ((1 << count) - 1)

    def read(self, count):
        if count > self.limit - self.position:
            raise DecodeError(ERR_TRUNCATED)
        value = self.peek(count)
        self.position += count
        return value

    def align(self):
        self.position = (self.position + 7) & ~7


class HuffmanCode:
    def __init__(self, lengths):
        self.counts = [0] * 16
        for length in lengths:
            self.counts[length] += 1
        self.counts[0] = 0
        self.used = sum(self.counts)
        self.max_length = max(lengths, default=0)
        ranked = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
        self.symbols = [symbol for _, symbol in ranked]
        left = 1
        for length in range(1, 16):
            left = (left << 1) - self.counts[length]
            if left < 0:
                break
        self.left = left

    def complete(self):
        return self.left == 0

    def single(self):
        return self.used == 1 and self.max_length == 1

    def decode(self, reader):
        available = reader.available()
        window = reader.peek(15)
        code = 0
        first = 0
        index = 0
        for length in range(1, self.max_length + 1):
            if length > available:
                raise DecodeError(ERR_TRUNCATED)
            code |= (window >> (length - 1)) & 1
            count = self.counts[length]
            if code < first + count:
                reader.position += length
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise DecodeError(ERR_SYMBOL)


FIXED_LITLEN = HuffmanCode(FIXED_LITLEN_LENGTHS)
FIXED_DISTANCE = HuffmanCode(FIXED_DISTANCE_LENGTHS)


def table_build_cycles(symbols):
    return TABLE_PREFIX_CYCLES + symbols


FIXED_HEADER_CYCLES = 1 + 320 + table_build_cycles(288) + table_build_cycles(32)


def make_literal_token(offset, values):
    return ((TOKEN_LITERAL << TOKEN_KIND_LSB) | (offset << TOKEN_OFFSET_LSB)
            | (len(values) << TOKEN_COUNT_LSB) | int.from_bytes(bytes(values), "little"))


def make_match_token(offset, length, distance):
    return ((TOKEN_MATCH << TOKEN_KIND_LSB) | (offset << TOKEN_OFFSET_LSB)
            | (length << TOKEN_LENGTH_LSB) | (distance & 0xffff))


def make_end_token(offset, status):
    kind = TOKEN_ERROR if status else TOKEN_END
    return (kind << TOKEN_KIND_LSB) | (offset << TOKEN_OFFSET_LSB) | status


def token_fields(token):
    kind = token >> TOKEN_KIND_LSB
    offset = (token >> TOKEN_OFFSET_LSB) & 0xffff
    return kind, offset


class Record:
    def __init__(self):
        self.tokens = []
        self.token_cycles = []
        self.output = bytearray()
        self.error = ERR_NONE
        self.blocks = []
        self.cycles = 0.0
        self.bits = 0
        self.pending = []

    @property
    def length(self):
        return 0 if self.error else len(self.output)

    @property
    def end_offset(self):
        return len(self.output)

    def emit(self, token):
        self.tokens.append(token)
        self.token_cycles.append(self.cycles)

    def close_literals(self):
        if self.pending:
            self.emit(make_literal_token(len(self.output) - len(self.pending), self.pending))
            self.pending = []

    def literal(self, value):
        if len(self.output) >= RECORD_MAX_BYTES:
            raise DecodeError(ERR_OVERSIZE)
        self.output.append(value)
        self.pending.append(value)
        if len(self.pending) == 4:
            self.close_literals()

    def match(self, length, distance):
        offset = len(self.output)
        if distance > offset:
            raise DecodeError(ERR_DISTANCE)
        if offset + length > RECORD_MAX_BYTES:
            raise DecodeError(ERR_OVERSIZE)
        self.close_literals()
        self.emit(make_match_token(offset, length, distance))
        seed = self.output[offset - distance:offset]
        self.output += (seed * (length // distance + 1))[:length]

    def finish(self, status):
        self.close_literals()
        self.error = status
        self.emit(make_end_token(len(self.output), status))


def decode_stored(reader, record):
    reader.align()
    length = reader.read(16)
    complement = reader.read(16)
    if length != complement ^ 0xffff:
        raise DecodeError(ERR_STORED_LENGTH)
    for _ in range(length):
        record.literal(reader.read(8))
        record.cycles += 1.0 / STORED_BYTES_PER_CYCLE


def decode_dynamic_header(reader, block):
    hlit = reader.read(5)
    if hlit > 29:
        raise DecodeError(ERR_CODE_LENGTHS)
    hdist = reader.read(5)
    if hdist > 29:
        raise DecodeError(ERR_CODE_LENGTHS)
    hclen = reader.read(4)
    code_lengths = [0] * 19
    for index in range(hclen + 4):
        code_lengths[CODE_LENGTH_ORDER[index]] = reader.read(3)
    length_code = HuffmanCode(code_lengths)
    if not length_code.complete():
        raise DecodeError(ERR_CODE_LENGTHS)

    # literal/length and distance code lengths
    total = hlit + 257 + hdist + 1
    lengths = []
    symbols = 0
    while len(lengths) < total:
        symbol = length_code.decode(reader)
        symbols += 1
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            repeat = 3 + reader.read(2)
            if not lengths:
                raise DecodeError(ERR_CODE_LENGTHS)
            value = lengths[-1]
        elif symbol == 17:
            repeat = 3 + reader.read(3)
            value = 0
        else:
            repeat = 11 + reader.read(7)
            value = 0
        if len(lengths) + repeat > total:
            raise DecodeError(ERR_CODE_LENGTHS)
        lengths += [value] * repeat

    # code checks
    litlen_lengths = lengths[:hlit + 257]
    distance_lengths = lengths[hlit + 257:]
    if litlen_lengths[256] == 0:
        raise DecodeError(ERR_CODE_LENGTHS)
    litlen = HuffmanCode(litlen_lengths)
    if litlen.left < 0 or (litlen.left > 0 and not litlen.single()):
        raise DecodeError(ERR_CODE_LENGTHS)
    distance = HuffmanCode(distance_lengths)
    if distance.left < 0 or (distance.left > 0 and distance.used and not distance.single()):
        raise DecodeError(ERR_CODE_LENGTHS)

    block["hlit"] = hlit
    block["hdist"] = hdist
    block["hclen"] = hclen
    block["length_symbols"] = symbols
    block["header_cycles"] = (2 + hclen + 4 + table_build_cycles(19) + SYMBOL_CYCLES * symbols
                              + table_build_cycles(hlit + 257) + table_build_cycles(hdist + 1))
    return litlen, distance


def decode_symbols(reader, record, litlen, distance):
    while True:
        symbol = litlen.decode(reader)
        record.cycles += SYMBOL_CYCLES
        if symbol < 256:
            record.literal(symbol)
            continue
        if symbol == 256:
            return
        if symbol > 285:
            raise DecodeError(ERR_SYMBOL)
        length = LENGTH_BASE[symbol - 257] + reader.read(LENGTH_EXTRA[symbol - 257])
        if distance.used == 0:
            raise DecodeError(ERR_SYMBOL)
        code = distance.decode(reader)
        record.cycles += SYMBOL_CYCLES
        if code > 29:
            raise DecodeError(ERR_SYMBOL)
        record.match(length, DISTANCE_BASE[code] + reader.read(DISTANCE_EXTRA[code]))


def inflate(data):
    reader = BitReader(data)
    record = Record()
    try:
        while True:
            final = reader.read(1)
            kind = reader.read(2)
            block = {"kind": kind, "start": len(record.output)}
            record.blocks.append(block)
            if kind == 0:
                block["header_cycles"] = STORED_HEADER_CYCLES
                record.cycles += STORED_HEADER_CYCLES
                decode_stored(reader, record)
            elif kind == 1:
                block["header_cycles"] = FIXED_HEADER_CYCLES
                record.cycles += FIXED_HEADER_CYCLES
                decode_symbols(reader, record, FIXED_LITLEN, FIXED_DISTANCE)
            elif kind == 2:
                litlen, distance = decode_dynamic_header(reader, block)
                record.cycles += block["header_cycles"]
                decode_symbols(reader, record, litlen, distance)
            else:
                raise DecodeError(ERR_BLOCK_TYPE)
            if final:
                break
        record.finish(ERR_NONE)
    except DecodeError as error:
        record.finish(error.code)
    record.bits = reader.position
    return record


class Op:
    __slots__ = ("granule", "mask", "copy_mask", "data", "seed_base", "seed_len", "phase",
                 "copy_tag", "close_token")

    def __init__(self, granule):
        self.granule = granule
        self.mask = 0
        self.copy_mask = 0
        self.data = 0
        self.seed_base = 0
        self.seed_len = 0
        self.phase = 0
        self.copy_tag = -1
        self.close_token = 0

    @property
    def low(self):
        return (self.granule << 3) | ((self.mask & -self.mask).bit_length() - 1)

    def word(self):
        return ((self.granule << OP_GRANULE_LSB) | (self.mask << OP_MASK_LSB)
                | (self.copy_mask << OP_COPY_MASK_LSB) | (self.data << OP_DATA_LSB)
                | (self.seed_base << OP_SEED_BASE_LSB) | (self.seed_len << OP_SEED_LEN_LSB)
                | (self.phase << OP_PHASE_LSB))

    def sources(self):
        if not self.copy_mask:
            return []
        first = (self.copy_mask & -self.copy_mask).bit_length() - 1
        pairs = []
        for position in range(first, 8):
            if not (self.copy_mask >> position) & 1:
                break
            step = position - first
            if self.seed_len:
                source = self.seed_base + (self.phase + step) % self.seed_len
            else:
                source = self.seed_base + step
            pairs.append((position, source))
        return pairs


def op_from_word(word):
    op = Op((word >> OP_GRANULE_LSB) & 0xfff)
    op.mask = (word >> OP_MASK_LSB) & 0xff
    op.copy_mask = (word >> OP_COPY_MASK_LSB) & 0xff
    op.data = (word >> OP_DATA_LSB) & ((1 << 64) - 1)
    op.seed_base = (word >> OP_SEED_BASE_LSB) & 0x7fff
    op.seed_len = (word >> OP_SEED_LEN_LSB) & 7
    op.phase = word & 7
    return op


def expand(tokens):
    ops = []
    current = None
    copy_tag = 0
    for index, token in enumerate(tokens):
        kind, offset = token_fields(token)

        # literal bytes
        if kind == TOKEN_LITERAL:
            count = (token >> TOKEN_COUNT_LSB) & 7
            for byte in range(count):
                address = offset + byte
                if current is None or current.granule != address >> 3:
                    if current is not None:
                        current.close_token = index
                        ops.append(current)
                    current = Op(address >> 3)
                position = address & 7
                current.mask |= 1 << position
                current.data |= ((token >> (8 * byte)) & 0xff) << (8 * position)

        # copy segments
        elif kind == TOKEN_MATCH:
            length = (token >> TOKEN_LENGTH_LSB) & 0x1ff
            distance = token & 0xffff
            copy_tag += 1
            for address in range(offset, offset + length):
                step = (address - offset) % distance
                wrap = distance >= 8 and step == 0 and address != offset
                if (current is None or current.granule != address >> 3
                        or (current.copy_mask and (current.copy_tag != copy_tag or wrap))):
                    if current is not None:
                        current.close_token = index
                        ops.append(current)
                    current = Op(address >> 3)
                if not current.copy_mask:
                    current.copy_tag = copy_tag
                    if distance < 8:
                        current.seed_len = distance
                        current.seed_base = offset - distance
                        current.phase = step
                    else:
                        current.seed_base = offset - distance + step
                position = address & 7
                current.mask |= 1 << position
                current.copy_mask |= 1 << position

        # end or error token
        else:
            if current is not None:
                current.close_token = index
                ops.append(current)
                current = None
    return ops


def contiguous(mask):
    return mask != 0 and (mask + (mask & -mask)) & mask == 0


def check_ops(ops):
    previous = -1
    for op in ops:
        base = op.granule << 3
        literal = op.mask & ~op.copy_mask
        byte_mask = sum(0xff << (8 * position) for position in range(8) if (literal >> position) & 1)
        if not contiguous(op.mask) or (op.copy_mask and not contiguous(op.copy_mask)) or op.copy_mask & ~op.mask:
            return "masks of granule %d are not contiguous" % op.granule
        if op.low <= previous:
            return "op of granule %d is out of order" % op.granule
        previous = base + op.mask.bit_length() - 1
        if op.data & ~byte_mask or (not op.seed_len and op.phase):
            return "op of granule %d sets unused bits" % op.granule
        below = sorted({source >> 3 for _, source in op.sources() if source < op.low})
        if len(below) > 2 or (len(below) == 2 and below[1] != below[0] + 1):
            return "op of granule %d reads granules %s" % (op.granule, below)
        if not op.seed_len and any(source >= base for _, source in op.sources()):
            return "linear op of granule %d reads its own granule" % op.granule
    return None


def apply_ops(ops, size):
    memory = bytearray(size + 8)
    for op in ops:
        write_op(op, memory, read_sources(op, memory))
    return memory[:size]


def read_sources(op, memory):
    low = op.low
    values = {}
    for position, source in op.sources():
        if source >= low:
            literal = op.mask & ~op.copy_mask
            if source >> 3 != op.granule or not (literal >> (source & 7)) & 1:
                raise AssertionError("op source at or above op_low is not its own literal")
            values[position] = (op.data >> (8 * (source & 7))) & 0xff
        else:
            values[position] = memory[source]
    return values


def write_op(op, memory, values):
    base = op.granule << 3
    for position in range(8):
        if (op.mask >> position) & 1:
            if position in values:
                memory[base + position] = values[position]
            else:
                memory[base + position] = (op.data >> (8 * position)) & 0xff


def drain(record):
    if record.error or not record.output:
        return [(1, 0, 0)]
    beats = []
    size = len(record.output)
    for start in range(0, size, 32):
        chunk = bytes(record.output[start:start + 32])
        beats.append((int(start + 32 >= size), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
    return beats


class OpPlan:
    def __init__(self, ops):
        self.ops = ops
        self.low = []
        self.need = []
        self.reads = []
        self.partial = []
        self.close = []
        for op in ops:
            low = op.low
            below = [source for _, source in op.sources() if source < low]
            self.low.append(low)
            self.need.append(max(below) + 1 if below else 0)
            self.reads.append(len({source >> 3 for source in below}))
            self.partial.append(op.mask != 0xff)
            self.close.append(op.close_token)


class Lane:
    def __init__(self):
        self.inflight = deque()
        self.fifo = deque()
        self.deferred = deque()
        self.busy = None
        self.done_at = 0
        self.free_at = 0
        self.values = None
        self.hold = False


class RecordStats:
    def __init__(self, record):
        self.record = record
        self.tokens = len(record.tokens)
        self.ops = 0
        self.deferrals = 0
        self.defer_max = 0
        self.rounds = 0
        self.rmw = 0
        self.remote_reads = 0
        self.pass_one_cycles = 0
        self.pass_two_cycles = 0
        self.pass_two_start = 0
        self.drain_start = 0
        self.last_beat = 0
        self.beats = 0
        self.holds = 0
        self.held_cycles = 0


def hold_thresholds(defer_depth):
    return (3 * defer_depth + 3) // 4, defer_depth // 2


def simulate(records, defer_depth=DEFER_DEPTH, decode=True, check=True, revision="A", trace=None):
    if revision not in ("A", "B"):
        raise ValueError("revision must be A or B")
    enter, leave = hold_thresholds(defer_depth)
    plans = [OpPlan(expand(record.tokens)) for record in records]
    stats = [RecordStats(record) for record in records]
    count = len(records)

    # pass one state
    one_record = 0
    one_token = 0
    one_clock = 0.0
    one_wait = 0
    one_first = 0
    one_fill = 0
    one_start = 0
    closed_half = None

    # pass two state
    two_record = 0
    two_half = None
    two_read = 0
    two_half_ready = 0
    two_start = 0
    two_started = False
    tokens_read = 0
    available = 0
    issued = 0
    oldest = 0
    complete = []
    deferred_flags = []
    rounds = []
    writer = []
    memory = None
    history = []
    lanes = [Lane() for _ in range(LANES)]
    last_beat = 0
    cycle = 0
    progress = 0

    while two_record < count:
        if cycle - progress > 200000:
            raise RuntimeError("engine model made no progress at cycle %d" % cycle)

        # start of pass two for a record
        if not two_started and cycle >= two_start:
            plan = plans[two_record]
            complete = [False] * len(plan.ops)
            deferred_flags = [False] * len(plan.ops)
            rounds = [0] * len(plan.ops)
            writer = [0] * (RECORD_MAX_BYTES + 8)
            memory = bytearray(RECORD_MAX_BYTES + 8)
            tokens_read = 0
            available = 0
            issued = 0
            oldest = 0
            history = []
            two_started = True
            stats[two_record].pass_two_start = cycle
            stats[two_record].ops = len(plan.ops)
        plan = plans[two_record]
        record = records[two_record]
        stat = stats[two_record]

        # lane completions
        if two_started:
            for lane in lanes:
                if lane.busy is not None and cycle > lane.done_at:
                    index = lane.busy
                    write_op(plan.ops[index], memory, lane.values)
                    base = plan.ops[index].granule << 3
                    for position in range(8):
                        if (plan.ops[index].mask >> position) & 1:
                            writer[base + position] = index
                    complete[index] = True
                    lane.busy = None
                    progress = cycle

            # resolved watermark
            while oldest < issued and complete[oldest]:
                oldest += 1
            if oldest < issued:
                exact = plan.low[oldest]
            elif issued < len(plan.ops):
                exact = plan.low[issued]
            else:
                exact = record.end_offset
            history.append(exact)
            frontier = history[-1 - FRONTIER_LAG] if len(history) > FRONTIER_LAG else 0

            # copy engines
            for lane in lanes:
                while lane.inflight and lane.inflight[0][0] <= cycle:
                    lane.fifo.append(lane.inflight.popleft()[1])
                if lane.busy is not None or cycle < lane.free_at:
                    continue
                take = None
                if lane.deferred and plan.need[lane.deferred[0]] <= frontier:
                    take = lane.deferred.popleft()
                elif lane.fifo and plan.need[lane.fifo[0]] <= frontier:
                    take = lane.fifo.popleft()
                elif lane.fifo and len(lane.deferred) < defer_depth:
                    index = lane.fifo.popleft()
                    lane.deferred.append(index)
                    deferred_flags[index] = True
                    stat.deferrals += 1
                    stat.defer_max = max(stat.defer_max, len(lane.deferred))
                    lane.free_at = cycle + 1
                    progress = cycle
                if take is None:
                    continue
                op = plan.ops[take]
                lane.values = read_sources(op, memory)
                reads = plan.reads[take]
                if reads:
                    duration = 1 + READ_LATENCY + reads
                elif plan.partial[take]:
                    duration = RMW_CYCLES
                else:
                    duration = 1
                stat.remote_reads += reads
                stat.rmw += plan.partial[take]
                if deferred_flags[take]:
                    low = plan.low[take]
                    sources = [writer[source] for _, source in op.sources() if source < low]
                    rounds[take] = 1 + max((rounds[source] for source in sources), default=1)
                else:
                    rounds[take] = 1
                lane.busy = take
                lane.done_at = cycle + duration - 1
                lane.free_at = cycle + duration
                progress = cycle

            # revision B hold, registered from this cycle's count
            if revision == "B":
                for number, lane in enumerate(lanes):
                    occupancy = len(lane.deferred)
                    hold = occupancy >= enter or (lane.hold and occupancy > leave)
                    stat.holds += hold and not lane.hold
                    stat.held_cycles += hold
                    if trace is not None:
                        trace.append(("hold", cycle, number, occupancy, hold))
                    lane.hold = hold

            # dispatcher issue
            while available < len(plan.ops) and plan.close[available] < tokens_read:
                available += 1
            used = 0
            while issued < available:
                lane = lanes[plan.ops[issued].granule & 3]
                bit = 1 << (plan.ops[issued].granule & 3)
                if used & bit or len(lane.fifo) + len(lane.inflight) >= OP_FIFO_DEPTH or lane.hold:
                    break
                used |= bit
                if trace is not None:
                    trace.append(("issue", cycle, plan.ops[issued].granule & 3))
                lane.inflight.append((cycle + DISPATCH_LATENCY, issued))
                issued += 1
                progress = cycle

            # token read
            if (two_half is not None and two_half[0] == two_record and cycle >= two_half_ready
                    and two_read < two_half[2] and available - issued < DISPATCH_BUFFER):
                two_read += 1
                tokens_read = two_read
                progress = cycle

            # record complete
            top_frontier = history[-3] if len(history) > 2 else 0
            if tokens_read == len(record.tokens) and issued == len(plan.ops) and top_frontier >= record.end_offset:
                if check and not record.error and memory[:record.end_offset] != record.output:
                    raise AssertionError("pass two wrote wrong bytes in a record")
                stat.rounds = max(rounds, default=0)
                stat.pass_two_cycles = cycle - stat.pass_two_start
                stat.beats = len(drain(record))
                stat.drain_start = cycle + 1
                stat.last_beat = stat.drain_start + stat.beats - 1 + DRAIN_LATENCY
                last_beat = stat.last_beat
                two_start = stat.drain_start + stat.beats + CLEAR_CYCLES
                two_started = False
                two_record += 1
                progress = cycle

        # token halves swap
        if closed_half is not None and (two_half is None or two_read >= two_half[2]):
            two_half = closed_half
            two_read = closed_half[1]
            two_half_ready = cycle + TOKEN_READ_LATENCY
            closed_half = None
            one_first = one_token
            one_fill = 0

        # pass one
        if one_record < count:
            source = records[one_record]
            if one_wait:
                one_wait -= 1
            elif decode and one_clock < source.token_cycles[one_token]:
                one_clock += 1
            elif closed_half is None:
                one_token += 1
                one_fill += 1
                progress = cycle
                if one_token == len(source.tokens):
                    closed_half = (one_record, one_first, one_token)
                    stats[one_record].pass_one_cycles = cycle + 1 - one_start
                    one_record += 1
                    one_token = 0
                    one_clock = 0.0
                    one_wait = RECORD_GAP_CYCLES
                    one_start = cycle + 1
                elif one_fill == HALF_TOKENS:
                    closed_half = (one_record, one_first, one_token)
        cycle += 1

    total = sum(record.length for record in records)
    return {
        "records": stats,
        "cycles": last_beat + 1,
        "bytes": total,
        "bytes_per_kcycle": 1000.0 * total / (last_beat + 1) if count else 0.0,
    }


def split_beats(lines):
    records = []
    current = bytearray()
    for last, keep, data in lines:
        width = bin(keep).count("1")
        current += data.to_bytes(8, "little")[:width]
        if last:
            records.append(bytes(current))
            current = bytearray()
    return records


def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0] for line in handle]
        words = [int(word, 16) for line in lines for word in line.split()]
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count line does not match" % path)
    return words[1:]


def main(arguments):
    if not arguments or arguments[0] in ("-h", "--help"):
        print("usage: dcmp_model.py CASE_DIR [--tokens FILE] [--ops FILE] [--revision A|B] [--depth N]")
        return 0
    case = arguments[0]
    options = dict(zip(arguments[1::2], arguments[2::2]))
    beats = [((word >> 72) & 1, (word >> 64) & 0xff, word & ((1 << 64) - 1))
             for word in read_hex(os.path.join(case, "input.hex"))]
    records = [inflate(data) for data in split_beats(beats)]
    revision = options.get("--revision", "A")
    result = simulate(records, defer_depth=int(options.get("--depth", DEFER_DEPTH)), revision=revision)

    print("%4s %6s %5s %6s %6s %6s %5s %6s %7s %7s" % (
        "rec", "length", "error", "tokens", "ops", "defer", "depth", "rounds", "pass1", "pass2"))
    for index, stat in enumerate(result["records"]):
        record = stat.record
        print("%4d %6d %5d %6d %6d %6d %5d %6d %7d %7d" % (
            index, record.length, record.error, stat.tokens, stat.ops, stat.deferrals,
            stat.defer_max, stat.rounds, stat.pass_one_cycles, stat.pass_two_cycles))
    print("bytes %d cycles %d bytes_per_kcycle %.0f" % (
        result["bytes"], result["cycles"], result["bytes_per_kcycle"]))
    if revision == "B":
        print("revision B: %d holds, %d lane cycles held" % (
            sum(stat.holds for stat in result["records"]), sum(stat.held_cycles for stat in result["records"])))

    if "--tokens" in options:
        tokens = [token for record in records for token in record.tokens]
        with open(options["--tokens"], "w") as handle:
            handle.write("%08x\n" % len(tokens))
            handle.writelines("%016x\n" % token for token in tokens)
    if "--ops" in options:
        words = [op.word() for record in records for op in expand(record.tokens)]
        with open(options["--ops"], "w") as handle:
            handle.write("%08x\n" % len(words))
            handle.writelines("%0*x\n" % (OP_HEX_DIGITS, word) for word in words)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
