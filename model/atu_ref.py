#!/usr/bin/env python3
"""Arrowtown-ATU reference model: op results, floating-point adds, and issue at the ports."""

import argparse
import random
import struct
import sys

LANES = 8
ADDRESS_BITS = 14
WORDS_PER_BANK = 1024
MASK32 = 0xFFFFFFFF
RESPONSE_DELAY = 8

OP_LOAD = 0
OP_STORE = 1
OP_EXCH = 2
OP_CAS = 3
OP_ADD = 4
OP_ADDU = 5
OP_SMIN = 6
OP_SMAX = 7
OP_UMIN = 8
OP_UMAX = 9
OP_AND = 10
OP_OR = 11
OP_XOR = 12
OP_FADD = 13
OP_HADD = 14

OP_NAMES = {
    OP_LOAD: "LOAD", OP_STORE: "STORE", OP_EXCH: "EXCH", OP_CAS: "CAS",
    OP_ADD: "ADD", OP_ADDU: "ADDU", OP_SMIN: "SMIN", OP_SMAX: "SMAX",
    OP_UMIN: "UMIN", OP_UMAX: "UMAX", OP_AND: "AND", OP_OR: "OR",
    OP_XOR: "XOR", OP_FADD: "FADD", OP_HADD: "HADD", 15: "UNUSED",
}
FP_OPS = (OP_FADD, OP_HADD)


# floating-point add with the unit's exceptions

class Format:
    def __init__(self, exponent_bits, fraction_bits, nan):
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.precision = fraction_bits + 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.exponent_max = (1 << exponent_bits) - 1
        self.sign_shift = exponent_bits + fraction_bits
        self.nan = nan
        self.infinity = self.exponent_max << fraction_bits


BINARY32 = Format(8, 23, 0x7FC00000)
BINARY16 = Format(5, 10, 0x7E00)


def fp_add(fmt, a, b):
    """Sum of two encodings of fmt, bit-exact for FADD and each HADD half."""
    fraction_mask = (1 << fmt.fraction_bits) - 1

    def decode(x):
        sign = (x >> fmt.sign_shift) & 1
        exponent = (x >> fmt.fraction_bits) & fmt.exponent_max
        fraction = x & fraction_mask
        if exponent == fmt.exponent_max:
            return sign, "nan" if fraction else "inf", 0, 0
        if exponent == 0:
            return sign, "zero", 0, 0
        significand = (1 << fmt.fraction_bits) | fraction
        return sign, "normal", significand, exponent - fmt.bias - fmt.fraction_bits

    sign_a, kind_a, sig_a, exp_a = decode(a)
    sign_b, kind_b, sig_b, exp_b = decode(b)

    # NaN and infinities
    if kind_a == "nan" or kind_b == "nan":
        return fmt.nan
    if kind_a == "inf" and kind_b == "inf":
        return fmt.nan if sign_a != sign_b else (sign_a << fmt.sign_shift) | fmt.infinity
    if kind_a == "inf":
        return (sign_a << fmt.sign_shift) | fmt.infinity
    if kind_b == "inf":
        return (sign_b << fmt.sign_shift) | fmt.infinity

    # exact sum as an integer times 2**exponent
    terms = [(s, m, e) for s, k, m, e in ((sign_a, kind_a, sig_a, exp_a), (sign_b, kind_b, sig_b, exp_b))
             if k == "normal"]
    if not terms:
        return (1 << fmt.sign_shift) if sign_a and sign_b else 0
    exponent = min(e for _, _, e in terms)
    total = sum((-m if s else m) << (e - exponent) for s, m, e in terms)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to nearest even at the format's precision, unbounded exponent
    excess = magnitude.bit_length() - fmt.precision
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude - (kept << excess)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> fmt.precision:
            kept >>= 1
            excess += 1
        magnitude = kept
        exponent += excess
    else:
        magnitude <<= -excess
        exponent += excess

    # range: tiny results flush to signed zero, large ones go to infinity
    unbiased = exponent + fmt.fraction_bits
    if unbiased < 1 - fmt.bias:
        return sign << fmt.sign_shift
    if unbiased > fmt.bias:
        return (sign << fmt.sign_shift) | fmt.infinity
    field = unbiased + fmt.bias
    return (sign << fmt.sign_shift) | (field << fmt.fraction_bits) | (magnitude & fraction_mask)


def fadd32(a, b):
    return fp_add(BINARY32, a & MASK32, b & MASK32)


def hadd(a, b):
    low = fp_add(BINARY16, a & 0xFFFF, b & 0xFFFF)
    high = fp_add(BINARY16, (a >> 16) & 0xFFFF, (b >> 16) & 0xFFFF)
    return (high << 16) | low


