#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build" / "equiv"
RELEASE = ROOT / "tests" / "equiv" / "release"

# cycles of the bounded check, deep enough to fill and drain every pipeline of the unit
DEPTH = {
    "input_unit": 16,
}


def released(unit, folder):
    text = (RELEASE / f"{unit}.sv").read_text()
    if not re.search(rf"^module {unit}\b", text, re.M):
        raise SystemExit(f"{unit}: module header not found in the release copy")
    copy = folder / f"{unit}_gold.sv"
    copy.write_text(re.sub(rf"^module {unit}\b", f"module {unit}_gold", text, count=1, flags=re.M))
    return copy


def script(unit, gold, revised, depth):
    # The miter starts both units from all-zero registers, so that the storage without reset is
    # alike in both, and holds reset in the first cycle. Every input is free after that.
    return "\n".join([
        f"read_slang --top {unit}_gold {gold}",
        f"read_slang --top {unit} {revised}",
        "proc",
        "memory_map",
        f"miter -equiv -flatten -make_assert -ignore_gold_x {unit}_gold {unit} miter",
        "hierarchy -top miter",
        "opt -fast",
        "select -assert-min 1 miter/t:$assert",
        f"sat -verify -prove-asserts -set-init-zero -set-at 1 in_reset 1 -seq {depth} -timeout 3000 miter",
        "",
    ])


def simulate(unit, gold, revised, folder, cycles):
    bench = ROOT / "tests" / "equiv" / f"{unit}_cosim.sv"
    build = folder / ("cosim_revised" if revised != ROOT / "rtl" / f"{unit}.sv" else "cosim")
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", f"{unit}_cosim", "--Mdir", str(build), "-o", "cosim",
                    str(gold), str(revised), str(bench)], cwd=ROOT, check=True, capture_output=True)
    run = subprocess.run([str(build / "cosim"), f"+cycles={cycles}"], cwd=ROOT, capture_output=True, text=True)
    print("\n".join(line for line in run.stdout.splitlines() if not line.startswith("- ")))
    return run.returncode == 0 and f"COSIM PASS {cycles} cycles" in run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(DEPTH))
    parser.add_argument("--revised", type=Path, help="source to check in place of rtl/UNIT.sv")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--simulate", type=int, metavar="CYCLES",
                        help="random co-simulation of both versions in place of the formal check")
    parser.add_argument("--mutate", action="store_true", help="check a copy with the second-entry select swapped")
    args = parser.parse_args()

    folder = OUT / args.unit
    folder.mkdir(parents=True, exist_ok=True)
    gold = released(args.unit, folder)
    revised = (args.revised or ROOT / "rtl" / f"{args.unit}.sv").resolve()
    if args.mutate:
        text = revised.read_text()
        site = "2'd1: first_taken = beat_in ? beat : second;"
        if text.count(site) != 1:
            raise SystemExit("the mutation site is not found")
        revised = folder / "mutant.sv"
        revised.write_text(text.replace(site, "2'd1: first_taken = beat_in ? second : beat;"))
    if args.simulate:
        return 0 if simulate(args.unit, gold, revised, folder, args.simulate) else 1

    depth = args.depth or DEPTH[args.unit]
    name = "revised" if args.revised else "miter"
    (folder / f"{name}.ys").write_text(script(args.unit, gold, revised, depth))

    log = folder / f"{name}.log"
    status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(folder / f"{name}.ys")], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    proved = status == 0 and "SAT proof finished - no model found: SUCCESS!" in text
    verdict = "EQUIVALENT" if proved else "NOT EQUIVALENT"
    print(f"{verdict} {args.unit} ({revised.relative_to(ROOT) if revised.is_relative_to(ROOT) else revised}"
          f" against release 1.0, {depth} cycles from reset)")
    if not proved:
        print(f"see {log}")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
