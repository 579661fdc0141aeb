import argparse
import json
import math
import re
from pathlib import Path

import odb

UTILISATION = 0.52
# the outline is frozen, so a smaller netlist only leaves room: the band reaches one point further down
UTILISATION_BAND = (0.49, 0.54)
ASPECT = 1.6
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

# core outline fixed at RTL freeze (derived at 52 % from the frozen netlist)
CORE_WIDTH = 326.592
CORE_HEIGHT = 204.120
NOTCH_X = 195.912
NOTCH_Y = 112.320

ROW = 0.270
SITE = 0.054
M4_PITCH = 0.048
MARGIN = 2.16
HALO = 1.0
# the SRAMs' M4 obstruction covers the whole macro and is wide metal (72 nm spacing), and a
# fakeram7_64x256 has its first pin 48 nm above its lower edge, so stacked macros keep a gap
STACK_GAP = 2.16
WIDE_SPACING = {"M4": 0.072}
CHANNEL = 14.0 + 2 * HALO
INPUT_GAP = 24.0 + 2 * HALO

PIN_DEPTH = 0.192
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_design(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cell_area = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst)
        else:
            cell_area += master.getWidth() * master.getHeight() / micron**2
    ports = [bterm.getName() for bterm in block.getBTerms()]
    return block, micron, cell_area, macros, ports


def size_of(inst, micron):
    master = inst.getMaster()
    return master.getWidth() / micron, master.getHeight() / micron


def assign_roles(macros):
    queues = sorted(macros["fakeram7_64x256"], key=lambda inst: natural_key(inst.getName()))
    roles = {}
    for inst in queues:
        name = inst.getName()
        if "beat0" in name:
            roles["RQ0"] = inst
        elif "beat1" in name:
            roles["RQ1"] = inst
        else:
            roles["BQ"] = inst
    for index, inst in enumerate(sorted(macros["fakeram_256x128"], key=lambda inst: natural_key(inst.getName()))):
        roles[f"HB{index}"] = inst
    for index, inst in enumerate(sorted(macros["fakeram_256x64"], key=lambda inst: natural_key(inst.getName()))):
        roles[f"BT{index}"] = inst
    missing = {"BQ", "RQ0", "RQ1", "HB0", "HB1", "HB2", "HB3", "BT0", "BT1", "BT2"} - set(roles)
    if missing or len(roles) != 10:
        raise SystemExit(f"floorplan: macros not matched: {sorted(missing)}")
    return roles


def outline(cell_area, macro_area, queue, bank, table):
    # height from utilisation, then raised until the west column, the banks and the table row fit
    area = (cell_area + macro_area) / UTILISATION
    height = math.sqrt(area / (ASPECT * (1 - NOTCH_WIDTH * NOTCH_HEIGHT)))
    height = max(height,
                 3 * queue[1] + INPUT_GAP,
                 (bank[1] + 2 * HALO) / (1 - NOTCH_HEIGHT),
                 (4 * bank[0] + 2 * CHANNEL + 2 * HALO) / (ASPECT * NOTCH_WIDTH),
                 (queue[0] + 3 * table[0] + 2 * CHANNEL + 2 * HALO) / (ASPECT * (1 - NOTCH_WIDTH)))
    height = snap_up(height, 2 * ROW)
    width = snap_up(ASPECT * height, SITE)
    notch_x = snap_down((1 - NOTCH_WIDTH) * width, SITE)
    notch_y = snap_up((1 - NOTCH_HEIGHT) * height, 2 * ROW)
    return width, height, notch_x, notch_y