# integer and logic ops

def signed32(x):
    return x - (1 << 32) if x & 0x80000000 else x


def apply_op(op, old, data, compare=0):
    """New value of the word and whether the bank writes it."""
    if op == OP_LOAD or op == 15:
        return old, False
    if op in (OP_STORE, OP_EXCH):
        return data, True
    if op == OP_CAS:
        return (data, True) if old == compare else (old, False)
    if op in (OP_ADD, OP_ADDU):
        return (old + data) & MASK32, True
    if op == OP_SMIN:
        return (old if signed32(old) <= signed32(data) else data), True
    if op == OP_SMAX:
        return (old if signed32(old) >= signed32(data) else data), True
    if op == OP_UMIN:
        return min(old, data), True
    if op == OP_UMAX:
        return max(old, data), True
    if op == OP_AND:
        return old & data, True
    if op == OP_OR:
        return old | data, True
    if op == OP_XOR:
        return old ^ data, True
    if op == OP_FADD:
        return fadd32(old, data), True
    if op == OP_HADD:
        return hadd(old, data), True
    raise ValueError(f"op code {op}")


# banks and memory

class Geometry:
    def __init__(self, partitions=8):
        if partitions not in (6, 7, 8):
            raise ValueError("partitions must be 6, 7 or 8")
        self.partitions = partitions
        self.banks = 2 * partitions
        self.capacity = WORDS_PER_BANK * self.banks

    def bank(self, address):
        return address % self.banks

    def row(self, address):
        return address // self.banks

    def in_range(self, address):
        return address < self.capacity


class Memory:
    """Word store; words never written read as 0 unless preset."""

    def __init__(self, geometry=None, contents=None):
        self.geometry = geometry or Geometry()
        self.words = dict(contents or {})

    def read(self, address):
        return self.words.get(address, 0)

    def execute(self, op, address, data, compare=0):
        """Perform one lane's op and return its old value."""
        if not self.geometry.in_range(address):
            return 0
        old = self.read(address)
        new, write = apply_op(op, old, data, compare)
        if write:
            self.words[address] = new
        return old


class Request:
    def __init__(self, op, address, data=0, compare=0):
        self.op = op & 0xF
        self.address = address & ((1 << ADDRESS_BITS) - 1)
        self.data = data & MASK32
        self.compare = compare & MASK32

    def __repr__(self):
        return f"{OP_NAMES[self.op]}@{self.address:#06x}"


class Beat:
    """Up to eight lanes; a lane is None when inactive. earliest: first cycle the pipe offers it."""

    def __init__(self, lanes, earliest=0):
        lanes = list(lanes) + [None] * (LANES - len(lanes))
        if len(lanes) != LANES:
            raise ValueError("a beat has eight lanes")
        self.lanes = lanes
        self.earliest = earliest

    def mask(self):
        return sum(1 << lane for lane, request in enumerate(self.lanes) if request is not None)


def sequential(beats, memory):
    """Old values in the order the specification defines: beat order, then lane order."""
    results = []
    for beat in beats:
        values = [None] * LANES
        for lane, request in enumerate(beat.lanes):
            if request is not None:
                values[lane] = memory.execute(request.op, request.address, request.data, request.compare)
        results.append(values)
    return results


# issue at the ports, cycle by cycle

def effective_limit(limit):
    return 8 if limit == 0 or limit > 8 else limit


class Trace:
    def __init__(self):
        self.ready = {}
        self.taken = []
        self.issue = {}
        self.accept = {}
        self.responses = []
        self.held = {}
        self.retired = []


