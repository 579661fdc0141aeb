#!/usr/bin/env python3
import math
import random
import struct
import sys
import time
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import micromesh_model as model

SEED = 20240611
RANDOM_NODES = 4000
RANDOM_STREAMS = 40

ULP = Fraction(1, 1 << 23)
FLUSH = Fraction(1, 1 << 126)
FP32_MAX = Fraction((1 << 24) - 1) * 2 ** 104

cases = []
worst_ratio = {}
worst_of_bound = Fraction(0)
bounded_nodes = 0
unbounded_nodes = 0


def case(function):
    cases.append(function)
    return function


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def value32(bits):
    return model.fp32_to_fraction(bits)


def value16(bits):
    return model.fp16_to_fraction(bits)


def vector32(*values):
    return tuple(f32(value) for value in values)


def vector16(*values):
    return tuple(f16(value) for value in values)


def make_fields(p0, p1, p2, d0, d1, d2, scale, bias, level):
    return model.decode_record(model.encode_record(p0, p1, p2, d0, d1, d2, scale, bias, level))


# accuracy bound

def accuracy_bound(fields, depth, hmin, hmax, axis):
    position = max(abs(value32(point[axis])) for point in fields["p"])
    direction = max(abs(value16(vector[axis])) for vector in fields["d"])
    scale = value32(fields["scale"])
    bias = value32(fields["bias"])
    offset = max(abs(scale * hmin + bias), abs(scale * hmax + bias))
    magnitude = position + direction * offset
    if offset > FP32_MAX or magnitude >= 2 ** 127:
        return None, magnitude
    bound = (max(depth, 2) + 2) * ULP * magnitude + (depth + 2 + 2 * direction) * FLUSH
    return bound, magnitude


def check_box(fields, depth, index, hmin, hmax, box=None):
    global worst_of_bound, bounded_nodes, unbounded_nodes
    if box is None:
        box = model.node_box(fields, depth, index, hmin, hmax)
    exact = model.exact_box(fields, depth, index, hmin, hmax)
    computed = [value32(bits) for bits in box]
    for axis in range(3):
        low, high = computed[axis], computed[axis + 3]
        exact_low, exact_high = exact[axis], exact[axis + 3]
        assert low <= exact_low, f"axis {axis} minimum {low} above exact {exact_low}"
        assert high >= exact_high, f"axis {axis} maximum {high} below exact {exact_high}"
        if exact_high > FP32_MAX:
            assert high == math.inf
        if exact_low < -FP32_MAX:
            assert low == -math.inf

        bound, magnitude = accuracy_bound(fields, depth, hmin, hmax, axis)
        if bound is None:
            unbounded_nodes += 1
            continue
        bounded_nodes += 1
        assert not math.isinf(low) and not math.isinf(high), f"axis {axis} infinite within range"
        excess = max(exact_low - low, high - exact_high)
        assert excess <= bound, (
            f"axis {axis} depth {depth} excess {float(excess):.3e} above bound {float(bound):.3e}")
        if bound:
            worst_of_bound = max(worst_of_bound, excess / bound)
        if ULP * magnitude >= Fraction(1, 1 << 100):
            ratio = excess / (ULP * magnitude)
            worst_ratio[depth] = max(worst_ratio.get(depth, Fraction(0)), ratio)
    return box, exact


# random values

def random_fp32(rng, style):
    sign = rng.getrandbits(1) << 31
    if style == "zero":
        return sign
    exponent = {
        "typical": lambda: rng.randint(110, 140),
        "tiny": lambda: rng.randint(1, 4),
        "large": lambda: rng.randint(220, 254),
        "any": lambda: rng.randint(1, 254),
    }[style]()
    return sign | exponent << 23 | rng.getrandbits(23)