def place_macros(roles, micron, width, height, notch_x, notch_y, stack_gap=STACK_GAP):
    # core coordinates; every macro stays in R0 or MY so its M4 supply pins cross the M5 straps
    spots = {}
    queue_width, queue_height = size_of(roles["BQ"], micron)
    spots["BQ"] = (0.0, 0.0, "MY")
    spots["RQ1"] = (0.0, snap_down(height - queue_height, M4_PITCH), "MY")
    spots["RQ0"] = (0.0, spots["RQ1"][1] - queue_height - stack_gap, "MY")

    bank_width, bank_height = size_of(roles["HB0"], micron)
    x = snap_down(width - 4 * bank_width - 2 * CHANNEL - 4 * SITE, SITE)
    for name, orient, step in (("HB0", "MY", bank_width + CHANNEL), ("HB1", "R0", bank_width),
                               ("HB2", "MY", bank_width + CHANNEL), ("HB3", "R0", bank_width)):
        spots[name] = (x, 0.0, orient)
        x = snap_up(x + step, SITE)

    table_width, table_height = size_of(roles["BT0"], micron)
    y = snap_down(height - table_height, M4_PITCH)
    x = snap_down(notch_x - CHANNEL - table_width, SITE)
    spots["BT2"] = (x, y, "MY")
    x = snap_down(x - table_width, SITE)
    spots["BT1"] = (x, y, "R0")
    x = snap_down(x - CHANNEL - table_width, SITE)
    spots["BT0"] = (x, y, "MY")
    return spots


def track_positions(layer, low, high, count, origin):
    offset, pitch = TRACK[layer]
    first = math.ceil((low + origin - offset) / pitch)
    last = math.floor((high + origin - offset) / pitch)
    tracks = last - first + 1
    if tracks < 2 * count:
        raise SystemExit(f"floorplan: {count} pins need {2 * count} {layer} tracks, {tracks} fit")
    step = tracks / count
    return [round(offset + pitch * (first + int(step * (index + 0.5))) - origin, 4) for index in range(count)]


def bus_order(ports, prefix, first):
    def key(name):
        match = re.match(rf"{prefix}(\w*?)(?:\[(\d+)\])?$", name)
        return (match.group(1) not in first, first.index(match.group(1)) if match.group(1) in first else 0,
                match.group(1), int(match.group(2) or 0))
    return sorted((port for port in ports if port.startswith(prefix)), key=key)


def place_pins(ports, spots, roles, micron, width, notch_x, notch_y):
    pins = []
    origin = MARGIN
    queue_height = size_of(roles["BQ"], micron)[1]

    # input stream in the west gap, alternating M4 and M6
    inputs = bus_order(ports, "in_", ["valid", "ready", "kind", "last", "data"])
    low = spots["BQ"][1] + queue_height + HALO
    high = spots["RQ0"][1] - HALO
    by_layer = {"M4": inputs[0::2], "M6": inputs[1::2]}
    for layer, names in by_layer.items():
        for name, y in zip(names, track_positions(layer, low, high, len(names), origin)):
            pins.append((name, layer, -MARGIN, y, "west"))

    # output stream on the notch edge below BT2
    outputs = bus_order(ports, "out_", ["valid", "ready", "last", "data"])
    low = notch_y + MARGIN + HALO
    high = spots["BT2"][1] - HALO
    for name, y in zip(outputs, track_positions("M4", low, high, len(outputs), origin)):
        pins.append((name, "M4", notch_x + MARGIN, y, "notch"))

    # south edge, APB west of the clocks and test east of them
    apb = bus_order(ports, "apb_", ["clk", "rst_n", "psel", "penable", "pwrite", "pready", "pslverr",
                                    "paddr", "pwdata", "prdata"])
    test = ["test_mode", "scan_en"] + bus_order(ports, "scan_in", []) + bus_order(ports, "scan_out", [])
    middle = width / 2
    pitch = 10 * TRACK["M5"][1]
    for group, start in ((apb, middle - 4.0 - pitch * len(apb)), (["clk", "rst_n"], middle - pitch), (test, middle + 4.0)):
        for index, name in enumerate(group):
            x = snap_down(start + index * pitch + origin - TRACK["M5"][0], TRACK["M5"][1]) + TRACK["M5"][0] - origin
            pins.append((name, "M5", round(x, 4), -MARGIN, "south"))

    placed = {pin[0] for pin in pins}
    if placed != set(ports) or len(placed) != len(pins):
        raise SystemExit(f"floorplan: ports without a place: {sorted(set(ports) - placed)}")
    return pins