def run_issue(beats, limit=8, partitions=8, memory=None, limit_changes=None, ready_from=0,
              max_cycles=100000):
    """Cycle-level model of the request port, issue and response port.

    Beats are offered in order, each from max(earliest, cycle after the previous handshake)
    until taken. limit_changes maps a cycle to the MODE issue limit from that cycle on; the
    request stage latches it when a beat becomes the head. Returns a Trace:
      ready[c]      lsu_req_ready in cycle c
      taken[i]      handshake cycle of beat i
      issue[c]      (beat index, lane mask) issued in cycle c
      accept[c]     lsu_acc_mask in cycle c (present only when lsu_acc_valid)
      responses     (cycle, lane, old value, beat index) in cycle order
      held[c]       lanes held by the FP hazard rule in cycle c
    """
    geometry = Geometry(partitions)
    memory = memory or Memory(geometry)
    memory.geometry = geometry
    limit_changes = dict(limit_changes or {})
    mode_limit = limit
    trace = Trace()

    queue = []
    head_limit = None
    pending = None
    hazard = [set(), set()]
    next_beat = 0
    offer_from = beats[0].earliest if beats else 0
    ready = ready_from <= 0
    cycle = 0

    while next_beat < len(beats) or queue:
        if cycle > max_cycles:
            raise RuntimeError("issue model did not drain")
        if cycle in limit_changes:
            mode_limit = limit_changes[cycle]
        trace.ready[cycle] = ready

        # head beat
        issued_fp = set()
        became_head = False
        if queue:
            index = queue[0]
            beat = beats[index]
            if pending is None:
                pending = beat.mask()
            granted = 0
            held = 0
            count = 0
            for lane in range(LANES):
                if not pending >> lane & 1:
                    continue
                request = beat.lanes[lane]
                if request.address in hazard[0] or request.address in hazard[1]:
                    held |= 1 << lane
                    continue
                bank = geometry.bank(request.address)
                blocked = any(pending >> lower & 1 and geometry.bank(beat.lanes[lower].address) == bank
                              for lower in range(lane))
                if blocked or count >= effective_limit(head_limit):
                    continue
                granted |= 1 << lane
                count += 1
            for lane in range(LANES):
                if granted >> lane & 1:
                    request = beat.lanes[lane]
                    old = memory.execute(request.op, request.address, request.data, request.compare)
                    trace.responses.append((cycle + RESPONSE_DELAY, lane, old, index))
                    if request.op in FP_OPS:
                        issued_fp.add(request.address)
            if held:
                trace.held[cycle] = held
            pending &= ~granted
            if granted or beat.mask() == 0:
                trace.accept[cycle + 1] = granted
                trace.issue[cycle] = (index, granted)
            if pending == 0:
                trace.retired.append((index, cycle))
                queue.pop(0)
                pending = None
                became_head = bool(queue)
        hazard = [issued_fp, hazard[0]]

        # handshake
        if next_beat < len(beats) and ready and cycle >= max(offer_from, beats[next_beat].earliest):
            if not queue:
                became_head = True
            queue.append(next_beat)
            trace.taken.append(cycle)
            next_beat += 1
            offer_from = cycle + 1
        if became_head:
            head_limit = mode_limit
        ready = len(queue) <= 1 and cycle + 1 >= ready_from
        cycle += 1

    trace.responses.sort()
    trace.cycles = cycle
    return trace


# self-test

