import math
from fractions import Fraction

# values are held as integers in units of 2^-176: every position, offset,
# direction and lane product of the number set is an exact multiple of that
UNIT_BITS = 176
INF = math.inf
MIN_NORMAL = 1 << (UNIT_BITS - 126)
MAX_FINITE = ((1 << 24) - 1) << (UNIT_BITS + 104)
MASK256 = (1 << 256) - 1

FP32_POSITIVE_INF = 0x7F800000
FP32_NEGATIVE_INF = 0xFF800000


# number formats

def _fp32_units(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        if mantissa:
            raise ValueError("FP32 NaN has no value")
        return -INF if sign else INF
    if exponent == 0:
        magnitude = mantissa << (UNIT_BITS - 149)
    else:
        magnitude = (mantissa | 1 << 23) << (exponent - 150 + UNIT_BITS)
    return -magnitude if sign else magnitude


def _fp16_units(bits):
    sign = bits >> 15 & 1
    exponent = bits >> 10 & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0x1F:
        if mantissa:
            raise ValueError("FP16 NaN has no value")
        return -INF if sign else INF
    if exponent == 0:
        magnitude = mantissa << (UNIT_BITS - 24)
    else:
        magnitude = (mantissa | 1 << 10) << (exponent - 25 + UNIT_BITS)
    return -magnitude if sign else magnitude


def _to_fraction(value):
    if isinstance(value, float):
        return value
    return Fraction(value, 1 << UNIT_BITS)


def fp32_to_fraction(bits):
    """Exact value of an FP32 pattern (Fraction, or +-math.inf)."""
    return _to_fraction(_fp32_units(bits))


def fp16_to_fraction(bits):
    """Exact value of an FP16 pattern (Fraction, or +-math.inf)."""
    return _to_fraction(_fp16_units(bits))


def _round(value, up):
    if isinstance(value, float) or value == 0:
        return value
    negative = value < 0
    magnitude = -value if negative else value
    away = up != negative

    # outward flush below 2^-126
    if magnitude < MIN_NORMAL:
        if not away:
            return 0
        return -MIN_NORMAL if negative else MIN_NORMAL

    shift = magnitude.bit_length() - 24
    kept = magnitude >> shift
    if away and kept << shift != magnitude:
        kept += 1
    magnitude = kept << shift

    if magnitude > MAX_FINITE:
        if away:
            return -INF if negative else INF
        magnitude = MAX_FINITE
    return -magnitude if negative else magnitude


def _encode(value):
    if value == INF:
        return FP32_POSITIVE_INF
    if value == -INF:
        return FP32_NEGATIVE_INF
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    exponent = length - 1 - UNIT_BITS + 127
    mantissa = magnitude >> (length - 24) & 0x7FFFFF
    if not 1 <= exponent <= 254 or magnitude >> (length - 24) << (length - 24) != magnitude:
        raise ValueError("value is not in the number set")
    return sign | exponent << 23 | mantissa


def _fraction_units(value, up):
    if isinstance(value, float) and math.isinf(value):
        return value
    value = Fraction(value)
    scaled = value.numerator << UNIT_BITS
    if up:
        return -(-scaled // value.denominator)
    return scaled // value.denominator


def rd(value):
    """Largest element of F not above value, as an FP32 pattern."""
    return _encode(_round(_fraction_units(value, False), False))


def ru(value):
    """Smallest element of F not below value, as an FP32 pattern."""
    return _encode(_round(_fraction_units(value, True), True))


# record

def _field(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value


def encode_record(p0, p1, p2, d0, d1, d2, scale, bias, level, reserved=0):
    """512-bit record from FP32 positions, FP16 directions, FP32 scale and bias."""
    record = 0
    for axis in range(3):
        record |= _field(p0[axis], 32) << (32 * axis)
        record |= _field(p1[axis], 32) << (96 + 32 * axis)
        record |= _field(p2[axis], 32) << (256 + 32 * axis)
        record |= _field(d0[axis], 16) << (352 + 16 * axis)
        record |= _field(d1[axis], 16) << (400 + 16 * axis)
        record |= _field(d2[axis], 16) << (448 + 16 * axis)
    record |= _field(scale, 32) << 192
    record |= _field(bias, 32) << 224
    record |= _field(level, 3) << 496
    record |= _field(reserved, 13) << 499
    return record


def decode_record(record):
    positions = tuple(
        tuple(record >> (base + 32 * axis) & 0xFFFFFFFF for axis in range(3))
        for base in (0, 96, 256))
    directions = tuple(
        tuple(record >> (base + 16 * axis) & 0xFFFF for axis in range(3))
        for base in (352, 400, 448))
    return {
        "p": positions,
        "d": directions,
        "scale": record >> 192 & 0xFFFFFFFF,
        "bias": record >> 224 & 0xFFFFFFFF,
        "level": record >> 496 & 7,
        "reserved": record >> 499 & 0x1FFF,
    }


def record_beats(record):
    return record & MASK256, record >> 256 & MASK256


# displacement block

# slot: (u, v), parent slots, quarters that contain the vertex
SLOTS = (
    ((0, 0), None, (0,)),
    ((8, 0), None, (1,)),
    ((0, 8), None, (2,)),
    ((4, 0), (0, 1), (0, 1, 3)),
    ((0, 4), (0, 2), (0, 2, 3)),
    ((4, 4), (2, 1), (1, 2, 3)),
    ((2, 0), (0, 3), (0,)),
    ((6, 0), (3, 1), (1,)),
    ((0, 2), (0, 4), (0,)),
    ((2, 2), (4, 3), (0, 3)),
    ((4, 2), (3, 5), (1, 3)),
    ((6, 2), (5, 1), (1,)),
    ((2, 4), (4, 5), (2, 3)),
    ((0, 6), (4, 2), (2,)),
    ((2, 6), (2, 5), (2,)),
    ((1, 0), (0, 6), (0,)),
    ((3, 0), (6, 3), (0,)),
    ((5, 0), (3, 7), (1,)),
    ((7, 0), (7, 1), (1,)),
    ((0, 1), (0, 8), (0,)),
    ((1, 1), (8, 6), (0,)),
    ((2, 1), (6, 9), (0,)),
    ((3, 1), (9, 3), (0, 3)),
    ((4, 1), (3, 10), (1, 3)),
    ((5, 1), (10, 7), (1,)),
    ((6, 1), (7, 11), (1,)),
    ((7, 1), (11, 1), (1,)),
    ((1, 2), (8, 9), (0,)),
    ((3, 2), (9, 10), (3,)),
    ((5, 2), (10, 11), (1,)),
    ((0, 3), (8, 4), (0,)),
    ((1, 3), (4, 9), (0, 3)),
    ((2, 3), (9, 12), (3,)),
    ((3, 3), (12, 10), (3,)),
    ((4, 3), (10, 5), (1, 3)),
    ((5, 3), (5, 11), (1,)),
    ((1, 4), (4, 12), (2, 3)),
    ((3, 4), (12, 5), (2, 3)),
    ((0, 5), (4, 13), (2,)),
    ((1, 5), (13, 12), (2,)),
    ((2, 5), (12, 14), (2,)),
    ((3, 5), (14, 5), (2,)),
    ((1, 6), (13, 14), (2,)),
    ((0, 7), (13, 2), (2,)),
    ((1, 7), (2, 14), (2,)),
)

USED_SLOTS = (3, 6, 15, 45, 45, 45)
BLOCKS = (1, 1, 1, 1, 4, 16)
QUARTER_SLOTS = tuple(
    tuple(slot for slot, entry in enumerate(SLOTS) if quarter in entry[2])
    for quarter in range(4))


def encode_block(values, predicted, reserved=0):
    """512-bit block from 45 values (None leaves a field zero)."""
    block = 0
    for slot, value in enumerate(values):
        if value is None:
            continue
        field = _field(value, 11)
        parents = SLOTS[slot][1]
        if predicted and parents:
            first, second = parents
            field = (value - ((values[first] + values[second]) >> 1)) & 0x7FF
        block |= field << (11 * slot)
    return block | _field(reserved, 16) << 495 | int(bool(predicted)) << 511


def decode_block(block, level):
    """45 decoded values of a block, None in the slots that the level leaves unused."""
    used = USED_SLOTS[level]
    predicted = block >> 511 & 1
    values = [None] * 45
    for slot in range(used):
        field = block >> (11 * slot) & 0x7FF
        parents = SLOTS[slot][1]
        if predicted and parents:
            first, second = parents
            field = (field + ((values[first] + values[second]) >> 1)) & 0x7FF
        values[slot] = field
    return values


def block_beats(block):
    return block & MASK256, block >> 256 & MASK256


# node hierarchy

# child corners: an int copies that parent corner, a pair is their midpoint
CHILD_CORNERS = (
    (0, (0, 1), (2, 0)),
    ((0, 1), 1, (1, 2)),
    ((2, 0), (1, 2), 2),
    ((1, 2), (2, 0), (0, 1)),
)


def max_depth(level):
    return max(0, level - 2)


def nodes(level, depth_mode=3):
    """(depth, index) of the nodes sent for a level, in output order."""
    order = [(0, 0)]
    for depth in range(1, min(depth_mode, max_depth(level)) + 1):
        order.extend((depth, index) for index in range(4 ** depth))
    return order


def node_heights(level, blocks):
    """Height range of every node from the decoded values of each block."""
    used = USED_SLOTS[level]
    block_ranges = []
    quarter_ranges = []
    for values in blocks:
        used_values = values[:used]
        block_ranges.append((min(used_values), max(used_values)))
        if level >= 3:
            for quarter in range(4):
                quarter_values = [values[slot] for slot in QUARTER_SLOTS[quarter]]
                quarter_ranges.append((min(quarter_values), max(quarter_values)))

    heights = {}
    block_depth = max(0, level - 3)
    for depth in range(block_depth + 1):
        span = 4 ** (block_depth - depth)
        for index in range(4 ** depth):
            covered = block_ranges[index * span:(index + 1) * span]
            heights[depth, index] = (min(low for low, _ in covered),
                                     max(high for _, high in covered))
    if level >= 3:
        for index, height_range in enumerate(quarter_ranges):
            heights[block_depth + 1, index] = height_range
    return heights


class _Corner:
    __slots__ = ("position", "weights")

    def __init__(self, position, weights):
        self.position = position
        self.weights = weights


def _midpoint(first, second):
    position = tuple(
        (_round((a[0] + b[0]) >> 1, False), _round((a[1] + b[1]) >> 1, True))
        for a, b in zip(first.position, second.position))
    weights = tuple((a + b) >> 1 for a, b in zip(first.weights, second.weights))
    return _Corner(position, weights)


def _children(corners):
    middles = {}
    result = []
    for child in CHILD_CORNERS:
        child_corners = []
        for entry in child:
            if isinstance(entry, int):
                child_corners.append(corners[entry])
            else:
                key = tuple(sorted(entry))
                if key not in middles:
                    middles[key] = _midpoint(corners[key[0]], corners[key[1]])
                child_corners.append(middles[key])
        result.append(tuple(child_corners))
    return result


class _Triangle:
    def __init__(self, fields):
        if isinstance(fields, int):
            fields = decode_record(fields)
        self.fields = fields
        self.root = tuple(
            _Corner(tuple((value, value) for value in map(_fp32_units, point)), weights)
            for point, weights in zip(fields["p"], ((8, 0, 0), (0, 8, 0), (0, 0, 8))))
        self.directions = tuple(tuple(map(_fp16_units, direction)) for direction in fields["d"])
        self.scale = _fp32_units(fields["scale"])
        self.bias = _fp32_units(fields["bias"])
        self.scale_negative = fields["scale"] >> 31 & 1
        self._direction_cache = {}

    def corners(self, depth, index):
        corners = self.root
        for step in reversed(range(depth)):
            corners = _children(corners)[index >> (2 * step) & 3]
        return corners

    def direction(self, weights):
        cached = self._direction_cache.get(weights)
        if cached is None:
            cached = []
            for axis in range(3):
                exact = sum(weight * direction[axis]
                            for weight, direction in zip(weights, self.directions)) >> 3
                cached.append((_round(exact, False), _round(exact, True)))
            cached = tuple(cached)
            self._direction_cache[weights] = cached
        return cached

    def offsets(self, hmin, hmax):
        low = self.scale * hmin + self.bias
        high = self.scale * hmax + self.bias
        if self.scale_negative:
            low, high = high, low
        return ((_round(low, False), _round(low, True)),
                (_round(high, False), _round(high, True)))

    def box(self, corners, hmin, hmax):
        offsets = self.offsets(hmin, hmax)
        lower = [INF, INF, INF]
        upper = [-INF, -INF, -INF]
        for corner in corners:
            direction = self.direction(corner.weights)
            for offset in offsets:
                for axis in range(3):
                    low, high = _lane(corner.position[axis], direction[axis], offset)
                    if low < lower[axis]:
                        lower[axis] = low
                    if high > upper[axis]:
                        upper[axis] = high
        return tuple(_encode(value) for value in lower + upper)


def _product(first, second):
    if first == 0 or second == 0:
        return 0
    if isinstance(first, float) or isinstance(second, float):
        return INF if (first < 0) == (second < 0) else -INF
    return (first * second) >> UNIT_BITS


def _lane(position, direction, offset):
    direction_negative = direction[0] < 0
    offset_negative = offset[0] < 0
    direction_near, direction_far = direction[::-1] if direction_negative else direction
    offset_near, offset_far = offset[::-1] if offset_negative else offset
    near = _product(direction_near, offset_near)
    far = _product(direction_far, offset_far)
    if direction_negative == offset_negative:
        lower_term, upper_term = near, far
    else:
        lower_term, upper_term = far, near

    # an infinite term passes through the sum unchanged
    lower = lower_term if isinstance(lower_term, float) else _round(position[0] + lower_term, False)
    upper = upper_term if isinstance(upper_term, float) else _round(position[1] + upper_term, True)
    return lower, upper


def node_box(fields, depth, index, hmin, hmax):
    """Box of a node as six FP32 patterns (minimum x, y, z, maximum x, y, z).

    fields is a decoded record (decode_record) or the 512-bit record itself.
    """
    triangle = _Triangle(fields)
    return triangle.box(triangle.corners(depth, index), hmin, hmax)


def exact_box(fields, depth, index, hmin, hmax):
    """Exact box of a node as six Fractions, from the prism shell of the exact corners."""
    if isinstance(fields, int):
        fields = decode_record(fields)
    points = [[fp32_to_fraction(bits) for bits in point] for point in fields["p"]]
    directions = [[fp16_to_fraction(bits) for bits in direction] for direction in fields["d"]]
    scale = fp32_to_fraction(fields["scale"])
    bias = fp32_to_fraction(fields["bias"])

    unit = Fraction(1)
    weights = [(unit, 0, 0), (0, unit, 0), (0, 0, unit)]
    for step in reversed(range(depth)):
        child = CHILD_CORNERS[index >> (2 * step) & 3]
        new_weights = []
        for entry in child:
            if isinstance(entry, int):
                new_weights.append(weights[entry])
            else:
                first, second = weights[entry[0]], weights[entry[1]]
                new_weights.append(tuple((a + b) / 2 for a, b in zip(first, second)))
        weights = new_weights

    ends = (scale * hmin + bias, scale * hmax + bias)
    offsets = (min(ends), max(ends))
    lower = []
    upper = []
    for axis in range(3):
        values = []
        for corner in weights:
            position = sum(w * point[axis] for w, point in zip(corner, points))
            direction = sum(w * vector[axis] for w, vector in zip(corner, directions))
            values.extend(position + direction * offset for offset in offsets)
        lower.append(min(values))
        upper.append(max(values))
    return tuple(lower + upper)


# input unit

def _fp32_invalid(bits):
    exponent = bits >> 23 & 0xFF
    return exponent == 0xFF or (exponent == 0 and bits & 0x7FFFFF != 0)


def _fp16_invalid(bits):
    return bits >> 10 & 0x1F == 0x1F


def _beat0_faulty(beat):
    return any(_fp32_invalid(beat >> (32 * word) & 0xFFFFFFFF) for word in range(8))


def _beat1_faulty(beat):
    if any(_fp32_invalid(beat >> (32 * word) & 0xFFFFFFFF) for word in range(3)):
        return True
    if any(_fp16_invalid(beat >> (96 + 16 * half) & 0xFFFF) for half in range(9)):
        return True
    return beat >> 240 & 7 > 5 or beat >> 243 != 0


def _output_beat(box, number, level, depth, index, malformed):
    data = 0
    for position, bits in enumerate(box):
        data |= bits << (32 * position)
    data |= (number & 0xFFFFFFFF) << 192
    data |= (level & 7) << 224 | depth << 227 | index << 229 | int(malformed) << 235
    return data


class _Open:
    def __init__(self, number, beat0, depth_mode):
        self.number = number
        self.beat0 = beat0
        self.beat1 = None
        self.depth_mode = depth_mode
        self.blocks = []
        self.expected = 0
        self.faulty = False
        self.broken = False


def _group(triangle):
    level_field = 0 if triangle.beat1 is None else triangle.beat1 >> 240 & 7
    if triangle.faulty:
        return [(_output_beat((0,) * 6, triangle.number, level_field, 0, 0, True), 1)]

    record = triangle.beat0 | triangle.beat1 << 256
    geometry = _Triangle(record)
    level = level_field
    blocks = []
    for first in range(0, len(triangle.blocks), 2):
        block = triangle.blocks[first] | triangle.blocks[first + 1] << 256
        blocks.append(decode_block(block, level))
    heights = node_heights(level, blocks)

    order = nodes(level, triangle.depth_mode)
    corners = {(0, 0): geometry.root}
    beats = []
    for depth, index in order:
        if (depth, index) not in corners:
            parent = corners[depth - 1, index >> 2]
            for child, child_corners in enumerate(_children(parent)):
                corners[depth, (index & ~3) | child] = child_corners
        box = geometry.box(corners[depth, index], *heights[depth, index])
        beats.append(_output_beat(box, triangle.number, level, depth, index, False))
    return [(data, int(position == len(beats) - 1)) for position, data in enumerate(beats)]


def _depth_mode(depth_modes, number):
    if depth_modes is None:
        return 3
    if isinstance(depth_modes, int):
        return depth_modes
    if callable(depth_modes):
        return depth_modes(number)
    if isinstance(depth_modes, dict):
        return depth_modes.get(number, 3)
    return depth_modes[number] if number < len(depth_modes) else 3


def process_stream(beats, depth_modes=None, hold=None, clears=None):
    """Output beats and counters for input beats in the order they are accepted.

    beats is a list of (data, kind, last). depth_modes gives MODE.DEPTH per
    triangle number (an int for all, a list, a dict or a function, default 3).
    hold is accepted for the MODE.HOLD bit, which only delays acceptance and so
    never changes what is sent. Returns (out_beats, counters), out_beats a list
    of (data, last) and counters a dict with malformed, dropped and triangles
    (ERRORS and TRIANGLES as the registers read them).

    clears lists ERRORS writes as (position, data): the core takes the write
    after the first position beats, so bit 0 and bit 16 of data clear the
    counts of those beats, and the counts of later beats remain. A clear never
    changes what is sent.

    Only triangles that have ended are sent. A triangle still open at the end
    of the list produces no group, though a fault already seen in it is counted.
    """
    output = []
    counts = ErrorCounts()
    sent = 0
    records = 0
    current = None
    pending = {}
    for position, data in clears or ():
        position = min(position, len(beats))
        pending[position] = pending.get(position, 0) | data

    def fault(triangle):
        if not triangle.faulty:
            triangle.faulty = True
            counts.count(malformed=1)

    def finish(triangle):
        nonlocal sent
        output.extend(_group(triangle))
        sent += 1

    def open_record(beat, last):
        nonlocal records
        triangle = _Open(records, beat, _depth_mode(depth_modes, records))
        records += 1
        if last or _beat0_faulty(beat):
            fault(triangle)
        return triangle

    for position, (data, kind, last) in enumerate(beats):
        counts.clear(pending.get(position, 0))
        data &= MASK256
        kind &= 1
        last &= 1

        # no triangle open
        if current is None:
            if kind:
                counts.count(dropped=1)
            else:
                current = open_record(data, last)
            continue

        # second record beat, also taken when the first one was faulty
        if current.beat1 is None and not current.broken:
            if kind == 0:
                current.beat1 = data
                if last or _beat1_faulty(data):
                    fault(current)
                else:
                    current.expected = 2 * BLOCKS[data >> 240 & 7]
                continue
            fault(current)
            current.broken = True
            counts.count(dropped=1)
            if last:
                finish(current)
                current = None
            continue

        # a record beat where a block beat belongs starts the next triangle
        if kind == 0:
            fault(current)
            finish(current)
            current = open_record(data, last)
            continue

        if current.faulty:
            counts.count(dropped=1)
            if last:
                finish(current)
                current = None
            continue

        final = len(current.blocks) == current.expected - 1
        if last != final:
            fault(current)
            counts.count(dropped=1)
            if last:
                finish(current)
                current = None
            continue
        current.blocks.append(data)
        if final:
            finish(current)
            current = None

    counts.clear(pending.get(len(beats), 0))
    counters = {
        "malformed": counts.malformed,
        "dropped": counts.dropped,
        "triangles": sent & 0xFFFFFFFF,
    }
    return output, counters


# registers

ADDRESS_CAPABILITY = 0x000
ADDRESS_MODE = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_TRIANGLES = 0x00C
ADDRESS_ERRORS = 0x010
MODE_RESET = 0x003
MODE_FIELDS = 0x103
CLEAR_MALFORMED = 1 << 0
CLEAR_DROPPED = 1 << 16
COUNT_LIMIT = 0xFFFF


class ErrorCounts:
    """The two saturating counts of ERRORS in the core."""

    def __init__(self):
        self.malformed = 0
        self.dropped = 0

    def count(self, malformed=0, dropped=0):
        self.malformed = min(self.malformed + malformed, COUNT_LIMIT)
        self.dropped = min(self.dropped + dropped, COUNT_LIMIT)

    def clear(self, data):
        if data & CLEAR_MALFORMED:
            self.malformed = 0
        if data & CLEAR_DROPPED:
            self.dropped = 0

    def word(self):
        return self.dropped << 16 | self.malformed


class Registers:
    """The APB side of the register map and the exchanges that it sends to the core.

    mode is the APB copy of MODE. Each exchange is appended to sent as
    (mode, clear), the MODE value and the two clear bits that the request
    carries. core_in_reset stands for the synchronised core-reset flag.
    """

    def __init__(self):
        self.mode = MODE_RESET
        self.core_in_reset = False
        self.sent = []

    def access(self, write, address, data=0):
        """apb_pslverr of one access, which sends an exchange to the core if it reaches the core."""
        address &= 0xFFC
        if address == ADDRESS_CAPABILITY:
            return write
        if address == ADDRESS_MODE and not write:
            return False
        if address not in (ADDRESS_MODE, ADDRESS_STATUS, ADDRESS_TRIANGLES, ADDRESS_ERRORS):
            return True
        if write and address in (ADDRESS_STATUS, ADDRESS_TRIANGLES):
            return True
        if self.core_in_reset:
            return True

        clear = 0
        if write and address == ADDRESS_MODE:
            self.mode = data & MODE_FIELDS
        elif write:
            clear = data & (CLEAR_MALFORMED | CLEAR_DROPPED)
        self.sent.append((self.mode, clear))
        return False

    def core_reset(self):
        self.core_in_reset = True

    def core_reset_seen_to_end(self):
        self.core_in_reset = False
        self.sent.append((self.mode, 0))

    def apb_reset(self):
        self.mode = MODE_RESET
        self.sent.append((self.mode, 0))
