#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MASK256 = (1 << 256) - 1
BLOCKS = {0: 1, 1: 1, 2: 1, 3: 1, 4: 4, 5: 16}
USED = {0: 3, 1: 6, 2: 15, 3: 45, 4: 45, 5: 45}


# vertex slots, built from the subdivision rule

def build_slots():
    slots = [((0, 0), None), ((8, 0), None), ((0, 8), None)]
    for step in (4, 2, 1):
        grid = [(u, v) for v in range(0, 9, step) for u in range(0, 9 - v, step)
                if u % (2 * step) or v % (2 * step)]
        grid.sort(key=lambda point: (point[1], point[0]))
        index = {point: slot for slot, (point, _) in enumerate(slots)}
        for u, v in grid:
            if v % (2 * step) == 0:
                parents = ((u - step, v), (u + step, v))
            elif u % (2 * step) == 0:
                parents = ((u, v - step), (u, v + step))
            else:
                parents = ((u - step, v + step), (u + step, v - step))
            slots.append(((u, v), (index[parents[0]], index[parents[1]])))
    return slots


SLOTS = build_slots()


def quarters_of(u, v):
    found = []
    if u + v <= 4:
        found.append(0)
    if u >= 4:
        found.append(1)
    if v >= 4:
        found.append(2)
    if u <= 4 and v <= 4 and u + v >= 4:
        found.append(3)
    return found


QUARTERS = [[slot for slot, (point, _) in enumerate(SLOTS) if quarter in quarters_of(*point)]
            for quarter in range(4)]


def encode_block(heights, predicted, used, rng):
    block = 0
    for slot, ((_, _), parents) in enumerate(SLOTS):
        if slot >= used:
            field = rng.choice([0, 2047, rng.randrange(2048)])
        elif predicted and parents:
            field = (heights[slot] - ((heights[parents[0]] + heights[parents[1]]) >> 1)) & 0x7FF
        else:
            field = heights[slot]
        block |= field << (11 * slot)
    block |= rng.randrange(1 << 16) << 495
    return block | int(predicted) << 511


def decode_block(block):
    predicted = block >> 511 & 1
    values = []
    for slot, (_, parents) in enumerate(SLOTS):
        field = block >> (11 * slot) & 0x7FF
        if predicted and parents:
            field = (field + ((values[parents[0]] + values[parents[1]]) >> 1)) & 0x7FF
        values.append(field)
    return values


# records

def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def make_record(rng, level, fault=None):
    words = [fp32(rng.uniform(-100.0, 100.0)) for _ in range(11)]
    directions = [fp16(rng.uniform(-2.0, 2.0)) for _ in range(9)]
    if fault == "nan":
        words[rng.randrange(11)] = 0x7FC00000
    elif fault == "infinity":
        words[rng.randrange(11)] = 0xFF800000
    elif fault == "subnormal":
        words[rng.randrange(11)] = 0x00000001
    elif fault == "direction":
        directions[rng.randrange(9)] = rng.choice([0x7C00, 0xFE00])
    elif fault == "level":
        level = rng.choice([6, 7])
    record = 0
    for position, word in enumerate(words[:8]):
        record |= word << (32 * position)
    for position, word in enumerate(words[8:]):
        record |= word << (256 + 32 * position)
    for position, half in enumerate(directions):
        record |= half << (352 + 16 * position)
    record |= level << 496
    if fault == "reserved":
        record |= 1 << rng.randrange(499, 512)
    return record


def heights_for(rng, style):
    if style == "flat":
        value = rng.randrange(2048)
        return [value] * 45
    if style == "extreme":
        return [rng.choice([0, 2047, rng.randrange(2048)]) for _ in range(45)]
    return [rng.randrange(2048) for _ in range(45)]


# a triangle as beats: (data, kind, last, first)

def triangle_beats(rng, level, predicted=None, fault=None, style="random"):
    record_fault = fault if fault in ("nan", "infinity", "subnormal", "direction", "level", "reserved") else None
    record = make_record(rng, level, record_fault)
    beats = [[record & MASK256, 0, 0, True], [record >> 256, 0, 0, False]]
    for _ in range(BLOCKS[level]):
        heights = heights_for(rng, style)
        encoding = rng.random() < 0.5 if predicted is None else predicted
        block = encode_block(heights, encoding, USED[level], rng)
        assert decode_block(block)[:USED[level]] == heights[:USED[level]]
        beats.append([block & MASK256, 1, 0, False])
        beats.append([block >> 256, 1, 0, False])
    beats[-1][2] = 1
    if fault == "early_last":
        beats[rng.randrange(len(beats) - 1)][2] = 1
    elif fault == "missing_last":
        beats[-1][2] = 0
    elif fault == "truncated":
        beats = beats[:rng.randrange(2, len(beats))]
        beats[-1][2] = 0
    elif fault == "extra_block":
        extra = encode_block(heights_for(rng, style), False, 45, rng)
        beats[-1][2] = 0
        beats.append([extra & MASK256, 1, 0, False])
        beats.append([extra >> 256, 1, 1, False])
    elif fault == "wrong_kind":
        position = rng.randrange(1, len(beats))
        beats[position][1] ^= 1
    elif fault == "short_record":
        beats = [beats[0], [rng.getrandbits(256), 1, 0, False]]
    return beats


