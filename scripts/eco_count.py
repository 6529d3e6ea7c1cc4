#!/usr/bin/env python3
"""Cells an ECO touched"""

import argparse
import re
import sys

# Physical cells without logic, which fill and tap rows
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+$")


def read_def(path):
    cells = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
                cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            else:
                match = re.match(r"-\s+(\S+)(.*);", text)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
                    if inst != "PIN":
                        pins.setdefault(inst, {})[pin] = match.group(1)
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the signed-off layout")
    parser.add_argument("changed", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, default=3.0, help="share of the standard cells, in percent")
    parser.add_argument("--list", action="store_true", help="print every touched cell")
    args = parser.parse_args()

    print(f"eco count: reading {args.frozen}")
    frozen_cells, frozen_pins = read_def(args.frozen)
    print(f"eco count: reading {args.changed}")
    cells, pins = read_def(args.changed)

    def standard(master):
        return not PHYSICAL.match(master) and not master.startswith("fakeram")

    base = [name for name, (master, _) in frozen_cells.items() if standard(master)]
    added = sorted(name for name, (master, _) in cells.items() if standard(master) and name not in frozen_cells)
    removed = sorted(name for name in base if name not in cells)
    resized = sorted(name for name in base if name in cells and cells[name][0] != frozen_cells[name][0])
    moved = sorted(name for name in base if name in cells and cells[name][1] != frozen_cells[name][1])
    rewired = sorted(name for name in base if name in cells and pins.get(name, {}) != frozen_pins.get(name, {}))
    changed = sorted(set(resized) | set(moved) | set(rewired))
    fill_added = sum(1 for name, (master, _) in cells.items() if not standard(master) and name not in frozen_cells)
    fill_removed = sum(1 for name, (master, _) in frozen_cells.items() if not standard(master) and name not in cells)

    touched = len(added) + len(changed) + len(removed)
    share = 100.0 * touched / len(base)
    print(f"eco count: {len(base)} standard cells in the frozen layout")
    print(f"eco count: {len(added)} added, {len(removed)} removed, {len(changed)} changed "
          f"({len(resized)} resized, {len(moved)} moved, {len(rewired)} rewired)")
    print(f"eco count: {fill_added} fill and tap cells added, {fill_removed} removed, not counted")
    if args.list:
        for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
            for name in names:
                print(f"  {kind} {name}")

    if share >= args.limit:
        print(f"FAIL eco count: {touched} cells touched, {share:.2f}% of the standard cells, limit {args.limit}%")
        sys.exit(1)
    print(f"PASS eco count: {touched} cells touched, {share:.2f}% of the standard cells, limit {args.limit}%")


if __name__ == "__main__":
    main()
