#!/usr/bin/env python3
# Usage: python3 model/gen_cases.py [CASES_DIR], which rewrites tests/cases/*/ unless a directory is given

import copy
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcmp_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

WORDS = """the of and to in is that for it as with was on be by this are from at or an have not which but
all they one had were their there been has more if will when can who so no its also about up out them
into than some these only other would then over any two such may most what time new like just after
where how first our well many even each must through before same under while three between both being
those down few long since little every year part place work world number water light line word order
point sound group road river field stone house window table paper letter garden market bridge harbour
valley station engine signal clock memory bank lane record block stream value queue buffer write read
copy shift north south east west early late small large green blue white black round quiet heavy
bright narrow carry follow begin finish open close hold turn move keep leave bring build draw measure
count check always never often again almost already perhaps because however although""".split()

PHRASES = [
    "of the", "in the", "to the", "on the", "and the", "for the", "at the", "from the", "with the",
    "by the", "as well as", "at the same time", "in order to", "one of the", "part of the",
    "on the other hand", "for a long time", "at the end of", "in front of", "the rest of",
    "a number of", "there is no", "it is not", "there was a", "this is the", "we have to",
    "they had been", "as long as", "more than", "as soon as", "in the middle of", "most of the",
    "some of the", "each of the", "all of the", "one or two", "by the time", "it was the",
    "not only", "but also",
]


def text(seed, size):
    rng = random.Random(seed)
    weights = [1.0 / (rank + 1) ** 1.2 for rank in range(len(WORDS))]
    phrase_weights = [1.0 / (rank + 1) ** 0.8 for rank in range(len(PHRASES))]
    pieces = []
    total = 0
    while total < size:
        sentences = []
        for _ in range(rng.randint(3, 7)):
            count = rng.randint(5, 18)
            words = rng.choices(WORDS, weights, k=count)
            for index in range(count):
                draw = rng.random()
                if draw < 0.02:
                    words[index] = str(rng.randint(0, 99999))
                elif draw < 0.17:
                    words[index] = rng.choices(PHRASES, phrase_weights)[0]
            words[0] = words[0][0].upper() + words[0][1:]
            sentence = words[0]
            for word in words[1:]:
                sentence += (", " if rng.random() < 0.12 else " ") + word
            sentences.append(sentence + rng.choice(".....?!;"))
        piece = " ".join(sentences) + "\n\n"
        pieces.append(piece)
        total += len(piece)
    return "".join(pieces).encode()[:size]


def zlib_raw(data, level=6, memory_level=8, strategy=zlib.Z_DEFAULT_STRATEGY):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, memory_level, strategy)
    return compressor.compress(data) + compressor.flush()


class BitWriter:
    def __init__(self):
        self.buffer = bytearray()
        self.value = 0
        self.count = 0

    @property
    def position(self):
        return 8 * len(self.buffer) + self.count

    def write(self, value, count):
        self.value |= (value & ((1 << count) - 1)) << self.count
        self.count += count
        while self.count >= 8:
            self.buffer.append(self.value & 0xff)
            self.value >>= 8
            self.count -= 8

    def write_code(self, code):
        value, length = code
        self.write(int(format(value, "0%db" % length)[::-1], 2), length)

    def align(self):
        if self.count:
            self.write(0, 8 - self.count)

    def data(self):
        return bytes(self.buffer) + (bytes([self.value]) if self.count else b"")


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    next_code = [0] * 16
    code = 0
    for bits in range(1, 16):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code
    codes = [None] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = (next_code[length], length)
            next_code[length] += 1
    return codes


