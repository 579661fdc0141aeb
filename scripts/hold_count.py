import argparse
import copy
import re
import sys
import time
from pathlib import Path

import odb

HOLD = re.compile(r"(^|/)hold\d+$")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
TABLE = re.compile(r"^Iteration \| Resized \| Buffers ")

# database and the logs of the step that wrote it, in flow order
STAGES = [
    ("3_place", "3_place.odb", []),
    ("4_1_cts", "4_1_cts.odb", ["4_1_cts.log"]),
    ("4_cts", "4_cts.odb", []),
    ("5_1_grt", "5_1_grt.odb", ["5_1_grt.log"]),
    ("5_2_route", "5_2_route.odb", ["5_2_route.log"]),
    ("5_route", "5_route.odb", ["5_3_fillcell.log"]),
    ("6_final", "6_final.odb", ["6_1_fill.log", "6_report.log"]),
    ("eco", None, ["6_0_eco.log", "6_0_hold_*.log", "6_report.log"]),
]


class CountError(Exception):
    pass


def hold_cells(path):
    if not Path(path).is_file():
        raise CountError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CountError(f"{path} holds no block")
    cells = {}
    other_delay_cells = 0
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if HOLD.search(inst.getName()):
            cells[inst.getName()] = master
        elif master.startswith("HB"):
            other_delay_cells += 1
    odb.dbDatabase.destroy(db)
    return cells, other_delay_cells


def read_log(path):
    inserted = []
    resets = []
    buffers = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = INSERTED.search(line)
        if match:
            inserted.append((number, int(match.group(1))))
        if TABLE.match(line):
            buffers = -1
            continue
        if "|" not in line:
            if not line.startswith("---"):
                buffers = None
            continue
        fields = line.split("|")
        if buffers is None or len(fields) < 8:
            continue
        try:
            count = int(fields[2])
        except ValueError:
            continue

        # the hold table's buffer column must only grow
        if count < buffers:
            resets.append((number, buffers, count))
        buffers = count
    return inserted, resets


def collect(results, final, logs, eco_logs):
    stages = []
    for step, database, patterns in STAGES:
        path = Path(final) if database is None else Path(results) / database
        folder = Path(eco_logs) if database is None else Path(logs)
        cells, other = hold_cells(path)
        inserted, resets = [], []
        for pattern in patterns:
            if "*" not in pattern and not (folder / pattern).is_file():
                raise CountError(f"{folder / pattern} is missing")
            for log in sorted(folder.glob(pattern)):
                lines, drops = read_log(log)
                inserted += [(log.name, number, count) for number, count in lines]
                resets += [(log.name, number, before, after) for number, before, after in drops]
        stages.append({"step": step, "path": path, "cells": cells, "other": other,
                       "inserted": inserted, "resets": resets})
    return stages


