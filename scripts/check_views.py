#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "micromesh_bounds"
CORNERS = ["FF", "TT", "SS"]
CLOCKS = {"clk", "apb_clk"}
# clocks carry no arcs of their own, func.sdc holds test_mode and scan_en at 0 and output_unit ties
# out_data[255:236] to 0, so these need no arcs, and neither do inputs without a load in the model
WITHOUT_ARCS = {"clk", "apb_clk", "test_mode", "scan_en"} | {f"out_data[{index}]" for index in range(236, 256)}
ARC = ("out_valid", "clk")
# the shift models are held to the same order of corners on a chain output of clk
SHIFT_ARC = ("scan_out[1]", "clk")
# output load of func.sdc, fF
ARC_LOAD = 4.0
# database units per micron of the LEF files
LEF_DBU = 1000


class ParseError(Exception):
    pass


# rtl ports

def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{TOP}\b", text)
    if not match:
        raise ParseError(f"{path}: no module {TOP}")
    position = match.end()
    header = re.match(r"\s*#\s*\(", text[position:])
    if header:
        position = closing(text, position + header.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise ParseError(f"{path}: no port list after module {TOP}")
    start = position + opening.end() - 1
    body = text[start + 1:closing(text, start)]

    bits = []
    direction, width = None, None
    declaration = re.compile(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
    for entry in body.split(","):
        entry = entry.strip()
        found = declaration.fullmatch(entry)
        if not found:
            raise ParseError(f"{path}: port declaration not understood: '{entry}'")
        if found.group(1):
            direction, width = found.group(1), found.group(2, 3)
        elif found.group(2):
            width = found.group(2, 3)
        if direction is None:
            raise ParseError(f"{path}: port '{entry}' has no direction")
        name = found.group(4)
        if width[0] is None:
            bits.append((name, direction))
        else:
            high, low = int(width[0]), int(width[1])
            step = 1 if high >= low else -1
            bits += [(f"{name}[{index}]", direction) for index in range(low, high + step, step)]
    if not bits:
        raise ParseError(f"{path}: module {TOP} has no ports")
    return bits


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced parentheses in the RTL header")


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*"):
            if "\n" in token:
                found.append("\n")
            continue
        found.append(token)
    return found


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = tokens(Path(path).read_text())
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_newlines()
        if position >= len(stream) or stream[position] != token:
            got = stream[position] if position < len(stream) else "end of file"
            raise ParseError(f"{path}: expected '{token}', found '{got}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while True:
            skip_newlines()
            if position >= len(stream):
                raise ParseError(f"{path}: unterminated argument list")
            token = stream[position]
            position += 1
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(stream):
                raise ParseError(f"{path}: group {group.kind} is not closed")
            name = stream[position]
            if name == "}":
                position += 1
                return
            position += 1
            skip_newlines()
            following = stream[position] if position < len(stream) else ""
            if following == ":":
                position += 1
                skip_newlines()
                group.attributes[name] = stream[position].strip('"')
                position += 1
                # the timing model writer leaves the semicolon off some attributes
                if position < len(stream) and stream[position] in (";", "\n"):
                    position += 1
            elif following == "(":
                values = arguments()
                skip_newlines()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if position < len(stream) and stream[position] == ";":
                        position += 1
            else:
                raise ParseError(f"{path}: statement '{name}' not understood")

    skip_newlines()
    if position >= len(stream) or stream[position] != "library":
        raise ParseError(f"{path}: no library group")
    position += 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    skip_newlines()
    if position != len(stream):
        raise ParseError(f"{path}: text after the library group")
    return library


def units(library, path):
    time = re.fullmatch(r"1(ps|ns)", library.attributes.get("time_unit", ""))
    load = library.attributes.get("capacitive_load_unit", [])
    if not time or len(load) != 2 or load[1].lower() not in ("ff", "pf"):
        raise ParseError(f"{path}: time or load unit missing or unknown")
    time_scale = 1.0 if time.group(1) == "ps" else 1000.0
    load_scale = float(load[0]) * (1.0 if load[1].lower() == "ff" else 1000.0)
    return time_scale, load_scale


def liberty_pins(path):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {TOP}")
    cell = cells[0]
    widths = {}
    for bus_type in library.children("type"):
        low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
        widths[bus_type.args[0]] = (low, high)

    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        name = bus.args[0]
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
        if bus.attributes.get("bus_type") in widths:
            low, high = widths[bus.attributes["bus_type"]]
            for index in range(low, high + 1):
                pins.setdefault(f"{name}[{index}]", bus)
    return library, pins


def clock_to_output(library, pins, path, arc=ARC):
    pin_name, clock = arc
    if pin_name not in pins:
        raise ParseError(f"{path}: no pin {pin_name}")
    arcs = [timing for timing in pins[pin_name].children("timing")
            if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == "rising_edge"]
    if len(arcs) != 1:
        raise ParseError(f"{path}: {pin_name} has {len(arcs)} rising_edge arcs from {clock}")
    time_scale, load_scale = units(library, path)
    delays = {}
    for table_name in ("cell_rise", "cell_fall"):
        tables = arcs[0].children(table_name)
        if len(tables) != 1:
            raise ParseError(f"{path}: {pin_name} arc has no {table_name} table")
        table = tables[0]
        values = [float(value) for value in ",".join(table.attributes["values"]).split(",")]
        if "index_1" in table.attributes:
            index = [float(value) * load_scale for value in ",".join(table.attributes["index_1"]).split(",")]
        else:
            template = [group for group in library.children("lu_table_template") if group.args == table.args]
            index = [float(value) * load_scale for value in ",".join(template[0].attributes["index_1"]).split(",")] \
                if template and "index_1" in template[0].attributes else []
        delays[table_name] = time_scale * interpolate(index, values, ARC_LOAD)
    return delays


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ParseError("table index and values differ in length")
    upper = next((position for position in range(1, len(index)) if index[position] >= load), len(index) - 1)
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# lef

def rect_words(words, dbu, where):
    if len(words) < 5:
        raise ParseError(f"{where}: short RECT")
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def lef_abstract(path, dbu=LEF_DBU):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, flags=re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no complete MACRO {TOP}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
    if not size:
        raise ParseError(f"{path}: no SIZE")
    abstract = {"size": (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)),
                "pins": {}, "obs": {}, "feeds": []}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), flags=re.M)
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, rect_words(words, dbu, f"{path}: pin {pin.group(1)}")))
            elif words[:1] == ["POLYGON"]:
                raise ParseError(f"{path}: pin {pin.group(1)} has a polygon, which this check does not read")
        abstract["pins"][pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    declared = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, flags=re.M)
    if len(declared) != len(abstract["pins"]):
        raise ParseError(f"{path}: {len(declared) - len(abstract['pins'])} PIN blocks are not closed")
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    if len(blocks) > 1:
        raise ParseError(f"{path}: {len(blocks)} OBS blocks")
    layer = None
    for line in (blocks[0] if blocks else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            abstract["obs"].setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            if layer is None:
                raise ParseError(f"{path}: OBS RECT before any LAYER")
            abstract["obs"][layer].append(rect_words(words, dbu, f"{path}: OBS {layer}"))
        elif words[:1] == ["POLYGON"]:
            raise ParseError(f"{path}: OBS {layer} has a polygon, which this check does not read")
    # feed points, as comment lines under the header that names them
    header = text.find("# Supply feed points")
    if header >= 0:
        for found in re.finditer(r"^#\s+(VDD|VSS)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text[header:match.start()], flags=re.M):
            abstract["feeds"].append((found.group(1), found.group(2),
                                      round(float(found.group(3)) * dbu), round(float(found.group(4)) * dbu)))
    return abstract


def tech_layers(platform):
    # routing layers with their widest pitch, and the cut layers that lie between two routing layers
    path = Path(platform) / "lef" / "asap7_tech_1x_201209.lef"
    text = Path(path).read_text()
    order = []
    for layer in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", layer.group(2), flags=re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", layer.group(2), flags=re.M)
        if kind:
            value = max(float(item) for item in pitch.groups() if item) if pitch else None
            order.append((layer.group(1), kind.group(1), value))
    routing = {name: round(pitch * LEF_DBU) for name, kind, pitch in order if kind == "ROUTING"}
    cuts = [order[index][0] for index in range(1, len(order) - 1) if order[index][1] == "CUT"
            and order[index - 1][1] == "ROUTING" and order[index + 1][1] == "ROUTING"]
    if not routing or not cuts or any(pitch is None for pitch in routing.values()):
        raise ParseError(f"{path}: routing layers, their pitches or the cuts between them not found")
    return routing, cuts


# rectangle sets as (x0, y0, x1, y1): what of base no rectangle of cover reaches, as (x0, y0, x1, y1) strips

def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def left_over(base, cover):
    xs = sorted({x for box in base + cover for x in (box[0], box[2])})
    strips = []
    for left, right in zip(xs, xs[1:]):
        wanted = merge([(box[1], box[3]) for box in base if box[0] <= left and box[2] >= right])
        have = merge([(box[1], box[3]) for box in cover if box[0] <= left and box[2] >= right])
        for low, high in wanted:
            cursor = low
            for start, end in have:
                if end <= cursor or start >= high:
                    continue
                if start > cursor:
                    strips.append((left, cursor, right, start))
                cursor = max(cursor, end)
            if cursor < high:
                strips.append((left, cursor, right, high))
    return strips


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def pin_edge(name):
    if name.startswith("in_"):
        return "west"
    if name.startswith("out_"):
        return "notch"
    return "south"


EDGE_LAYERS = {"west": {"M4", "M6"}, "notch": {"M4"}, "south": {"M5"}}


def check_abstract(abstract, routing, cuts, feeds, failures, figures):
    width, height = abstract["size"]
    overlap_rects = abstract["obs"].get("OVERLAP", [])
    if not overlap_rects:
        failures.append("LEF has no OVERLAP rectangles, so the L is not given")
        return
    bounds = (min(box[0] for box in overlap_rects), min(box[1] for box in overlap_rects),
              max(box[2] for box in overlap_rects), max(box[3] for box in overlap_rects))
    if bounds != (0, 0, width, height):
        failures.append(f"LEF SIZE {width / LEF_DBU:g} BY {height / LEF_DBU:g} is not the bounding box of the OVERLAP "
                        f"rectangles, {bounds}")
        return
    notch = left_over([(0, 0, width, height)], overlap_rects)
    notch = merged_box(notch)
    if notch is None or notch[2] != width or notch[3] != height:
        failures.append("LEF OVERLAP rectangles are not an L with its notch in the northeast corner")
        return
    l_shape = overlap_rects
    figures["LEF notch (um)"] = (f"x {notch[0] / LEF_DBU:g} to {notch[2] / LEF_DBU:g}, "
                                 f"y {notch[1] / LEF_DBU:g} to {notch[3] / LEF_DBU:g}")

    wanted = list(routing) + cuts
    extra = sorted(set(abstract["obs"]) - set(wanted) - {"OVERLAP"})
    if extra:
        failures.append(f"LEF obstructs layers outside the block's stack: {', '.join(extra)}")
    absent = [layer for layer in wanted if not abstract["obs"].get(layer)]
    if absent:
        failures.append(f"LEF has no obstruction on {', '.join(absent)}")
    in_notch = [layer for layer, boxes in abstract["obs"].items() if layer != "OVERLAP"
                and any(overlap(box, notch) for box in boxes)]
    if in_notch:
        failures.append(f"LEF obstructs the notch on {', '.join(in_notch)}")
    outside = [layer for layer, boxes in abstract["obs"].items()
               if any(box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height for box in boxes)]
    if outside:
        failures.append(f"LEF obstructs beyond its SIZE on {', '.join(outside)}")

    # the L is closed on every layer, but near the pins of that layer
    shapes = [(name, pin["use"], layer, box) for name, pin in abstract["pins"].items() for layer, box in pin["shapes"]]
    open_layers = []
    for layer in wanted:
        zones = [grow(box, routing.get(layer, 0)) for _, _, on, box in shapes if on == layer]
        gaps = left_over(l_shape, abstract["obs"].get(layer, []) + zones)
        if gaps:
            open_layers.append(f"{layer} at ({gaps[0][0] / LEF_DBU:g}, {gaps[0][1] / LEF_DBU:g})")
    if open_layers:
        failures.append(f"LEF leaves the L open away from any pin on {', '.join(open_layers)}")
    covered = sorted({name for name, _, layer, box in shapes
                      if any(overlap(box, obs) for obs in abstract["obs"].get(layer, []))})
    if covered:
        failures.append(f"LEF obstructs {len(covered)} pins on their own layer, first {covered[0]}")
    figures["LEF obstructions"] = ", ".join(f"{layer} {len(abstract['obs'].get(layer, []))}" for layer in wanted)

    # edges and layers of the pins
    misplaced = []
    for name, pin in abstract["pins"].items():
        if not pin["shapes"]:
            misplaced.append(f"{name} (no shape)")
            continue
        if name in ("VDD", "VSS"):
            if any(layer != "M7" or overlap(box, notch) or not inside(box, l_shape) for layer, box in pin["shapes"]):
                misplaced.append(f"{name} (a strap off M7, in the notch or outside the L)")
            continue
        edge = pin_edge(name)
        for layer, box in pin["shapes"]:
            on_edge = {"west": box[0] == 0,
                       "south": box[1] == 0,
                       "notch": box[2] == notch[0] and notch[1] <= box[1] and box[3] <= notch[3]}[edge]
            if not on_edge or layer not in EDGE_LAYERS[edge]:
                misplaced.append(f"{name} ({layer} at {box[0] / LEF_DBU:g}, {box[1] / LEF_DBU:g}, "
                                 f"not the {edge} edge on {' or '.join(sorted(EDGE_LAYERS[edge]))})")
                break
    if misplaced:
        failures.append(f"LEF has {len(misplaced)} pins off their edge or layer, first {misplaced[0]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if abstract["pins"].get(supply, {}).get("use") != use:
            failures.append(f"LEF has no {supply} pin with USE {use}")

    # feed points, as the sign-off configuration gives them, each on a strap of its own net
    unlisted = sorted(set(feeds) - set(abstract["feeds"]))
    foreign = sorted(set(abstract["feeds"]) - set(feeds))
    if unlisted or foreign or len(abstract["feeds"]) != len(feeds):
        first = (unlisted or foreign or [("", "", 0, 0)])[0]
        failures.append(f"LEF feed points differ from the sign-off configuration's: {len(unlisted)} missing, "
                        f"{len(foreign)} not in it, first {first[0]} ({first[2] / LEF_DBU:g}, {first[3] / LEF_DBU:g})")
    off = [f"{net} ({x / LEF_DBU:g}, {y / LEF_DBU:g})" for net, layer, x, y in abstract["feeds"]
           if not any(on == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                      for on, box in abstract["pins"].get(net, {}).get("shapes", []))
           or notch[0] <= x <= notch[2] and notch[1] <= y <= notch[3]]
    if off:
        failures.append(f"LEF has {len(off)} feed points off a strap of their net or in the notch, first {off[0]}")
    figures["LEF feed points"] = ", ".join(f"{net} {sum(1 for item in abstract['feeds'] if item[0] == net)}"
                                           for net in ("VDD", "VSS"))


def merged_box(strips):
    if not strips:
        return None
    box = (min(item[0] for item in strips), min(item[1] for item in strips),
           max(item[2] for item in strips), max(item[3] for item in strips))
    area = sum((item[2] - item[0]) * (item[3] - item[1]) for item in strips)
    return box if area == (box[2] - box[0]) * (box[3] - box[1]) else None


def inside(box, rects):
    return not left_over([box], rects)


def feed_points(config):
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    return [(net, layer, round(x * LEF_DBU), round(y * LEF_DBU))
            for net in sorted(sources) for layer, x, y in sources[net]]


def klayout_read(path, tech):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ParseError(f"KLayout's Python module is missing, so the LEF cannot be read with it: {error}")
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(tech)]
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise ParseError(f"KLayout cannot read {path}: {error}")
    cell = layout.cell(TOP)
    if cell is None:
        raise ParseError(f"KLayout reads no cell {TOP} from {path}")
    return sum(cell.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).name.endswith(".PIN"))


