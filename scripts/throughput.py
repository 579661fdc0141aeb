#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "own_checks" / "throughput"
CELL_MODELS = ROOT / "tests" / "unit" / "cell_models.v"

# one level-5 triangle every 256 cycles at six lanes
RATE_CYCLES = 256
RATE_LANES = 6
LIMIT = RATE_CYCLES * RATE_LANES
DESIGN = ROOT / "design.json"


def sources():
    design = json.loads(DESIGN.read_text())
    files = [ROOT / name for name in design["files"]]
    files += sorted((ROOT / "rtl" / "models").glob("*.v")) + [CELL_MODELS]
    files += [ROOT / name for name in design["bench"]["files"]]
    return design, files


def build(out):
    design, files = sources()
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {', '.join(missing)}")
    binary = out / "obj" / design["bench"]["top"]
    if binary.exists() and binary.stat().st_mtime > max(path.stat().st_mtime for path in files):
        return binary, 0.0
    start = time.time()
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"]["timescale"], "--top-module", design["bench"]["top"],
               "-Mdir", str(out / "obj"), "-o", design["bench"]["top"], *map(str, files)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise RuntimeError("verilator build time-out after 3600 s")
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"verilator build failed, see {out / 'build.log'}")
    return binary, time.time() - start


def run_workload(out, period):
    binary, build_seconds = build(out)
    start = time.time()
    log = out / "workload.log"
    try:
        result = subprocess.run([str(binary), "+test=workload", f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=900)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "workload run time-out after 900 s\n"
    log.write_text(text)
    return log, build_seconds, time.time() - start


def figures(text):
    values = {}
    for name in ("lanes", "triangle_cycles"):
        found = re.findall(rf"(?m)^FIGURE {name} (\S+)\s*$", text)
        if len(found) != 1:
            raise ValueError(f"{len(found)} 'FIGURE {name}' lines, one expected")
        try:
            values[name] = float(found[0])
        except ValueError:
            raise ValueError(f"'FIGURE {name} {found[0]}' is not a number")
    if values["lanes"] <= 0 or values["lanes"] != int(values["lanes"]):
        raise ValueError(f"lane count {values['lanes']} is not a positive whole number")
    return int(values["lanes"]), values["triangle_cycles"]


def check(log):
    if not log.is_file():
        print(f"throughput: FAIL, {log} is missing")
        return False
    text = log.read_text(errors="replace")
    try:
        lanes, cycles = figures(text)
    except ValueError as error:
        print(f"throughput: FAIL, {log}: {error}")
        return False
    if "BENCH FAIL" in text or not re.search(r"(?m)^BENCH PASS\s*$", text):
        print(f"throughput: FAIL, {log}: the workload run did not end with BENCH PASS")
        return False
    product = lanes * cycles
    passed = product <= LIMIT
    print(f"{log}: {lanes} lanes, a level-5 triangle every {cycles:.2f} cycles")
    print(f"throughput: {'PASS' if passed else 'FAIL'}, triangle_cycles x lanes = {product:.1f}, "
          f"limit {LIMIT} ({RATE_CYCLES} cycles at {RATE_LANES} lanes, {LIMIT / lanes:.1f} cycles at {lanes})")
    return passed


def selftest(log):
    folder = Path(tempfile.mkdtemp(prefix="throughput_", dir=ROOT / "build" / "own_checks"))
    text = log.read_text()
    lanes, _ = figures(text)
    slow = LIMIT / lanes + 1.0
    (folder / "slow.log").write_text(re.sub(r"(?m)^FIGURE triangle_cycles \S+", f"FIGURE triangle_cycles {slow:.2f}", text))
    (folder / "no_figures.log").write_text(re.sub(r"(?m)^FIGURE (lanes|triangle_cycles) .*\n", "", text))
    cases = [("good log", log, True),
             (f"triangle_cycles {slow:.2f} at {lanes} lanes", folder / "slow.log", False),
             ("no FIGURE lines", folder / "no_figures.log", False),
             ("missing log", folder / "missing.log", False)]
    ok = True
    for label, case, expected in cases:
        print(f"-- {label}")
        if check(case) != expected:
            ok = False
            print(f"   selftest: should {'pass' if expected else 'fail'}")
    shutil.rmtree(folder)
    print(f"throughput selftest: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="level-5 triangle rate of the workload run")
    parser.add_argument("--log", type=Path, help="read this workload log instead of running the bench")
    parser.add_argument("--period", default="0.909", help="clk period in ns for the run")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--design", type=Path, default=DESIGN, help="design file naming the RTL and the bench")
    args = parser.parse_args()
    DESIGN = args.design.resolve()

    log = args.log
    if log is None:
        try:
            log, build_seconds, run_seconds = run_workload(args.out, args.period)
        except RuntimeError as error:
            print(f"throughput: FAIL, {error}")
            return 1
        built = f"build {build_seconds:.0f} s" if build_seconds else "build up to date"
        print(f"workload run: {built}, run {run_seconds:.0f} s, log {log}")
    if args.selftest:
        try:
            figures(log.read_text())
        except (OSError, ValueError) as error:
            print(f"throughput selftest: FAIL, the good log cannot be used: {error}")
            return 1
        return 0 if selftest(log) else 1
    return 0 if check(log) else 1


if __name__ == "__main__":
    sys.exit(main())