def macro_pins(inst, micron):
    master = inst.getMaster()
    pins = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pins.append((mterm.getName(), box.getTechLayer().getName(), box.xMin() / micron, box.yMin() / micron,
                             box.xMax() / micron, box.yMax() / micron))
    return pins


def check_macro_pins(roles, spots, micron):
    # every signal pin centred on its layer's track, and clear of every other macro by the wide-metal spacing
    outlines = {}
    for role, (x, y, orient) in spots.items():
        width, height = size_of(roles[role], micron)
        outlines[role] = (x + MARGIN, y + MARGIN, x + MARGIN + width, y + MARGIN + height)
    failures = []
    for role, (x, y, orient) in spots.items():
        width, _ = size_of(roles[role], micron)
        for name, layer, x0, y0, x1, y1 in macro_pins(roles[role], micron):
            if orient == "MY":
                x0, x1 = width - x1, width - x0
            box = (x + MARGIN + x0, y + MARGIN + y0, x + MARGIN + x1, y + MARGIN + y1)
            if layer == "M4":
                offset, pitch = TRACK[layer]
                phase = ((box[1] + box[3]) / 2 - offset) / pitch
                if abs(phase - round(phase)) > 1e-3:
                    failures.append(f"{role} pin {name} is off the {layer} tracks at y {(box[1] + box[3]) / 2:.3f} um")
            spacing = WIDE_SPACING.get(layer)
            if spacing is None:
                continue
            for other, outline in outlines.items():
                if other == role:
                    continue
                dx = max(outline[0] - box[2], box[0] - outline[2], 0.0)
                dy = max(outline[1] - box[3], box[1] - outline[3], 0.0)
                if math.hypot(dx, dy) < spacing - 1e-6:
                    failures.append(f"{role} pin {name} is {math.hypot(dx, dy):.3f} um from {other} on {layer}")
    return failures


def pin_tcl(pins):
    lines = []
    for name, layer, x, y, side in pins:
        width = LAYER_WIDTH[layer]
        if side == "south":
            size, location = (width, PIN_DEPTH), (x + MARGIN, y + MARGIN + PIN_DEPTH / 2)
        elif side == "west":
            size, location = (PIN_DEPTH, width), (x + MARGIN + PIN_DEPTH / 2, y + MARGIN)
        else:
            size, location = (PIN_DEPTH, width), (x + MARGIN - PIN_DEPTH / 2, y + MARGIN)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
                     f"-pin_size {{{size[0]} {size[1]}}}")
    return lines


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def band_failure(area, l_area):
    share = area / l_area
    if UTILISATION_BAND[0] <= share <= UTILISATION_BAND[1]:
        return None
    return (f"the netlist fills {100 * share:.2f}% of the fixed L, outside "
            f"{100 * UTILISATION_BAND[0]:.0f} to {100 * UTILISATION_BAND[1]:.0f}%")