# output pin order

def check_pin_order(path, names, abstract, failures, figures):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "name,layer,x_um,y_um":
        failures.append(f"{Path(path).name} has no header 'name,layer,x_um,y_um'")
        return
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 4:
            failures.append(f"{Path(path).name}: row '{line}' has {len(fields)} fields")
            return
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    expected = ["out_valid", "out_ready", "out_last"] + [f"out_data[{index}]" for index in range(256)]
    outputs = [name for name in names if name.startswith("out_")]
    figures["output pins in order"] = len(rows)
    if len(rows) != len(outputs):
        failures.append(f"pin order has {len(rows)} rows for {len(outputs)} out_* ports")
    if any(later[3] <= earlier[3] for earlier, later in zip(rows, rows[1:])):
        failures.append("pin order is not strictly increasing in y")
    if [row[0] for row in rows] != expected:
        first = next((index for index, pair in enumerate(zip([row[0] for row in rows], expected))
                      if pair[0] != pair[1]), min(len(rows), len(expected)))
        failures.append(f"pin order differs from out_valid, out_ready, out_last, out_data[0] to [255] "
                        f"at row {first + 1}")
    apart = []
    for name, layer, x, y in rows:
        shapes = abstract["pins"].get(name, {}).get("shapes", [])
        if len(shapes) != 1 or shapes[0][0] != layer or \
                abs((shapes[0][1][0] + shapes[0][1][2]) / 2 / LEF_DBU - x) > 0.001 or \
                abs((shapes[0][1][1] + shapes[0][1][3]) / 2 / LEF_DBU - y) > 0.001:
            apart.append(name)
    if apart:
        failures.append(f"pin order and LEF differ on {len(apart)} pins, first {apart[0]}")
    if rows:
        figures["output pins, y (um)"] = f"{rows[0][3]:g} to {rows[-1][3]:g}, x {rows[0][2]:g}"


