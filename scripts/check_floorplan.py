import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import ASPECT, CHANNEL, HALO, INPUT_GAP, NOTCH_HEIGHT, NOTCH_WIDTH, UTILISATION, UTILISATION_BAND, assign_roles  # noqa: E402

RATIO_TOLERANCE = 0.01
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
EXPECTED_ORIENT = {"BQ": "MY", "RQ0": "MY", "RQ1": "MY", "HB0": "MY", "HB1": "R0", "HB2": "MY", "HB3": "R0",
                   "BT0": "MY", "BT1": "R0", "BT2": "MY"}
SOUTH_PREFIXES = ("apb_", "scan_", "test_mode", "clk", "rst_n")
CHAINS = 16
SYNCHRONISER_FIRST_STAGE = r"first_stage"
FIXED = ("FIRM", "LOCKED", "FIXED", "COVER")


class Report:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def l_shape(block):
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    # the database keeps a vertex at every row edge; only the corners matter
    corners = []
    for index, (x, y) in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        if not (before[0] == x == after[0] or before[1] == y == after[1]):
            corners.append((x, y))
    points = corners
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(points) != 6 or len(inner) != 1:
        return None
    notch_x, notch_y = inner[0]
    if (xs[-1], notch_y) not in points or (notch_x, ys[-1]) not in points:
        return None
    return {"x0": xs[0], "y0": ys[0], "x1": xs[-1], "y1": ys[-1], "notch_x": notch_x, "notch_y": notch_y}


def in_notch(box, notch):
    return box.xMin() < notch[2] and box.xMax() > notch[0] and box.yMin() < notch[3] and box.yMax() > notch[1]


def is_logic(master):
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def check_outline(report, block, core, micron, label):
    width = (core["x1"] - core["x0"]) / micron
    height = (core["y1"] - core["y0"]) / micron
    notch_width = (core["x1"] - core["notch_x"]) / micron
    notch_height = (core["y1"] - core["notch_y"]) / micron
    report.expect(abs(width / height - ASPECT) <= RATIO_TOLERANCE * ASPECT,
                  f"{label}: W/H is {width / height:.3f}, not {ASPECT}")
    report.expect(abs(notch_width / width - NOTCH_WIDTH) <= RATIO_TOLERANCE,
                  f"{label}: notch width is {notch_width / width:.3f} W, not {NOTCH_WIDTH}")
    report.expect(abs(notch_height / height - NOTCH_HEIGHT) <= RATIO_TOLERANCE,
                  f"{label}: notch height is {notch_height / height:.3f} H, not {NOTCH_HEIGHT}")
    return width, height, notch_width, notch_height


def utilisation(block, core, micron):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_logic(master):
            area += master.getWidth() * master.getHeight()
    l_area = (core["x1"] - core["x0"]) * (core["y1"] - core["y0"]) \
        - (core["x1"] - core["notch_x"]) * (core["y1"] - core["notch_y"])
    return area / l_area