def random_fp16(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 15
    if choice < 0.1:
        return sign
    if choice < 0.25:
        return sign | rng.randint(1, 0x3FF)
    if choice < 0.75:
        return sign | rng.randint(12, 17) << 10 | rng.getrandbits(10)
    return sign | rng.randint(1, 30) << 10 | rng.getrandbits(10)


def random_point(rng, style, base):
    if style == "adjacent":
        return tuple((bits + rng.randint(-3, 3)) & 0x7FFFFF | bits & 0xFF800000 for bits in base)
    return tuple(random_fp32(rng, style if rng.random() < 0.9 else "zero") for _ in range(3))


def random_fields(rng, level):
    style = rng.choice(["typical", "typical", "tiny", "large", "any", "adjacent"])
    base = tuple(random_fp32(rng, "typical") for _ in range(3))
    points = [random_point(rng, style, base) for _ in range(3)]
    directions = [tuple(random_fp16(rng) for _ in range(3)) for _ in range(3)]
    offset_style = rng.choice(["typical", "typical", "tiny", "large", "any", "zero"])
    scale = random_fp32(rng, offset_style)
    bias = random_fp32(rng, rng.choice(["typical", "tiny", "zero", offset_style]))
    return make_fields(*points, *directions, scale, bias, level)


def random_heights(rng):
    first, second = rng.randrange(2048), rng.randrange(2048)
    return min(first, second), max(first, second)


# slot table against the rules of the block format

def grid_slots():
    order = [(0, 0), (8, 0), (0, 8)]
    for step in (4, 2, 1):
        step_vertices = [(u, v) for v in range(0, 9, step) for u in range(0, 9 - v, step)
                         if u % (2 * step) or v % (2 * step)]
        order.extend(sorted(step_vertices, key=lambda uv: (uv[1], uv[0])))
    return order


def grid_parents(u, v, step):
    if v % (2 * step) == 0:
        return (u - step, v), (u + step, v)
    if u % (2 * step) == 0:
        return (u, v - step), (u, v + step)
    return (u - step, v + step), (u + step, v - step)


def inside(point, triangle):
    def side(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    signs = [side(triangle[k], triangle[(k + 1) % 3], point) for k in range(3)]
    return all(s >= 0 for s in signs) or all(s <= 0 for s in signs)


def child_triangles(corners):
    a, b, c = corners

    def middle(x, y):
        return tuple((p + q) / 2 for p, q in zip(x, y))
    ab, bc, ca = middle(a, b), middle(b, c), middle(c, a)
    return [(a, ab, ca), (ab, b, bc), (ca, bc, c), (bc, ca, ab)]


def node_triangle(depth, index):
    corners = ((Fraction(0), Fraction(0)), (Fraction(1), Fraction(0)), (Fraction(0), Fraction(1)))
    for step in reversed(range(depth)):
        corners = child_triangles(corners)[index >> (2 * step) & 3]
    return corners


def test_heights(level, blocks):
    expected = {}
    block_depth = max(0, level - 3)
    for depth in range(model.max_depth(level) + 1):
        for index in range(4 ** depth):
            values = []
            if depth <= block_depth:
                span = 4 ** (block_depth - depth)
                for block in blocks[index * span:(index + 1) * span]:
                    values.extend(value for value in block if value is not None)
            else:
                block_number = index >> 2
                corners = node_triangle(block_depth, block_number)
                quarter = node_triangle(depth, index)
                for slot, (u, v) in enumerate(grid_slots()):
                    point = tuple(corners[0][k] + Fraction(u, 8) * (corners[1][k] - corners[0][k])
                                  + Fraction(v, 8) * (corners[2][k] - corners[0][k]) for k in range(2))
                    if inside(point, quarter):
                        values.append(blocks[block_number][slot])
            expected[depth, index] = (min(values), max(values))
    return expected


@case
def slot_table():
    order = grid_slots()
    assert [entry[0] for entry in model.SLOTS] == order
    slot_of = {uv: slot for slot, uv in enumerate(order)}
    for slot, ((u, v), parents, quarters) in enumerate(model.SLOTS):
        if slot < 3:
            assert parents is None
        else:
            step = 4 if slot < 6 else 2 if slot < 15 else 1
            assert u % step == 0 and v % step == 0
            expected = {slot_of[uv] for uv in grid_parents(u, v, step)}
            assert set(parents) == expected, f"slot {slot} parents {parents}"
        block = node_triangle(0, 0)
        point = (Fraction(u, 8), Fraction(v, 8))
        inside_quarters = tuple(q for q in range(4) if inside(point, child_triangles(block)[q]))
        assert quarters == inside_quarters, f"slot {slot} quarters {quarters}"


# number set

def next_up(bits):
    if bits == 0x7F800000:
        return bits
    if bits == 0:
        return 0x00800000
    if bits == 0x80800000:
        return 0
    if bits >> 31:
        return bits - 1
    return bits + 1


@case
def rounding_fixed():
    third = Fraction(1, 3)
    table = [
        (Fraction(0), 0, 0),
        (1 + Fraction(1, 2 ** 30), 0x3F800000, 0x3F800001),
        (-1 - Fraction(1, 2 ** 30), 0xBF800001, 0xBF800000),
        (Fraction(1, 2 ** 127), 0, 0x00800000),
        (-Fraction(1, 2 ** 127), 0x80800000, 0),
        (Fraction(1, 2 ** 126), 0x00800000, 0x00800000),
        (Fraction(2 ** 129), 0x7F7FFFFF, 0x7F800000),
        (-Fraction(2 ** 129), 0xFF800000, 0xFF7FFFFF),
        (FP32_MAX, 0x7F7FFFFF, 0x7F7FFFFF),
        (FP32_MAX + 1, 0x7F7FFFFF, 0x7F800000),
        (third, 0x3EAAAAAA, 0x3EAAAAAB),
        (Fraction(1) - Fraction(1, 2 ** 25), 0x3F7FFFFF, 0x3F800000),
    ]
    for exact, down, up in table:
        assert model.rd(exact) == down, f"RD({exact}) = {model.rd(exact):#x}"
        assert model.ru(exact) == up, f"RU({exact}) = {model.ru(exact):#x}"


@case
def rounding_random():
    rng = random.Random(SEED + 1)
    for _ in range(20000):
        exponent = rng.randint(-160, 140)
        exact = Fraction(rng.getrandbits(60) + 1, 1 << 59) * Fraction(2) ** exponent
        if rng.getrandbits(1):
            exact = -exact
        down, up = model.rd(exact), model.ru(exact)
        for rounded in (down, up):
            assert rounded != 0x80000000 and (rounded >> 23 & 0xFF != 0 or rounded == 0), hex(rounded)
            assert rounded & 0x7FFFFFFF <= 0x7F800000, hex(rounded)
        assert value32(down) <= exact <= value32(up), f"{exact}: {down:#x} {up:#x}"
        assert up == down or next_up(down) == up, f"{exact}: {down:#x} {up:#x}"


# encodings

@case
def record_round_trip():
    rng = random.Random(SEED + 2)
    for _ in range(200):
        points = [tuple(rng.getrandbits(32) for _ in range(3)) for _ in range(3)]
        directions = [tuple(rng.getrandbits(16) for _ in range(3)) for _ in range(3)]
        scale, bias = rng.getrandbits(32), rng.getrandbits(32)
        level, reserved = rng.getrandbits(3), rng.getrandbits(13)
        record = model.encode_record(*points, *directions, scale, bias, level, reserved)
        fields = model.decode_record(record)
        assert fields["p"] == tuple(points) and fields["d"] == tuple(directions)
        assert (fields["scale"], fields["bias"], fields["level"], fields["reserved"]) == (
            scale, bias, level, reserved)
        low, high = model.record_beats(record)
        assert low == record & ((1 << 256) - 1) and high << 256 | low == record
        assert low >> 192 & 0xFFFFFFFF == scale and low >> 224 == bias
        assert high & 0xFFFFFFFF == points[2][0] and high >> 240 & 7 == level


@case
def block_round_trip():
    rng = random.Random(SEED + 3)
    for trial in range(400):
        values = [rng.randrange(2048) for _ in range(45)]
        predicted = bool(trial & 1)
        block = model.encode_block(values, predicted, reserved=rng.getrandbits(16))
        assert block >> 511 == int(predicted)
        for level in range(6):
            used = model.USED_SLOTS[level]
            assert model.decode_block(block, level) == values[:used] + [None] * (45 - used)


@case
def block_fields():
    values = [100, 201, 7] + [0] * 42
    values[3] = 140
    block = model.encode_block(values, True)
    assert block & 0x7FF == 100 and block >> 11 & 0x7FF == 201
    assert block >> 33 & 0x7FF == 0x7F6
    assert model.decode_block(block, 3)[3] == 140
    wrapped = list(values)
    wrapped[3] = 2040
    block = model.encode_block(wrapped, True)
    assert block >> 33 & 0x7FF == (2040 - 150) & 0x7FF
    assert model.decode_block(block, 1)[3] == 2040
    plain = model.encode_block(list(range(45)), False)
    assert all(plain >> (11 * slot) & 0x7FF == slot for slot in range(45))


@case
def unused_slots_ignored():
    rng = random.Random(SEED + 4)
    for level in range(3):
        used = model.USED_SLOTS[level]
        values = [rng.randrange(2048) for _ in range(used)]
        for predicted in (False, True):
            block = model.encode_block(values + [None] * (45 - used), predicted)
            noise = 0
            for slot in range(used, 45):
                noise |= rng.randrange(2048) << (11 * slot)
            decoded = model.decode_block(block | noise, level)
            assert decoded == values + [None] * (45 - used)


def triangle_beats(fields, blocks, last=True):
    record = model.encode_record(*fields["p"], *fields["d"], fields["scale"], fields["bias"],
                                 fields["level"], fields["reserved"])
    beats = [(beat, 0, 0) for beat in model.record_beats(record)]
    for number, block in enumerate(blocks):
        low, high = model.block_beats(block)
        beats.append((low, 1, 0))
        beats.append((high, 1, int(last and number == len(blocks) - 1)))
    return beats


@case
def used_slot_masking():
    fields = make_fields(vector32(0, 0, 0), vector32(1, 0, 0), vector32(0, 1, 0),
                         vector16(0, 0, 1), vector16(0, 0, 1), vector16(0, 0, 1),
                         f32(0.25), f32(-100), 1)
    for fill in (0, 2047):
        for predicted in (False, True):
            values = [1500] * 6 + [fill] * 39
            block = model.encode_block(values, predicted)
            decoded = model.decode_block(block, 1)
            assert model.node_heights(1, [decoded]) == {(0, 0): (1500, 1500)}
            out, counters = model.process_stream(triangle_beats(fields, [block]))
            assert len(out) == 1 and counters["malformed"] == 0
            box = tuple(out[0][0] >> (32 * k) & 0xFFFFFFFF for k in range(6))
            assert box == model.node_box(fields, 0, 0, 1500, 1500)
            assert value32(box[2]) == 1500 * Fraction(1, 4) - 100 == value32(box[5])


@case
def node_height_rules():
    rng = random.Random(SEED + 5)
    for level in range(6):
        for _ in range(3):
            blocks = [[rng.randrange(2048) for _ in range(45)] for _ in range(model.BLOCKS[level])]
            used = model.USED_SLOTS[level]
            blocks = [block[:used] + [None] * (45 - used) for block in blocks]
            assert model.node_heights(level, blocks) == test_heights(level, blocks)


# adversarial boxes

def stream_boxes(fields, values_per_block, depth_mode=3, predicted=False):
    blocks = [model.encode_block(values, predicted) for values in values_per_block]
    out, counters = model.process_stream(triangle_beats(fields, blocks), depth_modes=[depth_mode])
    assert counters == {"malformed": 0, "dropped": 0, "triangles": 1}, counters
    boxes = {}
    for data, _ in out:
        depth, index = data >> 227 & 3, data >> 229 & 63
        boxes[depth, index] = tuple(data >> (32 * k) & 0xFFFFFFFF for k in range(6))
    return boxes


@case
def small_scale_large_bias():
    zero = vector32(0, 0, 0)
    fields = make_fields(zero, zero, zero, vector16(1, 0, 0), vector16(1, 0, 0), vector16(1, 0, 0),
                         f32(2.0 ** -30), f32(1.0), 0)
    boxes = stream_boxes(fields, [[1] * 45])
    box = boxes[0, 0]
    assert value32(box[3]) >= 1 + Fraction(1, 2 ** 30), hex(box[3])
    assert value32(box[0]) <= 1 + Fraction(1, 2 ** 30)
    check_box(fields, 0, 0, 1, 1, box)


@case
def midpoint_between_floats():
    one = f32(1.0)
    fields = make_fields((one, one, one), (one + 1, one, one), (one, one + 2, one),
                         vector16(0, 0, 0), vector16(0, 0, 0), vector16(0, 0, 0), 0, 0, 4)
    boxes = stream_boxes(fields, [[5] * 45] * 4)
    middle = 1 + Fraction(1, 2 ** 24)
    for node in ((1, 0), (1, 1), (1, 3), (2, 1), (2, 4)):
        assert value32(boxes[node][0]) <= middle <= value32(boxes[node][3]), node
    for (depth, index), box in boxes.items():
        check_box(fields, depth, index, 5, 5, box)


@case
def negative_scale():
    fields = make_fields(vector32(1, 2, 3), vector32(-4, 0.5, 2), vector32(0, -1, 8),
                         vector16(1, -2, 0.5), vector16(-0.25, 1, 1), vector16(0, 0.5, -1),
                         f32(-0.5), f32(3.0), 3)
    assert model.rd(1) == f32(1.0)
    for depth, index in model.nodes(3):
        box, exact = check_box(fields, depth, index, 10, 20)
        assert tuple(value32(bits) for bits in box) == exact, (depth, index)
    positive = make_fields(*fields["p"], *fields["d"], f32(0.5), f32(3.0), 3)
    assert model.node_box(positive, 0, 0, 10, 20) != model.node_box(fields, 0, 0, 10, 20)


@case
def adjacent_corners():
    rng = random.Random(SEED + 6)
    for _ in range(30):
        base = [random_fp32(rng, rng.choice(["typical", "any", "tiny"])) & 0x7FFFFFF0 for _ in range(3)]
        step = rng.choice([1, -1])
        points = [tuple(bits + step * corner for bits in base) for corner in range(3)]
        directions = [tuple(random_fp16(rng) for _ in range(3)) for _ in range(3)]
        fields = make_fields(*points, *directions, random_fp32(rng, "typical"),
                             random_fp32(rng, "typical"), 5)
        for _ in range(6):
            depth = rng.randint(0, 3)
            check_box(fields, depth, rng.randrange(4 ** depth), *random_heights(rng))


@case
def negative_bias_inexact_directions():
    zero = vector32(0, 0, 0)
    fields = make_fields(zero, vector32(0, 1, 0), vector32(0, 0, 1),
                         (f16(1.0), 0, 0), (0x3C01, 0, 0), (f16(1.0), 0, 0),
                         0, f32(-1.0), 3)
    assert value16(0x3C01) == 1 + Fraction(1, 1024)
    boxes = stream_boxes(fields, [[700] * 45])
    minimum = -(1 + Fraction(1, 2048))
    for index in (0, 3):
        assert value32(boxes[1, index][0]) <= minimum, hex(boxes[1, index][0])
    assert value32(boxes[0, 0][0]) <= -(1 + Fraction(1, 1024))
    for (depth, index), box in boxes.items():
        check_box(fields, depth, index, 700, 700, box)


@case
def tiny_mixed_directions():
    points = (vector32(1, -1, 0.5), vector32(1.5, -0.75, 0.5), vector32(0.75, -1, 0.625))
    directions = ((0x0001, 0x8003, 0x0200), (0x8001, 0x0001, 0x8200), (0x0002, 0x8002, 0x0001))
    fields = make_fields(*points, *directions, f32(2.0 ** 20), f32(-3.0 * 2 ** 20), 5)
    for depth, index in model.nodes(5):
        check_box(fields, depth, index, 0, 2047)
        check_box(fields, depth, index, 3, 3)


@case
def offsets_overflow():
    fields = make_fields(vector32(1, 2, 3), vector32(-1, 0, 4), vector32(0, 5, -6),
                         vector16(1, -1, 0), vector16(0.5, -0.5, 0), vector16(2, -2, 0),
                         f32(2.0 ** 127), 0, 3)
    box, _ = check_box(fields, 0, 0, 1, 2047)
    assert box[3] == 0x7F800000 and box[1] == 0xFF800000
    assert value32(box[2]) == -6 and value32(box[5]) == 4
    assert value32(box[0]) == 2 ** 126 - 2 ** 102

    fields = make_fields(*fields["p"], *fields["d"], f32(-(2.0 ** 126)), f32(-(2.0 ** 127)), 3)
    for depth, index in model.nodes(3):
        box, _ = check_box(fields, depth, index, 0, 2047)
        assert box[0] == 0xFF800000 and box[4] == 0x7F800000


@case
def values_near_flush():
    tiny = 2.0 ** -126
    points = (vector32(tiny, -tiny, 0), vector32(-tiny * 1.5, tiny * 1.25, tiny),
              vector32(0, tiny * 3, -tiny))
    directions = (vector16(1, -0.5, 2 ** -20), vector16(-1, 0.25, 1), vector16(0.5, 1, -1))
    fields = make_fields(*points, *directions, f32(tiny), f32(-1.5 * tiny), 5)
    for depth, index in model.nodes(5):
        check_box(fields, depth, index, 1, 2)
        check_box(fields, depth, index, 0, 0)
    flushed = (-model.MIN_NORMAL, 0)
    assert model._Triangle(fields).offsets(1, 1) == (flushed, flushed)


@case
def subnormal_directions():
    rng = random.Random(SEED + 7)
    for _ in range(20):
        directions = [tuple(rng.getrandbits(1) << 15 | rng.randint(0, 0x3FF) for _ in range(3))
                      for _ in range(3)]
        points = [tuple(random_fp32(rng, "typical") for _ in range(3)) for _ in range(3)]
        fields = make_fields(*points, *directions, random_fp32(rng, "typical"),
                             random_fp32(rng, "typical"), 5)
        for _ in range(8):
            depth = rng.randint(0, 3)
            check_box(fields, depth, rng.randrange(4 ** depth), *random_heights(rng))


@case
def negative_zero_inputs():
    negative = 0x80000000
    fields = make_fields((negative,) * 3, (negative,) * 3, (negative,) * 3,
                         (0x8000,) * 3, (0x8000,) * 3, (0x8000,) * 3, negative, negative, 5)
    for depth, index in ((0, 0), (3, 63)):
        assert model.node_box(fields, depth, index, 0, 2047) == (0,) * 6


@case
def random_nodes():
    rng = random.Random(SEED + 8)
    for number in range(RANDOM_NODES):
        level = number % 6
        fields = random_fields(rng, level)
        depth = rng.randint(0, model.max_depth(level))
        check_box(fields, depth, rng.randrange(4 ** depth), *random_heights(rng))


# streams

def tag(number, level, depth, index, malformed):
    return (number & 0xFFFFFFFF) << 192 | level << 224 | depth << 227 | index << 229 | malformed << 235


def valid_fields(rng, level):
    points = [tuple(random_fp32(rng, "typical") for _ in range(3)) for _ in range(3)]
    directions = [tuple(random_fp16(rng) for _ in range(3)) for _ in range(3)]
    return make_fields(*points, *directions, random_fp32(rng, "typical"),
                       random_fp32(rng, "typical"), level)


def random_blocks(rng, level):
    used = model.USED_SLOTS[level]
    values = [[rng.randrange(2048) for _ in range(45)] for _ in range(model.BLOCKS[level])]
    encoded = [model.encode_block(block, rng.getrandbits(1), rng.getrandbits(16)) for block in values]
    return encoded, [block[:used] + [None] * (45 - used) for block in values]


def record_pair(fields):
    record = model.encode_record(*fields["p"], *fields["d"], fields["scale"], fields["bias"],
                                 fields["level"], fields["reserved"])
    return model.record_beats(record)


def block_stream(blocks):
    return [beat for block in blocks for beat in model.block_beats(block)]


def framed(record, blocks, last_at=None):
    beats = [(record[0], 0, 0), (record[1], 0, 0)]
    body = block_stream(blocks)
    last_at = len(body) - 1 if last_at is None else last_at
    beats += [(beat, 1, int(position == last_at)) for position, beat in enumerate(body)]
    return beats


def corrupt(rng, fields):
    fields = {key: value for key, value in fields.items()}
    bad32 = rng.choice([0x7FC00000, 0x7F800000, 0xFF800000, 0x00000001, 0x807FFFFF])
    kind = rng.choice(["point", "scale", "bias", "direction", "level", "reserved"])
    if kind == "point":
        points = [list(point) for point in fields["p"]]
        points[rng.randrange(3)][rng.randrange(3)] = bad32
        fields["p"] = tuple(map(tuple, points))
    elif kind in ("scale", "bias"):
        fields[kind] = bad32
    elif kind == "direction":
        directions = [list(vector) for vector in fields["d"]]
        directions[rng.randrange(3)][rng.randrange(3)] = rng.choice([0x7C00, 0xFC00, 0x7E00, 0xFC01])
        fields["d"] = tuple(map(tuple, directions))
    elif kind == "level":
        fields["level"] = rng.choice([6, 7])
    else:
        fields["reserved"] = rng.randint(1, 0x1FFF)
    return fields


def scenario(rng, name):
    level = rng.randint(0, 5)
    fields = valid_fields(rng, level)
    blocks, values = random_blocks(rng, level)
    beats_expected = 2 * len(blocks)

    if name == "good":
        return framed(record_pair(fields), blocks), [("good", fields, values)], 0, True

    if name == "field":
        fields = corrupt(rng, fields)
        if fields["level"] > 5:
            blocks = blocks[:rng.randint(1, 3)]
        count = 2 * len(blocks)
        beats = framed(record_pair(fields), blocks)
        if rng.getrandbits(1):
            count = rng.randint(1, count)
            beats = beats[:2 + count]
            beats[-1] = beats[-1][:2] + (1,)
        return beats, [("bad", fields["level"])], count, True

    if name == "record_last":
        beats = framed(record_pair(fields), blocks)
        which = rng.choice([(0,), (1,), (0, 1)])
        for position in which:
            beats[position] = beats[position][:2] + (1,)
        return beats, [("bad", level)], beats_expected, True

    if name == "early_last":
        count = rng.randint(1, beats_expected - 1)
        beats = framed(record_pair(fields), blocks, last_at=count - 1)[:2 + count]
        return beats, [("bad", level)], 1, True

    if name == "late_last":
        extra = rng.randint(0, 3)
        spare = block_stream(random_blocks(rng, 5)[0])[:extra]
        beats = framed(record_pair(fields), blocks, last_at=-1)
        beats += [(beat, 1, int(position == extra - 1)) for position, beat in enumerate(spare)]
        return beats, [("bad", level)], 1 + extra, extra > 0

    if name == "ahead":
        count = rng.randint(0, beats_expected - 1)
        beats = framed(record_pair(fields), blocks, last_at=-1)[:2 + count]
        return beats, [("bad", level)], 0, False

    if name == "half_record":
        closes = bool(rng.getrandbits(1))
        body = block_stream(blocks)[:rng.randint(1, 4)]
        beats = [(record_pair(fields)[0], 0, 0)]
        beats += [(beat, 1, int(closes and position == len(body) - 1)) for position, beat in enumerate(body)]
        return beats, [("bad", 0)], len(body), closes

    if name == "stray":
        body = block_stream(blocks)[:rng.randint(1, 3)]
        return [(beat, 1, rng.getrandbits(1)) for beat in body], [], len(body), True
    raise ValueError(name)


def expected_group(number, item, depth_mode):
    if item[0] == "bad":
        return [(tag(number, item[1], 0, 0, 1), 1)]
    _, fields, values = item
    level = fields["level"]
    heights = test_heights(level, values)
    order = [(0, 0)] + [(depth, index) for depth in range(1, min(depth_mode, max(0, level - 2)) + 1)
                        for index in range(4 ** depth)]
    group = []
    for position, (depth, index) in enumerate(order):
        box = model.node_box(fields, depth, index, *heights[depth, index])
        data = sum(bits << (32 * k) for k, bits in enumerate(box)) | tag(number, level, depth, index, 0)
        group.append((data, int(position == len(order) - 1)))
    return group


@case
def random_streams():
    rng = random.Random(SEED + 9)
    names = ["good"] * 4 + ["field", "record_last", "early_last", "late_last", "ahead",
                            "half_record", "stray"]
    seen = set()
    for _ in range(RANDOM_STREAMS):
        beats, items, dropped, closed = [], [], 0, True
        for position in range(rng.randint(3, 12)):
            name = rng.choice(names)
            if not closed and name == "stray":
                name = "good"
            if position == 0 and name == "stray" and rng.getrandbits(1):
                name = "good"
            seen.add(name)
            more, groups, drops, closed = scenario(rng, name)
            beats += more
            items += groups
            dropped += drops
        if not closed:
            more, groups, _, _ = scenario(rng, "good")
            beats += more
            items += groups

        modes = [rng.randint(0, 3) for _ in items]
        out, counters = model.process_stream(beats, depth_modes=modes)
        expected = []
        for number, item in enumerate(items):
            expected += expected_group(number, item, modes[number])
        assert len(out) == len(expected), f"{len(out)} beats, expected {len(expected)}"
        for position, (got, want) in enumerate(zip(out, expected)):
            assert got == want, f"beat {position}: tag {got[0] >> 192:#x}, expected {want[0] >> 192:#x}"
            assert got[0] >> 236 == 0
        malformed = sum(1 for item in items if item[0] == "bad")
        assert counters == {"malformed": malformed, "dropped": dropped, "triangles": len(items)}, (
            counters, malformed, dropped, len(items))
    assert seen == set(names)


@case
def stream_boxes_contain_exact():
    rng = random.Random(SEED + 10)
    for level in range(6):
        fields = valid_fields(rng, level)
        blocks, values = random_blocks(rng, level)
        out, _ = model.process_stream(framed(record_pair(fields), blocks))
        heights = test_heights(level, values)
        assert len(out) == len(heights)
        for data, _ in out:
            depth, index = data >> 227 & 3, data >> 229 & 63
            box = tuple(data >> (32 * k) & 0xFFFFFFFF for k in range(6))
            check_box(fields, depth, index, *heights[depth, index], box)


@case
def stray_and_record_boundaries():
    rng = random.Random(SEED + 11)
    fields = valid_fields(rng, 4)
    blocks, _ = random_blocks(rng, 4)
    record = record_pair(fields)
    stray = [(block_stream(blocks)[0], 1, 1), (block_stream(blocks)[1], 1, 0)]
    ahead = [(record[0], 0, 0), (record[1], 0, 0)]
    beats = stray + ahead + framed(record, blocks) + stray
    out, counters = model.process_stream(beats, depth_modes=0)
    assert counters == {"malformed": 1, "dropped": 4, "triangles": 2}
    assert [data >> 192 for data, _ in out] == [tag(0, 4, 0, 0, 1) >> 192, tag(1, 4, 0, 0, 0) >> 192]
    assert out[0][0] & ((1 << 192) - 1) == 0 and [last for _, last in out] == [1, 1]

    open_end = framed(record, blocks)[:5]
    out, counters = model.process_stream(open_end)
    assert out == [] and counters["triangles"] == 0


# ERRORS clear

def short_triangle(rng):
    return [(rng.getrandbits(256), 0, 0), (rng.getrandbits(256), 1, 1)]


def counts_of(beats, clears=None):
    counters = model.process_stream(beats, clears=clears)[1]
    return counters["malformed"], counters["dropped"]


@case
def short_triangle_groups():
    rng = random.Random(SEED + 13)
    beats = [beat for _ in range(5) for beat in short_triangle(rng)]
    out, counters = model.process_stream(beats)
    assert counters == {"malformed": 5, "dropped": 5, "triangles": 5}, counters
    assert out == [(tag(number, 0, 0, 0, 1), 1) for number in range(5)]


@case
def clear_at_every_position():
    rng = random.Random(SEED + 14)
    names = ["good", "field", "record_last", "early_last", "late_last", "ahead", "half_record", "stray"]
    for _ in range(12):
        beats = []
        for _ in range(rng.randint(3, 8)):
            beats += scenario(rng, rng.choice(names))[0]
        out, _ = model.process_stream(beats)
        total = counts_of(beats)
        for position in range(len(beats) + 1):
            before = counts_of(beats[:position])
            for data in (0, model.CLEAR_MALFORMED, model.CLEAR_DROPPED, 0xFFFFFFFF, 0xFFFEFFFE):
                expected = tuple(total[field] - before[field] if data >> (16 * field) & 1 else total[field]
                                 for field in range(2))
                got_out, counters = model.process_stream(beats, clears=[(position, data)])
                assert (counters["malformed"], counters["dropped"]) == expected, (position, hex(data), counters)
                assert got_out == out


@case
def clear_directed():
    rng = random.Random(SEED + 15)
    strays = [(rng.getrandbits(256), 1, rng.getrandbits(1)) for _ in range(3)]
    beats = strays + short_triangle(rng)
    assert counts_of(beats) == (1, 4)
    assert counts_of(beats, [(3, model.CLEAR_DROPPED)]) == (1, 1)
    assert counts_of(beats, [(3, model.CLEAR_MALFORMED)]) == (1, 4)
    assert counts_of(beats, [(5, 0xFFFFFFFF)]) == (0, 0)
    assert counts_of(beats, [(1, model.CLEAR_DROPPED), (4, model.CLEAR_MALFORMED)]) == (1, 3)

    # one record beat ends a triangle and starts another, and both are malformed at that beat
    fields = valid_fields(rng, 4)
    blocks, _ = random_blocks(rng, 4)
    record = record_pair(fields)
    beats = framed(record, blocks)[:3] + [(record[0], 0, 1)] + framed(record, blocks)[1:]
    out, counters = model.process_stream(beats)
    assert [data >> 235 & 1 for data, _ in out] == [1, 1] and counters["malformed"] == 2
    assert counts_of(beats, [(3, model.CLEAR_MALFORMED)]) == (2, 8)
    assert counts_of(beats, [(4, model.CLEAR_MALFORMED)]) == (0, 8)
    assert counts_of(beats, [(4, model.CLEAR_DROPPED)]) == (2, 8)
    assert counts_of(beats, [(6, model.CLEAR_DROPPED)]) == (2, 7)

    # saturated counts clear, and count again from zero
    strays = [(0, 1, 0)] * 70000
    assert counts_of(strays) == (0, 0xFFFF)
    assert counts_of(strays, [(70000, model.CLEAR_DROPPED)]) == (0, 0)
    assert counts_of(strays, [(65540, model.CLEAR_DROPPED)]) == (0, 4460)
    assert counts_of(strays, [(4460, model.CLEAR_DROPPED)]) == (0, 0xFFFF)
    assert counts_of(strays, [(70000, model.CLEAR_MALFORMED)]) == (0, 0xFFFF)
    shorts = [beat for _ in range(65540) for beat in ((0, 0, 0), (0, 1, 1))]
    assert counts_of(shorts) == (0xFFFF, 0xFFFF)
    assert counts_of(shorts, [(len(shorts), model.CLEAR_MALFORMED)]) == (0, 0xFFFF)
    assert counts_of(shorts + shorts[:2], [(len(shorts), model.CLEAR_MALFORMED)]) == (1, 0xFFFF)
    assert counts_of(shorts, [(len(shorts), model.CLEAR_MALFORMED), (len(shorts), model.CLEAR_DROPPED)]) == (0, 0)

    counts = model.ErrorCounts()
    counts.count(malformed=0x10000, dropped=3)
    assert counts.word() == 0x0003FFFF
    counts.clear(0xFFFEFFFE)
    assert counts.word() == 0x0003FFFF
    counts.clear(0x00000001)
    assert counts.word() == 0x00030000


@case
def register_exchanges():
    rng = random.Random(SEED + 16)
    registers = model.Registers()
    assert registers.mode == 0x003
    for address in (model.ADDRESS_STATUS, model.ADDRESS_TRIANGLES, model.ADDRESS_ERRORS):
        assert not registers.access(False, address)
    for data in (0xFFFFFFFF, 0x00010001, 0x00000000, 0xFFFEFFFE, rng.getrandbits(32)):
        assert not registers.access(True, model.ADDRESS_ERRORS | rng.randrange(4), data)
        assert registers.mode == 0x003
    assert registers.sent == [(0x003, 0)] * 3 + [(0x003, 0x00010001), (0x003, 0x00010001), (0x003, 0),
                                                 (0x003, 0), (0x003, registers.sent[-1][1])]
    assert registers.sent[-1][1] & ~0x00010001 == 0

    registers = model.Registers()
    assert not registers.access(True, model.ADDRESS_MODE, 0x00010101)
    assert not registers.access(True, model.ADDRESS_ERRORS, 0xFFFFFFFE)
    assert not registers.access(False, model.ADDRESS_ERRORS)
    assert registers.mode == 0x101
    assert registers.sent == [(0x101, 0), (0x101, 0x00010000), (0x101, 0)]

    # the core in reset refuses every core-domain access, and the resend carries no clear
    registers.core_reset()
    assert registers.access(True, model.ADDRESS_ERRORS, 0x00010001)
    assert registers.access(True, model.ADDRESS_MODE, 0x00000002)
    assert registers.access(False, model.ADDRESS_STATUS)
    assert not registers.access(False, model.ADDRESS_MODE)
    assert registers.mode == 0x101 and len(registers.sent) == 3
    registers.core_reset_seen_to_end()
    registers.apb_reset()
    assert registers.sent[3:] == [(0x101, 0), (0x003, 0)]

    for address in (model.ADDRESS_CAPABILITY, model.ADDRESS_STATUS, model.ADDRESS_TRIANGLES, 0x014, 0xFFC):
        assert registers.access(True, address, 0x00010001)
    assert not registers.access(False, model.ADDRESS_CAPABILITY)
    assert registers.access(False, 0x014)
    assert len(registers.sent) == 5

    # only ERRORS writes clear the counts in the core
    counts = model.ErrorCounts()
    counts.count(malformed=4, dropped=9)
    registers = model.Registers()
    for write, address, data in ((True, model.ADDRESS_MODE, 0x00010001), (False, model.ADDRESS_ERRORS, 0),
                                 (True, model.ADDRESS_ERRORS, 0x00010000)):
        registers.access(write, address, data)
    for _, clear in registers.sent:
        counts.clear(clear)
    assert counts.word() == 4


@case
def level_five_rate():
    rng = random.Random(SEED + 12)
    fields = valid_fields(rng, 5)
    blocks, _ = random_blocks(rng, 5)
    beats = framed(record_pair(fields), blocks)
    start = time.perf_counter()
    out, _ = model.process_stream(beats)
    elapsed = time.perf_counter() - start
    assert len(out) == 85
    print(f"level-5 triangle: {elapsed * 1000:.1f} ms")
    assert elapsed < 0.5


def main():
    passed = failed = 0
    start = time.perf_counter()
    for function in cases:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"ok   {function.__name__}")

    print(f"faces held to the bound: {bounded_nodes}, outside the range: {unbounded_nodes}")
    for depth in sorted(worst_ratio):
        print(f"worst excess at depth {depth}: {float(worst_ratio[depth]):.4f} x 2^-23 M "
              f"(bound {max(depth, 2) + 2})")
    print(f"worst excess as a share of the bound: {float(worst_of_bound):.4f}")
    print(f"time {time.perf_counter() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