# netlists

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\(", flags=re.M)
DECLARATION = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_summary(path):
    text = Path(path).read_text()
    if not re.search(rf"^module {TOP} \(", text, flags=re.M) or not re.search(r"^endmodule", text, flags=re.M):
        raise ParseError(f"{path}: no complete module {TOP}")
    counts = {}
    for cell, _ in INSTANCE.findall(text):
        if cell not in DECLARATION:
            counts[cell] = counts.get(cell, 0) + 1
    supplies = set(re.findall(r"^ inout (VDD|VSS);", text, flags=re.M))
    macros = re.findall(r"^ (fakeram\w+) (\\\S+ |\w+) ?\((.*?)\);", text, flags=re.M | re.S)
    powered = sum(1 for _, _, pins in macros if ".VDD(VDD)" in pins and ".VSS(VSS)" in pins)
    return counts, supplies, len(macros), powered


def read_facts(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            facts[words[0]] = int(words[1])
    if "instances" not in facts or "physical" not in facts:
        raise ParseError(f"{path} lacks the instance counts")
    return facts


def check_netlists(views, failures, figures):
    facts = read_facts(Path(views) / "run" / "instances.txt")
    timing, timing_supplies, timing_macros, _ = netlist_summary(Path(views) / f"{TOP}.v")
    lvs, lvs_supplies, lvs_macros, powered = netlist_summary(Path(views) / f"{TOP}_lvs.v")
    physical = sum(count for cell, count in lvs.items() if PHYSICAL.match(cell))
    figures["netlist instances, timing / LVS / layout"] = \
        f"{sum(timing.values())} / {sum(lvs.values())} / {facts['instances']}"
    figures["LVS netlist physical cells"] = ", ".join(
        f"{kind} {sum(count for cell, count in lvs.items() if cell.startswith(kind))}"
        for kind in ("TAPCELL", "FILLER", "DECAP"))
    if sum(lvs.values()) != facts["instances"]:
        failures.append(f"LVS netlist has {sum(lvs.values())} instances, the layout {facts['instances']}")
    if sum(timing.values()) != facts["instances"] - facts["physical"]:
        failures.append(f"timing netlist has {sum(timing.values())} instances, the layout "
                        f"{facts['instances'] - facts['physical']} without fill, tap and decap cells")
    if any(PHYSICAL.match(cell) for cell in timing):
        failures.append("timing netlist holds fill, tap or decap cells")
    if physical != facts["physical"] or not all(any(cell.startswith(kind) for cell in lvs)
                                                for kind in ("TAPCELL", "FILLER", "DECAP")):
        failures.append(f"LVS netlist has {physical} fill, tap and decap cells, the layout {facts['physical']}")
    if lvs_supplies != {"VDD", "VSS"}:
        failures.append("LVS netlist lacks an inout VDD or VSS port")
    if timing_supplies:
        failures.append("timing netlist has supply ports")
    if lvs_macros != 10 or powered != lvs_macros or timing_macros != 10:
        failures.append(f"LVS netlist has {lvs_macros} SRAMs, {powered} of them on VDD and VSS; timing netlist "
                        f"{timing_macros} SRAMs; expected 10")


# hand-off constraints

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_case_analysis", "set_driving_cell", "set_input_transition",
                "set_load", "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
                "set_disable_timing", "set_units"}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def sdc_statements(text):
    # join continued lines, drop comments
    return [line.strip() for line in text.replace("\\\n", " ").splitlines()
            if line.strip() and not line.strip().startswith("#")]


def unbraced(statement):
    # Tcl leaves text in braces alone, so names like a/b$_DFF_/CLK there are no variables
    out = []
    depth = 0
    for char in statement:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def check_sdc_text(path, project, failures, figures):
    text = Path(path).read_text()
    statements = sdc_statements(text)
    if not statements:
        failures.append(f"{Path(path).name} is empty")
        return
    bad = []
    for statement in statements:
        plain = unbraced(statement)
        command = plain.split()[0]
        queries = re.findall(r"\[\s*(\S+)", plain)
        if command not in SDC_COMMANDS:
            bad.append(f"command '{command}'")
        elif any(query not in SDC_QUERIES for query in queries):
            bad.append(f"query '{next(query for query in queries if query not in SDC_QUERIES)}'")
        elif "$" in plain:
            bad.append(f"variable in '{statement[:60]}'")
        elif re.search(r"(^|[\s\[{\"])/\w", statement) or "source " in plain:
            bad.append(f"path or source in '{statement[:60]}'")
    if bad:
        failures.append(f"{Path(path).name} is not self-contained: {len(bad)} statements, first {bad[0]}")
    periods = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text))
    wanted = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", Path(project).read_text()))
    if {name: float(value) for name, value in periods.items()} != \
            {name: float(value) for name, value in wanted.items()}:
        failures.append(f"{Path(path).name} clocks {periods} differ from {Path(project).name} {wanted}")
    figures[f"{Path(path).name} statements"] = len(statements)


