#!/usr/bin/env python3
"""Stimulus and expected boxes for the node_arithmetic testbench.

Every expected value is computed here in exact rational arithmetic followed by
the outward roundings of the Arithmetic document, independently of the RTL.
"""

import argparse
import random
import struct
from collections import Counter
from fractions import Fraction
from pathlib import Path

INF = float("inf")
COVERAGE = Counter()
MIN_NORMAL = Fraction(2) ** -126
MAX_FINITE = Fraction((1 << 24) - 1) * Fraction(2) ** 104


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def round_down(value):
    if value in (INF, -INF):
        return value
    if value == 0:
        return Fraction(0)
    if value < 0:
        return -round_up(-value)
    if value < MIN_NORMAL:
        return Fraction(0)
    if value > MAX_FINITE:
        return MAX_FINITE
    unit = Fraction(2) ** (floor_log2(value) - 23)
    return (value // unit) * unit


def round_up(value):
    if value in (INF, -INF):
        return value
    if value == 0:
        return Fraction(0)
    if value < 0:
        return -round_down(-value)
    if value <= MIN_NORMAL:
        return MIN_NORMAL
    if value > MAX_FINITE:
        return INF
    unit = Fraction(2) ** (floor_log2(value) - 23)
    return -((-value) // unit) * unit


def decode32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        assert fraction == 0
        return -INF if sign else INF
    if exponent == 0:
        assert fraction == 0, "subnormal input"
        return Fraction(0)
    value = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def encode32(value):
    if value == INF:
        return 0x7F800000
    if value == -INF:
        return 0xFF800000
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1 and -126 <= exponent <= 127
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) & 0x7FFFFF)


def decode16(bits):
    sign = bits >> 15
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    assert exponent != 0x1F
    if exponent == 0:
        value = Fraction(fraction) * Fraction(2) ** -24
    else:
        value = Fraction(fraction | 0x400) * Fraction(2) ** (exponent - 25)
    return -value if sign else value


