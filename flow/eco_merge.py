"""The netlist that sign-off compares the ECO with.

Modules whose RTL the patch changes come from the synthesis of the patched RTL, and every other module
from release 1.2's synthesis of the same RTL. Yosys numbers the cells of a module after those of the
modules synthesised before it, so one changed module renames the unnamed state registers and clock gates
of later ones, and sign-off pairs those by name.
"""

import argparse
import re
import sys
from pathlib import Path


def modules(path):
    text = Path(path).read_text()
    found = {}
    order = []
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed_files = re.findall(r"^\+\+\+ b/(\S+)", Path(arguments.patch).read_text(), re.M)
    changed = set()
    for name in changed_files:
        changed.update(re.findall(r"^module\s+(\w+)", Path(arguments.sources, name).read_text(), re.M))
    release, order = modules(arguments.release)
    patched, _ = modules(arguments.patched)
    if set(release) != set(patched):
        sys.exit("eco_merge: the two netlists hold different modules: %s" % sorted(set(release) ^ set(patched)))
    taken = []
    parts = []
    for name in order:
        rtl_name = name.lstrip("\\").split("$")[0]
        if rtl_name in changed:
            parts.append(patched[name])
            taken.append(name)
        else:
            parts.append(release[name])
    if not taken:
        sys.exit("eco_merge: no module of the patched files found in the netlists")
    Path(arguments.output).write_text("\n\n".join(parts) + "\n")
    print("eco_merge: %d of %d modules from the patched synthesis: %s" % (len(taken), len(order), " ".join(taken)))


if __name__ == "__main__":
    main()