def _float32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def _bits_float32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def _half_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def _bits_half(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def _host_add(fmt, a, b):
    """Expected sum of two normal operands by host doubles. The double sum rounded once more
    to fmt is correctly rounded (53 >= 2p + 2), and a sum below the smallest normal is exact."""
    to_value = _bits_float32 if fmt is BINARY32 else _bits_half
    to_bits = _float32_bits if fmt is BINARY32 else _half_bits
    total = to_value(a) + to_value(b)
    sign = (1 << fmt.sign_shift) if total < 0 else 0
    if total == 0.0:
        return 0
    if abs(total) < 2.0 ** (1 - fmt.bias):
        return sign
    try:
        return to_bits(total)
    except OverflowError:
        return sign | fmt.infinity


def _is_normal(fmt, x):
    exponent = (x >> fmt.fraction_bits) & fmt.exponent_max
    return 0 < exponent < fmt.exponent_max


def _check(condition, message, failures):
    if not condition:
        failures.append(message)


def self_test():
    failures = []

    # examples of the specification
    for a, b, expected in ((0x3F800000, 0x3F800000, 0x40000000),
                           (0x00400000, 0x80000000, 0x00000000),
                           (0x00800001, 0x80800000, 0x00000000),
                           (0x7F7FFFFF, 0x73800000, 0x7F800000),
                           (0x7F7FFFFF, 0x73000000, 0x7F800000),
                           (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
                           (0x80000000, 0x80000000, 0x80000000),
                           (0x80400000, 0x80000000, 0x80000000),
                           (0x00000000, 0x80000000, 0x00000000),
                           (0x3F800000, 0xBF800000, 0x00000000),
                           (0x7F800000, 0xFF800000, 0x7FC00000),
                           (0xFF800000, 0x3F800000, 0xFF800000),
                           (0x7F800001, 0x3F800000, 0x7FC00000),
                           (0x80800001, 0x00800000, 0x80000000),
                           (0x3F800000, 0x33800000, 0x3F800000),
                           (0x3F800001, 0x33800000, 0x3F800002)):
        got = fadd32(a, b)
        _check(got == expected, f"fadd32 {a:08x} {b:08x}: {got:08x}, expected {expected:08x}", failures)
    for a, b, expected in ((0x3C003C00, 0x3C003C00, 0x40004000),
                           (0x7BFF0001, 0x7BFF8000, 0x7C000000),
                           (0x7C00FC00, 0x00013C00, 0x7C00FC00),
                           (0xFE00FC00, 0x00007C00, 0x7E007E00)):
        got = hadd(a, b)
        _check(got == expected, f"hadd {a:08x} {b:08x}: {got:08x}, expected {expected:08x}", failures)

    # random normal operands against the host's arithmetic
    generator = random.Random(7)
    for fmt, width in ((BINARY32, 32), (BINARY16, 16)):
        checked = 0
        while checked < 20000:
            a = generator.getrandbits(width)
            shift = generator.randrange(0, fmt.precision + 3)
            b_exponent = ((a >> fmt.fraction_bits) & fmt.exponent_max) - shift
            b = (generator.getrandbits(1) << fmt.sign_shift) | (max(b_exponent, 1) << fmt.fraction_bits) \
                | generator.getrandbits(fmt.fraction_bits)
            if generator.random() < 0.3:
                b = generator.getrandbits(width)
            if not (_is_normal(fmt, a) and _is_normal(fmt, b)):
                continue
            expected = _host_add(fmt, a, b)
            got = fp_add(fmt, a, b)
            _check(got == expected, f"random {width}-bit {a:x} + {b:x}: {got:x}, expected {expected:x}", failures)
            checked += 1

    # integer ops
    for op, old, data, compare, expected in ((OP_ADD, 0xFFFFFFFF, 2, 0, (1, True)),
                                             (OP_SMIN, 0x80000000, 1, 0, (0x80000000, True)),
                                             (OP_SMAX, 0x80000000, 1, 0, (1, True)),
                                             (OP_UMIN, 0x80000000, 1, 0, (1, True)),
                                             (OP_UMAX, 0x80000000, 1, 0, (0x80000000, True)),
                                             (OP_CAS, 5, 9, 5, (9, True)),
                                             (OP_CAS, 5, 9, 4, (5, False)),
                                             (OP_LOAD, 5, 9, 0, (5, False)),
                                             (15, 5, 9, 0, (5, False)),
                                             (OP_XOR, 0xF0F0, 0xFF00, 0, (0x0FF0, True))):
        got = apply_op(op, old, data, compare)
        _check(got == expected, f"{OP_NAMES[op]}: {got}, expected {expected}", failures)

    # issue examples of the specification
    memory = Memory(contents={0x0123: 40})
    trace = run_issue([Beat([Request(OP_ADD, 0x0123, 1)] + [None] * 4 + [Request(OP_ADD, 0x0123, 1)])],
                      memory=memory)
    _check(trace.issue == {1: (0, 0x01), 2: (0, 0x20)}, f"two adds issue {trace.issue}", failures)
    _check(trace.responses == [(9, 0, 40, 0), (10, 5, 41, 0)], f"two adds answer {trace.responses}", failures)
    _check(memory.read(0x0123) == 42 and trace.accept == {2: 0x01, 3: 0x20}, "two adds end", failures)

    memory = Memory(contents={7: 100})
    trace = run_issue([Beat([None, None, None, Request(OP_EXCH, 7, 1)]),
                       Beat([None, None, None, Request(OP_EXCH, 7, 2)])], memory=memory)
    _check([r[2] for r in trace.responses] == [100, 1], f"exchanges {trace.responses}", failures)
    _check(trace.issue == {1: (0, 8), 2: (1, 8)}, f"exchanges issue {trace.issue}", failures)

    memory = Memory(contents={9: 0x3F800000})
    trace = run_issue([Beat([Request(OP_FADD, 9, 0x3F800000)]), Beat([None, None, Request(OP_LOAD, 9)])],
                      memory=memory)
    _check(trace.issue == {1: (0, 1), 4: (1, 4)}, f"FP hold issue {trace.issue}", failures)
    _check(trace.responses[-1] == (12, 2, 0x40000000, 1), f"FP hold load {trace.responses}", failures)
    _check(trace.held == {2: 4, 3: 4}, f"FP hold lanes {trace.held}", failures)

    trace = run_issue([Beat([Request(OP_LOAD, 0x0000), Request(OP_LOAD, 0x0010)])])
    _check(trace.issue == {1: (0, 1), 2: (0, 2)}, f"one bank {trace.issue}", failures)
    trace = run_issue([Beat([Request(OP_LOAD, 0x0000), Request(OP_LOAD, 0x0001)])])
    _check(trace.issue == {1: (0, 3)}, f"two banks {trace.issue}", failures)
    trace = run_issue([Beat([Request(OP_LOAD, 0x0000), Request(OP_LOAD, 0x000C)])], partitions=6)
    _check(trace.issue == {1: (0, 1), 2: (0, 2)}, f"six partitions {trace.issue}", failures)

    # a 32-lane warp: four conflict-free beats in four cycles, ready stays high
    warp = [Beat([Request(OP_ADD, 8 * b + lane, 1) for lane in range(LANES)]) for b in range(4)]
    trace = run_issue(warp)
    _check(trace.taken == [0, 1, 2, 3] and sorted(trace.issue) == [1, 2, 3, 4], f"warp {trace.issue}", failures)
    _check(all(trace.ready[c] for c in range(4)), "warp ready", failures)

    # empty beat, issue limit, out of range
    trace = run_issue([Beat([]), Beat([Request(OP_LOAD, 1)])])
    _check(trace.accept == {2: 0, 3: 0x01}, f"empty beat {trace.accept}", failures)
    trace = run_issue([Beat([Request(OP_LOAD, lane) for lane in range(LANES)])], limit=3)
    _check([trace.issue[c][1] for c in sorted(trace.issue)] == [0x07, 0x38, 0xC0], f"limit {trace.issue}", failures)
    trace = run_issue([Beat([Request(OP_LOAD, lane) for lane in range(LANES)])], limit=0)
    _check(trace.issue == {1: (0, 0xFF)}, "limit 0 acts as 8", failures)
    memory = Memory(contents={12288: 5})
    trace = run_issue([Beat([Request(OP_ADD, 12288, 1), Request(OP_LOAD, 12288 + 12)])], partitions=6,
                      memory=memory)
    _check([r[2] for r in trace.responses] == [0, 0] and memory.read(12288) == 5, "out of range", failures)
    _check(trace.issue == {1: (0, 1), 2: (0, 2)}, f"out of range uses bank a mod B {trace.issue}", failures)

    # two-entry queue: a stalled head drops ready in the cycle after the second beat is taken
    trace = run_issue([Beat([Request(OP_LOAD, 0), Request(OP_LOAD, 16), Request(OP_LOAD, 32)]),
                       Beat([Request(OP_LOAD, 1)]), Beat([Request(OP_LOAD, 2)])])
    _check(trace.taken == [0, 1, 4] and not trace.ready[2] and not trace.ready[3] and trace.ready[4],
           f"queue full {trace.taken} {trace.ready}", failures)

    # random traffic against the sequential order
    for seed in range(300):
        generator = random.Random(seed)
        partitions = generator.choice((6, 7, 8))
        addresses = [generator.randrange(1 << ADDRESS_BITS) for _ in range(6)]
        beats = []
        for _ in range(generator.randrange(1, 8)):
            lanes = []
            for _ in range(LANES):
                if generator.random() < 0.6:
                    lanes.append(Request(generator.choice((OP_ADD, OP_FADD, OP_HADD, OP_EXCH, OP_LOAD, OP_CAS)),
                                         generator.choice(addresses), generator.getrandbits(32),
                                         generator.getrandbits(2)))
                else:
                    lanes.append(None)
            beats.append(Beat(lanes, earliest=generator.randrange(4)))
        start = {a: generator.getrandbits(32) for a in addresses}
        geometry = Geometry(partitions)
        expected = sequential(beats, Memory(geometry, start))
        limit = generator.randrange(0, 10)
        memory = Memory(geometry, start)
        trace = run_issue(beats, limit=limit, partitions=partitions, memory=memory)
        got = [[None] * LANES for _ in beats]
        last = {}
        for cycle, lane, value, index in trace.responses:
            _check(got[index][lane] is None, f"seed {seed}: two responses", failures)
            got[index][lane] = value
            _check(last.get(lane, -1) < index, f"seed {seed}: lane {lane} out of beat order", failures)
            last[lane] = index
        _check(got == expected, f"seed {seed}: old values differ from the sequential order", failures)
        reported = 0
        for cycle, mask in trace.accept.items():
            index, issued = trace.issue[cycle - 1]
            _check(mask == issued and bin(mask).count("1") <= effective_limit(limit), f"seed {seed}: accept",
                   failures)
            reported += bin(mask).count("1")
        _check(reported == sum(bin(b.mask()).count("1") for b in beats), f"seed {seed}: reports", failures)

    for message in failures[:20]:
        print("FAIL", message)
    print(f"atu_ref self-test: {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
