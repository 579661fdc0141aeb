import argparse
import re
import sys
from pathlib import Path

# OpenSTA turns off a clock gate's unconditional CLK to GCLK arc, the only one with a rising edge, once a
# conditional arc of the same pins has a true condition. With SE held at 1 in shift, the condition of the open
# gate's fall arc is true, so every register behind a clock gate lost its clock and its checks. The copies
# leave that condition out of the GCLK arcs and change nothing else.
OPEN_GATE = re.compile(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')
CELL = re.compile(r'\s*cell\s*\(\s*"?(\w+)')
PIN = re.compile(r'\s*pin\s*\(\s*"?(\w+)')
TIMING = re.compile(r"\s*timing\s*\(\s*\)\s*\{")


def strip(text):
    kept = []
    gates = set()
    removed = 0
    depth = 0
    cell = pin = ""
    timing = None
    for line in text.splitlines(keepends=True):
        if found := CELL.match(line):
            cell = found.group(1)
        if found := PIN.match(line):
            pin = found.group(1)
        if timing is None and cell.startswith("ICG") and pin == "GCLK" and TIMING.match(line):
            timing = depth
            gates.add(cell)
        if timing is not None and depth == timing + 1 and OPEN_GATE.match(line):
            removed += 1
            continue
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing:
            timing = None
        kept.append(line)
    return "".join(kept), len(gates), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        for vt in ("LVT", "SLVT", "RVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            text, gates, removed = strip((Path(args.platform) / "lib/NLDM" / name).read_text())
            if not gates or removed != gates:
                sys.exit(f"eco_liberty: {name} has {gates} clock gates and {removed} open-gate conditions on GCLK")
            (output / name).write_text(text)
            print(f"eco_liberty: {name}, condition left out of {removed} clock gates")


if __name__ == "__main__":
    main()