def selftest(roles, micron, spots, width, height, notch_x, notch_y):
    # abutted record queues (runs 05 and 06) and a table lifted off the M4 grid must both fail
    abutted = check_macro_pins(roles, place_macros(roles, micron, width, height, notch_x, notch_y, stack_gap=0.0), micron)
    lifted = dict(spots)
    x, y, orient = lifted["BT1"]
    lifted["BT1"] = (x, y - M4_PITCH / 2, orient)
    off_grid = check_macro_pins(roles, lifted, micron)
    clean = check_macro_pins(roles, spots, micron)
    print("abutted:", abutted[:3], len(abutted))
    print("off grid:", off_grid[:3], len(off_grid))
    caught = any(item.startswith("RQ1 pin rd_out[0] ") and "from RQ0" in item for item in abutted) \
        and any(item.startswith("BT1 pin") and "off the M4 tracks" in item for item in off_grid)
    if not caught or clean:
        raise SystemExit(f"floorplan selftest: FAIL (caught {caught}, clean placement has {len(clean)} findings)")
    print("floorplan selftest: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--derive", action="store_true", help="print the outline that this netlist derives, and stop")
    args = parser.parse_args()

    block, micron, cell_area, macros, ports = read_design(args.odb)
    roles = assign_roles(macros)
    macro_area = sum(size_of(inst, micron)[0] * size_of(inst, micron)[1] for inst in roles.values())
    queue = size_of(roles["BQ"], micron)
    bank = size_of(roles["HB0"], micron)
    table = size_of(roles["BT0"], micron)
    derived = outline(cell_area, macro_area, queue, bank, table)
    if args.derive:
        print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2: core W {derived[0]:.3f} H {derived[1]:.3f}, "
              f"notch from x {derived[2]:.3f} y {derived[3]:.3f}")
        return
    width, height, notch_x, notch_y = CORE_WIDTH, CORE_HEIGHT, NOTCH_X, NOTCH_Y
    l_area = width * height - (width - notch_x) * (height - notch_y)
    band = band_failure(cell_area + macro_area, l_area)
    if band and not args.selftest:
        raise SystemExit(f"floorplan: {band} (this netlist would derive W {derived[0]:.3f} um, H {derived[1]:.3f} um)")
    spots = place_macros(roles, micron, width, height, notch_x, notch_y)
    if args.selftest:
        selftest(roles, micron, spots, width, height, notch_x, notch_y)
        return
    failures = check_macro_pins(roles, spots, micron)
    if failures:
        raise SystemExit("floorplan: macro pins\n  " + "\n  ".join(failures[:20]) + f"\n  ({len(failures)} in all)")
    pins = place_pins(ports, spots, roles, micron, width, notch_x, notch_y)

    # core and die outlines, counter-clockwise from the origin
    def l_shape(grow):
        return [0.0, 0.0, width + 2 * grow, 0.0, width + 2 * grow, notch_y + 2 * grow, notch_x + 2 * grow,
                notch_y + 2 * grow, notch_x + 2 * grow, height + 2 * grow, 0.0, height + 2 * grow]

    die = l_shape(MARGIN)
    core = [value + MARGIN for value in l_shape(0.0)]

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    write_if_changed(output / "outline.mk",
                     "export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n"
                     "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")

    macro_lines = []
    for role in sorted(spots):
        x, y, orient = spots[role]
        name = roles[role].getName()
        macro_lines.append(f"place_macro -macro_name {{{name}}} -location {{{x + MARGIN:.3f} {y + MARGIN:.3f}}} -orientation {orient}")
    write_if_changed(output / "macros.tcl", "\n".join(macro_lines) + "\n")

    # the notch belongs to the box compressor, so every layer is blocked there
    notch = (notch_x + 2 * MARGIN, notch_y + 2 * MARGIN, width + 2 * MARGIN, height + 2 * MARGIN)
    keepout = ["set block [ord::get_db_block]",
               "set micron [$block getDbUnitsPerMicron]",
               "foreach layer {M1 M2 M3 M4 M5 M6 M7} {",
               "  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] "
               + " ".join(f"[expr {{round({value:.3f} * $micron)}}]" for value in notch),
               "}",
               "create_blockage -region {" + " ".join(f"{value:.3f}" for value in notch) + "}"]
    write_if_changed(output / "pins.tcl", "\n".join(pin_tcl(pins) + keepout) + "\n")

    summary = {
        "width_um": round(width, 3), "height_um": round(height, 3),
        "notch_x_um": round(notch_x, 3), "notch_y_um": round(notch_y, 3),
        "notch_width_um": round(width - notch_x, 3), "notch_height_um": round(height - notch_y, 3),
        "margin_um": MARGIN, "halo_um": HALO, "channel_um": CHANNEL,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "l_area_um2": round(l_area, 1), "utilisation": round((cell_area + macro_area) / l_area, 4),
        "macros": {role: {"instance": roles[role].getName(), "x_um": round(spots[role][0], 3),
                          "y_um": round(spots[role][1], 3), "orient": spots[role][2]} for role in sorted(spots)},
        "pins": [{"name": name, "layer": layer, "side": side, "x_um": x, "y_um": y} for name, layer, x, y, side in pins],
    }
    write_if_changed(output / "floorplan.json", json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: W {width:.2f} um, H {height:.2f} um, notch {width - notch_x:.2f} x {height - notch_y:.2f} um, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilisation {100 * summary['utilisation']:.1f}%")


if __name__ == "__main__":
    main()