def check_sdc_log(path, failures, figures):
    label = Path(path).name
    lines = Path(path).read_text().splitlines()
    begin = next((index for index, line in enumerate(lines) if line.startswith("views-sdc: read begins")), None)
    end = next((index for index, line in enumerate(lines) if line == "views-sdc: read ends"), None)
    if begin is None or end is None or end < begin:
        failures.append(f"{label}: the SDC was not read to its end")
        return
    warned = [line for line in lines[begin + 1:end] if re.search(r"warning|error", line, flags=re.I)]
    if warned:
        failures.append(f"{label}: {len(warned)} warnings reading the SDC, first '{warned[0][:120]}'")
    failed = [line for line in lines[end:] if line.startswith("views-sdc: FAIL")]
    if failed:
        failures.append(f"{label}: {failed[0][len('views-sdc: '):][:300]}")
    if not lines or lines[-1] != "views-sdc: pass":
        failures.append(f"{label}: the check did not finish with a pass")
    notes = [line for line in lines[end:] if line.startswith("views-sdc: NOTE")]
    figures[f"{label}"] = "pass" if lines and lines[-1] == "views-sdc: pass" else "not passed"
    for note in notes:
        figures[f"{label} note"] = note[len("views-sdc: NOTE, "):]


def check_tool_log(path, marker, failures):
    lines = Path(path).read_text().splitlines()
    warned = [line for line in lines if re.match(r"\[(WARNING|ERROR)", line)]
    if warned:
        failures.append(f"{Path(path).name}: '{warned[0][:120]}'")
    if not any(line.startswith(marker) for line in lines):
        failures.append(f"{Path(path).name}: no line '{marker}'")