# framing as the specification states it

def frame(beats, depths):
    triangles = []
    counters = {"malformed": 0, "dropped": 0}
    current = None
    firsts = []

    def fault(triangle):
        if not triangle["faulty"]:
            triangle["faulty"] = True
            counters["malformed"] += 1

    def beat0_fault(data):
        return any(fp32_bad(data >> (32 * word) & 0xFFFFFFFF) for word in range(8))

    def beat1_fault(data):
        return (any(fp32_bad(data >> (32 * word) & 0xFFFFFFFF) for word in range(3))
                or any((data >> (96 + 16 * half) & 0x7C00) == 0x7C00 for half in range(9))
                or (data >> 240 & 7) > 5 or (data >> 243) != 0)

    def start(data, last, depth):
        firsts.append(depth)
        triangle = {"beat0": data, "beat1": None, "broken": False, "blocks": [], "faulty": False,
                    "depth": depth, "closed": False}
        triangles.append(triangle)
        if last or beat0_fault(data):
            fault(triangle)
        return triangle

    for (data, kind, last), depth in zip(beats, depths):
        if current is None:
            if kind:
                counters["dropped"] += 1
            else:
                current = start(data, last, depth)
            continue
        # a block beat in place of the second record beat takes that place
        if current["beat1"] is None and not current["broken"]:
            if kind == 0:
                current["beat1"] = data
                if last or beat1_fault(data):
                    fault(current)
                continue
            fault(current)
            current["broken"] = True
            counters["dropped"] += 1
            if last:
                current["closed"] = True
                current = None
            continue
        if kind == 0:
            fault(current)
            current["closed"] = True
            current = start(data, last, depth)
            continue
        if current["faulty"]:
            counters["dropped"] += 1
            if last:
                current["closed"] = True
                current = None
            continue
        level = current["beat1"] >> 240 & 7
        final = len(current["blocks"]) == 2 * BLOCKS[level] - 1
        if last != final:
            fault(current)
            counters["dropped"] += 1
            if last:
                current["closed"] = True
                current = None
            continue
        current["blocks"].append(data)
        if final:
            current["closed"] = True
            current = None
    return triangles, counters, firsts


def fp32_bad(bits):
    exponent = bits >> 23 & 0xFF
    return exponent == 0xFF or (exponent == 0 and bits & 0x7FFFFF != 0)


# jobs in the order that the scheduler issues them

def span(ranges):
    return min(low for low, _ in ranges), max(high for _, high in ranges)


