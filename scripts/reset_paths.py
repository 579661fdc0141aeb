#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = ROOT / "build" / "platform" / "asap7"
OUT = ROOT / "build" / "reset_paths"

# cells that store state; their input pins end a trace
SEQUENTIAL = re.compile(r"DFF|SDF|ICG|DHL|DLL|fakeram", re.IGNORECASE)
SYNCHRONISER_CELL = re.compile(r"^DFFASRHQN")
ASYNC_PINS = ("SETN", "RESETN")
# single-input cells that pass a net on: buffers, hold buffers and inverters
REPEATER_CELL = re.compile(r"^(BUF|HB|INV)")


def liberty_files():
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            files += sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*")))
    files += [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib")
              for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64")]
    missing = [name for name in files if not Path(name).exists()]
    if len(files) < 16 or missing:
        raise SystemExit(f"reset_paths: Liberty files missing under {PLATFORM} (run make platform): {missing[:3]}")
    return files


def flat_json(netlist, top):
    OUT.mkdir(parents=True, exist_ok=True)
    target = OUT / (Path(netlist).stem + ".json")
    reads = " ".join(f"read_liberty -lib -ignore_miss_func {name};" for name in liberty_files())
    script = (f"{reads} read_verilog -sv {netlist}; hierarchy -top {top}; proc; "
              f"setattr -mod -unset keep_hierarchy *; flatten; opt_clean; write_json {target}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        raise SystemExit(f"reset_paths: yosys failed on {netlist}:\n{result.stderr[-2000:]}")
    return json.loads(target.read_text())["modules"][top]


def constant(bit):
    return bit in ("0", "1", "x", "z")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.sinks = defaultdict(list)
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not constant(bit) and (bit not in self.names or self.names[bit].startswith("$")):
                    self.names[bit] = name
        # nets driven by tie cells are constants too
        self.tied = {bit for name in self.cells if self.cells[name]["type"].startswith("TIE")
                     for bit in self.outputs(name)}
        self.output_bits = set()
        for name, port in module["ports"].items():
            if port["direction"] == "output":
                self.output_bits.update(bit for bit in port["bits"] if not constant(bit))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    for bit in bits:
                        if not constant(bit):
                            self.sinks[bit].append((name, pin))

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(pin) == "output" for bit in bits if not constant(bit)]

    def live_async(self, name):
        cell = self.cells[name]
        return any(not all(constant(bit) or bit in self.tied for bit in cell["connections"].get(pin, ["1"]))
                   for pin in ASYNC_PINS)

    def flags(self):
        # flip-flops set or cleared by a live signal change at any time, so their outputs are asynchronous
        return sorted(name for name, cell in self.cells.items()
                      if SYNCHRONISER_CELL.match(cell["type"]) and self.live_async(name))

    def trace(self, start_bits):
        seen = set(start_bits)
        queue = list(start_bits)
        endpoints = []
        ports = set()
        while queue:
            bit = queue.pop()
            if bit in self.output_bits:
                ports.add(self.names.get(bit, str(bit)))
            for name, pin in self.sinks[bit]:
                cell = self.cells[name]
                if SEQUENTIAL.search(cell["type"]):
                    endpoints.append((name, pin, cell["type"]))
                    continue
                for out in self.outputs(name):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return endpoints, ports


def bypass_retiming(module):
    # the shape of release 1.3: the logic reads the asynchronous flag itself, so each pair of stages that
    # retimes a flag is taken out and the pair's output net joined to the flag
    # on a placed netlist, buffers or hold buffers may sit between the stages, so each stage's D is
    # traced back through single-input buffers and inverters to the net that the previous stage drives
    netlist = Netlist(module)
    driver = {}
    for name, cell in module["cells"].items():
        if REPEATER_CELL.match(cell["type"]):
            inputs = [bits[0] for pin, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(pin) == "input"]
            for bit in netlist.outputs(name):
                driver[bit] = inputs[0]

    def origin(bit):
        seen = set()
        while bit in driver and bit not in seen:
            seen.add(bit)
            bit = driver[bit]
        return bit

    stages = {}
    for name, cell in module["cells"].items():
        if SYNCHRONISER_CELL.match(cell["type"]) and not netlist.live_async(name):
            stages[origin(cell["connections"]["D"][0])] = cell["connections"]["QN"][0]
    joins = {}
    for name in netlist.flags():
        for flag in netlist.outputs(name):
            middle = stages.get(flag)
            if middle is not None and middle in stages:
                joins[stages[middle]] = flag
    if not joins:
        raise SystemExit("reset_paths: selftest found no retiming stages to take out")
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                cell["connections"][pin] = [joins.get(bit, bit) for bit in bits]
    return len(joins)


def check(module, expected_flags):
    netlist = Netlist(module)
    flags = netlist.flags()
    failures = 0
    if len(flags) < expected_flags:
        print(f"FAIL: {len(flags)} asynchronously set or cleared flip-flops found, at least {expected_flags} expected")
        failures += 1
    for name in flags:
        endpoints, ports = netlist.trace(netlist.outputs(name))
        allowed = [end for end in endpoints if SYNCHRONISER_CELL.match(end[2]) and end[1] == "D"]
        wrong = [end for end in endpoints if end not in allowed]
        verdict = "ok" if not wrong else "FAIL"
        print(f"{verdict}  {name}: {len(allowed)} synchroniser stages, ports {sorted(ports) or 'none'}, "
              f"{len(wrong)} other register pins")
        for end in wrong[:5]:
            print(f"        {end[0]}/{end[1]} ({end[2]})")
        failures += bool(wrong)
    return failures


def main():
    parser = argparse.ArgumentParser(description="asynchronously asserted resets reach only synchroniser "
                                     "stages and port gates")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="micromesh_bounds")
    parser.add_argument("--flags", type=int, default=2, help="fewest asynchronous flags that the netlist must hold")
    parser.add_argument("--selftest", action="store_true",
                        help="take out the retiming stages, which must then fail")
    arguments = parser.parse_args()

    module = flat_json(arguments.netlist, arguments.top)
    if arguments.selftest:
        joined = bypass_retiming(module)
        print(f"selftest: {joined} pairs of retiming stages taken out")
        failures = check(module, arguments.flags)
        if failures:
            print("RESET PATHS SELFTEST PASS: the flags reach other registers without their retiming")
            sys.exit(0)
        print("RESET PATHS SELFTEST FAIL: the check passed a netlist without retiming")
        sys.exit(1)

    failures = check(module, arguments.flags)
    print(f"RESET PATHS {'PASS' if failures == 0 else 'FAIL'}: {arguments.netlist}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