# shift models

def chain_clock(index):
    return "apb_clk" if index == 0 else "clk"


def check_shift_model(path, failures, figures, corner):
    library, pins = liberty_pins(path)
    missing = []
    for index in range(16):
        scan_in = pins.get(f"scan_in[{index}]")
        kinds = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                 for timing in (scan_in.children("timing") if scan_in else [])}
        if not {(chain_clock(index), "setup_rising"), (chain_clock(index), "hold_rising")} <= kinds:
            missing.append(f"scan_in[{index}] setup or hold to {chain_clock(index)}")
        scan_out = pins.get(f"scan_out[{index}]")
        kinds = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                 for timing in (scan_out.children("timing") if scan_out else [])}
        if (chain_clock(index), "rising_edge") not in kinds:
            missing.append(f"scan_out[{index}] from {chain_clock(index)}")
    if missing:
        failures.append(f"shift {corner} model lacks {len(missing)} scan arcs, first {missing[0]}")
    timed = sum(1 for pin in pins.values() if pin.kind == "pin" and any(
        timing.attributes.get("related_pin") in CLOCKS for timing in pin.children("timing")))
    figures[f"shift {corner} ports with arcs"] = timed
    return library, pins


# layout files

def check_layout_files(views, parasitics, failures, figures):
    if parasitics != "extract":
        figures["GDS and SPEF"] = f"not written ({parasitics} parasitics)"
        return
    gds = Path(views) / f"{TOP}.gds"
    with open(gds, "rb") as stream:
        start = stream.read(4)
    if start != b"\x00\x06\x00\x02":
        failures.append(f"{gds.name} does not start with a GDSII header record")
    spef = Path(views) / f"{TOP}.spef"
    with open(spef) as stream:
        head = stream.read(400)
    if not head.startswith("*SPEF") or f'*DESIGN "{TOP}"' not in head:
        failures.append(f"{spef.name} has no SPEF header for {TOP}")
    with open(spef, "rb") as stream:
        stream.seek(0, 2)
        size = stream.tell()
        stream.seek(max(0, size - 200000))
        tail = stream.read().decode(errors="replace")
    if "*END" not in tail:
        failures.append(f"{spef.name} ends without a *END, so it is cut short")


# check

