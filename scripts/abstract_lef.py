#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "micromesh_bounds"


class AbstractError(Exception):
    pass


# rectangle sets, in database units, as (x0, y0, x1, y1)

def intervals_union(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(item) for item in merged]


def intervals_minus(intervals, cuts):
    left = []
    for low, high in intervals:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, cut_low)), (max(start, cut_high), end)) if piece[1] > piece[0]]
        left += pieces
    return left


def subtract(base, cuts):
    # vertical slabs between every x that a rectangle starts or ends at, merged where a slab repeats the last one
    xs = sorted({x for box in base + cuts for x in (box[0], box[2])})
    done = []
    running = {}
    for left, right in zip(xs, xs[1:]):
        covered = intervals_union([(box[1], box[3]) for box in base if box[0] <= left and box[2] >= right])
        removed = intervals_union([(box[1], box[3]) for box in cuts if box[0] <= left and box[2] >= right])
        current = set(intervals_minus(covered, removed))
        for key in list(running):
            if key not in current:
                done.append((running.pop(key), key[0], left, key[1]))
        for key in current:
            running.setdefault(key, left)
    for key, start in running.items():
        done.append((start, key[0], xs[-1], key[1]))
    return sorted(done, key=lambda box: (box[1], box[0]))


def polygon_rectangles(points):
    if points[0] == points[-1]:
        points = points[:-1]
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        raise AbstractError("the die outline is not rectilinear")
    ys = sorted({y for _, y in points})
    strips = []
    for low, high in zip(ys, ys[1:]):
        crossings = sorted(a[0] for a, b in edges
                           if a[0] == b[0] and min(a[1], b[1]) <= low and max(a[1], b[1]) >= high)
        strips += [(crossings[index], low, crossings[index + 1], high) for index in range(0, len(crossings) - 1, 2)]
    return subtract(strips, [])


# the written abstract

def read_outline(path):
    facts = {"routing": {}, "cut": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            facts["dbu"] = int(words[1])
        elif words[0] == "die":
            values = [int(value) for value in words[1:]]
            facts["die"] = list(zip(values[0::2], values[1::2]))
        elif words[0] == "routing":
            facts["routing"][words[1]] = int(words[2])
        elif words[0] == "cut":
            facts["cut"].append(words[1])
    if "dbu" not in facts or len(facts.get("die", [])) < 4 or not facts["routing"]:
        raise AbstractError(f"{path} lacks the database unit, the die outline or the routing layers")
    return facts


def macro_parts(text):
    match = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, flags=re.S | re.M)
    if not match:
        raise AbstractError(f"no MACRO {TOP}")
    return match