def bits_of_float(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


class Record:
    def __init__(self, positions, directions, scale, bias, level):
        self.positions = positions
        self.directions = directions
        self.scale = scale
        self.bias = bias
        self.level = level

    def pack(self):
        word = 0
        for corner, base in ((0, 0), (1, 96), (2, 256)):
            for axis in range(3):
                word |= self.positions[corner][axis] << (base + 32 * axis)
        word |= self.scale << 192
        word |= self.bias << 224
        for corner in range(3):
            for axis in range(3):
                word |= self.directions[corner][axis] << (352 + 48 * corner + 16 * axis)
        word |= self.level << 496
        return word


def midpoint(first, second):
    return [
        (round_down((first[axis][0] + second[axis][0]) / 2),
         round_up((first[axis][1] + second[axis][1]) / 2))
        for axis in range(3)
    ]


def child_corners(corners, child):
    a, b, c = corners
    if child == 0:
        return [a, midpoint(a, b), midpoint(c, a)]
    if child == 1:
        return [midpoint(a, b), b, midpoint(b, c)]
    if child == 2:
        return [midpoint(c, a), midpoint(b, c), c]
    return [midpoint(b, c), midpoint(c, a), midpoint(a, b)]


def child_weights(weights, child):
    a, b, c = weights

    def mean(x, y):
        return tuple((x[j] + y[j]) // 2 for j in range(3))

    if child == 0:
        return [a, mean(a, b), mean(c, a)]
    if child == 1:
        return [mean(a, b), b, mean(b, c)]
    if child == 2:
        return [mean(c, a), mean(b, c), c]
    return [mean(b, c), mean(c, a), mean(a, b)]


def path_digits(depth, index):
    return [(index >> (2 * (depth - 1 - level))) & 3 for level in range(depth)]


def is_negative(interval):
    return interval[0] < 0


def near(interval):
    return interval[1] if is_negative(interval) else interval[0]


def far(interval):
    return interval[0] if is_negative(interval) else interval[1]


def multiply(first, second):
    if first == 0 or second == 0:
        return Fraction(0)
    return first * second


def add_term(position, term):
    if term in (INF, -INF):
        return term
    return position + term


def node_box(record, depth, index, hmin, hmax):
    corners = [[(decode32(record.positions[corner][axis]),) * 2 for axis in range(3)]
               for corner in range(3)]
    weights = [(8, 0, 0), (0, 8, 0), (0, 0, 8)]
    for digit in path_digits(depth, index):
        corners = child_corners(corners, digit)
        weights = child_weights(weights, digit)

    roots = [[decode16(record.directions[corner][axis]) for axis in range(3)]
             for corner in range(3)]
    directions = []
    for corner in range(3):
        per_axis = []
        for axis in range(3):
            exact = sum(weights[corner][j] * roots[j][axis] for j in range(3)) / 8
            per_axis.append((round_down(exact), round_up(exact)))
        directions.append(per_axis)

    scale = decode32(record.scale)
    bias = decode32(record.bias)
    first = scale * hmin + bias
    second = scale * hmax + bias
    if record.scale >> 31:
        first, second = second, first
    offsets = [(round_down(first), round_up(first)), (round_down(second), round_up(second))]
    for value in (first, second):
        if abs(value) > MAX_FINITE:
            COVERAGE["infinite offset end"] += 1
        elif 0 < abs(value) < MIN_NORMAL:
            COVERAGE["tiny offset"] += 1
        elif value == 0 and scale != 0:
            COVERAGE["offset cancels to zero"] += 1
    if record.scale >> 31 and scale != 0:
        COVERAGE["negative scale"] += 1
    opposite = scale != 0 and bias != 0 and (scale < 0) != (bias < 0)
    if 1 in (hmin, hmax) and opposite and (record.bias >> 23) & 0xFF < (record.scale >> 23) & 0xFF:
        COVERAGE["height 1, bias of opposite sign below the scale"] += 1
    for corner in range(3):
        for axis in range(3):
            if corners[corner][axis][0] != corners[corner][axis][1]:
                COVERAGE["position interval wider than a point"] += 1
            if directions[corner][axis][0] != directions[corner][axis][1]:
                COVERAGE["direction rounded"] += 1
            if directions[corner][axis][0] == 0:
                COVERAGE["zero direction"] += 1

    lows = [[] for _ in range(3)]
    highs = [[] for _ in range(3)]
    for corner in range(3):
        for offset in offsets:
            for axis in range(3):
                position = corners[corner][axis]
                direction = directions[corner][axis]
                if is_negative(direction) == is_negative(offset):
                    lower_term = multiply(near(direction), near(offset))
                    upper_term = multiply(far(direction), far(offset))
                else:
                    lower_term = multiply(far(direction), far(offset))
                    upper_term = multiply(near(direction), near(offset))
                for end, term in ((position[0], lower_term), (position[1], upper_term)):
                    exact = add_term(end, term)
                    if term in (INF, -INF):
                        COVERAGE["infinite term"] += 1
                    elif term != 0 and end != 0 and exact == 0:
                        COVERAGE["exact cancellation"] += 1
                    elif term != 0 and end != 0 and (term < 0) != (end < 0) and abs(exact) < abs(end) / 2 ** 20:
                        COVERAGE["deep cancellation"] += 1
                    elif exact not in (INF, -INF) and 0 < abs(exact) < MIN_NORMAL:
                        COVERAGE["tiny lane result"] += 1
                    elif exact not in (INF, -INF) and abs(exact) > MAX_FINITE:
                        COVERAGE["lane overflow"] += 1
                    elif term != 0 and end != 0 and abs(term) < abs(end) / 2 ** 60:
                        COVERAGE["term far below position"] += 1
                    elif term != 0 and end != 0 and abs(end) < abs(term) / 2 ** 60:
                        COVERAGE["position far below term"] += 1
                lows[axis].append(round_down(add_term(position[0], lower_term)))
                highs[axis].append(round_up(add_term(position[1], upper_term)))
    minimum = [encode32(min(lows[axis])) for axis in range(3)]
    maximum = [encode32(max(highs[axis])) for axis in range(3)]
    return minimum + maximum


# random operands

def random_float(rng, low_exponent=-20, high_exponent=20, zero_chance=0.05):
    if rng.random() < zero_chance:
        return 0x80000000 if rng.random() < 0.3 else 0
    exponent = rng.randint(low_exponent, high_exponent) + 127
    exponent = min(max(exponent, 1), 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_half(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice([0, 0x8000])
    if choice < 0.2:
        return (rng.getrandbits(1) << 15) | rng.randint(1, 0x3FF)
    if choice < 0.3:
        return (rng.getrandbits(1) << 15) | (rng.choice([1, 30]) << 10) | rng.getrandbits(10)
    return (rng.getrandbits(1) << 15) | (rng.randint(1, 30) << 10) | rng.getrandbits(10)


def random_record(rng, level, style):
    positions = []
    base = [random_float(rng, -8, 8) for _ in range(3)]
    for corner in range(3):
        row = []
        for axis in range(3):
            if style == "close" and corner > 0:
                value = (base[axis] + rng.randint(-3, 3)) & 0xFFFFFFFF
                if ((value >> 23) & 0xFF) in (0, 0xFF):
                    value = base[axis]
            elif style == "tiny":
                value = random_float(rng, -126, -120, 0.15)
            elif style == "huge":
                value = random_float(rng, 100, 127)
            elif style == "wide":
                value = random_float(rng, -126, 127)
            else:
                value = random_float(rng)
            row.append(value)
        positions.append(row)
    directions = [[random_half(rng) for _ in range(3)] for _ in range(3)]
    if style == "zero_direction":
        directions[rng.randrange(3)] = [0, 0x8000, 0]
    if style == "huge":
        scale = random_float(rng, 110, 127, 0)
    elif style == "tiny":
        scale = random_float(rng, -126, -110, 0.1)
    elif style == "wide":
        scale = random_float(rng, -126, 127)
    else:
        scale = random_float(rng, -30, 6)
    if style == "wide":
        bias = random_float(rng, -126, 127)
    elif style == "tiny":
        bias = random_float(rng, -126, -112, 0.2)
    else:
        bias = random_float(rng, -10, 10)
    if style == "small_scale":
        scale = random_float(rng, -40, -24, 0)
        bias = bits_of_float(1.0)
    return Record(positions, directions, scale, bias, level)


def cancelling_record(rng, level):
    """Positions near -D*O for the root corners, so the lane sums cancel."""
    record = random_record(rng, level, "plain")
    hmin = rng.randrange(2048)
    scale = decode32(record.scale)
    bias = decode32(record.bias)
    offset = scale * hmin + bias
    for corner in range(3):
        for axis in range(3):
            exact_product = rng.random() < 0.5
            if exact_product:
                # a power of two times an offset end is exact, so the sum can reach zero
                record.directions[corner][axis] = (rng.getrandbits(1) << 15) | (rng.randint(10, 20) << 10)
                offset_end = round_down(offset) if rng.random() < 0.5 else round_up(offset)
            else:
                offset_end = offset
            direction = decode16(record.directions[corner][axis])
            target = -direction * offset_end
            if target == 0 or abs(target) < MIN_NORMAL or abs(target) > MAX_FINITE:
                continue
            value = encode32(round_down(target) if rng.random() < 0.5 else round_up(target))
            if rng.random() < 0.3:
                value = (value + rng.randint(-2, 2)) & 0xFFFFFFFF
                if ((value >> 23) & 0xFF) in (0, 0xFF):
                    continue
            record.positions[corner][axis] = value
    return record, hmin


# scale and bias of opposite signs, the bias one or more binades below the scale
OFFSET_PAIRS = (
    (0x3EA4534C, 0xBDF02A8D),
    (0xC2B34B9A, 0x41DA98CD),
    (0x3D0C2000, 0xBCF9A8E1),
    (0xBC86F19B, 0x3C65A241),
    (0x3A82548F, 0xB939B9C9),
    (0xC084C63D, 0x3E37E323),
    (0x3D0F05A8, 0xBC5FBB0A),
    (0xBCA3C7DE, 0x3BB8E68D),
)


def offset_records(rng, count):
    """The listed pairs on zero positions and unit directions, then random pairs of the same kind."""
    one = 0x3C00
    records = [Record([[0] * 3] * 3, [[one] * 3] * 3, scale, bias, 0) for scale, bias in OFFSET_PAIRS]
    while len(records) < count:
        scale = random_float(rng, -30, 30, 0)
        gap = rng.choice([1, 1, 1, 2, 2, 3, 4, 6, 10, 22, 23, 24, 25, 26, 40])
        exponent = ((scale >> 23) & 0xFF) - gap
        if exponent < 1:
            continue
        bias = (~scale & 0x80000000) | (exponent << 23) | rng.getrandbits(23)
        if rng.random() < 0.3:
            record = Record([[0] * 3] * 3, [[one] * 3] * 3, scale, bias, 0)
        else:
            record = random_record(rng, rng.choice([0, 0, 3, 4]), "plain")
            record.scale = scale
            record.bias = bias
        records.append(record)
    return records


# job orders

def level_nodes(level, depth_limit):
    """Jobs of one triangle in the order the scheduler issues them."""
    if level <= 2:
        return [(0, 0)]
    if level == 3:
        return [(0, 0)] + [(1, q) for q in range(4)][: 4 if depth_limit >= 1 else 0]
    jobs = []
    if level == 4:
        for block in range(4):
            if block == 3:
                jobs.append((0, 0))
            if depth_limit >= 1:
                jobs.append((1, block))
            if depth_limit >= 2:
                jobs.extend((2, 4 * block + q) for q in range(4))
        return jobs
    for block in range(16):
        group = block // 4
        if block % 4 == 0 and group > 0 and depth_limit >= 1:
            jobs.append((1, group - 1))
        if block == 15:
            if depth_limit >= 1:
                jobs.append((1, 3))
            jobs.append((0, 0))
        if depth_limit >= 2:
            jobs.append((2, block))
        if depth_limit >= 3:
            jobs.extend((3, 4 * block + q) for q in range(4))
    return jobs


def heights(rng, style):
    if style == "extreme":
        low = rng.choice([0, 0, 2047, rng.randrange(2048)])
        high = rng.choice([low, 2047, rng.randrange(low, 2048)])
        return low, high
    low = rng.randrange(2048)
    return low, rng.randrange(low, 2048)


STYLES = ["plain", "plain", "close", "wide", "tiny", "huge", "zero_direction", "small_scale"]


def build(seed, triangles, interleave, height_one=()):
    rng = random.Random(seed)
    items = []
    for number in range(triangles):
        level = rng.choice([0, 1, 2, 3, 4, 5, 5, 5]) if number % 3 else 5
        malformed = rng.random() < 0.04
        style = rng.choice(STYLES)
        if rng.random() < 0.12:
            record, cancel_height = cancelling_record(rng, level)
        else:
            record, cancel_height = random_record(rng, level, style), None
        depth_limit = 3 if rng.random() < 0.85 else rng.randrange(4)
        nodes = [(0, 0)] if malformed else level_nodes(level, depth_limit)
        jobs = []
        for depth, index in nodes:
            low, high = heights(rng, "extreme" if rng.random() < 0.2 else "plain")
            if cancel_height is not None and rng.random() < 0.5:
                low = high = cancel_height
            jobs.append((depth, index, low, high))
        items.append((number, record, malformed, jobs))
    for record in height_one:
        jobs = [(depth, index, 1, 1) for depth, index in level_nodes(record.level, 3)]
        items.append((len(items), record, False, jobs))

    streams = []
    for number, record, malformed, jobs in items:
        stream = []
        for position, (depth, index, low, high) in enumerate(jobs):
            last = position == len(jobs) - 1
            stream.append((number, record, malformed, depth, index, low, high, last))
        streams.append(stream)

    # slots are handed out as triangles start, never to one still in flight
    loads = []
    slot_of = {}
    order = []
    pending = list(streams)
    active = []
    width = 2 if interleave else 1
    while pending or active:
        while len(active) < width and pending:
            stream = list(pending.pop(0))
            number, record, malformed = stream[0][:3]
            if not malformed:
                used = {slot_of[other[0][0]] for other in active if other[0][0] in slot_of}
                slot = min({0, 1} - used) if interleave else len(loads) & 1
                slot_of[number] = slot
                loads.append((number, slot, record.pack()))
            active.append(stream)
        if interleave and len(active) > 1 and rng.random() < 0.5:
            pick = active[rng.randrange(len(active))]
        else:
            pick = active[0]
        order.append(pick.pop(0))
        active = [stream for stream in active if stream]

    job_lines = []
    box_lines = []
    for number, record, malformed, depth, index, low, high, last in order:
        job_slot = slot_of.get(number, 0)
        job_lines.append(
            f"{number} {job_slot} {number & 0xFF:02x} {record.level} {depth} {index:02x} "
            f"{low:03x} {high:03x} {int(malformed)} {int(last and not malformed)}")
        if malformed:
            box = [0] * 6
        else:
            box = node_box(record, depth, index, low, high)
        box_lines.append(" ".join(f"{value:08x}" for value in box))
    return loads, job_lines, box_lines


def write(directory, name, loads, job_lines, box_lines):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / f"{name}_loads.txt", "w") as handle:
        for number, slot, word in loads:
            handle.write(f"{number} {slot} {word:0128x}\n")
    with open(directory / f"{name}_jobs.txt", "w") as handle:
        handle.write("\n".join(job_lines) + "\n")
    with open(directory / f"{name}_boxes.txt", "w") as handle:
        handle.write("\n".join(box_lines) + "\n")


def self_check():
    assert round_down(Fraction(1) + Fraction(2) ** -30) == 1
    assert round_up(Fraction(1) + Fraction(2) ** -30) == 1 + Fraction(2) ** -23
    assert round_up(Fraction(2) ** -130) == MIN_NORMAL
    assert round_down(-Fraction(2) ** -130) == -MIN_NORMAL
    assert round_down(Fraction(2) ** -130) == 0
    assert round_up(MAX_FINITE * 2) == INF and round_down(MAX_FINITE * 2) == MAX_FINITE
    assert round_down(-MAX_FINITE * 2) == -INF
    assert encode32(Fraction(1)) == 0x3F800000
    assert decode16(0x0001) == Fraction(2) ** -24
    assert decode16(0x3C00) == 1
    for value in (1.5, -3.25, 2.0 ** -126, 3.4e38):
        assert encode32(decode32(bits_of_float(value))) == bits_of_float(value)


def cross_check(directory, model_path):
    """Compare every expected box with node_box() of the reference model."""
    import importlib.util
    spec = importlib.util.spec_from_file_location("micromesh_model", model_path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    compared = 0
    disagreements = 0
    for name in ("ordered", "mixed", "rate"):
        records = {}
        for line in open(directory / f"{name}_loads.txt"):
            number, _, word = line.split()
            records[int(number)] = int(word, 16)
        jobs = [line.split() for line in open(directory / f"{name}_jobs.txt")]
        boxes = [line.split() for line in open(directory / f"{name}_boxes.txt")]
        for job, box in zip(jobs, boxes):
            number, _, _, _, depth, index, hmin, hmax, malformed, _ = job
            if malformed == "1":
                continue
            got = tuple(model.node_box(records[int(number)], int(depth), int(index, 16),
                                       int(hmin, 16), int(hmax, 16)))
            compared += 1
            if got != tuple(int(word, 16) for word in box):
                disagreements += 1
                if disagreements <= 5:
                    print(f"model disagrees on {name} job {' '.join(job)}")
    print(f"reference model: {compared} boxes compared, {disagreements} disagreements")
    return disagreements == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--model", help="reference model to compare the expected boxes with")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--triangles", type=int, default=200)
    args = parser.parse_args()
    self_check()
    directory = Path(args.out)
    height_one = offset_records(random.Random(args.seed + 3000), 64)
    write(directory, "ordered", *build(args.seed, args.triangles, False, height_one))
    write(directory, "mixed", *build(args.seed + 1000, args.triangles // 2, True))
    rate = []
    rng = random.Random(args.seed + 2000)
    for number in range(4):
        record = random_record(rng, 5, "plain")
        rate.append(record)
    loads, job_lines, box_lines = [], [], []
    for number, record in enumerate(rate):
        loads.append((number, number & 1, record.pack()))
        nodes = level_nodes(5, 3)
        for position, (depth, index) in enumerate(nodes):
            low, high = heights(rng, "plain")
            last = position == len(nodes) - 1
            job_lines.append(f"{number} {number & 1} {number:02x} 5 {depth} {index:02x} "
                             f"{low:03x} {high:03x} 0 {int(last)}")
            box_lines.append(" ".join(f"{value:08x}" for value in node_box(record, depth, index, low, high)))
    write(directory, "rate", loads, job_lines, box_lines)
    for name in sorted(COVERAGE):
        print(f"{name}: {COVERAGE[name]}")
    if args.model and not cross_check(directory, args.model):
        raise SystemExit(1)


if __name__ == "__main__":
    main()