def run(views, rtl, platform, config, parasitics):
    failures = []
    figures = {}

    def part(label, action):
        try:
            return action()
        except (OSError, ParseError, ValueError, KeyError, IndexError, ZeroDivisionError,
                tomllib.TOMLDecodeError) as error:
            failures.append(f"cannot check {label}: {error}")
            return None

    views = Path(views)
    ports = part("the RTL ports", lambda: rtl_ports(rtl))
    if ports is None:
        return failures, figures
    names = [name for name, _ in ports]
    figures["RTL port bits"] = len(names)

    abstract = part("the LEF", lambda: lef_abstract(views / f"{TOP}.lef"))
    if abstract is not None:
        figures["LEF pins"] = len(abstract["pins"])
        missing = [name for name in names if name not in abstract["pins"]]
        if missing:
            failures.append(f"LEF lacks {len(missing)} ports, first {missing[0]}")
        layers = part("the technology layers", lambda: tech_layers(platform))
        feeds = part("the feed points", lambda: feed_points(config))
        if layers is not None and feeds is not None:
            part("the abstract", lambda: check_abstract(abstract, layers[0], layers[1], feeds, failures, figures))
        part("the pin order", lambda: check_pin_order(views / f"{TOP}_out_pins.csv", names, abstract, failures,
                                                      figures))

    pins = part("the LEF in KLayout", lambda: klayout_read(views / f"{TOP}.lef", views / "run" / "tech_overlap.lef"))
    if pins is not None:
        figures["KLayout pin shapes"] = pins
    part("the OpenROAD read of the LEF",
         lambda: check_tool_log(views / "run" / "abstract_read.log", "views: abstract read", failures))

    delays = {}
    for corner in CORNERS:
        def func_model(corner=corner):
            path = views / f"{TOP}_{corner}.lib"
            library, pins = liberty_pins(path)
            missing = [name for name in names if name not in pins]
            if missing:
                failures.append(f"{corner} Liberty lacks {len(missing)} ports, first {missing[0]}")
            timed = [name for name in names if name in pins and any(
                timing.attributes.get("related_pin") in CLOCKS for timing in pins[name].children("timing"))]
            unread = [name for name in names if name in pins and name not in timed and dict(ports)[name] == "input"
                      and float(pins[name].attributes.get("capacitance", "nan")) == 0.0]
            without = [name for name in names if name in pins and name not in timed
                       and name not in unread and name not in WITHOUT_ARCS]
            if without:
                failures.append(f"{corner} Liberty has {len(without)} ports without an arc to clk or apb_clk, "
                                f"first {without[0]}")
            figures[f"{corner} ports with arcs"] = len(timed)
            figures[f"{corner} unread inputs"] = compress(unread)
            delays[corner] = clock_to_output(library, pins, path)
            figures[f"{corner} {ARC[1]} to {ARC[0]} at {ARC_LOAD:g} fF (ps)"] = \
                f"rise {delays[corner]['cell_rise']:.1f}, fall {delays[corner]['cell_fall']:.1f}"
        part(f"the {corner} model", func_model)
    order_models(delays, ARC, failures)

    shift_delays = {}
    for corner in CORNERS:
        def shift_model(corner=corner):
            path = views / f"{TOP}_shift_{corner}.lib"
            library, pins = check_shift_model(path, failures, figures, corner)
            shift_delays[corner] = clock_to_output(library, pins, path, SHIFT_ARC)
        part(f"the shift {corner} model", shift_model)
    order_models(shift_delays, SHIFT_ARC, failures)

    for mode in ("func", "shift"):
        part(f"the {mode} SDC", lambda mode=mode: check_sdc_text(views / f"{TOP}_{mode}.sdc",
                                                                 ROOT / "constraints" / f"{mode}.sdc",
                                                                 failures, figures))
        part(f"the {mode} SDC read", lambda mode=mode: check_sdc_log(views / "run" / f"sdc_check_{mode}.log",
                                                                     failures, figures))
    part("the netlists", lambda: check_netlists(views, failures, figures))
    part("the GDS and SPEF", lambda: check_layout_files(views, parasitics, failures, figures))
    return failures, figures


def order_models(delays, arc, failures):
    if len(delays) != len(CORNERS):
        return
    for table_name in ("cell_rise", "cell_fall"):
        ordered = [delays[corner][table_name] for corner in CORNERS]
        if not ordered[0] < ordered[1] < ordered[2]:
            failures.append(f"{table_name} of {arc[1]} to {arc[0]} is not FF < TT < SS: "
                            + ", ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, ordered)))


def compress(names):
    groups = {}
    for name in names:
        base, _, index = name.partition("[")
        groups.setdefault(base, []).append(int(index.rstrip("]")) if index else None)
    parts = []
    for base, indices in groups.items():
        if indices == [None]:
            parts.append(base)
            continue
        runs = []
        for index in sorted(indices):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(base + "[" + ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs) + "]")
    return " ".join(parts) or "none"


def remove_group(text, opening):
    start = text.index(opening)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[index + 1:]
    raise ValueError(f"group {opening} is not closed")


# selftest: faults planted in a copy of the views, each to be caught by the check named with it

VIEW_FILES = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}_lvs.v", f"{TOP}_out_pins.csv", f"{TOP}.gds", f"{TOP}.spef"] \
    + [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_shift_{corner}.lib" for corner in CORNERS] \
    + [f"{TOP}_{mode}.sdc" for mode in ("func", "shift")] \
    + [f"run/{name}" for name in ("instances.txt", "tech_overlap.lef", "abstract_read.log",
                                  "sdc_check_func.log", "sdc_check_shift.log")]


def obs_layer(text, layer, change):
    # change(lines) edits the RECT lines under one OBS layer
    start = text.index(f"    LAYER {layer} ;\n", text.index("\n  OBS\n"))
    body_start = start + len(f"    LAYER {layer} ;\n")
    end = body_start
    while text.startswith("      RECT", end):
        end = text.index("\n", end) + 1
    return text[:body_start] + "".join(line + "\n" for line in change(text[body_start:end].splitlines())) + text[end:]


def pin_rect(text, name, change):
    start = text.index(f"  PIN {name}\n")
    rect = re.compile(r"^\s+RECT\s+([^;]*);", flags=re.M).search(text, start)
    values = [float(value) for value in rect.group(1).split()]
    return text[:rect.start(1)] + " ".join(f"{value:g}" for value in change(values)) + " " + text[rect.end(1):]


