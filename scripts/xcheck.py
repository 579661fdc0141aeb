#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
CELL_MODELS = ROOT / "tests" / "unit" / "cell_models.v"
CASE = ROOT / "tests" / "cases" / "d_level3"
MODELS = sorted((ROOT / "rtl" / "models").glob("*.v"))
DESIGN = ROOT / "design.json"

# each fault drops the reset of one control register that nothing else clears
FAULTS = {
    "apb_access_pending": ("rtl/apb_regs.sv",
                           "      resend_pending <= 1'b1;\n      access_pending <= 1'b0;\n",
                           "      resend_pending <= 1'b1;\n"),
    "output_spare_state": ("rtl/output_unit.sv",
                           "      spare_state <= EMPTY;\n      spare_pending <= 9'd0;\n",
                           "      spare_pending <= 9'd0;\n"),
}


def rtl_files():
    design = json.loads(DESIGN.read_text())
    return [Path(name) for name in design["files"]]


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s: {' '.join(map(str, command))}\n")
        return None
    log.write_text(result.stdout + result.stderr)
    return result


def probe_icarus(folder):
    # icarus 13 rejects some constructs of the RTL, and its messages are passed on as they are
    folder.mkdir(parents=True, exist_ok=True)
    result = run(["iverilog", "-g2012", "-o", str(folder / "probe.vvp"), "-s", "micromesh_bounds",
                  *[str(ROOT / name) for name in rtl_files()], *map(str, MODELS), str(CELL_MODELS)],
                 folder / "probe.log", 300)
    if result is None:
        return ["iverilog time-out"]
    lines = [line.replace(str(ROOT) + "/", "") for line in (result.stdout + result.stderr).splitlines()
             if "sorry" in line or "error" in line]
    if result.returncode != 0 and not lines:
        lines = [f"iverilog exit status {result.returncode}"]
    return lines


def prepare(folder, fault):
    if folder.exists():
        shutil.rmtree(folder)
    for name in rtl_files():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, folder / name)
    if fault:
        name, old, new = FAULTS[fault]
        name = next(str(file) for file in rtl_files() if file.name == Path(name).name)
        text = (folder / name).read_text()
        if text.count(old) != 1:
            raise SystemExit(f"xcheck: fault {fault}: the reset line in {name} is not found exactly once")
        (folder / name).write_text(text.replace(old, new))
        print(f"  planted {fault}: reset removed in {name}")


def elaborate(folder):
    files = " ".join(str(folder / name) for name in rtl_files())
    libraries = " ".join(map(str, [CELL_MODELS, *MODELS]))
    # bwmuxmap because write_verilog has no form for $bwmux
    (folder / "elaborate.ys").write_text(
        f"read_verilog -lib {libraries}\n"
        f"read_slang --top micromesh_bounds {files}\n"
        "hierarchy -check -top micromesh_bounds\n"
        "proc\n"
        "bwmuxmap\n"
        f"write_verilog -noattr {folder / 'elaborated.v'}\n")
    result = run(["yosys", "-q", "-l", str(folder / "yosys.log"), str(folder / "elaborate.ys")],
                 folder / "yosys.out", 900)
    return result is not None and result.returncode == 0 and (folder / "elaborated.v").exists()


def compile_bench(folder, direct):
    (folder / "timescale.v").write_text("`timescale 1ns/1ps\n")
    design = [str(folder / name) for name in rtl_files()] if direct else [str(folder / "elaborated.v")]
    result = run(["iverilog", "-g2012", "-o", str(folder / "bench.vvp"), "-s", "xcheck_tb",
                  str(folder / "timescale.v"), str(BENCH), *design, str(CELL_MODELS), *map(str, MODELS)],
                 folder / "iverilog.log", 900)
    return result is not None and result.returncode == 0


def simulate(folder, case, plusargs):
    result = run(["vvp", "-n", str(folder / "bench.vvp"), f"+case={case}", *plusargs], folder / "vvp.log", 1800)
    if result is None:
        return False, ["XCHECK FAIL: vvp time-out"]
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    passed = result.returncode == 0 and "XCHECK PASS" in lines and not any("FAIL" in line or "ERROR" in line
                                                                           for line in lines)
    return passed, lines or [f"XCHECK FAIL: no bench output, vvp exit status {result.returncode}"]


def check(folder, fault=None, direct=False, case=CASE, plusargs=()):
    start = time.time()
    prepare(folder, fault)
    if not direct and not elaborate(folder):
        return False, [f"yosys failed, see {folder / 'yosys.log'}"], time.time() - start
    if not compile_bench(folder, direct):
        log = (folder / "iverilog.log").read_text().splitlines()
        return False, ["iverilog failed:"] + log[:12], time.time() - start
    passed, lines = simulate(folder, case, plusargs)
    return passed, lines, time.time() - start


def report(label, passed, lines, seconds):
    print(f"{label}: {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)")
    for line in lines:
        print(f"  {line}")


def selftest(out, plusargs, jobs):
    runs = {"good": dict(), "missing case": dict(case=out / "no_such_case")}
    runs.update({f"fault {name}": dict(fault=name) for name in FAULTS})
    expected = {label: label == "good" for label in runs}

    def one(label):
        folder = out / label.replace(" ", "_")
        settings = runs[label]
        if "case" in settings:
            shutil.rmtree(folder, ignore_errors=True)
            folder.mkdir(parents=True)
            shutil.copytree(out / "good", folder, dirs_exist_ok=True)
            start = time.time()
            passed, lines = simulate(folder, settings["case"], plusargs)
            return passed, lines, time.time() - start
        return check(folder, fault=settings.get("fault"), plusargs=plusargs)

    results = {"good": one("good")}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results.update(zip([label for label in runs if label != "good"],
                           pool.map(one, [label for label in runs if label != "good"])))
    ok = True
    for label, (passed, lines, seconds) in results.items():
        report(label, passed, lines, seconds)
        if passed != expected[label]:
            ok = False
            print(f"  selftest: {label} should {'pass' if expected[label] else 'fail'}")
    print(f"xcheck selftest: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own_checks" / "xcheck")
    parser.add_argument("--direct", action="store_true", help="compile the RTL files with Icarus, not through Yosys")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--design", type=Path, default=DESIGN, help="design file naming the RTL")
    args = parser.parse_args()
    DESIGN = args.design.resolve()

    for tool in ("iverilog", "vvp", "yosys"):
        if not shutil.which(tool):
            print(f"xcheck: FAIL, {tool} not found")
            return 1
    for path in (BENCH, CELL_MODELS, *MODELS, CASE.with_suffix(".in.hex"), CASE.with_suffix(".out.hex")):
        if not path.exists():
            print(f"xcheck: FAIL, {path} is missing")
            return 1

    args.out.mkdir(parents=True, exist_ok=True)
    plusargs = []

    problems = probe_icarus(args.out / "probe")
    if problems:
        print("Icarus Verilog does not read the RTL as written:")
        for line in problems:
            print(f"  {line}")
        if not args.direct:
            print("the RTL is simulated as Yosys elaborates it (read_slang, proc, no optimisation)")
    else:
        print("Icarus Verilog reads the RTL as written")

    if args.selftest:
        return 0 if selftest(args.out / "selftest", plusargs, max(1, min(args.jobs, 2))) else 1

    label = "rtl" if args.direct else "elaborated"
    passed, lines, seconds = check(args.out / label, direct=args.direct, plusargs=plusargs)
    report(f"xcheck {label}", passed, lines, seconds)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