def limited_lengths(frequencies, limit):
    used = sorted((frequency, symbol) for symbol, frequency in enumerate(frequencies) if frequency)
    lengths = [0] * len(frequencies)
    if len(used) == 1:
        lengths[used[0][1]] = 1
    if len(used) < 2:
        return lengths

    # package-merge
    leaves = [(frequency, (symbol,)) for frequency, symbol in used]
    level = list(leaves)
    for _ in range(limit - 1):
        packages = [(level[index][0] + level[index + 1][0], level[index][1] + level[index + 1][1])
                    for index in range(0, len(level) - 1, 2)]
        level = sorted(leaves + packages, key=lambda item: item[0])
    for _, symbols in level[:2 * len(used) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


def length_symbol(length):
    index = max(i for i, base in enumerate(model.LENGTH_BASE) if base <= length)
    return 257 + index, model.LENGTH_EXTRA[index], length - model.LENGTH_BASE[index]


def distance_symbol(distance):
    index = max(i for i, base in enumerate(model.DISTANCE_BASE) if base <= distance)
    return index, model.DISTANCE_EXTRA[index], distance - model.DISTANCE_BASE[index]


def run_length(lengths):
    sequence = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            sequence.append((18, take - 11) if take >= 11 else (17, take - 3))
            index += take
        elif value and run >= 4:
            sequence.append((value, 0))
            index += 1
            remaining = run - 1
            while remaining >= 3:
                take = min(remaining, 6)
                sequence.append((16, take - 3))
                remaining -= take
                index += take
        else:
            sequence.append((value, 0))
            index += 1
    return sequence


REPEAT_EXTRA = {16: 2, 17: 3, 18: 7}
FIXED_LITLEN_CODES = canonical_codes(model.FIXED_LITLEN_LENGTHS)
FIXED_DISTANCE_CODES = canonical_codes(model.FIXED_DISTANCE_LENGTHS)


class DeflateWriter:
    # Items are literal bytes, (length, distance) matches, ("litlen", symbol), ("distance", symbol)
    # and ("bits", value, count) for raw bits.
    def __init__(self):
        self.bits = BitWriter()
        self.marks = []

    def data(self):
        return self.bits.data()

    def header(self, final, kind):
        self.bits.write(int(final), 1)
        self.bits.write(kind, 2)

    def stored(self, data, final=True, complement=None):
        self.header(final, 0)
        self.bits.align()
        start = self.bits.position
        self.bits.write(len(data), 16)
        self.bits.write(len(data) ^ 0xffff if complement is None else complement, 16)
        self.marks.append(("stored length", start, self.bits.position))
        start = self.bits.position
        self.bits.buffer += bytes(data)
        self.marks.append(("stored data", start, self.bits.position))

    def fixed(self, items, final=True, end=True):
        self.header(final, 1)
        self.symbols(items, FIXED_LITLEN_CODES, FIXED_DISTANCE_CODES, end)

    def symbols(self, items, litlen, distance, end):
        for item in items:
            start = self.bits.position
            if isinstance(item, int):
                self.bits.write_code(litlen[item])
                self.marks.append(("literal", start, self.bits.position))
            elif item[0] == "litlen":
                self.bits.write_code(litlen[item[1]])
                self.marks.append(("litlen", start, self.bits.position))
            elif item[0] == "distance":
                self.bits.write_code(distance[item[1]])
                self.marks.append(("distance", start, self.bits.position))
            elif item[0] == "bits":
                self.bits.write(item[1], item[2])
            else:
                symbol, extra, value = length_symbol(item[0])
                self.bits.write_code(litlen[symbol])
                self.marks.append(("length code", start, self.bits.position))
                start = self.bits.position
                self.bits.write(value, extra)
                self.marks.append(("length extra", start, self.bits.position))
                symbol, extra, value = distance_symbol(item[1])
                start = self.bits.position
                self.bits.write_code(distance[symbol])
                self.marks.append(("distance code", start, self.bits.position))
                start = self.bits.position
                self.bits.write(value, extra)
                self.marks.append(("distance extra", start, self.bits.position))
        if end:
            start = self.bits.position
            self.bits.write_code(litlen[256])
            self.marks.append(("end of block", start, self.bits.position))

    def dynamic(self, items, final=True, end=True, litlen_lengths=None, distance_lengths=None,
                hlit=None, hdist=None, sequence=None, length_lengths=None, hclen=None):
        litlen_frequencies = [0] * 286
        distance_frequencies = [0] * 30
        for item in items:
            if isinstance(item, int):
                litlen_frequencies[item] += 1
            elif item[0] == "litlen":
                litlen_frequencies[item[1]] += 1
            elif item[0] == "distance":
                distance_frequencies[item[1]] += 1
            elif item[0] != "bits":
                litlen_frequencies[length_symbol(item[0])[0]] += 1
                distance_frequencies[distance_symbol(item[1])[0]] += 1
        if end:
            litlen_frequencies[256] += 1
        if litlen_lengths is None:
            litlen_lengths = limited_lengths(litlen_frequencies, 15)
        if distance_lengths is None:
            distance_lengths = limited_lengths(distance_frequencies, 15)
        if hlit is None:
            hlit = max(257, max(i for i, length in enumerate(litlen_lengths) if length) + 1) - 257
        if hdist is None:
            hdist = max([0] + [i for i, length in enumerate(distance_lengths) if length])
        lengths = (list(litlen_lengths) + [0] * 288)[:hlit + 257] + (list(distance_lengths) + [0] * 32)[:hdist + 1]
        if sequence is None:
            sequence = run_length(lengths)
        if length_lengths is None:
            frequencies = [0] * 19
            for symbol, _ in sequence:
                frequencies[symbol] += 1
            if sum(1 for frequency in frequencies if frequency) == 1:
                frequencies[0 if sequence[0][0] else 1] += 1
            length_lengths = limited_lengths(frequencies, 7)
        if hclen is None:
            hclen = max(4, max(i for i, symbol in enumerate(model.CODE_LENGTH_ORDER) if length_lengths[symbol]) + 1) - 4

        # header
        self.header(final, 2)
        start = self.bits.position
        self.bits.write(hlit, 5)
        self.bits.write(hdist, 5)
        self.bits.write(hclen, 4)
        for index in range(hclen + 4):
            self.bits.write(length_lengths[model.CODE_LENGTH_ORDER[index]], 3)
        self.marks.append(("dynamic counts", start, self.bits.position))
        length_codes = canonical_codes(length_lengths)
        start = self.bits.position
        for symbol, extra in sequence:
            self.bits.write_code(length_codes[symbol])
            if symbol in REPEAT_EXTRA:
                self.bits.write(extra, REPEAT_EXTRA[symbol])
        self.marks.append(("code lengths", start, self.bits.position))

        self.symbols(items, canonical_codes(lengths[:hlit + 257]), canonical_codes(lengths[hlit + 257:]), end)


def lz77(data, chain=48):
    items = []
    heads = {}
    previous = {}
    size = len(data)
    position = 0

    def insert(index):
        if index + 3 <= size:
            key = data[index:index + 3]
            previous[index] = heads.get(key)
            heads[key] = index

    while position < size:
        best_length = 0
        best_distance = 0
        if position + 3 <= size:
            candidate = heads.get(data[position:position + 3])
            tries = chain
            limit = min(258, size - position)
            while candidate is not None and tries and position - candidate <= 32768:
                length = 3
                while length < limit and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_distance = position - candidate
                    if length == limit:
                        break
                candidate = previous.get(candidate)
                tries -= 1
        if best_length >= 3:
            items.append((best_length, best_distance))
            for index in range(position, position + best_length):
                insert(index)
            position += best_length
        else:
            items.append(data[position])
            insert(position)
            position += 1
    return items


def items_length(items):
    return sum(1 if isinstance(item, int) else item[0] for item in items)


def items_bytes(items, history=b""):
    output = bytearray(history)
    for item in items:
        if isinstance(item, int):
            output.append(item)
        else:
            length, distance = item
            for _ in range(length):
                output.append(output[-distance])
    return bytes(output[len(history):])


def fixed_stream(items, end=True):
    writer = DeflateWriter()
    writer.fixed(items, True, end)
    return writer.data()


def stored_stream(data):
    writer = DeflateWriter()
    writer.stored(data, True)
    return writer.data()


def dynamic_stream(items, **options):
    writer = DeflateWriter()
    writer.dynamic(items, True, **options)
    return writer.data()


def cut_inside(writer, label, skip=0, past=0):
    data = writer.data()
    found = 0
    for name, start, end in writer.marks:
        if name != label:
            continue
        cut = (start + past) // 8 + 1
        if 8 * cut < end and cut < len(data):
            if found == skip:
                return data[:cut]
            found += 1
    raise AssertionError("no %s crosses a byte boundary" % label)


def zero_run(copies, tail=()):
    return [0] + [(258, 1)] * copies + list(tail)


class Case:
    def __init__(self, name, summary, forces_deferrals=False, holds=False):
        self.name = name
        self.summary = summary
        self.forces_deferrals = forces_deferrals
        self.holds = holds
        self.entries = []

    def add(self, stream, note, expect=None, data=None, null_last=False):
        self.entries.append({"stream": bytes(stream), "note": note, "expect": expect, "data": data,
                             "null_last": null_last})


def fail(case, index, message):
    raise SystemExit("gen_cases: %s record %d: %s" % (case.name, index, message))


def check_record(case, index, entry):
    stream = entry["stream"]
    record = model.inflate(stream)
    if entry["expect"] is not None and record.error != entry["expect"]:
        fail(case, index, "model gives error %d, case wants %d (%s)" % (record.error, entry["expect"], entry["note"]))
    if entry["expect"] is None and record.error:
        fail(case, index, "model gives error %d on a record meant to be valid (%s)" % (record.error, entry["note"]))

    # zlib agreement
    try:
        reference = zlib.decompress(stream, -15)
    except zlib.error:
        reference = None
    if record.error == model.ERR_NONE:
        if reference != bytes(record.output):
            fail(case, index, "model and zlib disagree on a valid record")
        if entry["data"] is not None and bytes(record.output) != entry["data"]:
            fail(case, index, "decoded bytes differ from the source data")
    elif record.error == model.ERR_OVERSIZE:
        if reference is not None and (len(reference) <= model.RECORD_MAX_BYTES
                                      or not reference.startswith(bytes(record.output))):
            fail(case, index, "zlib output does not explain the oversize error")
    elif reference is not None:
        fail(case, index, "zlib accepts a record that the model rejects with error %d" % record.error)
    if record.error == model.ERR_TRUNCATED:
        decompressor = zlib.decompressobj(-15)
        partial = decompressor.decompress(stream)
        if decompressor.eof or partial != bytes(record.output):
            fail(case, index, "zlib's partial output differs from the model's at truncation")

    # ops, drain and header budget
    ops = model.expand(record.tokens)
    if model.apply_ops(ops, record.end_offset) != record.output:
        fail(case, index, "granule ops do not rebuild the record")
    if any(model.op_from_word(op.word()).word() != op.word() for op in ops):
        fail(case, index, "op fields do not round-trip")
    problem = model.check_ops(ops)
    if problem:
        fail(case, index, problem)
    beats = model.drain(record)
    rebuilt = b"".join(data.to_bytes(32, "little")[:bin(keep).count("1")] for _, keep, data in beats)
    if rebuilt != bytes(record.output[:record.length]):
        fail(case, index, "drain beats do not rebuild the record")
    for block in record.blocks:
        if block.get("header_cycles", 0) > 1500:
            fail(case, index, "block header estimate %d exceeds 1,500 cycles" % block["header_cycles"])
    return record


def input_beats(entry):
    stream = entry["stream"]
    beats = []
    for start in range(0, len(stream), 8):
        chunk = stream[start:start + 8]
        beats.append([0, (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")])
    if entry["null_last"] or not beats:
        beats.append([1, 0, 0])
    else:
        beats[-1][0] = 1
    return beats


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py; the next line is the count of data lines\n")
        handle.write("%08x\n" % len(lines))
        handle.writelines(line + "\n" for line in lines)


BLOCK_NAMES = {0: "stored", 1: "fixed", 2: "dynamic", 3: "reserved"}


def write_case(case, directory):
    records = [check_record(case, index, entry) for index, entry in enumerate(case.entries)]
    result = model.simulate(records)

    inputs = []
    for entry in case.entries:
        inputs += ["%x%02x%016x" % tuple(beat) for beat in input_beats(entry)]
    outputs = ["%x%08x%064x" % beat for record in records for beat in model.drain(record)]
    summary = ["%x%04x" % (record.error, record.length) for record in records]

    folder = os.path.join(directory, case.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "input.hex"), inputs)
    write_hex(os.path.join(folder, "expected.hex"), outputs)
    write_hex(os.path.join(folder, "records.hex"), summary)

    lines = [
        "Generated by model/gen_cases.py from fixed seeds; edit the generator, not this file.",
        "",
        case.summary,
        "",
        "Input beats %d, output beats %d, records %d, output bytes %d." % (
            len(inputs), len(outputs), len(records), result["bytes"]),
        "Model estimate: %d cycles, %.0f bytes per 1,000 cycles (timing model, not a bound)." % (
            result["cycles"], result["bytes_per_kcycle"]),
        "Deferral counts come from the model's lane timing and are not exact for the RTL.",
    ]
    if case.forces_deferrals:
        lines.append("The case forces deferrals in any timing, so DEFERRALS must be nonzero after it.")
    if case.holds:
        held = model.simulate(records, defer_depth=ECO_DEPTH, revision="B")["records"]
        lines.append("Revision B at depth %d in the model: holds per record %s, lane cycles held %d." % (
            ECO_DEPTH, ", ".join(str(stat.holds) for stat in held), sum(stat.held_cycles for stat in held)))
    lines += [
        "",
        "%3s %6s %6s %5s %6s %6s %6s %5s %6s  %s" % (
            "rec", "input", "length", "error", "tokens", "ops", "defer", "depth", "rounds", "blocks, note"),
    ]
    for index, (entry, stat) in enumerate(zip(case.entries, result["records"])):
        record = stat.record
        blocks = "+".join(BLOCK_NAMES[block["kind"]] for block in record.blocks) or "none"
        lines.append("%3d %6d %6d %5d %6d %6d %6d %5d %6d  %s, %s" % (
            index, len(entry["stream"]), record.length, record.error, stat.tokens, stat.ops,
            stat.deferrals, stat.defer_max, stat.rounds, blocks, entry["note"]))
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return records, result, len(inputs), len(outputs)


def workload_case():
    case = Case("workload", "Sustained workload: text-like records of 4 to 32 KiB, mostly zlib level 6 "
                            "dynamic blocks, with one stored and one fixed record.")
    plan = [("dynamic", 32768), ("dynamic", 4096), ("dynamic", 18000), ("stored", 4096),
            ("dynamic", 9500), ("fixed", 6000), ("dynamic", 27000), ("dynamic", 5200), ("dynamic", 14300)]
    for index, (kind, size) in enumerate(plan):
        data = text(1000 + index, size)
        if kind == "dynamic":
            stream = zlib_raw(data)
        elif kind == "stored":
            stream = stored_stream(data)
        else:
            stream = fixed_stream(lz77(data))
        case.add(stream, "%s, %d bytes, text seed %d" % (kind, size, 1000 + index), data=data)
    return case


def blocks_case():
    case = Case("blocks", "Block types: stored, fixed and dynamic blocks alone and mixed in one record, "
                          "empty stored blocks, a long stored block and corner cases of dynamic headers.")

    data = text(2001, 300)
    case.add(stored_stream(data), "one stored block", data=data)
    data = text(2002, 1200)
    case.add(fixed_stream(lz77(data)), "one fixed block", data=data)
    data = text(2003, 2000)
    case.add(zlib_raw(data), "one zlib dynamic block", data=data)

    # mixed blocks with copies across block boundaries
    data = text(2004, 2400)
    items = lz77(data)
    cuts = [0, 40, 160, 330, 330, 520, len(items)]
    writer = DeflateWriter()
    kinds = ["stored", "fixed", "dynamic", "stored", "fixed", "dynamic"]
    for part, kind in enumerate(kinds):
        segment = items[cuts[part]:cuts[part + 1]]
        final = part == len(kinds) - 1
        if kind == "stored":
            writer.stored(items_bytes(segment, items_bytes(items[:cuts[part]])), final)
        elif kind == "fixed":
            writer.fixed(segment, final)
        else:
            writer.dynamic(segment, final)
    case.add(writer.data(), "stored, fixed, dynamic, empty stored, fixed, dynamic in one record", data=data)

    writer = DeflateWriter()
    writer.stored(b"", True)
    case.add(writer.data(), "only an empty final stored block, an empty record", data=b"")

    # long stored block at an odd byte position
    head = text(2005, 37)
    body = text(2006, 5000)
    writer = DeflateWriter()
    writer.fixed(list(head), False)
    writer.stored(body, False)
    writer.stored(b"", True)
    case.add(writer.data(), "fixed head, stored block of 5,000 bytes, empty final stored block", data=head + body)

    # 15-bit codes from Fibonacci frequencies
    counts = [1, 1]
    while len(counts) < 17:
        counts.append(counts[-1] + counts[-2])
    data = bytearray()
    for symbol, count in enumerate(counts):
        data += bytes([65 + symbol]) * count
    data = bytes(random.Random(2007).sample(list(data), len(data)))
    items = list(data)
    assert max(limited_lengths([data.count(value) for value in range(256)], 15)) == 15
    case.add(dynamic_stream(items), "dynamic block with 15-bit literal codes", data=data)

    # every length and distance symbol present
    litlen_lengths = [8] * 226 + [9] * 60
    distance_lengths = [4, 4] + [5] * 28
    data = text(2008, 900)
    items = lz77(data)
    case.add(dynamic_stream(items, litlen_lengths=litlen_lengths, distance_lengths=distance_lengths,
                            hlit=29, hdist=29, hclen=15),
             "dynamic block with HLIT 29, HDIST 29, HCLEN 15 and complete codes over every symbol", data=data)

    sequence = [(length, 0) for length in litlen_lengths + distance_lengths]
    case.add(dynamic_stream(items, litlen_lengths=litlen_lengths, distance_lengths=distance_lengths,
                            hlit=29, hdist=29, hclen=15, sequence=sequence),
             "dynamic header of 316 code lengths without repeat codes, the longest header", data=data)

    # small codes
    case.add(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[0]),
             "dynamic block holding only end-of-block, single literal/length code, empty distance code", data=b"")
    data = text(2009, 200)
    case.add(dynamic_stream(list(data), distance_lengths=[0]), "literal-only dynamic block, empty distance code",
             data=data)
    data = b"0123456789" * 20
    items = list(data[:10]) + [(190, 10)]
    case.add(dynamic_stream(items, hlit=29), "single distance code of length 1, code-length zero run "
                                             "crossing into the distance lengths", data=data)

    data = text(2010, 6000)
    case.add(zlib_raw(data, memory_level=1), "zlib memLevel 1, many small dynamic blocks", data=data)

    # code-length code of two 1-bit codes
    data = text(2011, 300)
    lengths = [0] + [8] * 256
    case.add(dynamic_stream(list(data), litlen_lengths=lengths, distance_lengths=[0],
                            sequence=[(length, 0) for length in lengths + [0]],
                            length_lengths=[1 if symbol in (0, 8) else 0 for symbol in range(19)]),
             "code-length code of two 1-bit codes, for code lengths 0 and 8", data=data)

    # Read 3 bits a cycle, these code-length code lengths show a 5-bit field above 29 in the window at every
    # step, as an out-of-range HLIT or HDIST would. The fixed block ahead leaves the builder's per-length counts
    # nonzero, so a count that the dynamic header fails to clear breaks the code-length code.
    head = text(2012, 20)
    data = bytes(byte for byte in text(2013, 400) if byte >= 32)
    fields = [0, 0, 7, 7, 1, 7, 7, 3, 0, 7, 7, 3, 4, 7, 7, 3]
    length_lengths = [0] * 19
    for index, length in enumerate(fields):
        length_lengths[model.CODE_LENGTH_ORDER[index]] = length
    writer = DeflateWriter()
    writer.fixed(list(head), False)
    writer.dynamic(list(data), True, litlen_lengths=[0] * 32 + [7] * 31 + [8] * 194, distance_lengths=[0],
                   sequence=[(18, 21)] + [(7, 0)] * 31 + [(8, 0)] * 194 + [(0, 0)],
                   length_lengths=length_lengths, hclen=len(fields) - 4)
    case.add(writer.data(), "fixed block, then a dynamic block whose code-length code lengths look like "
                            "HLIT or HDIST above 29 at every 3-bit step", data=head + data)
    return case


def short_case():
    case = Case("short", "Back-to-back short records of 1 to 64 bytes, an empty record, and records whose "
                         "first beats hold short copies right after long records.", forces_deferrals=True)
    sizes = [1, 2, 3, 4, 5, 7, 8, 9, 12, 15, 16, 17, 23, 24, 25, 31, 32, 33, 40, 47, 48, 49, 56, 63, 64]
    for index, size in enumerate(sizes):
        data = text(3000 + index, size)
        kind = index % 4
        if kind == 0:
            stream, note = zlib_raw(data), "zlib"
        elif kind == 1:
            stream, note = stored_stream(data), "stored"
        elif kind == 2:
            stream, note = fixed_stream(lz77(data)), "fixed"
        else:
            stream, note = dynamic_stream(lz77(data)), "dynamic"
        case.add(stream, "%d bytes, %s" % (size, note), data=data)
        if size == 16:
            case.add(bytes([0x03, 0x00]), "empty record, fixed block with only end-of-block", data=b"")

    # short copies after long records
    prefix = list(b"ABCDEFGH12345678")
    long_data = text(3100, 20000)
    case.add(zlib_raw(long_data), "long record of 20,000 bytes", data=long_data)
    items = prefix + [(16, 16), (8, 8)]
    case.add(fixed_stream(items), "ABCDEFGH12345678, copy distance 16 length 16, copy distance 8 length 8",
             data=items_bytes(items))
    long_data = text(3101, 8000)
    case.add(zlib_raw(long_data), "long record of 8,000 bytes", data=long_data)
    items = prefix + [(48, 16), (24, 8)]
    case.add(fixed_stream(items), "ABCDEFGH12345678, copy distance 16 length 48, copy distance 8 length 24",
             data=items_bytes(items))
    items = list(b"abcdefgh") + [(32, 8), (3, 40)]
    case.add(dynamic_stream(items), "abcdefgh, copy distance 8 length 32, copy distance 40 length 3",
             data=items_bytes(items))
    return case


def zeroruns_case():
    case = Case("zeroruns", "Zero runs and short-distance copies: literal 0x00 with distance 1 length 258 "
                            "at a record start and repeated, seeds in mid-granule, distances 1 to 8 "
                            "at every granule phase.", forces_deferrals=True)
    items = zero_run(1)
    case.add(fixed_stream(items), "0x00 then distance 1 length 258", data=items_bytes(items))
    items = zero_run(8)
    case.add(fixed_stream(items), "0x00 then eight copies of distance 1 length 258", data=items_bytes(items))
    data = bytes(3000)
    case.add(zlib_raw(data), "zlib zero run of 3,000 bytes", data=data)

    filler = list(b"xyzuvwq")
    for seed_text, distance in ((b"abc", 3), (b"abcd", 4)):
        for lead in range(8):
            items = filler[:lead] + list(seed_text) + [(20 + 3 * lead, distance)]
            case.add(fixed_stream(items), "%d literals, %s, copy distance %d" % (lead, seed_text.decode(), distance),
                     data=items_bytes(items))

    lengths = [3, 4, 7, 8, 9, 16, 17, 258]
    rng = random.Random(4000)
    for distance in range(1, 9):
        items = list(b"seedbyte")
        for phase in range(8):
            while items_length(items) % 8 != phase:
                items.append(rng.randrange(97, 123))
            items.append((lengths[(phase + distance) % 8], distance))
            items.append(rng.randrange(97, 123))
        encoder = dynamic_stream if distance % 2 else fixed_stream
        case.add(encoder(items), "distance %d at granule phases 0 to 7" % distance, data=items_bytes(items))
    return case


def chains_case():
    case = Case("chains", "Copy chains that fill the deferred queues: chained zero runs, short copies that "
                          "read the previous few granules, and chained long copies.", forces_deferrals=True)
    items = zero_run(40)
    case.add(fixed_stream(items), "0x00 then 40 chained copies of distance 1 length 258", data=items_bytes(items))

    rng = random.Random(5000)
    items = [rng.randrange(97, 123) for _ in range(48)]
    while items_length(items) < 6000:
        if rng.random() < 0.1:
            items.append(rng.randrange(97, 123))
        items.append((rng.randint(3, 12), rng.randint(9, 40)))
    case.add(dynamic_stream(items), "short copies of distance 9 to 40 reading the previous granules",
             data=items_bytes(items))

    head = list(text(5001, 258))
    items = head + [(258, 258)] * 6 + [(258, 16)] * 4 + [(258, 8)] * 4 + [(258, 2)] * 4
    case.add(dynamic_stream(items), "258-byte text then chained copies of distance 258, 16, 8 and 2",
             data=items_bytes(items))

    items = list(b"ab") + [(258, 2)] * 12 + [(258, 7)] * 8
    case.add(fixed_stream(items), "ab then chained copies of distance 2 and 7", data=items_bytes(items))
    return case


ECO_DEPTH = 12


def eco_case():
    case = Case("eco", "Revision B: deferred queues that pass 9 of 12 while other lanes read them and ops "
                       "wait for the held lane, partial granules in flight when a hold starts, and a record "
                       "that starts right after one that ended in a hold.", forces_deferrals=True, holds=True)
    rng = random.Random(9000)
    items = [rng.randrange(97, 123) for _ in range(40)]
    while items_length(items) < 3000:
        items.append((rng.randint(8, 16), rng.randint(9, 40)))
    case.add(dynamic_stream(items), "copies of distance 9 to 40, a whole granule or more, reading other lanes",
             data=items_bytes(items))

    items = [rng.randrange(97, 123) for _ in range(40)]
    while items_length(items) < 3000:
        items.append(rng.randrange(97, 123))
        items.append((rng.randint(3, 5), rng.randint(9, 24)))
    case.add(dynamic_stream(items), "a literal, then a copy of 3 to 5 bytes at distance 9 to 24, partial granules",
             data=items_bytes(items))

    items = zero_run(12)
    case.add(fixed_stream(items), "0x00 then 12 chained copies of distance 1 length 258", data=items_bytes(items))
    data = text(9001, 600)
    case.add(zlib_raw(data), "600 bytes of text right after the zero run", data=data)
    return case


def follower(index):
    data = text(6500 + index, 20 + 7 * (index % 5))
    kind = index % 3
    if kind == 0:
        return fixed_stream(lz77(data)), "valid follower, fixed", data
    if kind == 1:
        return stored_stream(data), "valid follower, stored", data
    return zlib_raw(data), "valid follower, zlib", data


def limits_case():
    case = Case("limits", "Limits and errors: 32,768 and 32,769 bytes, distances at and beyond the current "
                          "offset, every error code, and truncation near tlast. Every error record is followed "
                          "by a valid record.", forces_deferrals=True)
    errors = []

    def error(stream, note, code, null_last=False):
        errors.append((stream, note, code, null_last))

    # record size
    body = text(6000, 2500)
    data = (body * 14)[:32768]
    case.add(zlib_raw(data), "32,768 bytes of text", data=data)
    error(zlib_raw((body * 14)[:32769]), "32,769 bytes of text", model.ERR_OVERSIZE)
    items = zero_run(126, [(256, 1), (3, 1)])
    case.add(fixed_stream(items), "zero runs ending with a match at exactly 32,768", data=items_bytes(items))
    error(fixed_stream(zero_run(127, [65, 66])), "literal at offset 32,768", model.ERR_OVERSIZE)
    error(fixed_stream(zero_run(127, [(3, 1)])), "match from 32,767 past 32,768", model.ERR_OVERSIZE)
    writer = DeflateWriter()
    writer.fixed(zero_run(127), False)
    writer.stored(b"hello", True)
    error(writer.data(), "stored block crossing 32,768", model.ERR_OVERSIZE)
    error(fixed_stream(zero_run(126, [(256, 1), (3, 1), (3, 32768)])), "distance 32,768 at offset 32,768",
          model.ERR_OVERSIZE)

    # distances
    error(fixed_stream(zero_run(127, [(3, 32768)])), "distance 32,768 at offset 32,767", model.ERR_DISTANCE)
    error(fixed_stream([(3, 1)]), "match at offset 0", model.ERR_DISTANCE)
    head = list(text(6001, 100))
    error(fixed_stream(head + [(5, 101)]), "distance one beyond offset 100", model.ERR_DISTANCE)
    items = head + [(20, 100)]
    case.add(fixed_stream(items), "distance exactly the current offset 100", data=items_bytes(items))
    items = list(b"ABCDEFGH") + [(8, 8), (30, 16)]
    case.add(fixed_stream(items), "distance exactly the current offset 8", data=items_bytes(items))

    # block type and stored length
    error(bytes([0x07]), "BTYPE 3 in the first block", model.ERR_BLOCK_TYPE)
    writer = DeflateWriter()
    writer.fixed(list(text(6002, 45)), False)
    writer.header(True, 3)
    error(writer.data(), "BTYPE 3 after a fixed block with output", model.ERR_BLOCK_TYPE)
    writer = DeflateWriter()
    writer.stored(b"data", True, complement=0x1234)
    error(writer.data(), "stored LEN and NLEN disagree", model.ERR_STORED_LENGTH)
    writer = DeflateWriter()
    writer.dynamic(lz77(text(6003, 300)), False)
    writer.stored(b"tail", True, complement=0xfffb ^ 1)
    error(writer.data(), "stored LEN and NLEN disagree after a dynamic block", model.ERR_STORED_LENGTH)

    # code lengths
    items = lz77(text(6004, 200))
    error(dynamic_stream(items, hlit=30), "HLIT field 30", model.ERR_CODE_LENGTHS)
    error(dynamic_stream(items, hlit=31), "HLIT field 31", model.ERR_CODE_LENGTHS)
    error(dynamic_stream(items, hdist=30), "HDIST field 30", model.ERR_CODE_LENGTHS)
    full = [8] * 226 + [9] * 60
    error(dynamic_stream([], litlen_lengths=full, distance_lengths=[0], sequence=[(16, 0)] + run_length(full + [0])),
          "repeat code 16 with no previous length", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=full, distance_lengths=[0], sequence=run_length(full) + [(18, 0)]),
          "zero repeat past HLIT + HDIST", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=full, distance_lengths=[5], sequence=run_length(full) + [(16, 0)]),
          "repeat code 16 past HLIT + HDIST", model.ERR_CODE_LENGTHS)
    error(dynamic_stream(items, length_lengths=[2] * 19), "over-subscribed code-length code", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[0], length_lengths=[1] + [0] * 18,
                         sequence=[(0, 0)] * 258), "incomplete code-length code of one symbol", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[0], length_lengths=[0] * 19,
                         sequence=[], hclen=15), "code-length code with no codes", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[8] * 257 + [9] * 29, distance_lengths=[0]),
          "over-subscribed literal/length code", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[8] * 200 + [0] * 56 + [8], distance_lengths=[0]),
          "incomplete literal/length code", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [2], distance_lengths=[0]),
          "single literal/length code of length 2", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[8] * 227 + [9] * 29 + [0] + [9] * 29, distance_lengths=[0], end=False),
          "literal/length code without end-of-block", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[1, 1, 1]),
          "over-subscribed distance code", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[2, 2, 2]),
          "incomplete distance code", model.ERR_CODE_LENGTHS)
    error(dynamic_stream([], litlen_lengths=[0] * 256 + [1], distance_lengths=[0, 0, 2]),
          "single distance code of length 2", model.ERR_CODE_LENGTHS)

    # symbols
    head = list(text(6005, 30))
    for symbol in (286, 287):
        error(fixed_stream(head + [("litlen", symbol)]), "fixed literal/length symbol %d" % symbol, model.ERR_SYMBOL)
    for symbol in (30, 31):
        error(fixed_stream(head + [("litlen", 257), ("distance", symbol)]), "fixed distance symbol %d" % symbol,
              model.ERR_SYMBOL)
    lengths = [8] * 148 + [9] * 108 + [7] * 24 + [8] * 6
    error(dynamic_stream(head + [("litlen", 260)], litlen_lengths=lengths, distance_lengths=[0]),
          "length symbol with an empty distance code", model.ERR_SYMBOL)
    error(dynamic_stream([("bits", 1, 1)], litlen_lengths=[0] * 256 + [1], distance_lengths=[0], end=False),
          "unused code of a single literal/length code", model.ERR_SYMBOL)
    error(dynamic_stream(head + [("litlen", 257), ("bits", 1, 1)], litlen_lengths=lengths,
                         distance_lengths=[1]), "unused code of a single distance code", model.ERR_SYMBOL)

    # errors in the last bits before tlast
    error(fixed_stream(head + [("litlen", 286)], end=False), "symbol 286 in the last byte", model.ERR_SYMBOL)
    error(fixed_stream(head + [(4, 31)], end=False), "distance beyond the offset in the last bytes",
          model.ERR_DISTANCE)
    error(fixed_stream(head + [(4, 40)]), "distance beyond the offset just before end-of-block",
          model.ERR_DISTANCE)
    writer = DeflateWriter()
    writer.fixed(head, False)
    writer.header(True, 3)
    error(writer.data(), "BTYPE 3 in the last bits", model.ERR_BLOCK_TYPE)
    writer = DeflateWriter()
    writer.fixed(head, False)
    writer.stored(b"", True, complement=0)
    error(writer.data(), "stored LEN and NLEN disagree in the last four bytes", model.ERR_STORED_LENGTH)

    # truncation
    error(b"", "empty input packet, one null beat", model.ERR_TRUNCATED, null_last=True)
    body = text(6006, 400)
    writer = DeflateWriter()
    writer.fixed(lz77(body), True)
    for label in ("literal", "length code", "distance code", "end of block"):
        error(cut_inside(writer, label), "tlast inside a fixed %s" % label, model.ERR_TRUNCATED)
    writer = DeflateWriter()
    writer.dynamic(lz77(text(6007, 600)), True)
    for label in ("dynamic counts", "code lengths", "distance extra"):
        error(cut_inside(writer, label), "tlast inside the %s of a dynamic block" % label, model.ERR_TRUNCATED)
    writer = DeflateWriter()
    writer.fixed(head, False)
    writer.stored(text(6008, 100), True)
    error(cut_inside(writer, "stored length"), "tlast inside stored LEN and NLEN", model.ERR_TRUNCATED)
    error(writer.data()[:-20], "tlast inside stored data", model.ERR_TRUNCATED)
    writer = DeflateWriter()
    writer.fixed(head, False)
    error(writer.data(), "non-final block ends at tlast", model.ERR_TRUNCATED)
    items = head + [6]
    while True:
        writer = DeflateWriter()
        writer.fixed(items, False)
        if writer.bits.position % 8 == 6:
            break
        items.append(200)
    error(writer.data(), "next block header cut after two of its three bits", model.ERR_TRUNCATED)

    # valid endings
    items = list(text(6009, 20))
    while True:
        writer = DeflateWriter()
        writer.fixed(items, True)
        if writer.bits.position % 8 == 0:
            break
        items.append(200)
    case.add(writer.data(), "end-of-block ends on the last valid bit", data=bytes(items))
    data = text(6010, 60)
    case.add(zlib_raw(data) + bytes([0xff] * 13), "13 trailing bytes after the final block", data=data)
    data = text(6011, 64)
    case.add(stored_stream(data[:11]) , "stored record of 11 bytes", data=data[:11])
    case.add(fixed_stream(lz77(data)), "record sent with a null tlast beat", data=data, null_last=True)

    # a truncated record followed by the record that would complete its symbol
    items = list(b"abcdefghij")
    while True:
        writer = DeflateWriter()
        writer.fixed(items + [(5, 3)], True)
        if any(name == "distance code" and start // 8 != (end - 1) // 8 for name, start, end in writer.marks):
            break
        items.append(200)
    whole = writer.data()
    error(cut_inside(writer, "distance code"), "tlast inside a distance code, then the same record whole",
          model.ERR_TRUNCATED)
    errors.append((whole, "the same record whole", None, False))

    # cut past HLIT, HDIST and HCLEN, so tlast falls among the code-length code lengths
    writer = DeflateWriter()
    writer.dynamic(lz77(text(6012, 300)), True, hclen=15)
    error(cut_inside(writer, "dynamic counts", past=14), "tlast inside the code-length code lengths",
          model.ERR_TRUNCATED)

    # the token writer finds these errors while the decoder is still decoding the record
    head = list(text(6013, 100))
    error(fixed_stream(head + [(5, 101)] + list(text(6014, 300))), "distance one beyond offset 100, then 300 "
          "more literals", model.ERR_DISTANCE)

    # A truncation found in the stored LEN must report its own code, whatever the record before it reported
    writer = DeflateWriter()
    writer.stored(b"abc", True, complement=0)
    error(writer.data(), "stored LEN and NLEN disagree in the first block", model.ERR_STORED_LENGTH)
    error(stored_stream(text(6015, 40))[:2], "tlast inside the LEN of a first stored block", model.ERR_TRUNCATED)

    # each error is followed by a valid record
    for index, (stream, note, code, null_last) in enumerate(errors):
        if code is None:
            case.add(stream, note, data=model.inflate(stream).output)
            continue
        case.add(stream, note, expect=code, null_last=null_last)
        stream, note, data = follower(index)
        case.add(stream, note, data=data)
    return case


def stalls_case():
    case = Case("stalls", "Back-pressure: a record whose block headers meet an empty input, then pairs of a short "
                          "record and a long stored record that fill both token halves while the short record's "
                          "packet is held.")

    # With input gaps, a stored block of a few hundred bytes empties the decoder's input, and the next block
    # header then has only the bytes left in the beat that ended the stored block. One byte leaves HDIST and
    # HCLEN of a dynamic header waiting, two bytes a stored LEN, and four bytes the code-length code lengths.
    writer = DeflateWriter()
    data = text(8000, 40)
    writer.fixed(lz77(data), False)
    for index, (left, kind) in enumerate(((1, "dynamic"), (2, "stored"), (4, "dynamic"))):
        filler = text(8010 + index, 300)
        while True:
            trial = copy.deepcopy(writer)
            trial.stored(filler, False)
            if len(trial.data()) % 8 == (8 - left) % 8:
                break
            filler = filler[:-1]
        writer = trial
        data += filler
        piece = text(8020 + index, 60)
        if kind == "stored":
            writer.stored(piece, False)
        else:
            writer.dynamic(lz77(piece), False, hclen=15)
        data += piece
    writer.stored(b"", True)
    case.add(writer.data(), "block headers after stored blocks that end 1, 2 and 4 bytes before a beat boundary",
             data=data)

    # Two halves hold 1,024 tokens of 4 literal bytes, and each long record ends just past that, so the
    # decoder reaches the end of the record while the token writer waits for a free half. At 4,094 bytes the
    # end token waits behind a 2-byte literal token, at 4,108 bytes the decoder's closing step finds no room,
    # and at 4,104 bytes followed by a BTYPE 3 header its error step finds none.
    short = text(8300, 40)
    for index, (size, final) in enumerate(((4094, True), (4108, True), (4104, False))):
        case.add(fixed_stream(lz77(short)), "40 bytes, fixed, its packet held", data=short)
        body = text(8400 + index, size)
        writer = DeflateWriter()
        writer.stored(body, final)
        if final:
            case.add(writer.data(), "stored block of %d bytes" % size, data=body)
        else:
            writer.header(True, 3)
            case.add(writer.data(), "stored block of %d bytes, then BTYPE 3" % size, expect=model.ERR_BLOCK_TYPE)
    return case


def mixed_case():
    case = Case("mixed", "A few short and medium records for register, back-pressure and reset runs, "
                         "with one error record.")
    data = text(7001, 40)
    case.add(zlib_raw(data), "40 bytes, zlib fixed block", data=data)
    data = text(7002, 1500)
    case.add(zlib_raw(data), "1,500 bytes, zlib dynamic block", data=data)
    data = text(7003, 700)
    case.add(stored_stream(data), "700 bytes, stored block", data=data)
    case.add(fixed_stream(list(text(7004, 30)) + [("litlen", 286)]), "fixed symbol 286 after 30 literals",
             expect=model.ERR_SYMBOL)
    data = text(7005, 3000)
    case.add(zlib_raw(data), "3,000 bytes, zlib dynamic block", data=data)
    data = text(7006, 100)
    case.add(fixed_stream(lz77(data)), "100 bytes, fixed block", data=data)
    return case


def main(arguments):
    directory = arguments[0] if arguments else CASES_DIR
    builders = [workload_case, blocks_case, short_case, zeroruns_case, chains_case, limits_case, mixed_case,
                stalls_case, eco_case]
    headers = {0: 0, 1: 0, 2: 0}
    print("%-9s %7s %7s %7s %8s %6s %6s %8s %8s" % (
        "case", "records", "beats", "beats", "bytes", "defer", "depth", "bytes", "model"))
    print("%-9s %7s %7s %7s %8s %6s %6s %8s %8s" % ("", "", "in", "out", "out", "", "", "/kcycle", "cycles"))
    for builder in builders:
        case = builder()
        records, result, beats_in, beats_out = write_case(case, directory)
        stats = result["records"]
        print("%-9s %7d %7d %7d %8d %6d %6d %8.0f %8d" % (
            case.name, len(records), beats_in, beats_out, result["bytes"],
            sum(stat.deferrals for stat in stats), max(stat.defer_max for stat in stats),
            result["bytes_per_kcycle"], result["cycles"]))
        for record in records:
            for block in record.blocks:
                if "header_cycles" in block:
                    headers[block["kind"]] = max(headers[block["kind"]], block["header_cycles"])
        if case.name == "workload":
            workload = (case, records, result)
        if case.name == "chains":
            shallow = model.simulate(records, defer_depth=12)
            chains = (max(stat.defer_max for stat in stats), max(stat.defer_max for stat in shallow["records"]),
                      max(stat.rounds for stat in stats))

    case, records, result = workload
    source = sum(len(entry["data"]) for entry in case.entries)
    compressed = sum(len(entry["stream"]) for entry in case.entries)
    level6 = sum(len(zlib_raw(entry["data"])) for entry in case.entries)
    print("workload: %d bytes, zlib level 6 ratio %.2f, case input ratio %.2f (with its stored and fixed records)"
          % (source, source / level6, source / compressed))
    decode_only = 1000.0 * source / sum(record.cycles + model.RECORD_GAP_CYCLES for record in records)
    lanes_only = model.simulate(records, decode=False)["bytes_per_kcycle"]
    print("workload: model bytes_per_kcycle %.0f over %d cycles (pass one alone %.0f, pass two alone %.0f)"
          % (result["bytes_per_kcycle"], result["cycles"], decode_only, lanes_only))
    print("chains: largest deferred occupancy %d at depth 16, %d at depth 12, %d rounds" % chains)
    print("largest header and table build estimate: stored %d, fixed %d, dynamic %d cycles"
          % (headers[0], headers[1], headers[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
