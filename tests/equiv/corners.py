#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RELEASE = ROOT / "tests" / "equiv" / "release"
MODULES = ["float_pack", "midpoint_adder", "direction_sum", "corner_generator"]

MUTATIONS = {
    "corner_generator": ("rtl/corner_generator.sv", "32'h0000_0000 : 32'h0080_0000", "32'h0000_0000 : 32'h0080_0001"),
    "direction_sum": ("rtl/direction_sum.sv", "carry = {inverted, forward[45]};", "carry = {inverted, 1'b0};"),
    "midpoint_adder": ("rtl/midpoint_adder.sv", "assign exponent = $signed({4'd0, add_exponent})",
                       "assign exponent = $signed({4'd0, add_exponent[7:1], 1'b1})"),
}


def release_sources(work, modules=MODULES):
    text = []
    for module in modules:
        source = (RELEASE / f"{module}.sv").read_text()
        for name in MODULES:
            source = re.sub(rf"\b{name}\b", f"{name}_release", source)
        text.append(source)
    path = work / "release.sv"
    path.write_text("\n".join(text))
    return path


def new_sources(work, unit, mutate):
    paths = []
    for module in MODULES:
        source = (ROOT / "rtl" / f"{module}.sv").read_text()
        if mutate and MUTATIONS[unit][0] == f"rtl/{module}.sv":
            old, new = MUTATIONS[unit][1:]
            if old not in source:
                sys.exit(f"mutation target not found in {module}")
            source = source.replace(old, new)
        path = work / f"{module}.sv"
        path.write_text(source)
        paths.append(path)
    return paths


def corner_generator(work, args):
    sources = new_sources(work, "corner_generator", args.mutate) + [release_sources(work)]
    binary = work / "obj" / "Vcorner_generator_tb"
    # all-zero start, since the registers without reset differ before their first write otherwise
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--x-assign", "0", "--x-initial", "0", "--top-module", "corner_generator_tb",
                    f"-DBEAT_CYCLES={args.beat_cycles}", f"-DCYCLES={args.cycles}",
                    "--Mdir", str(work / "obj"), *map(str, sources),
                    str(ROOT / "tests/equiv/corner_generator_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(binary), f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
    print(run.stdout, end="")
    return run.returncode == 0 and "PASS" in run.stdout


MITER = """
read_verilog -sv {new}
read_verilog -sv {release}
chparam -set ROUND_DOWN {down} -set ROUND_UP {up} midpoint_adder
hierarchy -check -top midpoint_adder
proc; memory; flatten; opt_clean
design -stash gold_new
read_verilog -sv {new}
read_verilog -sv {release}
hierarchy -check -top midpoint_adder_release
proc; memory; flatten; opt_clean
rename midpoint_adder_release gold
design -stash gold_release
design -copy-from gold_new -as gate midpoint_adder
design -copy-from gold_release -as gold gold
{strip}
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -set-init-zero -seq 4 -show-ports miter
"""


def midpoint_adder(work, args):
    sources = new_sources(work, "midpoint_adder", args.mutate)
    release = release_sources(work, MODULES[:2])
    new = " ".join(str(path) for path in sources[:2])
    passed = True
    for down, up in [(1, 1), (1, 0), (0, 1)]:
        # an output that is not built is left out of the comparison
        strip = ""
        if not down:
            strip = "delete -port gold/result_down gate/result_down"
        if not up:
            strip = "delete -port gold/result_up gate/result_up"
        script = work / f"midpoint_adder_{down}{up}.ys"
        script.write_text(MITER.format(new=new, release=release, down=down, up=up, strip=strip))
        run = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
        (work / f"midpoint_adder_{down}{up}.log").write_text(run.stdout + run.stderr)
        ok = run.returncode == 0 and "SUCCESS" in run.stdout + run.stderr
        print(f"ROUND_DOWN={down} ROUND_UP={up}: {'proven equal over 4 cycles' if ok else 'FAILED'}")
        passed &= ok
    return passed


EQUIV = """
read_slang --top direction_sum_release {release}
proc; memory; flatten; opt_clean
rename direction_sum_release gold
design -stash gold
read_slang --top direction_sum {new}
proc; memory; flatten; opt_clean
rename direction_sum gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
"""


def direction_sum(work, args):
    sources = new_sources(work, "direction_sum", args.mutate)
    release = release_sources(work, ["float_pack", "direction_sum"])
    script = work / "direction_sum.ys"
    script.write_text(EQUIV.format(new=f"{sources[0]} {sources[2]}", release=release))
    run = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
    (work / "direction_sum.log").write_text(run.stdout + run.stderr)
    status = [line.strip() for line in run.stdout.splitlines() if "are proven and" in line]
    print("\n".join(status[-1:]))
    return run.returncode == 0 and "Equivalence successfully proven" in run.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["corner_generator", "midpoint_adder", "direction_sum"])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--beat-cycles", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", action="store_true")
    args = parser.parse_args()
    work = ROOT / "build" / "equiv" / (args.unit + ("_mutant" if args.mutate else ""))
    work.mkdir(parents=True, exist_ok=True)
    passed = {"corner_generator": corner_generator, "midpoint_adder": midpoint_adder,
              "direction_sum": direction_sum}[args.unit](work, args)
    print(f"{args.unit}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
