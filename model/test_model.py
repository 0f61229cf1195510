#!/usr/bin/env python3
# Self-test of the reference model against zlib: python3 model/test_model.py [CASES_DIR]

import glob
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcmp_model as model
import gen_cases as cases

STRATEGIES = [zlib.Z_DEFAULT_STRATEGY, zlib.Z_FILTERED, zlib.Z_HUFFMAN_ONLY, zlib.Z_RLE, zlib.Z_FIXED]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, name):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s" % name)


def source_data(rng):
    size = rng.choice([0, 1, 2, 7, 8, 9, 31, 33, 100, 257, 1000, 3000, 8000, 16000, 32768])
    kind = rng.randrange(5)
    if kind == 0:
        return cases.text(rng.randrange(1 << 30), size)
    if kind == 1:
        return bytes(rng.randrange(256) for _ in range(size))
    if kind == 2:
        return bytes(rng.choice(b"ab\x00") for _ in range(size))
    if kind == 3:
        return (cases.text(rng.randrange(1 << 30), rng.randint(1, 300)) * (size // 10 + 1))[:size]
    return bytes(size)


def random_stream(rng, data):
    kind = rng.randrange(4)
    if kind == 0:
        return cases.zlib_raw(data, rng.randrange(10), rng.randint(1, 9), rng.choice(STRATEGIES))

    # own encoders, a few blocks per record
    items = cases.lz77(data) if rng.random() < 0.8 else list(data)
    writer = cases.DeflateWriter()
    start = 0
    while True:
        stop = min(len(items), start + rng.randint(0, max(1, len(items) // 2)))
        final = stop == len(items) and rng.random() < 0.8
        segment = items[start:stop]
        encoder = rng.randrange(3)
        if encoder == 0:
            history = cases.items_bytes(items[:start])
            writer.stored(cases.items_bytes(segment, history), final)
        elif encoder == 1:
            writer.fixed(segment, final)
        else:
            writer.dynamic(segment, final)
        start = stop
        if final:
            return writer.data()


def check_valid(tally, name, stream, data):
    record = model.inflate(stream)
    try:
        reference = zlib.decompress(stream, -15)
    except zlib.error:
        reference = None
    tally.check(record.error == 0 and reference == data and bytes(record.output) == data, name + " inflate")
    if record.error:
        return

    # tokens, ops and drain
    tokens = record.tokens
    rule = all(((token >> 32) & 7) == 4 or (following >> 62) != model.TOKEN_LITERAL
               for token, following in zip(tokens, tokens[1:]) if token >> 62 == model.TOKEN_LITERAL)
    offsets = [model.token_fields(token)[1] for token in tokens]
    tally.check(rule and offsets == sorted(offsets) and tokens[-1] >> 62 == model.TOKEN_END, name + " tokens")
    ops = model.expand(tokens)
    tally.check(model.apply_ops(ops, len(data)) == data and model.check_ops(ops) is None, name + " ops")
    beats = model.drain(record)
    rebuilt = b"".join(word.to_bytes(32, "little")[:bin(keep).count("1")] for _, keep, word in beats)
    tally.check(rebuilt == data and beats[-1][0] == 1 and sum(last for last, _, _ in beats) == 1, name + " drain")


def check_agreement(tally, name, stream):
    record = model.inflate(stream)
    try:
        reference = zlib.decompress(stream, -15)
    except zlib.error:
        reference = None
    if record.error == model.ERR_NONE:
        good = reference == bytes(record.output)
    elif record.error == model.ERR_OVERSIZE:
        good = reference is None or (len(reference) > model.RECORD_MAX_BYTES
                                     and reference.startswith(bytes(record.output)))
    elif record.error == model.ERR_TRUNCATED:
        decompressor = zlib.decompressobj(-15)
        try:
            partial = decompressor.decompress(stream)
            good = not decompressor.eof and partial == bytes(record.output)
        except zlib.error:
            good = False
    else:
        good = reference is None
    tally.check(good, "%s agreement (model error %d)" % (name, record.error))
    return record.error


def error_streams():
    head = list(cases.text(9000, 30))
    full = [8] * 226 + [9] * 60
    complete = [8] * 148 + [9] * 108 + [7] * 24 + [8] * 6
    single = [0] * 256 + [1]
    writer = cases.DeflateWriter()
    writer.fixed(head, False)
    writer.header(True, 3)
    block_type = writer.data()
    writer = cases.DeflateWriter()
    writer.stored(b"abc", True, complement=0)
    stored = writer.data()
    return [
        (bytes([0x07]), model.ERR_BLOCK_TYPE),
        (block_type, model.ERR_BLOCK_TYPE),
        (stored, model.ERR_STORED_LENGTH),
        (cases.dynamic_stream(head, hlit=30), model.ERR_CODE_LENGTHS),
        (cases.dynamic_stream(head, hdist=30), model.ERR_CODE_LENGTHS),
        (cases.dynamic_stream([], litlen_lengths=full, distance_lengths=[0],
                              sequence=[(16, 0)] + cases.run_length(full + [0])), model.ERR_CODE_LENGTHS),
        (cases.dynamic_stream([], litlen_lengths=[8] * 257 + [9] * 29, distance_lengths=[0]), model.ERR_CODE_LENGTHS),
        (cases.dynamic_stream([], litlen_lengths=single, distance_lengths=[2, 2, 2]), model.ERR_CODE_LENGTHS),
        (cases.dynamic_stream([], litlen_lengths=single, distance_lengths=[0], length_lengths=[1] + [0] * 18,
                              sequence=[(0, 0)] * 258), model.ERR_CODE_LENGTHS),
        (cases.fixed_stream(head + [("litlen", 287)]), model.ERR_SYMBOL),
        (cases.fixed_stream(head + [("litlen", 257), ("distance", 31)]), model.ERR_SYMBOL),
        (cases.dynamic_stream(head + [("litlen", 260)], litlen_lengths=complete, distance_lengths=[0]),
         model.ERR_SYMBOL),
        (cases.dynamic_stream([("bits", 1, 1)], litlen_lengths=single, distance_lengths=[0], end=False),
         model.ERR_SYMBOL),
        (cases.fixed_stream(head + [(3, 31)]), model.ERR_DISTANCE),
        (cases.fixed_stream([(3, 1)]), model.ERR_DISTANCE),
        (cases.fixed_stream(cases.zero_run(127, [(3, 32768)])), model.ERR_DISTANCE),
        (cases.fixed_stream(cases.zero_run(127, [1, 2])), model.ERR_OVERSIZE),
        (cases.zlib_raw(bytes(40000)), model.ERR_OVERSIZE),
        (cases.fixed_stream(head)[:-2], model.ERR_TRUNCATED),
        (b"", model.ERR_TRUNCATED),
    ]


def check_case(tally, folder):
    name = os.path.basename(folder)
    try:
        beats = [((word >> 72) & 1, (word >> 64) & 0xff, word & ((1 << 64) - 1))
                 for word in model.read_hex(os.path.join(folder, "input.hex"))]
        expected = model.read_hex(os.path.join(folder, "expected.hex"))
        summary = model.read_hex(os.path.join(folder, "records.hex"))
    except (OSError, ValueError) as problem:
        tally.check(False, "case %s: %s" % (name, problem))
        return
    records = [model.inflate(stream) for stream in model.split_beats(beats)]
    words = [(last << 288) | (keep << 256) | data for record in records for last, keep, data in model.drain(record)]
    tally.check(words == expected, "case %s expected.hex" % name)
    tally.check([(record.error << 16) | record.length for record in records] == summary,
                "case %s records.hex" % name)


def stat_rows(result):
    return [(stat.deferrals, stat.defer_max, stat.rounds, stat.pass_two_cycles, stat.last_beat)
            for stat in result["records"]] + [result["cycles"]]


def check_revisions(tally, folder, depth=12):
    name = os.path.basename(folder)
    beats = [((word >> 72) & 1, (word >> 64) & 0xff, word & ((1 << 64) - 1))
             for word in model.read_hex(os.path.join(folder, "input.hex"))]
    records = [model.inflate(stream) for stream in model.split_beats(beats)]

    # revision A stays the default
    plain = model.simulate(records, defer_depth=depth)
    named = model.simulate(records, defer_depth=depth, revision="A")
    tally.check(stat_rows(plain) == stat_rows(named), "case %s revision A is the default" % name)

    # revision B writes the same bytes, and the hold follows its rule
    trace = []
    try:
        result = model.simulate(records, defer_depth=depth, revision="B", trace=trace)
    except AssertionError as problem:
        tally.check(False, "case %s revision B: %s" % (name, problem))
        return
    enter, leave = model.hold_thresholds(depth)
    held = [False] * model.LANES
    rule = True
    for entry in trace:
        if entry[0] == "hold":
            _, _, lane, occupancy, hold = entry
            rule = rule and hold == (occupancy >= enter or (held[lane] and occupancy > leave))
            held[lane] = hold
        else:
            rule = rule and not held[entry[2]]
    tally.check(rule, "case %s revision B hold rule and issue" % name)
    tally.check(sum(stat.holds for stat in result["records"]) > 0, "case %s revision B enters a hold" % name)
    tally.check(not any(held), "case %s revision B releases every hold" % name)


def main(arguments):
    folder = arguments[0] if arguments else cases.CASES_DIR
    rng = random.Random(1951)
    tally = Tally()

    # valid streams
    streams = []
    for index in range(300):
        data = source_data(rng)
        stream = random_stream(rng, data)
        streams.append(stream)
        check_valid(tally, "stream %d" % index, stream, data)

    # error streams
    for index, (stream, code) in enumerate(error_streams()):
        error = check_agreement(tally, "error stream %d" % index, stream)
        tally.check(error == code, "error stream %d code %d, expected %d" % (index, error, code))

    # damaged streams
    for index in range(400):
        stream = bytearray(rng.choice(streams) or b"\x03\x00")
        if rng.random() < 0.5:
            for _ in range(rng.randint(1, 3)):
                bit = rng.randrange(8 * len(stream))
                stream[bit >> 3] ^= 1 << (bit & 7)
        else:
            del stream[rng.randrange(len(stream) + 1):]
        check_agreement(tally, "damaged stream %d" % index, bytes(stream))

    # committed cases
    for case in sorted(glob.glob(os.path.join(folder, "*", "input.hex"))):
        check_case(tally, os.path.dirname(case))

    # revision B on the cases that fill the deferred queues
    for name in ("chains", "zeroruns"):
        check_revisions(tally, os.path.join(folder, name))

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
