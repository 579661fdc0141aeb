#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/micromesh_bounds/base"
BUILD = ROOT / "build/scan_shift"
PLATFORM = ROOT / "build/platform/asap7"
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
OWN_CELLS = ROOT / "tests/scan/cells.v"
WRITE_NETLIST = ROOT / "tests/scan/write_netlist.tcl"
SRAM_MODELS = [ROOT / "rtl/models" / f"{name}.v" for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64")]

TOP = "micromesh_bounds"
CHAINS = 16
CHAIN_CLOCKS = ["apb_clk"] + ["clk"] * (CHAINS - 1)
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BENCH_WORDS = 65536
CORES = 2
KEPT_BUILDS = 4
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--top-module", "scan_shift_tb"]

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET = rf"(?:{NAME}\s*(?:\[\s*\d+\s*\])?|\d+'[bB][01])"
STATEMENT = re.compile(r"(?:[^;\\]++|\\\S+\s)*+;")
MODULE_HEADER = re.compile(rf"\s*module\s+({NAME})\s*\((.*)\)\s*;\s*\Z", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*);\s*\Z", re.S)
DECLARED_NAME = re.compile(rf"\s*({NAME})\s*(?:,|\Z)")
ASSIGN = re.compile(rf"\s*assign\s+({NET})\s*=\s*({NET})\s*;\s*\Z", re.S)
INSTANCE = re.compile(rf"\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*;\s*\Z", re.S)
CONNECTION = re.compile(rf"\s*\.([A-Za-z_][\w$]*)\s*\(\s*(?:({NET})|\{{((?:\s*{NET}\s*,)*\s*{NET})\s*\}})?\s*\)\s*(?:,|\Z)")
ELEMENT = re.compile(rf"\s*({NET})\s*(?:,|\Z)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"\d+'[bB]([01])", text)
    if constant:
        return f"1'b{constant.group(1)}"
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?", text)
    base, bit = match.group(1), match.group(2)
    if base.startswith("\\") and SIMPLE_NAME.match(base[1:]):
        base = base[1:]
    if bit is None:
        return base
    return f"{base} [{bit}]" if base.startswith("\\") else f"{base}[{bit}]"


def shown(name):
    return name.removeprefix("\\")


def verilog_name(name):
    return name + " " if name.startswith("\\") and " " not in name else name


def run(command, log, timeout, **options):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}\n" + "\n".join(tail))


def digest(*parts):
    hasher = hashlib.sha256()
    for part in parts:
        hasher.update(part if isinstance(part, bytes) else str(part).encode())
        hasher.update(b"\0")
    return hasher.hexdigest()[:16]


# cell models

def parse_models(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        pins = {}
        widths = {}
        regs = set(re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
        for direction, kind, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(reg\s+|wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
            for pin in names.split(","):
                pin = pin.strip()
                pins[pin] = direction
                widths[pin] = abs(int(msb) - int(lsb)) + 1 if msb else 1
                if kind.strip() == "reg":
                    regs.add(pin)
        assigns = {left: (invert == "~", right) for left, invert, right in
                   re.findall(r"^\s*assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;", body, re.M)}
        driven = set(re.findall(r"^\s*assign\s+(\w+)\s*=", body, re.M)) | regs
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        cell = {"pins": pins, "widths": widths, "kind": "logic", "input": None, "output": None,
                "undriven": [pin for pin in outputs if pin not in driven]}
        if name.startswith("ICG"):
            cell["kind"] = "gate"
        elif name.startswith("fakeram"):
            cell["kind"] = "macro"
        elif "SI" in pins and "SE" in pins and regs:
            cell["kind"] = "scan"
            cell["output"] = next(pin for pin in outputs if pin in ("Q", "QN"))
        elif regs or "always" in body:
            cell["kind"] = "register"
        elif len(inputs) == 1 and len(outputs) == 1:
            # follow plain and inverting assigns from the output back to the one input
            signal, inverted, steps = outputs[0], False, 0
            while signal in assigns and steps < 8:
                invert, signal = assigns[signal]
                inverted ^= invert
                steps += 1
            if signal == inputs[0]:
                cell["kind"] = "inverter" if inverted else "buffer"
                cell["input"], cell["output"] = inputs[0], outputs[0]
        cells[name] = cell
    return cells


def make_models(thresholds):
    folder = BUILD / "models"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = []
    for tag in sorted(thresholds):
        if tag not in THRESHOLDS:
            raise CheckError(f"cells with threshold tag {tag} have no library")
        for group in LIBRARY_GROUPS:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{THRESHOLDS[tag]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {THRESHOLDS[tag]} TT library in {PLATFORM}/lib/NLDM, found {len(found)}")
            target = folder / found[0].name.removesuffix(".gz")
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
            libraries.append(target.name)

    # abc shrinks every cell to a few gates, which shortens the Verilator build
    models = folder / "cells.v"
    models.unlink(missing_ok=True)
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(libraries)}; proc; opt -purge; "
              f"abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean -purge; write_verilog -noattr {models.name}")
    run(["yosys", "-q", "-p", script], folder / "yosys.log", 600, cwd=folder)
    if not models.exists():
        raise CheckError("yosys wrote no cell models")
    return [models, OWN_CELLS] + SRAM_MODELS


def cell_library(model_files):
    cells = {}
    for path in model_files:
        if not Path(path).exists():
            raise CheckError(f"missing model file {path}")
        for name, cell in parse_models(path).items():
            cells[name] = cell
    return cells


# netlist

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        text = self.text
        position = 0
        header = None
        for match in STATEMENT.finditer(text):
            if match.start() != position:
                raise CheckError(f"{self.path}:{self.line(position)}: cannot read text")
            position = match.end()
            statement = match.group(0)
            start = match.start()
            if header is None:
                header = MODULE_HEADER.match(statement)
                if not header:
                    raise CheckError(f"{self.path}: no module header at the start")
                self.header_end = position
                continue
            keyword = re.match(r"\s*(\w+)", statement)
            keyword = keyword.group(1) if keyword else ""
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(statement, start)
            elif keyword == "assign":
                assign = ASSIGN.match(statement)
                if not assign:
                    raise CheckError(f"{self.path}:{self.line(start)}: cannot read assign")
                self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            elif keyword in ("module", "endmodule"):
                raise CheckError(f"{self.path}:{self.line(start)}: more than one module, a flat netlist is needed")
            else:
                self.instance(statement, start, match.end())
        if text[position:].split() != ["endmodule"]:
            raise CheckError(f"{self.path}:{self.line(position)}: cannot read text")
        if net_name(header.group(1)) != TOP:
            raise CheckError(f"{self.path}: top module is {header.group(1).strip()}, not {TOP}")

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def declaration(self, statement, start):
        match = DECLARATION.match(statement)
        if not match:
            raise CheckError(f"{self.path}:{self.line(start)}: cannot read declaration")
        direction, msb, lsb, names = match.groups()
        position = 0
        while position < len(names.rstrip()):
            item = DECLARED_NAME.match(names, position)
            if not item or item.end() == position:
                raise CheckError(f"{self.path}:{self.line(start)}: cannot read declaration")
            position = item.end()
            if direction == "wire":
                continue
            name = net_name(item.group(1))
            if msb is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[net_name(f"{verilog_name(name)}[{bit}]")] = direction

    def instance(self, statement, start, end):
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{self.path}:{self.line(start)}: cannot read statement")
        cell, name, body = match.groups()
        pins = {}
        position = 0
        while position < len(body) and body[position:].strip():
            connection = CONNECTION.match(body, position)
            if not connection or connection.end() == position:
                raise CheckError(f"{self.path}:{self.line(start)}: cannot read the connections of {name.strip()}")
            position = connection.end()
            pin, single, bits = connection.groups()
            if single is not None:
                pins[pin] = net_name(single)
            elif bits is not None:
                elements = [net_name(element) for element in ELEMENT.findall(bits)]
                for bit, element in enumerate(reversed(elements)):
                    pins[f"{pin}[{bit}]"] = element
        self.instances.append({"cell": cell, "name": net_name(name), "pins": pins, "span": (start, end)})

    def edited(self, edits, cells=(), added=""):
        # an edit connects a pin of an instance to the given net text, and a cell entry changes an instance's cell
        changes = {}
        for instance, pin, value in list(edits) + [(instance, None, cell) for instance, cell in cells]:
            changes.setdefault(instance["span"], []).append((instance, pin, value))
        text = self.text
        for (start, end), group in sorted(changes.items(), reverse=True):
            statement = text[start:end]
            for instance, pin, value in group:
                if pin is None:
                    pattern = rf"^(\s*){instance['cell']}\b"
                else:
                    pattern = rf"^(.*?\.{pin}\s*\(\s*){NET}?(?=\s*\))"
                statement, count = re.subn(pattern, lambda match: match.group(1) + value, statement, count=1, flags=re.S)
                if count != 1:
                    raise CheckError(f"cannot edit {shown(instance['name'])}")
            text = text[:start] + statement + text[end:]
        return text[:self.header_end] + "\n" + added + text[self.header_end:]


# structure

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.problems = []
        self.drivers = {}
        self.sources = {}
        self.connect()

    def connect(self):
        missing = sorted({instance["cell"] for instance in self.netlist.instances if instance["cell"] not in self.cells})
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")
        for cell in sorted({instance["cell"] for instance in self.netlist.instances}):
            if self.cells[cell]["undriven"]:
                raise CheckError(f"the model of {cell} leaves {', '.join(self.cells[cell]['undriven'])} undriven")

        drivers = {}
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                drivers.setdefault(name, []).append(("port", name))
        for constant in ("1'b0", "1'b1"):
            drivers[constant] = [("constant", constant)]
        for left, right in self.netlist.assigns:
            drivers.setdefault(left, []).append(("alias", right))
        open_inputs = []
        for index, instance in enumerate(self.netlist.instances):
            cell = self.cells[instance["cell"]]
            bits = {}
            for pin, net in instance["pins"].items():
                base = pin.split("[")[0]
                if base not in cell["pins"]:
                    raise CheckError(f"{shown(instance['name'])} connects {pin}, which {instance['cell']} does not have")
                bits[base] = bits.get(base, 0) + 1
                if cell["pins"][base] == "output":
                    drivers.setdefault(net, []).append(("pin", index, pin))
            for base, count in bits.items():
                if count != cell["widths"][base] or (count > 1 and base in instance["pins"]):
                    raise CheckError(f"{shown(instance['name'])} connects {count} bits to {base}, "
                                     f"which has {cell['widths'][base]}")
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin not in bits:
                    open_inputs.append(f"{shown(instance['name'])}/{pin}")
        for net, found in drivers.items():
            if len(found) > 1:
                self.problems.append(f"net {shown(net)} has {len(found)} drivers")
        if open_inputs:
            self.problems.append(f"{len(open_inputs)} open inputs, first {open_inputs[0]}")
        self.drivers = {net: found[0] for net, found in drivers.items()}

    def source(self, net, through_gates):
        # start of a net through buffers, inverters and, for clocks, clock gates
        key = (net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inverted = False
        gate = None
        for _ in range(100000):
            driver = self.drivers.get(net)
            if driver is None:
                result = ("undriven", net)
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            if driver[0] in ("port", "constant"):
                result = driver
                break
            instance = self.netlist.instances[driver[1]]
            cell = self.cells[instance["cell"]]
            if cell["kind"] in ("buffer", "inverter"):
                inverted ^= cell["kind"] == "inverter"
                net = instance["pins"].get(cell["input"])
            elif cell["kind"] == "gate" and through_gates and driver[2] == "GCLK":
                gate = gate or instance["name"]
                net = instance["pins"].get("CLK")
            else:
                result = ("cell", f"{instance['cell']} {shown(instance['name'])}/{driver[2]}")
                break
            if net is None:
                result = ("undriven", f"input of {shown(instance['name'])}")
                break
        else:
            result = ("loop", net)
        self.sources[key] = (result, inverted, gate)
        return self.sources[key]

    def trace(self):
        instances = self.netlist.instances
        self.scan = [index for index, instance in enumerate(instances) if self.cells[instance["cell"]]["kind"] == "scan"]
        self.chains = []
        for chain in range(CHAINS):
            self.chains.append(self.trace_chain(chain))

        # coverage
        owner = {}
        for entry in self.chains:
            for index in entry["stages"]:
                owner.setdefault(index, []).append(entry["chain"])
        self.off_chain = [index for index in self.scan if index not in owner]
        self.on_two = [index for index, chains in owner.items() if len(chains) > 1]
        if self.off_chain:
            self.problems.append(f"{counted(len(self.off_chain), 'scan flip-flop')} on no chain, first "
                                 f"{shown(instances[self.off_chain[0]]['name'])}")
        for index in self.on_two[:5]:
            self.problems.append(f"{shown(instances[index]['name'])} is on chains {owner[index]}")

        # registers kept out of the chains
        self.kept = {}
        for instance in instances:
            cell = instance["cell"]
            if self.cells[cell]["kind"] != "register":
                continue
            if cell.startswith("DFFASRHQN") or (cell.startswith("DFFHQN") and "first_stage" in instance["name"]):
                self.kept[cell] = self.kept.get(cell, 0) + 1
            else:
                self.problems.append(f"register {shown(instance['name'])} ({cell}) is outside the chains")

        # clocks and scan enables
        self.gate_loads = {}
        for entry in self.chains:
            clocks = set()
            for index in entry["stages"]:
                (kind, name), inverted, gate = self.source(instances[index]["pins"].get("CLK", "1'b0"), True)
                clocks.add(("~" if inverted else "") + name if kind == "port" else f"{kind} {name}")
                if gate:
                    self.gate_loads.setdefault(gate, []).append(entry["chain"])
            entry["clock"] = clocks.pop() if len(clocks) == 1 else "mixed" if clocks else "-"
            if entry["stages"] and entry["clock"] != CHAIN_CLOCKS[entry["chain"]]:
                entry["problems"].append(f"clocked by {entry['clock']}, not {CHAIN_CLOCKS[entry['chain']]}")
        self.enables = {}
        for index in self.scan + [index for index, instance in enumerate(instances)
                                  if self.cells[instance["cell"]]["kind"] == "gate"]:
            instance = instances[index]
            (kind, name), inverted, _ = self.source(instance["pins"].get("SE", "1'b0"), False)
            label = ("~" if inverted else "") + name if kind in ("port", "constant") else f"{kind} {name}"
            group = "clock gate" if self.cells[instance["cell"]]["kind"] == "gate" else "scan flip-flop"
            self.enables.setdefault(group, {}).setdefault(label, []).append(instance["name"])
        for group, labels in sorted(self.enables.items()):
            for label, names in sorted(labels.items()):
                if label != "scan_en":
                    self.problems.append(f"{len(names)} {group} SE pins driven from {label}, first {shown(names[0])}")

        # the stitch splits the clk registers into chains of equal length; a miss of the balance alone still
        # leaves every chain to be shifted
        lengths = [len(entry["stages"]) for entry in self.chains[1:]]
        self.balance = None
        if max(lengths) - min(lengths) > 1:
            self.balance = f"clk chains run from {min(lengths)} to {max(lengths)} registers, more than one apart"

    def position(self, name):
        for entry in self.chains:
            for place, index in enumerate(entry["stages"]):
                if shown(self.netlist.instances[index]["name"]) == name:
                    return f"chain {entry['chain']}, stage {place + 1} of {len(entry['stages'])} from scan_in"
        return "on no chain"

    def trace_chain(self, chain):
        instances = self.netlist.instances
        entry = {"chain": chain, "stages": [], "inverted": False, "buffers": 0, "inverters": 0, "problems": []}
        end = f"scan_out[{chain}]"
        if self.netlist.ports.get(end) != "output" or self.netlist.ports.get(f"scan_in[{chain}]") != "input":
            entry["problems"].append(f"port scan_in[{chain}] or {end} is missing")
            return entry
        net = end
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                entry["problems"].append(f"net {shown(net)} is undriven")
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    entry["problems"].append(f"starts at {driver[1]}")
                break
            if driver[0] == "constant":
                entry["problems"].append(f"starts at constant {driver[1]}")
                break
            index, pin = driver[1], driver[2]
            if index in seen:
                entry["problems"].append(f"loops at {shown(instances[index]['name'])}")
                break
            seen.add(index)
            instance = instances[index]
            cell = self.cells[instance["cell"]]
            if cell["kind"] == "scan" and pin == cell["output"]:
                entry["stages"].append(index)
                entry["inverted"] ^= pin == "QN"
                net = instance["pins"].get("SI")
            elif cell["kind"] in ("buffer", "inverter"):
                entry[cell["kind"] + "s"] += 1
                entry["inverted"] ^= cell["kind"] == "inverter"
                net = instance["pins"].get(cell["input"])
            else:
                entry["problems"].append(f"passes {instance['cell']} {shown(instance['name'])}/{pin}")
                break
            if net is None:
                entry["problems"].append(f"{shown(instance['name'])} has an open input")
                break
        entry["stages"].reverse()
        return entry


# stimulus and simulation

def stimulus(design, seed):
    longest = max(len(entry["stages"]) for entry in design.chains)
    random_length = 2 * longest + 64
    layout = [("random", random_length), ("zeros", longest), ("ones", longest), ("tail", longest)]
    cycles = sum(length for _, length in layout)
    if cycles > BENCH_WORDS:
        raise CheckError(f"{cycles} shift cycles exceed the bench buffer of {BENCH_WORDS}")
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(f"{seed}:{chain}")
        bits = []
        for section, length in layout:
            if section == "zeros":
                bits += [0] * length
            elif section == "ones":
                bits += [1] * length
            else:
                bits += [generator.getrandbits(1) for _ in range(length)]
        streams.append(bits)
    sections = []
    for section, length in layout:
        sections += [section] * length
    return cycles, streams, sections


def simulator(design, models):
    # a build is kept under the digest of everything that goes into it
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    key = digest(version, *VERILATOR_OPTIONS, *[Path(path).read_bytes() for path in [BENCH] + models], design.netlist.text)
    folder = BUILD / "sim" / key
    return folder, (folder / "built").exists() and (folder / "obj" / "scan_shift_tb").exists()


def start_build(design, models, jobs):
    folder, ready = simulator(design, models)
    if ready:
        return folder, None
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    print(f"building the simulator of {design.netlist.path.name} in {folder}", flush=True)
    command = ["verilator"] + VERILATOR_OPTIONS + ["--verilate-jobs", str(jobs), "--build-jobs", str(jobs),
                                                   "-Mdir", str(folder / "obj"), "-o", "scan_shift_tb"]
    command += [str(path) for path in [BENCH] + models + [design.netlist.path]]
    log = open(folder / "build.log", "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    return folder, (process, log, time.time())


def finish_build(folder, started, timeout=1800):
    if started is None:
        return
    process, log, begun = started
    try:
        status = process.wait(timeout=max(1, timeout - (time.time() - begun)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"verilator build timed out, see {folder}/build.log")
    finally:
        log.close()
    if status != 0:
        tail = (folder / "build.log").read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"verilator build failed, see {folder}/build.log\n" + "\n".join(tail))

    # only the binary is kept, as the objects of one build take about 150 MB
    for path in (folder / "obj").iterdir():
        if path.name != "scan_shift_tb":
            shutil.rmtree(path) if path.is_dir() else path.unlink()
    (folder / "built").touch()


def prune_builds():
    def used(folder):
        marker = folder / "built"
        return (marker if marker.exists() else folder).stat().st_mtime

    folders = sorted((BUILD / "sim").glob("*"), key=used, reverse=True)
    for folder in folders[KEPT_BUILDS:]:
        shutil.rmtree(folder, ignore_errors=True)


def simulate(design, folder, seed):
    cycles, streams, sections = stimulus(design, seed)
    run_folder = folder / f"seed{seed}"
    run_folder.mkdir(exist_ok=True)
    words = []
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            word |= streams[chain][cycle] << chain
        words.append(f"{word:04x}\n")
    (run_folder / "stimulus.hex").write_text("".join(words))
    for name in ("core.txt", "apb.txt"):
        (run_folder / name).unlink(missing_ok=True)
    (folder / "built").touch()
    run([str(folder / "obj" / "scan_shift_tb"), f"+cycles={cycles}", f"+stimulus={run_folder / 'stimulus.hex'}",
         f"+core_out={run_folder / 'core.txt'}", f"+apb_out={run_folder / 'apb.txt'}"], run_folder / "sim.log", 600)
    if f"{cycles} cycles shifted" not in (run_folder / "sim.log").read_text():
        raise CheckError(f"the bench did not finish, see {run_folder}/sim.log")

    samples = {}
    for name, width in (("core.txt", CHAINS - 1), ("apb.txt", 1)):
        path = run_folder / name
        lines = path.read_text().split() if path.exists() else []
        if len(lines) != cycles or any(len(line) != width for line in lines):
            raise CheckError(f"{path} holds {len(lines)} samples, expected {cycles} of {width} bits")
        # the core file holds scan_out[15:1], most significant bit first
        for chain in range(1, CHAINS) if width > 1 else [0]:
            samples[chain] = [line[CHAINS - 1 - chain] if width > 1 else line for line in lines]

    for entry in design.chains:
        chain, length = entry["chain"], len(entry["stages"])
        flip = int(entry["inverted"])
        wrong = {}
        for cycle in range(length, cycles):
            expected = str(streams[chain][cycle - length] ^ flip)
            if samples[chain][cycle] != expected:
                section = sections[cycle - length]
                wrong[section] = wrong.get(section, 0) + 1
        if not wrong:
            continue
        summary = ", ".join(f"{section} {count}" for section, count in wrong.items())
        entry["problems"].append(f"{sum(wrong.values())} of {cycles - length} bits wrong ({summary}); "
                                 + locate(samples[chain], streams[chain], sections.count("random"), cycles))
    return cycles, sections


def locate(samples, stream, random_length, cycles):
    # look for the random part at any delay and either polarity
    if any(sample not in "01" for sample in samples):
        return "unknown values seen"
    observed = int("".join(reversed(samples)), 2)
    sent = int("".join(str(bit) for bit in reversed(stream[:random_length])), 2)
    mask = (1 << random_length) - 1
    for delay in range(0, cycles - random_length + 1):
        window = (observed >> delay) & mask
        if window == sent:
            return f"the random part comes back after {delay} cycles"
        if window == sent ^ mask:
            return f"the random part comes back inverted after {delay} cycles"
    return "the random part never comes back"


# check

def load_netlist(argument):
    path = Path(argument)
    if not path.exists():
        raise CheckError(f"netlist {path} not found")
    if path.suffix != ".odb":
        return path
    target = BUILD / "netlist" / f"{path.stem}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_ODB=str(path.resolve()), SCAN_NETLIST=str(target))
    run(["openroad", "-threads", str(CORES), "-no_splash", "-no_init", "-exit", str(WRITE_NETLIST)],
        target.with_suffix(".log"), 900, env=environment)
    if not target.exists():
        raise CheckError(f"openroad wrote no netlist from {path}")
    return target


def prepare(path, models=None):
    netlist = Netlist(path)
    if models is None:
        tags = {match.group(1) for instance in netlist.instances
                if (match := re.search(r"_ASAP7_75t_([A-Z]+)$", instance["cell"]))}
        models = make_models(tags or {"L"})
    design = Design(netlist, cell_library(models))
    design.trace()
    return design, models


def report(design, simulated, shift=None, registers=None):
    instances = design.netlist.instances
    print(f"netlist {design.netlist.path}: {len(instances)} instances, {len(design.scan)} scan flip-flops")
    kept = ", ".join(f"{count} {cell}" for cell, count in sorted(design.kept.items())) or "none"
    print(f"registers kept out of the chains: {kept}")
    for group, labels in sorted(design.enables.items()):
        text = ", ".join(f"{label} {len(names)}" for label, names in sorted(labels.items()))
        print(f"{group} SE from: {text}")
    if shift:
        cycles, sections = shift
        parts = ", ".join(f"{name} {sections.count(name)}" for name in ("random", "zeros", "ones", "tail"))
        print(f"shifted {cycles} cycles on each clock ({parts})")
    passed = not design.problems
    for entry in design.chains:
        length = len(entry["stages"])
        parity = "inverting" if entry["inverted"] else "true"
        if entry["problems"]:
            result = "FAIL " + "; ".join(entry["problems"])
            passed = False
        elif simulated:
            result = f"pass ({parity}, {counted(entry['buffers'], 'buffer')}, {counted(entry['inverters'], 'inverter')})"
        else:
            result = f"traced ({parity}), not simulated"
            passed = False
        print(f"chain {entry['chain']:2d}  {entry.get('clock', '-'):8s} {length:5d}  {result}")
    for problem in design.problems:
        print(f"FAIL {problem}")
    if design.balance:
        print(f"FAIL balance: {design.balance}")
        passed = False
    for name in registers or ():
        print(f"register {name}: {design.position(name)}")
    return passed


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def structure_fails(design):
    return bool(design.problems) or any(entry["problems"] for entry in design.chains)


def check(argument, seed, registers):
    design, models = prepare(load_netlist(argument))
    shift = None
    if not structure_fails(design):
        folder, started = start_build(design, models, CORES)
        finish_build(folder, started)
        shift = simulate(design, folder, seed)
        prune_builds()
    else:
        print("simulation skipped, the traced chains already fail")
    return report(design, shift is not None, shift, registers)


# self-test

def plant_faults(design):
    instances = design.netlist.instances
    stages = [entry["stages"] for entry in design.chains]
    faults = []

    first = instances[stages[3][len(stages[3]) // 10]]
    second = instances[stages[11][len(stages[11]) * 4 // 10]]
    faults.append({
        "name": "si_swap",
        "text": f"SI of {shown(first['name'])} (chain 3) and {shown(second['name'])} (chain 11) swapped",
        "edits": [(first, "SI", verilog_name(second["pins"]["SI"])), (second, "SI", verilog_name(first["pins"]["SI"]))],
        "added": "",
        "expect": lambda design, shift: bool(design.chains[3]["problems"] and design.chains[11]["problems"]),
    })

    skipped = stages[7][len(stages[7]) // 5]
    after = instances[stages[7][len(stages[7]) // 5 + 1]]
    faults.append({
        "name": "stage_skip",
        "text": f"{shown(instances[skipped]['name'])} (chain 7) bypassed",
        "edits": [(after, "SI", verilog_name(instances[skipped]["pins"]["SI"]))],
        "added": "",
        "expect": lambda design, shift: design.off_chain == [skipped],
    })

    # the shift simulation passes with this fault, because the gate's enable is an OR of valid bits and stays high under random chain data
    gate_name = max(design.gate_loads, key=lambda name: len(design.gate_loads[name]))
    gate = next(instance for instance in instances if instance["name"] == gate_name)
    faults.append({
        "name": "gate_enable",
        "text": f"SE of clock gate {shown(gate_name)} tied low",
        "edits": [(gate, "SE", "1'b0")],
        "added": "",
        "expect": lambda design, shift: any(gate_name in names for labels in design.enables.values()
                                            for label, names in labels.items() if label == "1'b0"),
    })

    # a falling-edge stage shortens chain 5 by one cycle, which only the simulation can see.
    # The inverter and buffer put into chain 0 must be followed by the trace.
    falling = instances[stages[5][len(stages[5]) // 2]]
    falling_cell = re.sub(r"^SDFH", "SDFL", falling["cell"])
    target = instances[stages[0][len(stages[0]) // 2]]
    added = (f"wire selftest_inverted;\nwire selftest_buffered;\n"
             f"INVx1_ASAP7_75t_L selftest_inverter (.A({verilog_name(target['pins']['SI'])}), .Y(selftest_inverted));\n"
             f"BUFx2_ASAP7_75t_L selftest_buffer (.A(selftest_inverted), .Y(selftest_buffered));\n")
    before = dict(design.chains[0])
    early = f"after {len(stages[5]) - 1} cycles"
    faults.append({
        "name": "falling_edge",
        "text": f"{shown(falling['name'])} (chain 5) made {falling_cell}, chain 0 given an inverter and a buffer",
        "edits": [(target, "SI", "selftest_buffered")],
        "cells": [(falling, falling_cell)],
        "added": added,
        "expect": lambda design, shift: (shift is not None and not design.problems
                                         and early in " ".join(design.chains[5]["problems"])
                                         and not design.chains[0]["problems"]
                                         and design.chains[0]["inverted"] != before["inverted"]
                                         and design.chains[0]["buffers"] == before["buffers"] + 1
                                         and design.chains[0]["inverters"] == before["inverters"] + 1
                                         and not any(entry["problems"] for entry in design.chains
                                                     if entry["chain"] not in (0, 5))),
    })
    # one register moved from a shortest clk chain into a longest: the structure holds and every chain shifts,
    # but the balance fails
    lengths = {entry["chain"]: len(entry["stages"]) for entry in design.chains[1:]}
    short = min(lengths, key=lambda chain: (lengths[chain], chain))
    long = max(lengths, key=lambda chain: (lengths[chain], -chain))
    moved = instances[stages[short][len(stages[short]) // 3]]
    after = instances[stages[short][len(stages[short]) // 3 + 1]]
    landing = instances[stages[long][len(stages[long]) // 3]]
    output = verilog_name(moved["pins"][design.cells[moved["cell"]]["output"]])
    faults.append({
        "name": "balance",
        "text": f"{shown(moved['name'])} moved from chain {short} into chain {long}",
        "edits": [(after, "SI", verilog_name(moved["pins"]["SI"])), (moved, "SI", verilog_name(landing["pins"]["SI"])),
                  (landing, "SI", output)],
        "added": "",
        "expect": lambda design, shift: (shift is not None and not design.problems and design.balance is not None
                                         and not any(entry["problems"] for entry in design.chains)
                                         and len(design.chains[short]["stages"]) == lengths[short] - 1
                                         and len(design.chains[long]["stages"]) == lengths[long] + 1),
    })

    # a broken link in chain 9: the trace stops at the open scan input and nothing is simulated
    broken = instances[stages[9][len(stages[9]) // 2]]
    faults.append({
        "name": "open_link",
        "text": f"scan input of {shown(broken['name'])} (chain 9) left on an undriven net",
        "edits": [(broken, "SI", "selftest_open")],
        "added": "wire selftest_open;\n",
        "expect": lambda design, shift: (shift is None and bool(design.chains[9]["problems"])
                                         and "undriven" in " ".join(design.chains[9]["problems"])),
    })
    return faults


def selftest(argument, seed):
    started_at = time.time()
    clean, models = prepare(load_netlist(argument))
    if structure_fails(clean):
        report(clean, False)
        raise CheckError("the clean netlist fails its structure, so no fault can be planted")

    folder = BUILD / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    outcomes = {}
    faults = plant_faults(clean)
    simulated = [({"name": "clean", "text": "clean netlist"}, clean)]
    for fault in faults:
        copy = folder / f"{fault['name']}.v"
        copy.write_text(clean.netlist.edited(fault["edits"], fault.get("cells", ()), fault["added"]))
        design, _ = prepare(copy, models)
        if structure_fails(design):
            print(f"\nselftest {fault['name']}: {fault['text']}")
            passed = report(design, False)
            outcomes[fault["name"]] = ("fails" if not passed else "passes", not passed and fault["expect"](design, None))
        else:
            simulated.append((fault, design))

    # the builds left share the cores
    pending = sum(not simulator(design, models)[1] for _, design in simulated)
    jobs = max(1, CORES // max(1, pending))
    builds = [(fault, design, *start_build(design, models, jobs)) for fault, design in simulated]
    for fault, design, sim_folder, started in builds:
        finish_build(sim_folder, started)
    for fault, design, sim_folder, started in builds:
        shift = simulate(design, sim_folder, seed)
        print(f"\nselftest {fault['name']}: {fault['text']}")
        passed = report(design, True, shift)
        if fault["name"] == "clean":
            outcomes["clean"] = ("passes" if passed else "fails", passed)
        else:
            outcomes[fault["name"]] = ("fails" if not passed else "passes", not passed and fault["expect"](design, shift))
    prune_builds()

    print()
    for name in ["clean"] + [fault["name"] for fault in faults]:
        action, expected = outcomes[name]
        print(f"selftest {name:12s} {action}, {'as expected' if expected else 'NOT as expected'}")
    print(f"selftest took {time.time() - started_at:.0f} s")
    return all(expected for _, expected in outcomes.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(RESULTS / "6_final.v"),
                        help="gate-level netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--register", action="append", help="print the chain and stage of this register")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    started_at = time.time()
    try:
        if args.selftest:
            passed = selftest(args.netlist, args.seed)
            print(f"SCAN SHIFT SELFTEST {'PASS' if passed else 'FAIL'}")
        else:
            passed = check(args.netlist, args.seed, args.register)
            print(f"took {time.time() - started_at:.0f} s")
            print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}")
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"SCAN SHIFT{' SELFTEST' if args.selftest else ''} FAIL")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"SCAN SHIFT{' SELFTEST' if args.selftest else ''} FAIL")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