def selftest(views, rtl, platform, config, parasitics):
    views = Path(views)
    scratch = views / "run" / "selftest"
    shutil.rmtree(scratch, ignore_errors=True)

    def fresh():
        shutil.rmtree(scratch, ignore_errors=True)
        (scratch / "run").mkdir(parents=True)
        for name in VIEW_FILES:
            if (views / name).exists():
                (scratch / name).symlink_to((views / name).resolve())
        shutil.copy(rtl, scratch / "top.sv")
        shutil.copy(config, scratch / "config.toml")

    def edit(name, change):
        path = scratch / name
        text = path.read_text()
        changed = change(text)
        if changed == text:
            raise ValueError(f"{name} unchanged")
        path.unlink()
        path.write_text(changed)

    def sta_read(mode, change):
        edit(f"{TOP}_{mode}.sdc", change)
        log = scratch / "run" / f"sdc_check_{mode}.log"
        log.unlink()
        environment = dict(os.environ, VIEWS_PLATFORM=str(Path(platform).resolve()),
                           VIEWS_CHECK_SDC=str((scratch / f"{TOP}_{mode}.sdc").resolve()),
                           VIEWS_NETLIST=str((views / f"{TOP}.v").resolve()))
        with open(log, "w") as stream:
            subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "flow" / "views_sdc_check.tcl")],
                           env=environment, stdout=stream, stderr=subprocess.STDOUT, check=False)

    def openroad_read(change):
        edit(f"{TOP}.lef", change)
        log = scratch / "run" / "abstract_read.log"
        log.unlink()
        environment = dict(os.environ, VIEWS_STEP="abstract", VIEWS_DIR=str(scratch.resolve()),
                           VIEWS_PLATFORM=str(Path(platform).resolve()), VIEWS_PARASITICS=parasitics,
                           VIEWS_TECH_LEF=str((views / "run" / "tech_overlap.lef").resolve()))
        with open(log, "w") as stream:
            subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "flow" / "views.tcl")],
                           env=environment, stdout=stream, stderr=subprocess.STDOUT, check=False)

    def swap_corners():
        for name in (f"{TOP}_SS.lib", f"{TOP}_FF.lib"):
            (scratch / name).unlink()
        (scratch / f"{TOP}_SS.lib").symlink_to((views / f"{TOP}_FF.lib").resolve())
        (scratch / f"{TOP}_FF.lib").symlink_to((views / f"{TOP}_SS.lib").resolve())

    def arcs_deleted():
        def strip(text):
            start = text.index('pin("apb_psel")')
            end = remove_group(text[start:], "timing()")
            return text[:start] + remove_group(end, "timing()")
        edit(f"{TOP}_FF.lib", strip)

    def shift_arcs_deleted():
        def strip(text):
            start = text.index('pin("scan_out[3]")')
            return text[:start] + remove_group(text[start:], "timing()")
        edit(f"{TOP}_shift_SS.lib", strip)

    def overlap_rectangle(text):
        start = text.index("    LAYER OVERLAP ;\n")
        end = text.index("  END\n", start)
        size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
        return text[:start] + f"    LAYER OVERLAP ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n" + text[end:]

    def overlap_removed(text):
        start = text.index("    LAYER OVERLAP ;\n")
        return text[:start] + text[text.index("  END\n", start):]

    def feed_moved(text):
        found = re.search(r"^#   VDD M7 (\S+) (\S+)$", text, flags=re.M)
        return text[:found.start(1)] + f"{float(found.group(1)) + 2:.3f}" + text[found.end(1):]

    def order_swapped(text):
        lines = text.splitlines()
        first, second = lines[2].split(","), lines[3].split(",")
        first[0], second[0] = second[0], first[0]
        lines[2], lines[3] = ",".join(first), ",".join(second)
        return "\n".join(lines) + "\n"

    faults = [
        ("SS and FF models swapped", "not FF < TT < SS", swap_corners),
        ("LEF pin in_data[7] deleted", "LEF lacks",
         lambda: edit(f"{TOP}.lef", lambda text: re.sub(r"(?ms)^\s*PIN in_data\[7\]\s*$.*?^\s*END in_data\[7\]\s*$\n",
                                                         "", text))),
        ("TT pin in_last deleted", "TT Liberty lacks",
         lambda: edit(f"{TOP}_TT.lib", lambda text: remove_group(text, 'pin("in_last")'))),
        ("FF arcs of apb_psel deleted", "without an arc", arcs_deleted),
        ("SS model cut in half", "the SS model",
         lambda: edit(f"{TOP}_SS.lib", lambda text: text[:len(text) // 2])),
        ("port added to the RTL", "lacks",
         lambda: edit("top.sv", lambda text: text.replace(
             "input  logic         clk,", "input  logic         clk,\n  input  logic         spare_in,", 1))),
        ("notch obstructed on M3", "obstructs the notch",
         lambda: edit(f"{TOP}.lef", lambda text: obs_layer(text, "M3", lambda lines: lines + [
             "      RECT 250 150 260 160 ;"]))),
        ("OVERLAP rectangles removed", "no OVERLAP", lambda: edit(f"{TOP}.lef", overlap_removed)),
        ("OVERLAP given as the full rectangle", "not an L", lambda: edit(f"{TOP}.lef", overlap_rectangle)),
        ("M5 obstructions removed", "no obstruction on M5",
         lambda: edit(f"{TOP}.lef", lambda text: obs_layer(text, "M5", lambda lines: []))),
        ("pin in_data[0] obstructed on M4", "obstructs 1 pins",
         lambda: edit(f"{TOP}.lef", lambda text: obs_layer(text, "M4", lambda lines: lines + [
             "      " + re.search(r"PIN in_data\[0\]\n.*?(RECT [^;]*;)", text, flags=re.S).group(1)]))),
        ("in_data[5] moved to the south edge", "off their edge",
         lambda: edit(f"{TOP}.lef", lambda text: pin_rect(text, "in_data[5]", lambda box: [
             box[1], 0, box[1] + 0.024, 0.192]))),
        ("out_valid moved 1 um west of the notch edge", "off their edge",
         lambda: edit(f"{TOP}.lef", lambda text: pin_rect(text, "out_valid", lambda box: [
             box[0] - 1, box[1], box[2] - 1, box[3]]))),
        ("a VDD feed point moved 2 um in the LEF only", "differ from the sign-off",
         lambda: edit(f"{TOP}.lef", feed_moved)),
        ("a VDD feed point moved 2 um off its strap in the LEF and the configuration", "off a strap",
         lambda: (edit(f"{TOP}.lef", feed_moved), edit("config.toml", lambda text: text.replace(
             '["M7", 5.756, ', '["M7", 7.756, ', 1)))),
        ("a pin RECT with three numbers, read by KLayout", "KLayout cannot read",
         lambda: edit(f"{TOP}.lef", lambda text: re.sub(r"(?m)^(\s+RECT\s+\S+\s+\S+\s+\S+)\s+\S+\s*;",
                                                        r"\1 ;", text, count=1))),
        ("LEF cut in half", "the LEF", lambda: edit(f"{TOP}.lef", lambda text: text[:len(text) // 2])),
        ("LEF obstruction on M9, which the stack lacks, read by OpenROAD", "abstract_read.log",
         lambda: openroad_read(lambda text: obs_layer(text, "M1", lambda lines: lines + [
             "    LAYER M9 ;", "      RECT 1 1 2 2 ;"]))),
        ("two names swapped in the pin order", "pin order differs", lambda: edit(f"{TOP}_out_pins.csv", order_swapped)),
        ("last row of the pin order dropped", "rows for",
         lambda: edit(f"{TOP}_out_pins.csv", lambda text: "\n".join(text.splitlines()[:-1]) + "\n")),
        ("VDD port removed from the LVS netlist", "VDD or VSS",
         lambda: edit(f"{TOP}_lvs.v", lambda text: text.replace(" inout VDD;\n", "", 1))),
        ("tap cells dropped from the LVS netlist", "LVS netlist has",
         lambda: edit(f"{TOP}_lvs.v", lambda text: re.sub(
             r"(?m)^ TAPCELL_\w+ \S+ \(\.VDD\(VDD\),\n\s+\.VSS\(VSS\)\);\n", "", text))),
        ("func SDC sources the sign-off helper", "not self-contained",
         lambda: edit(f"{TOP}_func.sdc", lambda text: "source /opt/signoff/sdc.tcl\n" + text)),
        ("shift SDC calls at_mean_arrival", "not self-contained",
         lambda: edit(f"{TOP}_shift.sdc", lambda text: text
                      + "set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports in_valid]\n")),
        ("func SDC names a port the netlist lacks, read by OpenSTA", "warnings reading the SDC",
         lambda: sta_read("func", lambda text: text + "set_load -pin_load 4 [get_ports {out_spare}]\n")),
        ("func SDC without the output delays of out_data[3], read by OpenSTA", "without an output delay",
         lambda: sta_read("func", lambda text: re.sub(r"(?m)^set_output_delay .*\[get_ports \{out_data\[3\]\}\]\n",
                                                      "", text))),
        ("shift SDC with apb_clk on no port, read by OpenSTA", "check_setup reports",
         lambda: sta_read("shift", lambda text: text.replace("create_clock -name apb_clk -period 10000.0000 "
                                                             "[get_ports {apb_clk}]",
                                                             "create_clock -name apb_clk -period 10000.0000", 1))),
        ("arcs of scan_out[3] removed from the shift SS model", "shift SS model lacks", shift_arcs_deleted),
    ]

    fresh()
    baseline, _ = run(scratch, scratch / "top.sv", platform, scratch / "config.toml", parasitics)
    print("selftest: unchanged copy: " + ("passes" if not baseline else f"FAILS ({baseline[0]})"))
    missed = [] if not baseline else ["unchanged copy"]
    for label, expected, inject in faults:
        fresh()
        try:
            inject()
        except (OSError, ValueError, AttributeError, IndexError) as error:
            print(f"selftest: {label}: NOT PLANTED ({error})")
            missed.append(label)
            continue
        failures, _ = run(scratch, scratch / "top.sv", platform, scratch / "config.toml", parasitics)
        hit = [failure for failure in failures if expected in failure]
        print(f"selftest: {label}: " + (f"caught ({hit[0][:200]})" if hit else
                                        f"MISSED ({failures[0][:200] if failures else 'no failure'})"))
        if not hit:
            missed.append(label)
    shutil.rmtree(scratch, ignore_errors=True)
    return missed


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL top and each other.")
    parser.add_argument("--views", required=True, help="folder the views step writes")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / f"{TOP}.sv"))
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "asap7"),
                        help="run-time platform, for the technology LEF and the Liberty")
    parser.add_argument("--config", default=str(ROOT / "signoff" / f"{TOP}.toml"),
                        help="sign-off configuration, for the supply feed points")
    parser.add_argument("--parasitics", default="extract", choices=["extract", "placement"],
                        help="placement: a trial on a placed database, without SPEF and GDS")
    parser.add_argument("--selftest", action="store_true", help="plant faults in copies and expect each to fail")
    args = parser.parse_args()

    if args.selftest:
        missed = selftest(args.views, args.rtl, args.platform, args.config, args.parasitics)
        print("selftest: " + ("every fault caught" if not missed else f"missed {', '.join(missed)}"))
        return 1 if missed else 0

    failures, figures = run(args.views, args.rtl, args.platform, args.config, args.parasitics)
    for label, value in figures.items():
        print(f"{label}: {value}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("views: " + ("pass" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
