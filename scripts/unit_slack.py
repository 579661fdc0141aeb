#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from unit_table import unit_of

worst = defaultdict(lambda: float("inf"))
count = defaultdict(int)
failing = defaultdict(int)
for line in open(sys.argv[1]):
    match = re.match(r"^(\S+)/\S+ \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
    if not match:
        continue
    path = ".".join(match.group(1).replace("\\", "").split("/"))
    unit = unit_of(path)
    slack = float(match.group(2))
    worst[unit] = min(worst[unit], slack)
    count[unit] += 1
    failing[unit] += slack < 0
if not worst:
    sys.exit("unit_slack: no endpoints read from " + sys.argv[1])
for unit in sorted(worst, key=worst.get):
    print(f"{unit:22s} {worst[unit]:9.1f} ps  {failing[unit]:6d} of {count[unit]:6d} endpoints failing")
