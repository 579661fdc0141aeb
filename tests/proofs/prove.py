#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "proofs"
OUT = ROOT / "build" / "proofs"
MACROS = sorted((ROOT / "rtl" / "models").glob("*.v"))
MAX_STEPS = 12
RUN_SECONDS = 900

# wrong is a change that is not equivalent, for the self-test
PROOFS = {
    "record_queue": {
        "source": "rtl/record_queue.sv",
        "module": "record_queue",
        "top": "record_queue_proof",
        "mutant": "bit 5 of 'allocate_pointer - release_pointer' stuck at 0 in full",
        "original": "  assign full = (allocate_pointer - release_pointer) == 7'd64;\n",
        "mutated": "  assign full = ((allocate_pointer - release_pointer) & 7'b1011111) == 7'd64;\n",
        "wrong": "  assign full = ((allocate_pointer - release_pointer) | 7'b1000000) == 7'd64;\n",
    },
    "offset_unit": {
        "source": "rtl/offset_unit.sv",
        "module": "offset_unit",
        "top": "offset_unit_proof",
        "mutant": "tag[LATENCY-1].valid stuck at 1 in the write enable of max_low and max_high",
        "original": "    if (tag[LATENCY-1].valid & tag[LATENCY-1].maximum) begin\n",
        "mutated": "    if (1'b1 & tag[LATENCY-1].maximum) begin\n",
        "wrong": "    if (tag[LATENCY-1].valid & 1'b1) begin\n",
    },
}


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def relative(path):
    return str(path.relative_to(ROOT))


def patch(proof, replacement, folder):
    text = (ROOT / proof["source"]).read_text()
    header = f"module {proof['module']} ("
    if text.count(proof["original"]) != 1 or text.count(header) != 1:
        raise SystemExit(f"{proof['source']}: the line to mutate or the module header is not found exactly once")
    text = text.replace(proof["original"], replacement).replace(header, f"module {proof['module']}_mutant (")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / f"{proof['module']}_mutant.sv"
    copy.write_text(text)
    return copy


def script(proof, copy, steps):
    files = " ".join(relative(path) for path in [*rtl_files(), copy, HERE / f"{proof['top']}.sv"])
    macros = " ".join(relative(path) for path in MACROS)
    # every cell left must have a SAT model, so that nothing is skipped in silence
    return "\n".join([
        f"read_verilog -lib {macros}",
        f"read_slang --top {proof['top']} {files}",
        f"hierarchy -top {proof['top']}",
        "proc",
        "chformal -lower",
        "flatten",
        "memory_map",
        "opt",
        "select -assert-none t:* t:$* %d",
        "select -assert-min 1 t:$assert",
        f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -verify -maxsteps {steps}",
        "",
    ])


def prove(name, replacement, folder, steps):
    proof = PROOFS[name]
    copy = patch(proof, replacement, folder)
    (folder / "proof.ys").write_text(script(proof, copy, steps))
    command = ["yosys", "-q", "-l", relative(folder / "proof.log"), "-s", relative(folder / "proof.ys")]
    (folder / "proof.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"time-out after {RUN_SECONDS} s", time.time() - start
    log = (folder / "proof.log").read_text() if (folder / "proof.log").exists() else result.stdout + result.stderr
    lengths = re.findall(r"Base case for induction length (\d+) proven", log)
    if result.returncode == 0 and "Induction step proven: SUCCESS!" in log and lengths:
        return True, f"Induction step proven: SUCCESS! (induction length {lengths[-1]})", time.time() - start
    if "Reached maximum number of time steps" in log:
        return False, f"undecided within {steps} steps", time.time() - start
    if "model found for base case: FAIL!" in log:
        return False, "counterexample in the base case", time.time() - start
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    return False, errors[-1] if errors else f"yosys exit status {result.returncode}", time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    failures = 0
    if not args.selftest:
        for name, proof in PROOFS.items():
            proven, outcome, seconds = prove(name, proof["mutated"], OUT / name, MAX_STEPS)
            print(f"{'PROVEN' if proven else 'FAILED'}  {name}: {proof['mutant']}: {outcome}, {seconds:.0f} s")
            print(f"        {(OUT / name / 'proof.cmd').read_text().strip()}")
            failures += not proven
        print(f"{len(PROOFS) - failures} of {len(PROOFS)} mutants proven equivalent")
        return 1 if failures else 0

    # a change that is not equivalent, and a real mutant given too few steps, must both fail
    cases = [(name, proof["wrong"], MAX_STEPS, "not equivalent") for name, proof in PROOFS.items()]
    cases.append(("offset_unit", PROOFS["offset_unit"]["mutated"], 3, "too few steps"))
    for name, replacement, steps, fault in cases:
        proven, outcome, seconds = prove(name, replacement, OUT / "selftest" / f"{name}_{steps}", steps)
        print(f"{'missed' if proven else 'caught'}  {name}, {fault}: {outcome}, {seconds:.0f} s")
        failures += proven
    print(f"{len(cases) - failures} of {len(cases)} faults caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
