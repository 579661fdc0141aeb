#!/usr/bin/env python3
import argparse
import math
import re
import sys

PITCH = 43.2
STRAP_PITCH = 10.8
VDD_X = 5.756
VSS_X = 26.46
FIRST_Y = 21.6
CORE_MARGIN = 2.16


def read_outline(path):
    text = open(path).read()
    match = re.search(r"DIE_AREA = ([\d. ]+)", text)
    if not match:
        sys.exit(f"feed_points: no DIE_AREA in {path}")
    values = [float(value) for value in match.group(1).split()]
    if len(values) != 12:
        sys.exit(f"feed_points: DIE_AREA in {path} is not an L ({len(values)} values)")
    width, notch_y, notch_x, height = values[2], values[5], values[6], values[9]
    return width, height, notch_x, notch_y


def columns(first_x, limit):
    # the array's columns, and the net's last strap before the limit where the array stops short of it
    found = []
    x = first_x
    while x < limit:
        found.append(x)
        x += PITCH
    if limit - found[-1] > PITCH / 2:
        last = first_x + STRAP_PITCH * math.floor((limit - first_x) / STRAP_PITCH - 1e-9)
        if last > found[-1]:
            found.append(last)
    return found


def points(first_x, width, height, notch_x, notch_y, margin):
    found = []
    y = FIRST_Y
    while y < height - margin:
        above = y > notch_y - CORE_MARGIN
        for x in columns(first_x, (notch_x if above else width) - CORE_MARGIN):
            found.append((x, y))
        y += PITCH
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outline", help="outline.mk written by flow/floorplan.py")
    parser.add_argument("--margin", type=float, default=4.32, help="distance kept from the die edge and the notch (um)")
    args = parser.parse_args()

    width, height, notch_x, notch_y = read_outline(args.outline)
    print("[power]")
    for rail, first_x in (("VDD", VDD_X), ("VSS", VSS_X)):
        found = points(first_x, width, height, notch_x, notch_y, args.margin)
        print(f"sources.{rail} = [")
        print(",\n".join(f'  ["M7", {round(x, 3)}, {y:.2f}]' for x, y in found))
        print("]")


if __name__ == "__main__":
    main()