def pin_shapes(body, dbu):
    shapes = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), flags=re.M)
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
                shapes.append((pin.group(1), use.group(1) if use else "SIGNAL", layer,
                               (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words[:1] == ["POLYGON"]:
                raise AbstractError(f"pin {pin.group(1)} has a polygon, which this step does not handle")
    if not shapes:
        raise AbstractError("the abstract has no pin shapes")
    return shapes


def clearance(box, pitch, outline):
    # a pin on an edge of the outline is kept clear by one track along that edge, out to the edge
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and ax in (x0, x1) and min(ay, by) <= y0 and y1 <= max(ay, by):
            return (x0, y0 - pitch, x1, y1 + pitch)
        if ay == by and ay in (y0, y1) and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            return (x0 - pitch, y0, x1 + pitch, y1)
    return box


def feed_points(config):
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    points = [(net, layer, x, y) for net in sorted(sources) for layer, x, y in sources[net]]
    if not points:
        raise AbstractError(f"{config} lists no supply feed points under [power] sources")
    return points


def um(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def build(raw, facts, points):
    dbu = facts["dbu"]
    outline = facts["die"]
    if outline[0] == outline[-1]:
        outline = outline[:-1]
    match = macro_parts(raw)
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
    if not size:
        raise AbstractError("the abstract has no SIZE")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if min(xs) != 0 or min(ys) != 0:
        raise AbstractError("the die outline does not start at the origin")
    width, height = max(xs), max(ys)
    if (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)) != (width, height):
        raise AbstractError(f"SIZE {size.group(1)} BY {size.group(2)} is not the bounding box of the die outline")

    l_shape = polygon_rectangles(outline)
    notch = subtract([(0, 0, width, height)], l_shape)
    if len(notch) != 1 or notch[0][2] != width or notch[0][3] != height:
        raise AbstractError("the die outline is not an L with its notch in the northeast corner")

    shapes = pin_shapes(body, dbu)
    layers = list(facts["routing"]) + facts["cut"]
    lines = ["  OBS"]
    for layer in layers:
        pitch = facts["routing"].get(layer)
        cuts = [box if use in ("POWER", "GROUND") else clearance(box, pitch, outline)
                for _, use, on, box in shapes if on == layer]
        lines.append(f"    LAYER {layer} ;")
        for box in subtract(l_shape, cuts):
            lines.append("      RECT " + " ".join(um(value, dbu) for value in box) + " ;")
    # last, so that a reader whose technology has no OVERLAP layer keeps the obstructions above
    lines.append("    LAYER OVERLAP ;")
    for box in l_shape:
        lines.append("      RECT " + " ".join(um(value, dbu) for value in box) + " ;")
    lines.append("  END")

    obs = re.compile(r"^\s*OBS\s*$.*?^\s*END\s*$\n", flags=re.S | re.M)
    found = obs.findall(body)
    if len(found) > 1:
        raise AbstractError("the abstract has more than one OBS block")
    body = obs.sub("", body) if found else body
    body = body.rstrip("\n") + "\n" + "\n".join(lines) + "\n"

    notch_box = notch[0]
    routing = list(facts["routing"])
    counts = ", ".join(f"{sum(1 for point in points if point[0] == net)} for {net}"
                       for net in sorted({point[0] for point in points}))
    header = [
        f"# Abstract of {TOP}, written by the views step from the final layout.",
        "#",
        f"# SIZE is the bounding box. The block is an L: the box less its northeast notch, x {um(notch_box[0], dbu)} "
        f"to {um(notch_box[2], dbu)} um",
        f"# and y {um(notch_box[1], dbu)} to {um(notch_box[3], dbu)} um, which belongs to another block. The L is "
        "given as rectangles on the OVERLAP",
        "# layer, last in OBS. The technology LEF must define a layer of TYPE OVERLAP to read them; OpenROAD",
        "# reading without one warns and drops those rectangles only.",
        "#",
        f"# OBS closes {routing[0]} to {routing[-1]} and the cuts {facts['cut'][0]} to {facts['cut'][-1]} over the "
        "L and nothing in the notch. On its own layer, a pin",
        "# on an edge is kept clear out to the edge and one track to either side along it, and the supply",
        "# straps are kept clear where they are drawn.",
        "#",
        "# Supply feed points: the top level feeds each rail at these points on its M7 straps and at no others",
        f"# ({counts}), since the block's static IR-drop figure takes them as its only sources.",
        "# Coordinates in um from the macro origin.",
        "#   net layer x y",
    ]
    header += [f"#   {net} {layer} {x:.3f} {y:.3f}" for net, layer, x, y in points]
    text = raw[:match.start()] + "\n".join(header) + "\n\n" + f"MACRO {TOP}\n" + body.lstrip("\n") \
        + raw[match.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off abstract from the one write_abstract_lef gives.")
    parser.add_argument("--raw", required=True, help="abstract written by write_abstract_lef")
    parser.add_argument("--outline", required=True, help="die outline and layers, written by flow/views.tcl")
    parser.add_argument("--config", default=str(ROOT / "signoff" / f"{TOP}.toml"), help="sign-off configuration")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = build(Path(args.raw).read_text(), read_outline(args.outline), feed_points(args.config))
    except (OSError, AbstractError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"abstract_lef: FAIL, {error}")
        return 1
    Path(args.output).write_text(text)
    print(f"abstract_lef: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
