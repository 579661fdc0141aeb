"""Compare the contents of two OpenROAD databases, for a rebuild of the same sources.

Two builds may write databases whose bytes differ while the design in them is the same. This script
writes each database as DEF (components with their masters, places and orientations, pins, nets with
their connections and routes, special nets) and adds each net's global-routing guides, which DEF leaves
out, then compares the two texts section by section. It prints the count of lines in each section and of
lines found in one database only, with the first few, and exits 1 when any line differs.

Run it in OpenROAD's Python:  openroad -python -exit scripts/layout_compare.py A.odb B.odb
--selftest takes A, moves one placed instance by one site in a copy, doubles one guide of a net and, on a
routed database, takes out the routes of another net, and the comparison of A with that copy must find
each change; a missing database must stop the comparison.
"""
import argparse
import collections
import hashlib
import sys
import tempfile
from pathlib import Path

import odb

# DEF statements that carry no design content and may differ between writes
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "#")


class CompareError(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise CompareError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CompareError(f"{path} holds no block")
    return db, db.getChip().getBlock()


def sections(block, work):
    """Lines of the design, keyed by section: DEF sections and GUIDES."""
    def_path = Path(work) / "layout.def"
    if not odb.write_def(block, str(def_path)):
        raise CompareError("write_def failed")
    lines = collections.defaultdict(list)
    section = "HEADER"
    statement = []
    for raw in def_path.read_text().splitlines():
        line = raw.strip()
        if not line:
            continue
        words = line.split()
        if section == "HEADER" and words[0] in HEADER:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "ROWS", "TRACKS",
                        "GCELLGRID", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = words[0]
            lines[section].append(line)
            continue
        if words[0] == "END" and len(words) > 1:
            section = "BODY"
            lines[section].append(line)
            continue
        # a statement may span lines up to its ';'
        statement.append(line)
        if line.endswith(";"):
            lines[section if section != "HEADER" else "BODY"].append(" ".join(statement))
            statement = []
    if statement:
        raise CompareError(f"DEF of {block.getName()} ends inside a statement: {statement[0][:80]}")
    for net in block.getNets():
        for guide in net.getGuides():
            box = guide.getBox()
            lines["GUIDES"].append(f"{net.getName()} {guide.getLayer().getName()} "
                                   f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    if not lines["COMPONENTS"] or not lines["NETS"]:
        raise CompareError(f"DEF of {block.getName()} has no COMPONENTS or NETS section")
    return lines


def compare(first, second, shown=5):
    differing = 0
    names = sorted(set(first) | set(second))
    print(f"{'section':14} {'lines A':>10} {'lines B':>10} {'A only':>8} {'B only':>8}")
    for name in names:
        a = collections.Counter(first.get(name, []))
        b = collections.Counter(second.get(name, []))
        only_a = a - b
        only_b = b - a
        count_a, count_b = sum(only_a.values()), sum(only_b.values())
        print(f"{name:14} {sum(a.values()):>10} {sum(b.values()):>10} {count_a:>8} {count_b:>8}")
        for line in list(only_a)[:shown]:
            print(f"    A only: {line[:160]}")
        for line in list(only_b)[:shown]:
            print(f"    B only: {line[:160]}")
        differing += count_a + count_b
    return differing


def digest(lines):
    text = "\n".join(f"{name}\t{line}" for name in sorted(lines) for line in sorted(lines[name]))
    return hashlib.md5(text.encode()).hexdigest()[:12]


def run(path_a, path_b):
    with tempfile.TemporaryDirectory() as work:
        _, block_a = load(path_a)
        first = sections(block_a, work)
        _, block_b = load(path_b)
        second = sections(block_b, work)
    print(f"A {path_a}: content {digest(first)}")
    print(f"B {path_b}: content {digest(second)}")
    differing = compare(first, second)
    if differing:
        print(f"layout_compare: DIFFERENT, {differing} lines in one database only")
        return 1
    print("layout_compare: SAME design content (placement, pins, connections, routes, guides)")
    return 0


def selftest(path):
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        _, block = load(path)
        first = sections(block, work)
        moved = next((inst for inst in block.getInsts()
                      if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().isBlock()), None)
        guided = next((net for net in block.getNets() if list(net.getGuides())), None)
        if moved is None:
            raise CompareError("selftest found no placed instance to move")
        x, y = moved.getLocation()
        rows = list(block.getRows())
        if not rows:
            raise CompareError("selftest found no rows")
        moved.setLocation(x + rows[0].getSite().getWidth(), y)
        print(f"selftest: {moved.getName()} moved by one site")
        if guided is not None:
            guide = list(guided.getGuides())[0]
            odb.dbGuide.create(guided, guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
            print(f"selftest: a guide of {guided.getName()} doubled")
        routed = next((net for net in block.getNets()
                       if net.getWire() is not None and not net.isSpecial() and net != guided), None)
        if routed is not None:
            odb.dbWire.destroy(routed.getWire())
            print(f"selftest: the routes of {routed.getName()} taken out")
        second = sections(block, work)
        differing = compare(first, second, shown=2)
        # a moved component, a line more in GUIDES, and one changed net statement
        expected = 2 + (guided is not None) + 2 * (routed is not None)
        if differing < expected:
            print(f"layout_compare selftest: FAIL, {differing} lines differ, at least {expected} expected")
            failures += 1
        else:
            print(f"layout_compare selftest: the changed copy differs in {differing} lines, as expected")
    try:
        run(path, str(Path(path).with_name("no_such.odb")))
        print("layout_compare selftest: FAIL, a missing database was compared")
        failures += 1
    except CompareError as error:
        print(f"layout_compare selftest: a missing database stops the comparison ({error}), as expected")
    print(f"layout_compare selftest: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest(arguments.first)
        if arguments.second is None:
            parser.error("two databases are needed")
        return run(arguments.first, arguments.second)
    except CompareError as error:
        print(f"layout_compare: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
