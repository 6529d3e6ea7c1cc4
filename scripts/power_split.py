#!/usr/bin/env python3
"""Power split of a sign-off power run

Reads power/instances.tsv of a sign-off run (and activity/activity.tcl for
the macros' access rates) and prints the power by kind of cell, the largest
groups (block and kind) and each macro port's access rate as
reStructuredText tables.

    scripts/power_split.py RUN_DIR [--depth N] [--top N]
"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

KINDS = ["macro", "clock buffer", "clock gate", "hold buffer", "repair buffer", "flop", "latch",
         "datapath", "tie, tap and fill"]

CLOCK_PERIOD_NS = 0.709


def kind_of(name, cell):
    if cell.startswith(("fakeram", "fakeregfile", "rce_")):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload", "clknet", "clkbuf_macro")):
        return "clock buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("rebuffer", "load_slew", "wire", "port_hold", "split", "max_cap", "max_length",
                        "input", "output", "load")):
        return "repair buffer"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith(("TIE", "TAP", "FILL", "DECAP")):
        return "tie, tap and fill"
    return "datapath"


def block_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) <= 1:
        return "(top level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: {path}:{number}: cannot parse line")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_split: {path}:{number}: cannot parse figures")
            if any(math.isnan(value) for value in watts):
                sys.exit(f"power_split: {path}:{number}: figure is not a number")
            rows.append((name, cell, *watts))
    if not rows:
        sys.exit(f"power_split: {path} holds no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("set ::so::activity_"):
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power_split: {path}:{number}: cannot parse line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    rows = read_instances(args.run_dir / "power" / "instances.tsv")
    total = sum(row[5] for row in rows)
    print(f"{len(rows)} instances, {total * 1e3:.2f} mW in instances.tsv\n")

    # Split by kind of cell
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, whole in rows:
        entry = by_kind[kind_of(name, cell)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += whole
    split = []
    for kind in KINDS:
        count, internal, switching, whole = by_kind.get(kind, [0, 0.0, 0.0, 0.0])
        split.append([kind, count, f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}", f"{whole * 1e3:.2f}",
                      f"{100 * whole / total:.1f}"])
    print(table(["kind", "instances", "internal mW", "switching mW", "total mW", "share %"], split))
    print()

    # Largest groups
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, whole in rows:
        kind = kind_of(name, cell)
        key = (name if kind == "macro" else block_of(name, args.depth), kind)
        groups[key][0] += 1
        groups[key][1] += whole
    largest = sorted(groups.items(), key=lambda item: -item[1][1])[:args.top]
    print(table(["group", "kind", "instances", "total mW"],
                [[group, kind, count, f"{whole * 1e3:.2f}"] for (group, kind), (count, whole) in largest]))
    print()

    # Macro ports
    activity_path = args.run_dir / "activity" / "activity.tcl"
    macros = [row for row in rows if kind_of(row[0], row[1]) == "macro" and row[1].startswith("fake")]
    if not macros:
        return
    if not activity_path.exists():
        sys.exit(f"power_split: {activity_path} is missing")
    activity = read_activity(activity_path)
    ports = []
    for name, cell, internal, switching, leakage, whole in sorted(macros):
        if cell.startswith("fakeram"):
            pairs = [("clk", "ce_in", "access"), ("clk", "we_in", "write")]
        else:
            pairs = [("rclk", "ren_in", "read"), ("wclk", "wen_in", "write")]
        for clock, enable, what in pairs:
            clock_key = f"{name}.{clock}"
            enable_key = f"{name}.{enable}"
            if clock_key not in activity or enable_key not in activity:
                sys.exit(f"power_split: no activity for {clock_key} or {enable_key}")
            clock_rate = activity[clock_key][0] / 2
            ports.append([name, what, enable, f"{clock_rate * CLOCK_PERIOD_NS * 1e-9:.3f}",
                          f"{activity[enable_key][1]:.3f}", f"{whole * 1e3:.2f}"])
    print(table(["macro", "port", "enable", "clock edges per cycle", "enable high", "macro mW"], ports))


if __name__ == "__main__":
    main()