def triangle_jobs(triangle):
    if triangle["faulty"]:
        return [(0, 0, 0, 0, 1)]
    level = triangle["beat1"] >> 240 & 7
    depth = triangle["depth"]
    block_ranges = []
    quarter_ranges = []
    for first in range(0, len(triangle["blocks"]), 2):
        values = decode_block(triangle["blocks"][first] | triangle["blocks"][first + 1] << 256)
        block_ranges.append(span([(value, value) for value in values[:USED[level]]]))
        quarter_ranges.append([span([(values[slot], values[slot]) for slot in QUARTERS[quarter]])
                               for quarter in range(4)])
    jobs = [(0, 0) + span(block_ranges)]
    if level == 3:
        upper = quarter_ranges[0]
    elif level == 4:
        upper = block_ranges
    elif level == 5:
        upper = [span(block_ranges[4 * group:4 * group + 4]) for group in range(4)]
    else:
        upper = []
    if level >= 4 and depth >= 2:
        for block, (block_range, quarters) in enumerate(zip(block_ranges, quarter_ranges)):
            if level == 5:
                if block % 4 == 0:
                    jobs.append((1, block // 4) + upper[block // 4])
                jobs.append((2, block) + block_range)
                if depth == 3:
                    jobs.extend((3, 4 * block + quarter) + quarters[quarter] for quarter in range(4))
            else:
                jobs.append((1, block) + block_range)
                jobs.extend((2, 4 * block + quarter) + quarters[quarter] for quarter in range(4))
    elif depth >= 1 and upper:
        jobs.extend((1, index) + upper[index] for index in range(4))
    return [job + (0,) for job in jobs]


# scenarios

FAULTS = ["nan", "infinity", "subnormal", "direction", "level", "reserved", "early_last",
          "missing_last", "truncated", "extra_block", "wrong_kind", "short_record"]


def scenario(name, rng):
    stream = []
    gap_range = (0, 0)
    if name == "directed":
        for level in range(6):
            for predicted in (False, True):
                for depth in range(4):
                    style = rng.choice(["random", "extreme", "flat"])
                    stream.append((triangle_beats(rng, level, predicted, style=style), depth))
    elif name == "malformed":
        for _ in range(120):
            choice = rng.random()
            level = rng.randrange(6)
            if choice < 0.1:
                stray = [[rng.getrandbits(256), 1, rng.randrange(2), False]
                         for _ in range(rng.randrange(1, 4))]
                stream.append((stray, rng.randrange(4)))
            elif choice < 0.55:
                stream.append((triangle_beats(rng, level, fault=rng.choice(FAULTS)), rng.randrange(4)))
            else:
                stream.append((triangle_beats(rng, level), rng.randrange(4)))
        stream.append((triangle_beats(rng, 0), 3))
        gap_range = (0, 3)
    elif name == "random":
        for _ in range(80):
            level = rng.choice([0, 1, 2, 3, 3, 4, 4, 5])
            stream.append((triangle_beats(rng, level), rng.randrange(4)))
        gap_range = (0, 6)
    elif name == "level5":
        for _ in range(12):
            stream.append((triangle_beats(rng, 5), 3))
    elif name == "mixed":
        for _ in range(8):
            for level in (5, 3, 3):
                stream.append((triangle_beats(rng, level), 3))
    elif name == "full":
        for _ in range(100):
            stream.append((triangle_beats(rng, rng.randrange(3)), 3))
    elif name == "latency":
        for level in range(6):
            stream.append((triangle_beats(rng, level), 3))
        gap_range = None
    else:
        raise SystemExit(f"unknown scenario {name}")

    beats = []
    for triangle, depth in stream:
        for position, (data, kind, last, first) in enumerate(triangle):
            if gap_range is None:
                gap = 400 if position == 0 else 0
            else:
                gap = rng.randint(*gap_range) if rng.random() < 0.3 else 0
            beats.append((data, kind, last, depth if first else rng.randrange(4), gap))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--model", action="store_true", help="cross-check the framing with the reference model")
    args = parser.parse_args()
    rng = random.Random(f"{args.scenario}-{args.seed}")

    assert all(len(members) == 15 for members in QUARTERS)
    beats = scenario(args.scenario, rng)
    triangles, counters, firsts = frame([beat[:3] for beat in beats], [beat[3] for beat in beats])
    triangles = [triangle for triangle in triangles if triangle["closed"]]

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.txt", "w") as stimulus:
        for data, kind, last, depth, gap in beats:
            stimulus.write(f"{kind} {last} {depth} {gap} {data:064x}\n")

    total = 0
    with open(args.out / "expected.txt", "w") as expected:
        for number, triangle in enumerate(triangles):
            level = 0 if triangle["beat1"] is None else triangle["beat1"] >> 240 & 7
            malformed = int(triangle["faulty"])
            expected.write(f"G {number & 255} {level} {triangle['depth']} {malformed}\n")
            if not malformed:
                record = triangle["beat0"] | triangle["beat1"] << 256
                expected.write(f"S {number & 255} {record:0128x}\n")
            jobs = triangle_jobs(triangle)
            for position, (depth, index, low, high, bad) in enumerate(jobs):
                last = int(not bad and position == len(jobs) - 1)
                expected.write(f"J {number & 255} {level} {depth} {index} {low} {high} {bad} {last}\n")
                total += 1
        expected.write(f"E {counters['malformed']} {counters['dropped']} {len(triangles)} {total}\n")

    if args.model:
        sys.path.insert(0, str(ROOT / "model"))
        import micromesh_model as model
        assert [entry[0] for entry in model.SLOTS] == [point for point, _ in SLOTS]
        assert [entry[1] for entry in model.SLOTS] == [parents for _, parents in SLOTS]
        assert [list(members) for members in model.QUARTER_SLOTS] == QUARTERS
        output, model_counters = model.process_stream([beat[:3] for beat in beats], depth_modes=firsts)
        groups = []
        for data, last in output:
            if not groups or groups[-1][-1][1]:
                groups.append([])
            groups[-1].append((data, last))
        assert model_counters["malformed"] == counters["malformed"], (model_counters, counters)
        assert model_counters["dropped"] == counters["dropped"], (model_counters, counters)
        assert len(groups) == len(triangles), (len(groups), len(triangles))
        for number, (group, triangle) in enumerate(zip(groups, triangles)):
            tag = group[0][0]
            assert tag >> 192 & 0xFFFFFFFF == number
            assert (tag >> 235 & 1) == int(triangle["faulty"])
            jobs = triangle_jobs(triangle)
            model_nodes = sorted((data >> 227 & 3, data >> 229 & 63) for data, _ in group)
            assert model_nodes == sorted((job[0], job[1]) for job in jobs), number
        print(f"model agrees on {len(groups)} groups")

    print(f"{args.scenario}: {len(beats)} beats, {len(triangles)} triangles, {total} jobs, "
          f"{counters['malformed']} malformed, {counters['dropped']} dropped")


if __name__ == "__main__":
    main()
