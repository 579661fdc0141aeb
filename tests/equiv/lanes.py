#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build" / "equiv"
RELEASE = ROOT / "tests" / "equiv" / "release"
SHARED = ["rtl/float_pack.sv", "rtl/rounding_adder.sv"]

# every module of the release copies takes this suffix
SUFFIX = "_release"

# each mutation changes a reachable result of the current copy, for the self-test
UNITS = {
    "rounding_adder": {
        "files": SHARED,
        "module": "rounding_adder",
        "parameters": "#(.WIDTH(63), .PRODUCT_WIDTH(37))",
        "inputs": {"product_sum": 37, "product_carry": 37, "addend": 62, "sticky": 1, "product_sign": 1,
                   "addend_sign": 1, "subtract": 1, "lsb_exponent": 12, "special": 1},
        "outputs": {"result_down": 32, "result_up": 32},
        "depth": 4,
        "mutation": ("result_up <= count_special ? {count_sign, 31'h7f80_0000}",
                     "result_up <= count_special ? {count_sign, 31'h7f80_0001}"),
    },
    "lane_multiply_add_down": {
        "files": SHARED + ["rtl/lane_multiply_add.sv"],
        "module": "lane_multiply_add",
        "parameters": "#(.ROUND_UP(1'b0))",
        "inputs": {"position": 32, "direction": 32, "offset": 32},
        "outputs": {"result": 32},
        "depth": 6,
        "mutation": ("result_down <= count_special ? {count_sign, 31'h7f80_0000}",
                     "result_down <= count_special ? {count_sign, 31'h7f80_0001}"),
    },
    "lane_multiply_add_up": {
        "files": SHARED + ["rtl/lane_multiply_add.sv"],
        "module": "lane_multiply_add",
        "parameters": "#(.ROUND_UP(1'b1))",
        "inputs": {"position": 32, "direction": 32, "offset": 32},
        "outputs": {"result": 32},
        "depth": 6,
        "mutation": ("result_up <= count_special ? {count_sign, 31'h7f80_0000}",
                     "result_up <= count_special ? {count_sign, 31'h7f80_0001}"),
    },
    "expansion_lane": {
        "files": SHARED + ["rtl/lane_multiply_add.sv", "rtl/expansion_lane.sv"],
        "module": "expansion_lane",
        "parameters": "",
        "inputs": {name: 32 for name in ["position_low", "position_high", "direction_low", "direction_high",
                                         "offset_low", "offset_high"]},
        "outputs": {"lower": 32, "upper": 32},
        "depth": 6,
        "mutation": ("result_up <= count_special ? {count_sign, 31'h7f80_0000}",
                     "result_up <= count_special ? {count_sign, 31'h7f80_0001}"),
    },
}


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, re.MULTILINE)


def rename(text, names):
    for name in names:
        text = re.sub(rf"\b{name}\b", name + SUFFIX, text)
    return text


def copies(unit, folder, mutate):
    folder.mkdir(parents=True, exist_ok=True)
    current = []
    released = []
    texts = {name: (RELEASE / Path(name).name).read_text() for name in unit["files"]}
    names = [module for text in texts.values() for module in module_names(text)]
    for name in unit["files"]:
        text = (ROOT / name).read_text()
        if mutate and unit["mutation"][0] in text:
            if text.count(unit["mutation"][0]) != 1:
                raise SystemExit(f"{name}: the mutation site is not unique")
            text = text.replace(*unit["mutation"])
            mutate = False
        path = folder / Path(name).name
        path.write_text(text)
        current.append(path)

        path = folder / (Path(name).stem + SUFFIX + ".sv")
        path.write_text(rename(texts[name], names))
        released.append(path)
    if mutate:
        raise SystemExit("the mutation site is not found")
    return current, released


def wrapper(unit, folder):
    ports = ["  input  logic clk"]
    ports += [f"  input  logic [{width - 1}:0] {name}" for name, width in unit["inputs"].items()]
    ports += [f"  output logic [{width - 1}:0] {name}_{side}" for side in ("current", "release")
              for name, width in unit["outputs"].items()]
    ports.append("  output logic same")
    body = []
    for side, module in (("current", unit["module"]), ("release", unit["module"] + SUFFIX)):
        connections = ["    .clk (clk)"] + [f"    .{name} ({name})" for name in unit["inputs"]]
        connections += [f"    .{name} ({name}_{side})" for name in unit["outputs"]]
        body.append(f"  {module} {unit['parameters']} {side}_copy (\n" + ",\n".join(connections) + "\n  );\n")
    compare = " & ".join(f"({name}_current == {name}_release)" for name in unit["outputs"])
    text = "module equiv_top (\n" + ",\n".join(ports) + "\n);\n\n" + "\n".join(body)
    text += f"\n  assign same = {compare};\n\nendmodule\n"
    path = folder / "equiv_top.sv"
    path.write_text(text)
    return path


def prove(unit, folder, files):
    # The units are pipelines without feedback, so from any start state their
    # outputs depend only on the inputs of the last depth cycles. A check of
    # the cycles after that therefore covers every cycle of every run.
    script = folder / "prove.ys"
    script.write_text("\n".join([
        f"read_slang --top equiv_top {' '.join(str(path) for path in files)}",
        "hierarchy -top equiv_top",
        "proc",
        "flatten",
        "opt -full",
        "opt_clean -purge",
        "stat",
        f"sat -seq {unit['depth'] + 2} -prove same 1 -prove-skip {unit['depth']} -dump_vcd {folder}/trace.vcd -show-ports",
    ]) + "\n")
    log = folder / "prove.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    proven = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text
    return proven, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS) + ["all"])
    parser.add_argument("--selftest", action="store_true",
                        help="check a mutated copy of each unit, which the proof must reject")
    arguments = parser.parse_args()
    names = sorted(UNITS) if arguments.unit == "all" else [arguments.unit]
    failures = 0
    for name in names:
        unit = UNITS[name]
        folder = OUT / (name + ("_mutant" if arguments.selftest else ""))
        current, released = copies(unit, folder, arguments.selftest)
        top = wrapper(unit, folder)
        proven, log = prove(unit, folder, current + released + [top])
        if arguments.selftest:
            verdict = "MUTANT CAUGHT" if not proven else "MUTANT MISSED"
            failures += proven
        else:
            verdict = "EQUIVALENT" if proven else "NOT EQUIVALENT"
            failures += not proven
        print(f"{name}: {verdict} ({log.relative_to(ROOT)})")
    print(f"{'PASS' if failures == 0 else 'FAIL'}: {len(names) - failures} of {len(names)} units")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