def die_notch(block):
    die = block.getDieArea()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    inner = [(x, y) for x, y in points if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
    if len(inner) != 1:
        return None
    return (inner[0][0], inner[0][1], die.xMax(), die.yMax())


def check_notch(report, block, legal):
    # the notch is what the die leaves out of its bounding box; the margin around the core is the block's own
    notch = die_notch(block)
    if not report.expect(notch is not None, "the die is not an L"):
        return
    for row in block.getRows():
        report.expect(not in_notch(row.getBBox(), notch), f"row {row.getName()} enters the notch")
    for inst in block.getInsts():
        if inst.isPlaced() and (legal or inst.getPlacementStatus() in FIXED):
            report.expect(not in_notch(inst.getBBox(), notch), f"instance {inst.getName()} enters the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                report.expect(not in_notch(box, notch), f"strap of {net.getName()} on "
                              f"{box.getTechLayer().getName() if box.getTechLayer() else 'via'} enters the notch")
        wire = net.getWire()
        if wire and wire.getBBox() and in_notch(wire.getBBox(), notch):
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                if in_notch(shape.getBox(), notch):
                    report.expect(False, f"wire of {net.getName()} enters the notch")
                    break


def check_macros(report, block, core, micron):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    try:
        roles = assign_roles(macros)
    except SystemExit as error:
        report.expect(False, str(error))
        return None
    halo = round(HALO * micron)
    channel = round(CHANNEL * micron)
    box = {role: inst.getBBox() for role, inst in roles.items()}

    for role, inst in roles.items():
        orient = inst.getOrient()
        report.expect(orient in ("R0", "MY", "MX", "R180"), f"{role} is turned a quarter ({orient})")
        report.expect(orient == EXPECTED_ORIENT[role], f"{role} is {orient}, planned {EXPECTED_ORIENT[role]}")
        report.expect(inst.getPlacementStatus() in FIXED, f"{role} is not fixed")

    # west column
    for role in ("BQ", "RQ0", "RQ1"):
        report.expect(box[role].xMin() == core["x0"], f"{role} is off the west edge")
    report.expect(box["BQ"].yMin() == core["y0"], "BQ is not at the south edge")
    report.expect(core["y1"] - box["RQ1"].yMax() < halo, "RQ1 is not at the north edge")
    report.expect(box["RQ0"].yMax() <= box["RQ1"].yMin(), "RQ0 is not below RQ1")
    report.expect(box["RQ0"].yMin() - box["BQ"].yMax() >= round(INPUT_GAP * micron),
                  f"input gap is {(box['RQ0'].yMin() - box['BQ'].yMax()) / micron:.2f} um")

    # banks under the notch
    for role in ("HB0", "HB1", "HB2", "HB3"):
        report.expect(box[role].yMin() == core["y0"], f"{role} is not at the south edge")
        report.expect(box[role].xMin() >= core["notch_x"], f"{role} is not under the notch")
        report.expect(box[role].yMax() + halo <= core["notch_y"], f"{role} reaches the notch")
    report.expect(box["HB1"].xMin() - box["HB0"].xMax() >= channel, "HB0/HB1 channel is too narrow")
    report.expect(box["HB3"].xMin() - box["HB2"].xMax() >= channel, "HB2/HB3 channel is too narrow")
    report.expect(box["HB2"].xMin() >= box["HB1"].xMax(), "HB2 is not east of HB1")

    # table on the north edge
    for role in ("BT0", "BT1", "BT2"):
        report.expect(core["y1"] - box[role].yMax() < halo, f"{role} is not at the north edge")
        report.expect(box[role].xMax() <= core["notch_x"], f"{role} is not west of the notch")
    report.expect(box["BT1"].xMin() - box["BT0"].xMax() >= channel, "BT0/BT1 channel is too narrow")
    report.expect(box["BT2"].xMin() >= box["BT1"].xMax(), "BT2 is not east of BT1")
    report.expect(core["notch_x"] - box["BT2"].xMax() >= channel, "BT2 channel to the notch is too narrow")

    # no overlap
    names = sorted(box)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box[first], box[second]
            report.expect(a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin(),
                          f"{first} overlaps {second}")
    return box


def check_pins(report, block, core, box, micron):
    die = block.getDieArea()
    notch = die_notch(block) or (die.xMax(), die.yMax())
    counts = {"in_": 0, "out_": 0, "south": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in pins for pin_box in pin.getBoxes()}
            report.expect(layers == {"M7"}, f"supply pin {name} is on {sorted(layers)}, not M7")
            continue
        if not report.expect(len(pins) == 1 and pins[0].getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM"),
                             f"pin {name} is not placed once"):
            continue
        shape = pins[0].getBBox()
        layers = {pin_box.getTechLayer().getName() for pin_box in pins[0].getBoxes()}
        if name.startswith("in_"):
            counts["in_"] += 1
            report.expect(shape.xMin() == die.xMin(), f"{name} is off the west edge")
            report.expect(layers <= {"M4", "M6"}, f"{name} is on {sorted(layers)}")
            if box:
                report.expect(box["BQ"].yMax() <= shape.yMin() and shape.yMax() <= box["RQ0"].yMin(),
                              f"{name} is outside the west gap")
        elif name.startswith("out_"):
            counts["out_"] += 1
            report.expect(shape.xMax() == notch[0], f"{name} is off the notch edge")
            report.expect(shape.yMin() >= notch[1], f"{name} is below the notch")
            if box:
                report.expect(shape.yMax() <= box["BT2"].yMin(), f"{name} is not below BT2")
        elif name.startswith(SOUTH_PREFIXES):
            counts["south"] += 1
            report.expect(shape.yMin() == die.yMin(), f"{name} is off the south edge")
            if name in ("clk", "rst_n"):
                middle = (die.xMin() + die.xMax()) / 2
                report.expect(abs((shape.xMin() + shape.xMax()) / 2 - middle) <= 0.1 * die.dx(),
                              f"{name} is not in the middle of the south edge")
        else:
            report.expect(False, f"pin {name} has no planned side")
    report.expect(counts["in_"] == 260, f"{counts['in_']} in_* pins, 260 expected")
    report.expect(counts["out_"] == 259, f"{counts['out_']} out_* pins, 259 expected")
    return counts


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def reaches_port(net, port, depth=0):
    # follow buffers back to the port
    if net is None or depth > 200:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    driver = driver_of(net)
    if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
        return False
    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and reaches_port(inputs[0].getNet(), port, depth + 1)


def buffered_from(net, source, depth=0):
    if net is None or depth > 200:
        return False
    if net == source:
        return True
    driver = driver_of(net)
    if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
        return False
    inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and buffered_from(inputs[0].getNet(), source, depth + 1)


def check_scan(report, block):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")
             and not re.search(SYNCHRONISER_FIRST_STAGE, inst.getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report.expect(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:3]}")
    report.expect(scan, "no scan flip-flops")
    unconnected = [inst.getName() for inst in scan if not reaches_port(inst.findITerm("SE").getNet(), "scan_en")]
    report.expect(not unconnected, f"{len(unconnected)} scan enables not on scan_en, such as {unconnected[:3]}")

    # chains: SI either holds the flop itself (not yet stitched) or continues a chain from scan_in
    held = sum(1 for inst in scan if buffered_from(inst.findITerm("SI").getNet(), inst.findITerm("QN").getNet()))
    if held == len(scan):
        return len(scan), 0
    report.expect(held == 0, f"{held} scan flip-flops are left out of stitched chains")
    lengths = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        while net is not None:
            loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(loads) != 1 or loads[0].getInst() in chain:
                break
            chain.append(loads[0].getInst())
            net = chain[-1].findITerm("QN").getNet()
        if not report.expect(chain, f"chain {index} is empty"):
            continue
        out = block.findBTerm(f"scan_out[{index}]")
        report.expect(out is not None and buffered_from(out.getNet(), net),
                      f"chain {index} does not end on scan_out[{index}]")
        report.expect(not re.search(SYNCHRONISER_FIRST_STAGE, chain[-1].getName()),
                      f"chain {index} ends on a synchroniser's first stage")
        lengths.append(len(chain))
    report.expect(sum(lengths) == len(scan), f"chains hold {sum(lengths)} of {len(scan)} scan flip-flops")
    return len(scan), CHAINS


def check_supplies(report, block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.expect(not open_pins, f"{len(open_pins)} supply pins not on their supply net, such as {open_pins[:3]}")


def check_layers(report, db, config, platform):
    setting = re.search(r"(?m)^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", Path(config).read_text())
    report.expect(setting is not None and setting.group(1) == "M7",
                  f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, not M7")
    layers = {layer.getName() for layer in db.getTech().getLayers()}
    report.expect(not layers & REMOVED_LAYERS, f"the database has {sorted(layers & REMOVED_LAYERS)}")
    report.expect(set(ROUTING_LAYERS) <= layers, "the database lacks a layer of M1 to M7")
    if platform:
        lef = (Path(platform) / "lef/asap7_tech_1x_201209.lef").read_text()
        found = {name for name in REMOVED_LAYERS if re.search(rf"(?m)^LAYER\s+{name}\s*$", lef)}
        report.expect(not found, f"the platform LEF has {sorted(found)}")


def run(placed_path, floorplan_path, config, platform, legal=True):
    report = Report()
    db, block = load(placed_path)
    micron = block.getDbUnitsPerMicron()
    core = l_shape(block)
    if not report.expect(core is not None, "the core is not an L with its notch in the northeast"):
        return report, {}

    width, height, notch_width, notch_height = check_outline(report, block, core, micron, "placed")
    _, floorplan_block = load(floorplan_path)
    floorplan_core = l_shape(floorplan_block)
    share = utilisation(floorplan_block, floorplan_core, micron) if floorplan_core else 0.0
    report.expect(UTILISATION_BAND[0] <= share <= UTILISATION_BAND[1],
                  f"floorplan utilisation is {100 * share:.1f}%, planned {100 * UTILISATION:.0f}%, band "
                  f"{100 * UTILISATION_BAND[0]:.0f} to {100 * UTILISATION_BAND[1]:.0f}%")

    check_notch(report, block, legal)
    box = check_macros(report, block, core, micron)
    check_pins(report, block, core, box, micron)
    scan_flops, chains = check_scan(report, block)
    check_supplies(report, block)
    check_layers(report, db, config, platform)
    figures = {"W": width, "H": height, "notch": (notch_width, notch_height), "utilisation": share,
               "placed utilisation": utilisation(block, core, micron), "scan flip-flops": scan_flops, "chains": chains}
    return report, figures


def selftest(placed_path, floorplan_path, config, platform, legal=True):
    # each fault is put into a copy of the design and must add a violation of its own
    baseline, _ = run(placed_path, floorplan_path, config, platform, legal)
    known = set(baseline.failures)

    def turn_macro(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R90")
        inst.setPlacementStatus(status)

    def move_input_pin(block):
        bpin = next(iter(block.findBTerm("in_data[0]").getBPins()))
        box = next(iter(bpin.getBoxes()))
        layer = box.getTechLayer()
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, 0, 0, 192, 24)

    def cell_in_notch(block):
        if legal:
            inst = next(inst for inst in block.getInsts() if is_logic(inst.getMaster()))
        else:
            inst = next(inst for inst in block.getInsts()
                        if not inst.getMaster().isBlock() and inst.getPlacementStatus() in FIXED)
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        die = block.getDieArea()
        inst.setLocation(die.xMax() - 5000, die.yMax() - 5000)
        inst.setPlacementStatus(status)

    def strap_in_notch(block):
        net = block.findNet("VDD")
        swire = odb.dbSWire_create(net, "ROUTED")
        die = block.getDieArea()
        layer = block.getDataBase().getTech().findLayer("M7")
        odb.dbSBox_create(swire, layer, die.xMax() - 3000, die.yMax() - 9000, die.xMax() - 2456, die.yMax() - 1000, "STRIPE")

    def plain_flop(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        inst.findITerm("SE").disconnect()

    def broken_chain(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        inst.findITerm("SI").disconnect()

    def open_supply(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
        next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "POWER").disconnect()

    faults = {"supply pin left open": open_supply, "quarter-turned macro": turn_macro, "input pin outside the gap": move_input_pin,
              "cell in the notch": cell_in_notch, "strap in the notch": strap_in_notch,
              "scan enable left open": plain_flop, "scan input left open": broken_chain}
    missed = []
    for label, inject in faults.items():
        db, block = load(placed_path)
        inject(block)
        path = Path(placed_path).with_name("selftest.odb")
        odb.write_db(db, str(path))
        report, _ = run(path, floorplan_path, config, platform, legal)
        path.unlink()
        new = [failure for failure in report.failures if failure not in known]
        print(f"selftest: {label}: " + (f"caught ({new[0]})" if new else "MISSED"))
        if not new:
            missed.append(label)

    bad_config = Path(placed_path).with_name("selftest_config.mk")
    bad_config.write_text(re.sub(r"(?m)^(\s*export\s+MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1M9", Path(config).read_text()))
    report, _ = run(placed_path, floorplan_path, bad_config, platform, legal)
    bad_config.unlink()
    new = [failure for failure in report.failures if failure not in known]
    print("selftest: MAX_ROUTING_LAYER = M9: " + (f"caught ({new[0]})" if new else "MISSED"))
    if not new:
        missed.append("routing layer setting")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", help="database at the floorplan, by default 2_floorplan.odb beside --odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet, so only fixed instances are held out of the notch")
    args = parser.parse_args()
    legal = not args.global_placement
    floorplan_path = args.floorplan_odb or str(Path(args.odb).with_name("2_floorplan.odb"))

    if args.selftest:
        missed = selftest(args.odb, floorplan_path, args.config, args.platform, legal)
        print(f"selftest: {'FAIL' if missed else 'PASS'} ({len(missed)} faults missed)")
        sys.exit(1 if missed else 0)

    report, figures = run(args.odb, floorplan_path, args.config, args.platform, legal)
    if not legal:
        print("check_floorplan: note: cells are not legalised at global placement, so only fixed instances "
              "are held out of the notch")
    for key, value in figures.items():
        print(f"check_floorplan: {key}: {value if not isinstance(value, float) else round(value, 4)}")
    for failure in report.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} violations)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
