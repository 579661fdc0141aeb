#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("``in_*`` setup / hold to ``clk``", r"in_", "clk", ("setup_rising", "hold_rising")),
    ("``out_ready`` setup / hold to ``clk``", r"out_ready$", "clk", ("setup_rising", "hold_rising")),
    ("APB inputs setup / hold to ``apb_clk``", r"apb_p(sel|enable|write|addr|wdata)", "apb_clk",
     ("setup_rising", "hold_rising")),
    ("``scan_in[1:15]`` setup / hold to ``clk``", r"scan_in\[([1-9]|1[0-5])\]$", "clk", ("setup_rising", "hold_rising")),
    ("``clk`` to ``out_valid``, ``out_data``, ``out_last``", r"out_(valid|data|last)", "clk", ("rising_edge",)),
    ("``clk`` to ``in_ready``", r"in_ready$", "clk", ("rising_edge",)),
    ("``apb_clk`` to APB outputs", r"apb_p(ready|slverr|rdata)", "apb_clk", ("rising_edge",)),
]


def arcs(path):
    # (pin, related pin, timing type) -> values: constraints whole, delays at the smallest load
    found = defaultdict(list)
    pin = related = kind = None
    table = None
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'\s*values\("([^"]+)"', line)
        if match and table and pin and related and kind:
            values = [float(value) for value in match.group(1).split(",")]
            found[(pin, related, kind)].append(values[0] if table.startswith("cell") else min(values))
            if not table.startswith("cell"):
                found[(pin, related, kind)].append(max(values))
            table = None
    return found


def ranges(path):
    found = arcs(path)
    result = {}
    for title, pattern, clock, kinds in GROUPS:
        parts = []
        for kind in kinds:
            values = [value for (pin, related, arc_kind), numbers in found.items()
                      if re.match(pattern, pin) and related == clock and arc_kind == kind for value in numbers]
            if not values:
                sys.exit(f"model_ranges: no {kind} arc for {title} in {path}")
            low, high = round(min(values)), round(max(values))
            parts.append(f"{low}" if low == high else f"{low} to {high}")
        result[title] = " / ".join(parts)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs=3, metavar="LIB", help="the func models at SS, TT and FF")
    args = parser.parse_args()
    columns = [ranges(path) for path in args.models]
    print(".. list-table::\n   :header-rows: 1\n\n   * - arc\n     - SS\n     - TT\n     - FF")
    for title, *_ in GROUPS:
        print(f"   * - {title}")
        for column in columns:
            print(f"     - {column[title]}")


if __name__ == "__main__":
    main()
