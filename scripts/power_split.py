#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SIGNOFF = BUILD / "signoff" / "micromesh_bounds"
PLATFORM = BUILD / "platform" / "asap7"
LOGS = BUILD / "flow" / "logs" / "asap7" / "micromesh_bounds"
LIMITS = ROOT / "signoff" / "micromesh_bounds.limits.toml"
TCL = ROOT / "scripts" / "power_split.tcl"

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SRAM = re.compile(r"^fakeram")
HOLD = re.compile(r"^hold\d+$")
NAME_GROUP = re.compile(r"^[A-Za-z]+(_[A-Za-z]+)*_?")
SPLIT_UNITS = ("front", "arithmetic")

CLASSES = [
    ("clock_tree", "clock tree (buffers, inverters, dummy loads)"),
    ("clock_gates", "clock gates (ICG)"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("combinational", "combinational"),
    ("hold_buffers", "hold buffers"),
    ("leakage", "leakage (every cell)"),
    ("sram", "SRAMs"),
]
HOLD_PLACES = [
    ("scan_link", "scan link (QN to SI)"),
    ("scan_input", "scan input port to SI"),
    ("data_input", "functional D input"),
    ("sram_input", "SRAM input"),
    ("output_port", "output port"),
    ("several", "other, endpoints of several kinds"),
    ("logic", "other, logic inputs only"),
]
ENDPOINT_WORDS = {"scan": "SI", "data_input": "D", "sram_input": "SRAM", "output_port": "output port"}
BANDS = [(0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 0.9), (0.9, 1.0 + 1e-9)]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
# sign-off gives the routed release 1.1 tree a clock slew of 19.9 ps at SS
IDEAL_CLOCK_SLEW_PS = 20.0
SUM_TOLERANCE = 1e-9
REPRODUCE_LIMIT_PCT = 1.0
CLOCK_PASS_TOLERANCE = 1e-3
OPENROAD_SECONDS = 7200


class CheckError(Exception):
    pass


# inputs

def parse_activity(lines):
    activity = {}
    applier = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if applier:
            applier.append(line)
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise CheckError(f"activity line {number}: not a number: {line}")
            if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                raise CheckError(f"activity line {number}: density or duty out of range: {line}")
            if name in activity:
                raise CheckError(f"activity line {number}: {name} is given twice")
            activity[name] = (density, duty)
        elif line.startswith("foreach "):
            applier.append(line)
        elif line.strip():
            raise CheckError(f"activity line {number} is not understood: {line}")
    # the file applies its own values through the internal setter, which takes SI units
    if applier and "sta::set_power_pin_activity" not in "\n".join(applier):
        raise CheckError("the activity file applies its values in an unknown way")
    if not activity:
        raise CheckError("the activity file holds no pin")
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path} line {number}: {len(fields)} fields")
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path} line {number}: not a finite number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                raise CheckError(f"{path} line {number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], *values[:3])
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


class Netlist:
    def __init__(self):
        self.master = {}
        self.pins = defaultdict(list)
        self.net_pins = defaultdict(list)
        self.ports = {}
        self.port_of_net = defaultdict(list)

    @classmethod
    def read(cls, path):
        netlist = cls()
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "C":
                    netlist.master[fields[1]] = fields[2]
                elif fields[0] == "P":
                    _, inst, pin, direction, net = fields
                    netlist.pins[inst].append((pin, direction, net))
                    netlist.net_pins[net].append((inst, pin, direction))
                elif fields[0] == "T":
                    _, port, direction, net = fields
                    netlist.ports[port] = (direction, net)
                    netlist.port_of_net[net].append((port, direction))
                else:
                    raise CheckError(f"{path}: unknown record {fields[0]}")
        return netlist

    def inputs(self, inst):
        return [(pin, net) for pin, direction, net in self.pins[inst] if direction == "INPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, direction, net in self.pins[inst] if direction == "OUTPUT"]

    def sinks(self, net):
        return [(inst, pin) for inst, pin, direction in self.net_pins[net] if direction == "INPUT"]

    def driver(self, net):
        for inst, pin, direction in self.net_pins[net]:
            if direction == "OUTPUT":
                return inst, pin
        for port, direction in self.port_of_net[net]:
            if direction == "INPUT":
                return None, port
        return None, None


def macro_mw(limits):
    data = tomllib.loads(Path(limits).read_text())
    stated = data.get("power", {}).get("macro_mw")
    if not stated:
        raise CheckError(f"{limits}: no [power] macro_mw")
    return {name: float(value) for name, value in stated.items()}


def inserted_hold_buffers(logs):
    counts = {}
    for log in sorted(Path(logs).rglob("*.log")):
        total = sum(int(match.group(1)) for match in INSERTED.finditer(log.read_text(errors="replace")))
        if total:
            counts[str(log.relative_to(logs))] = total
    return counts


# classes

def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "top level"
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0]


def clock_sinks(netlist, clock_nets):
    memo = {}

    def below(net):
        if net in memo:
            return memo[net]
        memo[net] = Counter()
        found = Counter()
        for inst, pin in netlist.sinks(net):
            master = netlist.master[inst]
            through = BUFFER.match(master) or (GATE.match(master) and pin == "CLK")
            if through:
                for _, out in netlist.outputs(inst):
                    if out in clock_nets:
                        found += below(out)
            else:
                found[unit_of(inst)] += 1
        memo[net] = found
        return found

    return below


def split(base, clock_pass, netlist, clock_nets, stated_mw):
    sinks_below = clock_sinks(netlist, clock_nets)
    classes = Counter()
    counts = Counter()
    units = defaultdict(Counter)
    checks = []
    sram_left = dict(stated_mw)
    tree_again = 0.0
    tree = defaultdict(lambda: [0, 0.0])

    for inst, (cell, internal, switching, leakage) in base.items():
        dynamic = internal + switching
        master = netlist.master.get(inst, cell)
        unit = unit_of(inst)
        on_clock = any(net in clock_nets for _, net in netlist.inputs(inst))
        classes["leakage"] += leakage
        units[unit]["leakage"] += leakage

        if SRAM.match(cell):
            if cell not in stated_mw:
                raise CheckError(f"{inst}: no stated power for {cell}")
            share = stated_mw[cell] * 1e-3 + dynamic
            classes["sram"] += share
            units[unit]["sram"] += share
            counts["sram"] += 1
            sram_left[cell] = 0.0
            continue

        if FLOP.match(cell):
            if inst not in clock_pass:
                raise CheckError(f"{inst}: missing from the clock pass")
            clock_internal = clock_pass[inst][1]
            if clock_internal < -1e-15 or clock_internal > internal * (1 + CLOCK_PASS_TOLERANCE) + 1e-15:
                raise CheckError(f"{inst}: clock-pin power {clock_internal:.3e} W outside 0 to {internal:.3e} W")
            clock_internal = min(clock_internal, internal)
            classes["register_clock"] += clock_internal
            classes["register_data"] += dynamic - clock_internal
            units[unit]["register_clock"] += clock_internal
            units[unit]["register_data"] += dynamic - clock_internal
            counts["registers"] += 1
            continue

        if GATE.match(cell) or (BUFFER.match(cell) and on_clock):
            kind = "clock_gates" if GATE.match(cell) else "clock_tree"
            classes[kind] += dynamic
            counts[kind] += 1
            if kind == "clock_tree":
                group = NAME_GROUP.match(inst.split("/")[-1])
                group = group.group(0).rstrip("_") if group else "other"
                tree[group][0] += 1
                tree[group][1] += dynamic
            below = Counter()
            for _, out in netlist.outputs(inst):
                if out in clock_nets:
                    below += sinks_below(out)
            if not below:
                for _, net in netlist.inputs(inst):
                    if net in clock_nets:
                        below += sinks_below(net)
            spread(units, kind, dynamic, below or Counter({unit: 1}))
            if kind == "clock_tree":
                if inst not in clock_pass:
                    raise CheckError(f"{inst}: missing from the clock pass")
                tree_again += clock_pass[inst][1] + clock_pass[inst][2]
            continue

        if HOLD.match(inst.split("/")[-1]):
            classes["hold_buffers"] += dynamic
            counts["hold_buffers"] += 1
            sink_units = Counter(unit_of(sink) for sink, _ in downstream(netlist, inst))
            spread(units, "hold_buffers", dynamic, sink_units or Counter({unit: 1}))
            continue

        classes["combinational"] += dynamic
        units[unit]["combinational"] += dynamic
        if dynamic > 0:
            counts["combinational"] += 1

    missing = [cell for cell, value in sram_left.items() if value]
    if missing:
        raise CheckError(f"stated SRAM power for {', '.join(missing)} but no such instance")

    report_total = sum(row[1] + row[2] + row[3] for row in base.values()) + 1e-3 * sum(
        stated_mw[row[0]] for row in base.values() if SRAM.match(row[0]))
    class_total = sum(classes.values())
    unit_total = sum(sum(row.values()) for row in units.values())
    for label, value in (("classes", class_total), ("units", unit_total)):
        if abs(value - report_total) > SUM_TOLERANCE * report_total:
            raise CheckError(f"the {label} add up to {value * 1e3:.6f} mW, the report to {report_total * 1e3:.6f} mW")
    checks.append(f"classes and units add up to the cells' power and the stated SRAM power, {report_total * 1e3:.4f} mW")
    moved = abs(tree_again - classes["clock_tree"]) / classes["clock_tree"] if classes["clock_tree"] else 0.0
    if moved > CLOCK_PASS_TOLERANCE:
        raise CheckError(f"the clock-tree cells move by {moved * 100:.2f} % between the report and the clock pass")
    checks.append(f"the clock-tree cells move by {moved * 100:.3f} % between the report and the clock pass")
    return classes, counts, units, report_total, checks, tree


def spread(units, kind, value, weights):
    total = sum(weights.values())
    for unit, weight in weights.items():
        units[unit][kind] += value * weight / total


def downstream(netlist, inst):
    found = []
    seen = set()
    queue = [net for _, net in netlist.outputs(inst)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, pin in netlist.sinks(net):
            master = netlist.master[sink]
            if BUFFER.match(master):
                queue.extend(out for _, out in netlist.outputs(sink))
            else:
                found.append((sink, pin))
        for port, direction in netlist.port_of_net[net]:
            if direction == "OUTPUT":
                found.append((port, None))
    return found


def upstream(netlist, inst):
    net = next((net for pin, net in netlist.inputs(inst)), None)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver, pin = netlist.driver(net)
        if driver is None:
            return ("port", pin)
        master = netlist.master[driver]
        if BUFFER.match(master):
            net = next((net for _, net in netlist.inputs(driver)), None)
            continue
        return ("flop" if FLOP.match(master) else "cell", driver)
    return ("none", None)


# hold buffers

def hold_places(base, netlist):
    places = defaultdict(lambda: [0, 0.0, 0.0])
    details = Counter()
    for inst, (cell, internal, switching, leakage) in base.items():
        if not HOLD.match(inst.split("/")[-1]) or BUFFER.match(cell) is None:
            continue
        endpoints = set()
        logic = False
        for sink, pin in downstream(netlist, inst):
            master = netlist.master.get(sink, "")
            if pin is None:
                endpoints.add("output_port")
            elif SRAM.match(master):
                endpoints.add("sram_input")
            elif FLOP.match(master) and pin == "SI":
                endpoints.add("scan")
            elif FLOP.match(master) and pin == "D":
                endpoints.add("data_input")
            else:
                logic = True
        if logic:
            details["also feed logic"] += 1
        if len(endpoints) > 1:
            place = "several"
            details["reach " + " and ".join(sorted(ENDPOINT_WORDS[kind] for kind in endpoints))] += 1
        elif endpoints == {"scan"}:
            source, _ = upstream(netlist, inst)
            place = {"flop": "scan_link", "port": "scan_input"}.get(source, "logic")
        elif endpoints:
            place = next(iter(endpoints))
        else:
            place = "logic"
        row = places[place]
        row[0] += 1
        row[1] += internal + switching
        row[2] += leakage
    return places, details


# clock gating

def gating(netlist, clock_nets, activity, clock_pass):
    gates = []
    gated = set()
    for inst, master in netlist.master.items():
        if not GATE.match(master):
            continue
        pins = {pin: net for pin, _, net in netlist.pins[inst]}
        key = inst.replace("/", ".")
        if f"{key}.CLK" not in activity or f"{key}.GCLK" not in activity:
            raise CheckError(f"{inst}: no workload activity on CLK or GCLK")
        clock = activity[f"{key}.CLK"][0]
        gated_clock = activity[f"{key}.GCLK"][0]
        if clock <= 0:
            raise CheckError(f"{inst}: CLK never toggles in the workload")
        registers, srams, nested = [], 0, 0
        queue = [pins.get("GCLK")]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for sink, pin in netlist.sinks(net):
                sink_master = netlist.master[sink]
                if BUFFER.match(sink_master):
                    queue.extend(out for _, out in netlist.outputs(sink))
                elif GATE.match(sink_master):
                    nested += 1
                elif FLOP.match(sink_master):
                    registers.append(sink)
                elif SRAM.match(sink_master):
                    srams += 1
        gated.update(registers)
        clock_power = sum(clock_pass[register][1] for register in registers if register in clock_pass)
        units = Counter(unit_of(register) for register in registers)
        gates.append({
            "gate": inst,
            "unit": units.most_common(1)[0][0] if units else unit_of(inst),
            "registers": len(registers),
            "srams": srams,
            "nested_gates": nested,
            "open_share": gated_clock / clock,
            "register_clock_mw": clock_power * 1e3,
        })
    flops = [inst for inst, master in netlist.master.items() if FLOP.match(master)]
    ungated = [inst for inst in flops if inst not in gated]
    return gates, len(flops), ungated


def band_of(share):
    for low, high in BANDS:
        if low <= share < high:
            return f"{low * 100:.0f} to {min(high, 1.0) * 100:.0f} %"
    raise CheckError(f"open share {share:.3f} is above one")


# tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def filtered_sdc(sdc, out):
    # a case value stops the power engine's activity walk, so the pins behind it would lose the workload's
    # activity; the workload already holds the test controls at their functional values
    kept, dropped = [], []
    for line in Path(sdc).read_text().splitlines():
        (dropped if line.lstrip().startswith("set_case_analysis") else kept).append(line)
    copy = Path(out) / "constraints.sdc"
    copy.write_text("\n".join(kept) + "\n")
    return copy, dropped


def slow_libs(platform):
    libs = sorted(str(path) for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("RVT", "LVT", "SLVT")
                  for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
    if len(libs) != 15:
        raise CheckError(f"found {len(libs)} slow standard-cell libraries in {platform}, not 15")
    return libs + sorted(str(path) for path in (platform / "power").glob("*.lib"))


def run_openroad(args, netlist_odb, sdc, spef, activity, out):
    libs = slow_libs(args.platform)
    table = out / "activity.tsv"
    with open(table, "w") as file:
        for name, (density, duty) in activity.items():
            file.write(f"{name}\t{density!r}\t{duty!r}\n")
    environment = dict(os.environ, POWER_OUT=str(out), POWER_LIBS=" ".join(libs), POWER_ODB=str(netlist_odb),
                       POWER_SDC=str(sdc or ""), POWER_SPEF=str(spef or ""), POWER_ACTIVITY=str(table),
                       POWER_RC=str(args.platform / "setRC.tcl"),
                       POWER_IDEAL_SLEW="" if args.ideal_clock_slew is None else str(args.ideal_clock_slew))
    for name in ("power_full.tsv", "power_clock.tsv", "netlist.tsv", "clock_nets.txt", "annotation.txt", "ports.tsv"):
        (out / name).unlink(missing_ok=True)
    start = time.time()
    command = [args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(TCL)]
    with open(out / "openroad.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                timeout=OPENROAD_SECONDS)
    seconds = time.time() - start
    text = (out / "openroad.log").read_text(errors="replace")
    if result.returncode != 0 or "clock pass" not in text or re.search(r"^\[ERROR", text, re.M):
        raise CheckError(f"OpenROAD failed (exit {result.returncode}), see {out / 'openroad.log'}")
    return seconds


def read_annotation(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        fields.setdefault(key, []).append(value.split())
    if "annotated" not in fields or "missing" not in fields:
        raise CheckError(f"{path}: no annotation count")
    annotated = int(fields["annotated"][0][0])
    missing = int(fields["missing"][0][0])
    if missing:
        raise CheckError(f"{missing} pins have no workload activity, first {fields['missing_pin'][0][0]}")
    readback = fields.get("readback", [])
    if not readback:
        raise CheckError("no pin was read back, so the activity units are unchecked")
    worst = 0.0
    for name, density, duty, back_density, back_duty, *_ in readback:
        density, back_density = float(density), float(back_density)
        worst = max(worst, abs(back_density - density) / max(density, 1.0))
        if abs(back_density - density) > 1e-3 * max(density, 1.0) or abs(float(back_duty) - float(duty)) > 2e-3:
            raise CheckError(f"{name}: set to {density:.6g} per second, read back {back_density:.6g}")
    clock_ports = [(name, float(density), float(back)) for name, density, _, back, *_ in fields.get("clock_port", [])]
    capped, unreached = [], []
    for name, density, _, back, _, origin, *_ in fields.get("capped", []):
        (unreached if origin == "unknown" else capped).append((name, float(density), float(back)))
    tree = {key: int(fields[key][0][0]) for key in ("tree_cells", "ideal_slew_pins") if key in fields}
    return annotated, len(readback), worst, clock_ports, capped, unreached, tree


def supply_voltage(libs):
    for lib in libs:
        opener = gzip.open if str(lib).endswith(".gz") else open
        with opener(lib, "rt") as file:
            for line in file:
                match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    return float(match.group(1))
    raise CheckError("no nom_voltage in the slow libraries")


def port_nets(path, activity, voltage):
    power = {}
    unmeasured = []
    for line in Path(path).read_text().splitlines():
        port, capacitance = line.split("\t")
        if capacitance == "unmeasured":
            unmeasured.append(port)
            continue
        density = activity.get(port, (0.0, 0.0))[0]
        power[port] = 0.5 * float(capacitance) * 1e-12 * voltage ** 2 * density
    return power, unmeasured


def clock_pin_names(netlist, clock_nets):
    names = set()
    for net in clock_nets:
        for inst, pin, _ in netlist.net_pins.get(net, []):
            names.add(f"{inst.replace('/', '.')}.{pin}")
    return names


# report

def build(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stated = macro_mw(args.limits)
    if args.estimate:
        odb, sdc, spef = Path(args.estimate), Path(args.sdc), None
        activity_path = Path(args.activity)
    else:
        signoff = Path(args.signoff)
        odb = signoff / "layout" / "final.odb"
        spef = signoff / "parasitics" / "SS.spef"
        sdc = Path(args.sdc) if args.sdc else None
        activity_path = Path(args.activity) if args.activity else signoff / "activity" / "activity.tcl"
    for path in [odb, activity_path] + [path for path in (sdc, spef) if path]:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    if sdc is None:
        raise CheckError("an SDC is needed for the clock sources")

    activity = parse_activity(open(activity_path))
    sdc, dropped = filtered_sdc(sdc, out)
    seconds = None
    if not args.reuse:
        seconds = run_openroad(args, odb, sdc, spef, activity, out)
    annotated, read_back, worst_back, clock_ports, capped, unreached, tree_pins = read_annotation(out / "annotation.txt")
    own = read_power(out / "power_full.tsv")
    clock_pass = read_power(out / "power_clock.tsv")
    netlist = Netlist.read(out / "netlist.tsv")
    clock_nets = set(Path(out / "clock_nets.txt").read_text().split("\n")) - {""}

    if args.estimate:
        base, source = own, "own pass, placement parasitics"
    else:
        base, source = read_power(signoff / "power" / "instances.tsv"), "sign-off instances.tsv"
        if set(base) != set(own):
            raise CheckError(f"{len(set(base) ^ set(own))} instances differ between sign-off and the own pass")

    classes, counts, units, total, checks, tree = split(base, clock_pass, netlist, clock_nets, stated)
    checks.insert(0, f"{annotated} pins annotated with workload activity, none left")
    checks.insert(1, f"{read_back} pins read back within {worst_back * 100:.3f} % of the workload's transitions per second")
    for name, density, back in clock_ports:
        checks.insert(2, f"clock port {name} runs at its SDC clock's {back:.6g} per second, "
                         f"the workload at {density:.6g}")
    places, hold_details = hold_places(base, netlist)
    gates, flop_count, ungated = gating(netlist, clock_nets, activity, clock_pass)
    logged = inserted_hold_buffers(args.logs) if args.logs else {}
    voltage = supply_voltage(slow_libs(args.platform))
    ports, unmeasured = port_nets(out / "ports.tsv", activity, voltage)

    figures = {
        "source": source,
        "database": str(odb),
        "openroad_seconds": seconds,
        "total_mw": total * 1e3,
        "classes_mw": {key: classes[key] * 1e3 for key, _ in CLASSES},
        "counts": dict(counts),
        "clock_tree_mw": {group: {"count": row[0], "dynamic_mw": row[1] * 1e3} for group, row in tree.items()},
        "units_mw": {unit: {key: row[key] * 1e3 for key, _ in CLASSES} for unit, row in units.items()},
        "hold_buffers": {key: {"count": places[key][0], "dynamic_mw": places[key][1] * 1e3,
                               "leakage_mw": places[key][2] * 1e3} for key, _ in HOLD_PLACES},
        "hold_other": dict(hold_details),
        "hold_inserted_by_log": logged,
        "gates": gates,
        "registers": flop_count,
        "ungated_registers": len(ungated),
        "checks": checks,
        "capped": {"pins": len(capped), "clock_pins": len({name for name, _, _ in capped} & clock_pin_names(netlist, clock_nets)),
                   "largest": [list(row) for row in sorted(capped, key=lambda row: row[2] - row[1])[:5]]},
        "unreached": {"pins": len(unreached), "by_pin": dict(Counter(re.sub(r"\[\d+\]$", "", name.rsplit(".", 1)[-1])
                                                                   for name, _, _ in unreached).most_common(8))},
        "ideal_clock_slew_ps": args.ideal_clock_slew if tree_pins.get("ideal_slew_pins") else None,
        "ideal_slew_pins": tree_pins.get("ideal_slew_pins", 0),
        "sdc_lines_left_out": dropped,
        "port_nets": {"voltage": voltage, "total_mw": sum(ports.values()) * 1e3,
                      "largest": sorted(((port, value * 1e3) for port, value in ports.items()), key=lambda x: -x[1])[:3],
                      "unmeasured": unmeasured},
    }
    own_total = sum(row[1] + row[2] + row[3] for row in own.values())
    base_total = sum(row[1] + row[2] + row[3] for row in base.values())
    figures["own_pass"] = {
        "internal_mw": sum(row[1] for row in own.values()) * 1e3,
        "switching_mw": sum(row[2] for row in own.values()) * 1e3,
        "leakage_mw": sum(row[3] for row in own.values()) * 1e3,
        "cells_mw": own_total * 1e3,
        "base_cells_mw": base_total * 1e3,
        "base_internal_mw": sum(row[1] for row in base.values()) * 1e3,
        "base_switching_mw": sum(row[2] for row in base.values()) * 1e3,
        "base_leakage_mw": sum(row[3] for row in base.values()) * 1e3,
        "difference_pct": (own_total - base_total) / base_total * 100,
    }
    if not args.estimate:
        stated_total = json.loads((signoff / "report.json").read_text())["figures"]["power_mw"]
        if abs(total * 1e3 - stated_total) > 1e-6 * stated_total:
            raise CheckError(f"the table adds up to {total * 1e3:.4f} mW, report.json gives {stated_total:.4f} mW")
        checks.append(f"report.json gives the same {stated_total:.4f} mW")
        difference = figures["own_pass"]["difference_pct"]
        if abs(difference) > REPRODUCE_LIMIT_PCT:
            raise CheckError(f"the own pass differs from the sign-off report by {difference:+.2f} %, "
                             f"more than {REPRODUCE_LIMIT_PCT} %")
        checks.append(f"the own pass is within {REPRODUCE_LIMIT_PCT} % of the sign-off report ({difference:+.2f} %)")
    if args.reference:
        figures["reference"] = json.loads(Path(args.reference).read_text())
    (out / "power_split.json").write_text(json.dumps(figures, indent=1) + "\n")
    (out / "power_split.rst").write_text(render(figures))
    print((out / "power_split.rst").read_text())
    return figures


def render(figures):
    text = []
    total = figures["total_mw"]
    reference = figures.get("reference")
    header = ["class", "mW", "share"]
    if reference:
        header += ["reference mW", "ratio"]
    rows = []
    for key, label in CLASSES:
        value = figures["classes_mw"][key]
        row = [label, f"{value:.3f}", f"{value / total * 100:.1f} %"]
        if reference:
            other = reference["classes_mw"][key]
            row += [f"{other:.3f}", f"{value / other:.2f}" if other else "n/a"]
        rows.append(row)
    row = ["total", f"{total:.3f}", "100 %"]
    if reference:
        row += [f"{reference['total_mw']:.3f}", f"{total / reference['total_mw']:.2f}"]
    rows.append(row)
    text.append(list_table(f"Power at SS by class ({figures['source']})", header, rows))

    own = figures["own_pass"]
    if figures["source"].startswith("sign-off"):
        rows = [[name, f"{own['base_' + key]:.3f}", f"{own[key]:.3f}",
                 f"{(own[key] - own['base_' + key]) / own['base_' + key] * 100:+.2f} %"]
                for name, key in (("internal", "internal_mw"), ("switching", "switching_mw"),
                                  ("leakage", "leakage_mw"))]
        rows.append(["cells", f"{own['base_cells_mw']:.3f}", f"{own['cells_mw']:.3f}", f"{own['difference_pct']:+.2f} %"])
        text.append(list_table("Own OpenSTA pass against the sign-off report (standard cells and SRAM pins, mW)",
                               ["part", "sign-off", "own pass", "difference"], rows))

    rows = [[group, str(row["count"]), f"{row['dynamic_mw']:.3f}"] for group, row in
            sorted(figures["clock_tree_mw"].items(), key=lambda item: -item[1]["dynamic_mw"])]
    if rows:
        text.append(list_table("Clock-tree cells by name", ["name", "cells", "dynamic mW"], rows))

    unit_rows = sorted(((unit, row) for unit, row in figures["units_mw"].items() if sum(row.values()) > 0),
                       key=lambda item: -sum(item[1].values()))
    keys = [key for key, _ in CLASSES]
    short = ["clock tree", "gates", "reg clock", "reg data", "comb", "hold", "leakage", "SRAM"]
    rows = [[unit] + [f"{row[key]:.3f}" for key in keys] + [f"{sum(row.values()):.3f}"] for unit, row in unit_rows]
    rows.append(["total"] + [f"{figures['classes_mw'][key]:.3f}" for key in keys] + [f"{total:.3f}"])
    text.append(list_table("Power at SS by unit (mW, clock tree, gates and hold buffers by their sinks)",
                           ["unit"] + short + ["total"], rows))

    gates = figures["gates"]
    registers = figures["registers"]
    if len(gates) <= 20:
        rows = [[gate["gate"], gate["unit"], str(gate["registers"]), str(gate["srams"]),
                 f"{gate['open_share'] * 100:.1f} %", f"{gate['register_clock_mw']:.3f}"] for gate in gates]
        text.append(list_table("Clock gates", ["gate", "unit", "registers", "SRAMs", "open", "register clock mW"], rows))
    for title, key in (("Clock gating by unit", lambda gate: gate["unit"]),
                       ("Clock gating by open share", lambda gate: band_of(gate["open_share"]))):
        groups = defaultdict(list)
        for gate in gates:
            groups[key(gate)].append(gate)
        rows = []
        for name in sorted(groups):
            group = groups[name]
            behind = sum(gate["registers"] for gate in group)
            weighted = sum(gate["open_share"] * gate["registers"] for gate in group) / behind if behind else 0.0
            rows.append([name, str(len(group)), str(behind), f"{weighted * 100:.1f} %",
                         f"{sum(gate['register_clock_mw'] for gate in group):.3f}"])
        text.append(list_table(title, ["group", "gates", "registers", "open (weighted by registers)",
                                       "register clock mW"], rows))
    text.append(f"{registers - figures['ungated_registers']} of {registers} registers sit behind a clock gate.\n")

    rows = []
    for key, label in HOLD_PLACES:
        place = figures["hold_buffers"][key]
        rows.append([label, str(place["count"]), f"{place['dynamic_mw']:.3f}", f"{place['leakage_mw']:.3f}"])
    rows.append(["total", str(sum(place["count"] for place in figures["hold_buffers"].values())),
                 f"{sum(place['dynamic_mw'] for place in figures['hold_buffers'].values()):.3f}",
                 f"{sum(place['leakage_mw'] for place in figures['hold_buffers'].values()):.3f}"])
    text.append(list_table("Hold buffers by the pin they guard", ["place", "buffers", "dynamic mW", "leakage mW"], rows))
    if figures["hold_other"]:
        text.append("Looking through buffer chains, " + ", ".join(
            f"{count} hold buffers {what}" for what, count in sorted(figures["hold_other"].items(), key=lambda x: -x[1]))
            + ".\n")
    if figures["hold_inserted_by_log"]:
        text.append("Hold buffers inserted according to the flow logs: " + ", ".join(
            f"{count} in {log}" for log, count in figures["hold_inserted_by_log"].items()) + ".\n")
    if figures["ideal_clock_slew_ps"] is not None:
        text.append(f"The database has no clock tree, so its {figures['ideal_slew_pins']} clock pins were given an ideal "
                    f"slew of {figures['ideal_clock_slew_ps']:g} ps, and the tree's own power is missing.\n")
    if figures["sdc_lines_left_out"]:
        text.append("Left out of the SDC: " + "; ".join(f"``{line.strip()}``" for line in figures["sdc_lines_left_out"])
                    + ".\n")
    unreached = figures["unreached"]
    if unreached["pins"]:
        text.append(f"The power engine's activity walk never reached {unreached['pins']} annotated pins, which count as "
                    "idle (" + ", ".join(f"{pin} {count}" for pin, count in unreached["by_pin"].items()) + ").\n")
    capped = figures["capped"]
    if capped["pins"]:
        text.append(f"The power engine caps a pin's transition density at one per slew, and {capped['pins']} pins "
                    f"({capped['clock_pins']} of them on clock nets) run below their workload activity here "
                    "(largest cuts: " + ", ".join(f"{name} {density:.3g} to {back:.3g} per second"
                                                  for name, density, back in capped["largest"]) + ").\n")
    nets = figures["port_nets"]
    text.append(f"Nets driven by input ports switch {nets['total_mw']:.3f} mW at {nets['voltage']} V, outside the "
                "instance power and so outside every total above (largest: " +
                ", ".join(f"{port} {value:.3f} mW" for port, value in nets["largest"]) + ")." +
                (f" {len(nets['unmeasured'])} ports were not measured." if nets["unmeasured"] else "") + "\n")
    text.append("Checks: " + "; ".join(figures["checks"]) + ".\n")
    return "\n".join(text)


# self-test

def fixture():
    netlist = Netlist()
    cells = {
        "clkbuf_0": "BUFx12_ASAP7_75t_L", "clkload0": "INVx1_ASAP7_75t_L", "gate/icg": "ICGx1_ASAP7_75t_L",
        "front/decoder/reg_a": "SDFHx1_ASAP7_75t_L", "front/decoder/reg_b": "SDFHx1_ASAP7_75t_L",
        "output_side/reg_c": "SDFHx1_ASAP7_75t_L", "front/decoder/_1_": "AND2x2_ASAP7_75t_L",
        "hold1": "BUFx2_ASAP7_75t_L", "hold2": "BUFx2_ASAP7_75t_L", "output_side/ram/macro": "fakeram_256x64",
    }
    netlist.master.update(cells)
    wiring = [
        ("clkbuf_0", "A", "INPUT", "clk"), ("clkbuf_0", "Y", "OUTPUT", "clk_0"),
        ("clkload0", "A", "INPUT", "clk_0"), ("gate/icg", "CLK", "INPUT", "clk_0"),
        ("gate/icg", "ENA", "INPUT", "enable"), ("gate/icg", "GCLK", "OUTPUT", "gclk"),
        ("front/decoder/reg_a", "CLK", "INPUT", "gclk"), ("front/decoder/reg_b", "CLK", "INPUT", "gclk"),
        ("output_side/reg_c", "CLK", "INPUT", "clk_0"), ("output_side/ram/macro", "clk", "INPUT", "clk_0"),
        ("front/decoder/reg_a", "QN", "OUTPUT", "qa"), ("hold1", "A", "INPUT", "qa"),
        ("hold1", "Y", "OUTPUT", "ha"), ("front/decoder/reg_b", "SI", "INPUT", "ha"),
        ("front/decoder/_1_", "A", "INPUT", "qa"), ("front/decoder/_1_", "Y", "OUTPUT", "enable"),
        ("hold2", "A", "INPUT", "enable"), ("hold2", "Y", "OUTPUT", "hb"),
        ("output_side/reg_c", "D", "INPUT", "hb"),
    ]
    for inst, pin, direction, net in wiring:
        netlist.pins[inst].append((pin, direction, net))
        netlist.net_pins[net].append((inst, pin, direction))
    netlist.ports["clk"] = ("INPUT", "clk")
    netlist.port_of_net["clk"].append(("clk", "INPUT"))
    clock_nets = {"clk", "clk_0", "gclk"}
    base = {inst: (cell, 2e-6, 1e-6, 1e-7) for inst, cell in cells.items()}
    base["output_side/ram/macro"] = ("fakeram_256x64", 0.0, 1e-6, 0.0)
    clock_pass = {inst: (cell, 1e-6 if FLOP.match(cell) else 2e-6, 0.0 if FLOP.match(cell) else 1e-6, 1e-7)
                  for inst, cell in cells.items()}
    activity = {"gate.icg.CLK": (2.2e9, 0.5), "gate.icg.GCLK": (0.55e9, 0.125)}
    return netlist, clock_nets, base, clock_pass, activity


def selftest():
    stated = {"fakeram_256x64": 1.2}
    good_activity = ['set "::so::activity(clk)" {2.20017e+09 0.500548}\n',
                     'set "::so::activity(a.b\\[0\\].Y)" {855028 0.0082}\n']
    failures = []
    ran = []

    def expect_pass(name, action):
        ran.append(name)
        try:
            action()
        except CheckError as error:
            failures.append(f"{name}: failed on a good input ({error})")

    def expect_fail(name, action):
        ran.append(name)
        try:
            action()
        except CheckError:
            return
        failures.append(f"{name}: passed a bad input")

    netlist, clock_nets, base, clock_pass, activity = fixture()

    def good():
        classes, counts, units, total, _, _ = split(base, clock_pass, netlist, clock_nets, stated)
        expected = sum(row[1] + row[2] + row[3] for row in base.values()) + 1.2e-3
        if abs(total - expected) > 1e-15 or counts["clock_tree"] != 2 or counts["hold_buffers"] != 2:
            raise CheckError("good fixture split wrongly")
        if abs(classes["register_clock"] - 3e-6) > 1e-15:
            raise CheckError("register clock power wrong")
        places, _ = hold_places(base, netlist)
        if places["scan_link"][0] != 1 or places["data_input"][0] != 1:
            raise CheckError(f"hold places wrong: {dict(places)}")
        gates, flops, ungated = gating(netlist, clock_nets, activity, clock_pass)
        if gates[0]["registers"] != 2 or abs(gates[0]["open_share"] - 0.25) > 1e-12 or len(ungated) != 1:
            raise CheckError("gating wrong")
        if parse_activity(good_activity)["a.b[0].Y"] != (855028.0, 0.0082):
            raise CheckError("activity parsed wrongly")

    expect_pass("good fixture", good)
    expect_fail("unparsed activity line", lambda: parse_activity(good_activity + ["set ::so::activity(x) 5\n"]))
    expect_fail("activity not a number", lambda: parse_activity(['set "::so::activity(x)" {fast 0.5}\n']))
    expect_fail("duty above one", lambda: parse_activity(['set "::so::activity(x)" {1e6 1.5}\n']))
    expect_fail("empty activity", lambda: parse_activity([]))
    expect_fail("unknown applier", lambda: parse_activity(good_activity + ["foreach pin $pins { set_x $pin }\n"]))

    bad = dict(clock_pass)
    bad["front/decoder/reg_a"] = ("SDFHx1_ASAP7_75t_L", 5e-6, 0.0, 1e-7)
    expect_fail("clock pin above the register's internal power", lambda: split(base, bad, netlist, clock_nets, stated))
    bad = dict(clock_pass)
    bad["clkbuf_0"] = ("BUFx12_ASAP7_75t_L", 4e-6, 1e-6, 1e-7)
    expect_fail("clock-tree cell changed by the clock pass", lambda: split(base, bad, netlist, clock_nets, stated))
    bad = dict(clock_pass)
    del bad["output_side/reg_c"]
    expect_fail("register missing from the clock pass", lambda: split(base, bad, netlist, clock_nets, stated))
    expect_fail("SRAM without stated power", lambda: split(base, clock_pass, netlist, clock_nets, {}))
    expect_fail("stated SRAM without instance",
                lambda: split(base, clock_pass, netlist, clock_nets, dict(stated, fakeram7_64x256=2.0)))
    expect_fail("gate without activity", lambda: gating(netlist, clock_nets, {}, clock_pass))

    folder = Path(os.environ.get("TMPDIR", "/tmp")) / f"power_split_selftest_{os.getpid()}"
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "instances.tsv"
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
    table.write_text(header + "_1_\tAND2x2_ASAP7_75t_L\t1e-6\t1e-6\t1e-7\t2.1e-6\n")
    expect_pass("good power table", lambda: read_power(table))
    table.write_text(header + "_1_\tAND2x2_ASAP7_75t_L\t1e-6\t1e-6\t1e-7\t3.1e-6\n")
    expect_fail("power row whose parts do not add up", lambda: read_power(table))
    table.write_text(header + "_1_\tAND2x2_ASAP7_75t_L\t1e-6\tnan\t1e-7\t2.1e-6\n")
    expect_fail("power row with nan", lambda: read_power(table))
    table.write_text(header)
    expect_fail("empty power table", lambda: read_power(table))
    annotation = folder / "annotation.txt"
    readback = "readback g.icg.GCLK 7.4363e+08 0.169176 7.4363e+08 0.169 user\n"
    annotation.write_text("annotated 10\nmissing 0\n" + readback)
    expect_pass("good annotation", lambda: read_annotation(annotation))
    annotation.write_text("annotated 10\nmissing 1\nmissing_pin a.b.A\n" + readback)
    expect_fail("pin without activity", lambda: read_annotation(annotation))
    annotation.write_text("annotated 10\nmissing 0\n")
    expect_fail("no pin read back", lambda: read_annotation(annotation))
    annotation.write_text("annotated 10\nmissing 0\nreadback g.icg.GCLK 7.4363e+08 0.169176 0.74363 0.169 user\n")
    expect_fail("activity in the wrong time unit", lambda: read_annotation(annotation))

    def sorted_caps():
        annotation.write_text("annotated 10\nmissing 0\n" + readback
                              + "capped r.CLK 2.1e+09 0.48 3.7e+07 0.48 user\ncapped m.rd_out[3] 1e+06 0.5 0 0 unknown\n")
        _, _, _, _, capped, unreached, _ = read_annotation(annotation)
        if [row[0] for row in capped] != ["r.CLK"] or [row[0] for row in unreached] != ["m.rd_out[3]"]:
            raise CheckError("capped and unreached pins mixed up")

    expect_pass("capped and unreached pins", sorted_caps)
    constraints = folder / "func.sdc"
    constraints.write_text("create_clock -period 909 [get_ports clk]\nset_case_analysis 0 [get_ports scan_en]\n")

    def case_dropped():
        copy, dropped = filtered_sdc(constraints, folder)
        if "set_case_analysis" in copy.read_text() or len(dropped) != 1 or "create_clock" not in copy.read_text():
            raise CheckError("case analysis not dropped")

    expect_pass("case analysis left out", case_dropped)
    for path in folder.iterdir():
        path.unlink()
    folder.rmdir()

    for failure in failures:
        print(f"selftest: {failure}")
    print(f"selftest: {len(ran) - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=SIGNOFF)
    parser.add_argument("--estimate", help="placed or clock-tree database, with placement parasitics")
    parser.add_argument("--sdc")
    parser.add_argument("--activity")
    parser.add_argument("--reference", help="power_split.json to compare against")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--limits", type=Path, default=LIMITS)
    parser.add_argument("--platform", type=Path, default=PLATFORM)
    parser.add_argument("--logs", type=Path, default=LOGS)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--ideal-clock-slew", type=float, default=IDEAL_CLOCK_SLEW_PS,
                        help="slew in ps on every clock pin of a database without a clock tree")
    parser.add_argument("--reuse", action="store_true", help="read the OpenROAD results already in --out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.out is None:
        parser.error("--out is needed")
    if args.estimate and not (args.sdc and args.activity):
        parser.error("--estimate needs --sdc and --activity")
    if not args.estimate and args.sdc is None:
        args.sdc = str(BUILD / "flow" / "results" / "asap7" / "micromesh_bounds" / "eco" / "6_final.sdc")
    try:
        build(args)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"power_split: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
