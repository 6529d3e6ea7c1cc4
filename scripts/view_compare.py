#!/usr/bin/env python3
"""Compare the top timed on its partitions' views with flat timing.

Each run folder holds views_MODE_CORNER/pins.txt (scripts/view_timing.tcl)
and flat_MODE_CORNER/pins.txt (scripts/flat_timing.tcl with
FLAT_PIN_SLACK=1): the worst setup and hold slack through every pin of the
partition copies. Flat timing is the reference. Where the views give more
slack than flat timing at a pin, the top's sign-off on the views is
optimistic there. The check fails
- where the views pass a pin (slack of 0 or more) that flat timing fails;
- where the views are more than --tolerance ps optimistic at any pin.
  The default, 20 ps, lies below the smallest known fault of a view (the
  clock port's driving cell counted into every arc, about 25 ps; a fast
  view that carries the slow corner's clock-to-output is about 100 ps off
  at FF) and above the spread that sound views show: a view holds one
  delay table for each arc, so its hold reads the output's slower paths
  too (up to 13.7 ps at SS on the release);
- where a pin is timed in one session and not in the other, and on a
  missing or unread table.
"""

import argparse
import statistics
import sys
from pathlib import Path

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


class TableError(Exception):
    pass


def read_pins(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        slacks = []
        for field in fields[2:]:
            if field == "none":
                slacks.append(None)
                continue
            try:
                slacks.append(float(field))
            except ValueError:
                raise TableError(f"{path}:{number}: '{field}' is not a number") from None
        if fields[0] in pins:
            raise TableError(f"{path}:{number}: {fields[0]} twice")
        pins[fields[0]] = (fields[1], slacks[0], slacks[1])
    if not pins:
        raise TableError(f"{path}: no pins")
    return pins


def compare(folder, mode, corner, tolerance):
    views = read_pins(folder / f"views_{mode}_{corner}" / "pins.txt")
    flat = read_pins(folder / f"flat_{mode}_{corner}" / "pins.txt")
    if set(views) != set(flat):
        missing = sorted(set(views) ^ set(flat))
        raise TableError(f"{mode} {corner}: {len(missing)} pins are in one table only, first {missing[:5]}")
    rows = []
    problems = []
    for side, index in (("setup", 1), ("hold", 2)):
        differences = []
        for pin, entry in views.items():
            view_slack, flat_slack = entry[index], flat[pin][index]
            if (view_slack is None) != (flat_slack is None):
                problems.append(f"{side} {pin}: timed in one session only (views {view_slack}, flat {flat_slack})")
                continue
            if view_slack is None:
                continue
            differences.append((view_slack - flat_slack, pin, view_slack, flat_slack))
        if not differences:
            raise TableError(f"{mode} {corner}: no {side} paths through the partition pins")
        differences.sort()
        low, high = differences[0], differences[-1]
        rows.append(f"{mode:6} {corner:3} {side:6} {len(differences):5} {low[0]:+7.1f} "
                    f"{statistics.median(d[0] for d in differences):+7.1f} {high[0]:+7.1f}  {high[1]} "
                    f"(views {high[2]:.1f}, flat {high[3]:.1f})")
        for difference, pin, view_slack, flat_slack in reversed(differences):
            if difference > tolerance:
                problems.append(f"{side} {pin}: views {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                f"{difference:.1f} ps optimistic")
            elif view_slack >= 0 > flat_slack:
                problems.append(f"{side} {pin}: the views pass it ({view_slack:.1f} ps) and flat timing "
                                f"fails it ({flat_slack:.1f} ps)")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--tolerance", type=float, default=20.0)
    args = parser.parse_args()
    print("mode   crn side    pins  lowest  median highest (views minus flat slack, ps; the most optimistic pin)")
    failed = False
    for mode, corner in RUNS:
        try:
            rows, problems = compare(args.folder, mode, corner, args.tolerance)
        except TableError as error:
            print(f"FAIL view timing: {error}")
            failed = True
            continue
        print("\n".join(rows))
        for problem in problems[:10]:
            print(f"  {mode} {corner} {problem}")
        if problems:
            print(f"FAIL view timing {mode} {corner}: {len(problems)} pins")
            failed = True
    print("FAIL view timing" if failed else f"PASS view timing: at every partition pin the views are at most "
          f"{args.tolerance:g} ps optimistic and pass no path that flat timing fails")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
