#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("corner generator", "arithmetic.corners"),
    ("expansion lane 0", "arithmetic.gen_lane[0].expansion"),
    ("expansion lane 1", "arithmetic.gen_lane[1].expansion"),
    ("expansion lane 2", "arithmetic.gen_lane[2].expansion"),
    ("node scheduler", "front.scheduler"),
    ("output unit", "output_side"),
    ("displacement decoder", "front.decoder"),
    ("offset unit", "arithmetic.offsets"),
    ("input unit", "front.input_side"),
    ("min-max tree", "front.tree"),
    ("box reducer", "arithmetic.reducer"),
    ("record queue", "front.records"),
    ("block queue", "front.blocks"),
    ("node reduction", "front.reduction"),
]
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SKIP = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
ADDED = re.compile(r"^((hold|place|rebuffer|split|wire|clone|input|output|load_slew|max_length|clkload)\d+"
                   r"|(clkbuf|delaybuf|sram_clock_buffer|scan_out_buffer)_\w+)$")


def unit_of(path):
    for unit, prefix in UNITS:
        if path == prefix or path.startswith(prefix + "."):
            return unit
    return "rest of the block"


def read_stat(path):
    cells, flops, area = Counter(), Counter(), Counter()
    module = None
    for line in open(path):
        if line.startswith("==="):
            match = re.match(r"=== (\S+) ===$", line.strip())
            module = match.group(1) if match else None
            continue
        if module is None or ("$" not in module and module != "micromesh_bounds"):
            continue
        name = module.split("$", 1)[-1]
        if name.startswith("micromesh_bounds"):
            name = name[len("micromesh_bounds"):].lstrip(".")
        if ".ram" in name or name.endswith("memory") or re.search(r"\bram\b", name):
            continue
        match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+_ASAP7_75t_\w+)$", line)
        if match:
            count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            unit = unit_of(name)
            cells[unit] += count
            area[unit] += cell_area
            if FLOP.match(cell):
                flops[unit] += count
    return cells, flops, area


def read_final(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cells, added, area = Counter(), Counter(), Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or SKIP.match(inst.getName()):
            continue
        name = inst.getName().replace("\\", "")
        path = ".".join(name.split("/")[:-1])
        unit = unit_of(path)
        cells[unit] += 1
        area[unit] += master.getWidth() * master.getHeight() / micron**2
        if ADDED.match(name.split("/")[-1]):
            added[unit] += 1
    return cells, added, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--odb", help="final database, for the cells that placement, the tree and routing add")
    args = parser.parse_args()

    cells, flops, area = read_stat(args.stat)
    if not cells:
        sys.exit("unit_table: no cells read from " + args.stat)
    final = read_final(args.odb) if args.odb else None
    units = [unit for unit, _ in UNITS] + ["rest of the block"]
    header = ["unit", "cells", "flip-flops", "area (um2)"]
    if final:
        header += ["final cells", "added cells", "final area (um2)"]
    rows = []
    for unit in units + ["total"]:
        pick = (lambda counter: sum(counter.values())) if unit == "total" else (lambda counter: counter[unit])
        row = [unit, f"{pick(cells):,}", f"{pick(flops):,}", f"{pick(area):,.0f}"]
        if final:
            row += [f"{pick(final[0]):,}", f"{pick(final[1]):,}", f"{pick(final[2]):,.0f}"]
        rows.append(row)
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
