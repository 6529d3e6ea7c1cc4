#!/usr/bin/env python3
"""SLVT share of the cells per level and over the design"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_shift import NetlistError, Parser, tokenize  # noqa: E402

SLVT_LIMIT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s.*)?$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CountError(Exception):
    pass


def read_def(path):
    """Design name and master of every component"""
    design = None
    masters = []
    count = None
    inside = False
    statement = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not inside:
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("COMPONENTS "):
                fields = text.rstrip(" ;").split()
                if len(fields) != 2 or not fields[1].isdigit():
                    raise CountError(f"{path}:{number}: cannot read the COMPONENTS line")
                count = int(fields[1])
                inside = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        if not text:
            continue
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise CountError(f"{path}:{number}: cannot read the component '{statement[:80]}'")
        masters.append(match.group(2))
        statement = ""
    if design is None or count is None:
        raise CountError(f"{path}: no DESIGN or COMPONENTS section")
    if statement or len(masters) != count:
        raise CountError(f"{path}: {len(masters)} components read, {count} declared")
    return design, masters


def read_netlist(path):
    """Top module name and master of every instance"""
    try:
        modules = Parser(tokenize(path.read_text()), str(path)).modules()
    except NetlistError as error:
        raise CountError(str(error))
    if not modules:
        raise CountError(f"{path}: no module")
    names = set(modules)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = sorted(names - used)
    if len(tops) != 1:
        raise CountError(f"{path}: {len(tops)} top modules ({', '.join(tops)})")
    masters = []
    for module in modules.values():
        masters.extend(master for master, _, _ in module.instances if master not in names)
    return tops[0], masters


def count_level(path):
    if path.suffix == ".def":
        design, masters = read_def(path)
    elif path.suffix in (".v", ".sv"):
        design, masters = read_netlist(path)
    else:
        raise CountError(f"{path}: neither a DEF nor a Verilog netlist")
    vt = Counter()
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            vt[match.group(1)] += 1
        elif not match:
            others[master] += 1
    return design, vt, others


def share(counts, key):
    total = sum(counts.values())
    return 100.0 * counts[key] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each Vt per level and over the design.")
    parser.add_argument("files", nargs="+", help="netlist (.v) or DEF of each level")
    options = parser.parse_args()

    # Count each level
    levels = {}
    for name in options.files:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL slvt: {name} is missing")
            return 1
        try:
            design, vt, others = count_level(path)
        except CountError as error:
            print(f"FAIL slvt: {error}")
            return 1
        if design in levels:
            print(f"FAIL slvt: {design} given twice")
            return 1
        if not vt:
            print(f"FAIL slvt: {name} holds no ASAP7 cell")
            return 1
        levels[design] = (vt, others, name)

    # Weigh each partition by its instances in the level above
    copies = Counter()
    for design, (_, others, _) in levels.items():
        for master, number in others.items():
            if master in levels:
                copies[master] += number
    roots = [design for design in levels if design not in copies]
    for design in roots:
        copies[design] = 1
    for design, (_, others, name) in levels.items():
        hardened = [master for master in others if master.startswith("rce_") and master not in levels]
        if hardened:
            print(f"FAIL slvt: {name} instantiates {', '.join(hardened)}, which no file gives")
            return 1

    # Report per level and in total
    total = Counter()
    print(f"{'level':<14} {'copies':>6} {'cells':>8} {'SLVT %':>7} {'LVT %':>7} {'RVT %':>7}")
    for design, (vt, _, name) in levels.items():
        print(f"{design:<14} {copies[design]:>6} {sum(vt.values()):>8} {share(vt, 'SL'):>7.2f} "
              f"{share(vt, 'L'):>7.2f} {share(vt, 'R'):>7.2f}   {name}")
        for key, number in vt.items():
            total[key] += number * copies[design]
    print(f"{'design':<14} {'':>6} {sum(total.values()):>8} {share(total, 'SL'):>7.2f} "
          f"{share(total, 'L'):>7.2f} {share(total, 'R'):>7.2f}")

    if "rce_top" not in levels:
        print("slvt: no top level given, so the total covers the given levels only")

    # Hold every level to the limit as well, since each is signed off alone
    failed = False
    for design, (vt, _, _) in levels.items():
        if share(vt, "SL") > SLVT_LIMIT:
            print(f"FAIL slvt: {share(vt, 'SL'):.2f}% SLVT in {design}, limit {SLVT_LIMIT:.0f}%")
            failed = True
    slvt = share(total, "SL")
    if slvt > SLVT_LIMIT:
        print(f"FAIL slvt: {slvt:.2f}% SLVT over the design, limit {SLVT_LIMIT:.0f}%")
        failed = True
    if failed:
        return 1
    print(f"PASS slvt: {slvt:.2f}% SLVT over the design, limit {SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