def report(stages, expect=None):
    first = {}
    removed = {}
    failures = []
    previous = {}
    for stage in stages:
        cells = stage["cells"]
        stage["new"] = [name for name in cells if name not in previous]
        stage["resized"] = sum(1 for name in cells if name in previous and previous[name] != cells[name])
        for name in stage["new"]:
            if name in first:
                failures.append(f"{name} is back at {stage['step']} after it was removed")
            first[name] = stage["step"]
        for name in previous:
            if name not in cells:
                removed[first[name]] = removed.get(first[name], 0) + 1
        previous = cells

    print(f"{'step':10} {'new':>6} {'removed':>8} {'resized':>8} {'RSZ-0032':>9}  log lines")
    for stage in stages:
        logged = sum(count for _, _, count in stage["inserted"])
        lines = ", ".join(f"{name}:{number}" for name, number, _ in stage["inserted"]) or "-"
        print(f"{stage['step']:10} {len(stage['new']):6,} {removed.get(stage['step'], 0):8,} "
              f"{stage['resized']:8,} {logged:9,}  {lines}")
        for name, number, before, after in stage["resets"]:
            print(f"{'':10} buffer count reset at {name}:{number}, {before:,} to {after:,}")

        # repair zeroes its count when it takes a buffer back, and the name of that buffer stays unused, so
        # the log's total must match the cells numbered after the last gap
        new = len(stage["new"])
        numbers = sorted(int(re.search(r"(\d+)$", name).group(1)) for name in stage["new"])
        gaps = [low + 1 for low, high in zip(numbers, numbers[1:]) if high - low > 1]
        if stage["resets"]:
            after = sum(1 for number in numbers if gaps and number > gaps[-1])
            print(f"{'':10} {', '.join(f'hold{gap}' for gap in gaps) or 'no name'} missing from the numbering, "
                  f"{new - logged:,} buffers left out of the log's count")
            if after != logged:
                failures.append(f"{stage['step']}: {after:,} cells after the last gap, the log reports {logged:,}")
        elif logged != new:
            failures.append(f"{stage['step']}: {new:,} new cells named hold, the log reports {logged:,}")

    final = stages[-1]
    total = len(final["cells"])
    masters = {}
    for master in final["cells"].values():
        masters[master] = masters.get(master, 0) + 1
    print(f"final total {total:,} in {final['path']}")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count:,}")
    print(f"HB cells named otherwise: {final['other']:,}")
    if total == 0:
        failures.append("no cells named hold in the final database")
    if expect is not None and total != expect:
        failures.append(f"final total {total:,}, expected {expect:,}")
    for failure in failures:
        print(f"hold_count: FAIL, {failure}")
    if not failures:
        print("hold_count: PASS")
    return not failures


def selftest(stages):
    total = len(stages[-1]["cells"])
    wrong_log = copy.deepcopy(stages)
    tree = next(stage for stage in wrong_log if stage["step"] == "4_1_cts")
    tree["inserted"] = [(name, number, count + 1) for name, number, count in tree["inserted"]]
    unnoticed = copy.deepcopy(stages)
    next(stage for stage in unnoticed if stage["step"] == "4_1_cts")["resets"] = []
    cases = [
        ("databases and logs as built", stages, None, True),
        (f"expected total {total + 1:,}", stages, total + 1, False),
        ("clock tree log one buffer high", wrong_log, None, False),
        ("clock tree log read without its count reset", unnoticed, None, False),
    ]
    ok = True
    for label, case, expect, passes in cases:
        print(f"-- {label}")
        if report(copy.deepcopy(case), expect) != passes:
            ok = False
            print(f"   selftest: should {'pass' if passes else 'fail'}")
    print(f"hold_count selftest: {'PASS' if ok else 'FAIL'}")
    return ok


def logs_of(folder):
    parts = list(Path(folder).resolve().parts)
    if "results" not in parts:
        raise CountError(f"{folder} is not under a results folder, so its logs must be given")
    parts[len(parts) - 1 - parts[::-1].index("results")] = "logs"
    return Path(*parts)


def main():
    parser = argparse.ArgumentParser(description="hold buffers by the step that inserted them")
    parser.add_argument("--results", type=Path, required=True, help="results folder of the base variant")
    parser.add_argument("--final", type=Path, required=True, help="final database, after the eco")
    parser.add_argument("--logs", type=Path, help="logs of the base variant")
    parser.add_argument("--eco-logs", type=Path, help="logs of the eco")
    parser.add_argument("--expect", type=int, help="final total that must be found")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    start = time.time()
    try:
        logs = args.logs or logs_of(args.results)
        eco_logs = args.eco_logs or logs_of(args.final.parent)
        stages = collect(args.results, args.final, logs, eco_logs)
    except (CountError, RuntimeError, OSError) as error:
        print(f"hold_count: FAIL, {error}")
        return 1
    passed = selftest(stages) if args.selftest else report(stages, args.expect)
    print(f"{time.time() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
