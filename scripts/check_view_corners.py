#!/usr/bin/env python3
"""Check that a level's timing views carry each corner's own delays.

A level's Liberty views (LEVEL_slow.lib, LEVEL_typical.lib,
LEVEL_fast.lib) are written one corner a session. Written with several
corners loaded, the fast view gets the slow corner's clock-to-output and
hides hold misses at the level above. This check reads the three views and
compares every delay arc that they share: clock-to-output (rising_edge,
falling_edge), combinational, and the clock tree path arcs. For each arc
the mean of its delay tables must fall from slow to typical to fast, and
slow over fast must reach --min-ratio (the kit's cells take about twice as
long at SS as at FF, so an arc mostly made of cells stays well above 1.2;
a fast view that holds the slow delays gives 1.0). Setup and hold
constraint arcs are not compared, since their order between corners is not
fixed. A missing view, an arc that is not in all three, an unread value or
a view without delay arcs fails.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class ViewError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def delay_arcs(path):
    """Mean delay of each (pin, related pin, timing type, table, number) in a view"""
    try:
        words = tokens(path.read_text())
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}") from None
    arcs = {}
    stack = []          # (group name, argument) of every open group
    attributes = []     # attributes of every open group
    i = 0
    while i < len(words):
        word = words[i]
        if word == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            name, argument = stack.pop()
            values = attributes.pop()
            if name in DELAY_TABLES and stack and stack[-1][0] == "timing":
                timing = attributes[-1]
                timing.setdefault("tables", {})[name] = values.get("values")
            elif name == "timing":
                kind = values.get("timing_type", "combinational")
                pins = [a for n, a in stack if n in ("pin", "bus", "bundle")]
                if not pins:
                    raise ViewError(f"{path}: a timing group outside a pin")
                if kind in DELAY_TYPES:
                    for table, numbers in values.get("tables", {}).items():
                        if not numbers:
                            raise ViewError(f"{path}: pin {pins[-1]} {kind} {table} has no values")
                        # a pin may hold several groups of one kind (one of
                        # them under a condition): number them in order
                        key = (pins[-1], values.get("related_pin", ""), kind, table)
                        count = sum(1 for k in arcs if k[:4] == key)
                        arcs[key + (count,)] = sum(numbers) / len(numbers)
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == "(":
            close = words.index(")", i + 2)
            argument = [w.strip('"') for w in words[i + 2:close] if w != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                stack.append((word, argument[0] if argument else ""))
                attributes.append({})
                i = close + 2
                continue
            # a complex attribute such as values("...", "...")
            if word == "values" and attributes:
                numbers = []
                for item in argument:
                    for field in item.replace("\\", "").split(","):
                        field = field.strip()
                        if field:
                            try:
                                numbers.append(float(field))
                            except ValueError:
                                raise ViewError(f"{path}: cannot read value '{field}'") from None
                attributes[-1]["values"] = numbers
            i = close + 1
            if i < len(words) and words[i] == ";":
                i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == ":":
            value = words[i + 2].strip('"') if i + 2 < len(words) else ""
            if attributes:
                attributes[-1][word] = value
            i += 3
            if i < len(words) and words[i] == ";":
                i += 1
            continue
        i += 1
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open")
    return arcs


def check_level(directory, level, min_ratio):
    views = {}
    for corner in CORNERS:
        path = Path(directory) / f"{level}_{corner}.lib"
        if not path.is_file():
            raise ViewError(f"missing {path}")
        views[corner] = delay_arcs(path)
    keys = set(views["slow"])
    if not keys:
        raise ViewError(f"{level}: the slow view has no delay arcs")
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            extra = sorted(set(views[corner]) ^ keys)[:3]
            raise ViewError(f"{level}: the {corner} view's arcs differ from the slow view's, first {extra}")
    problems = []
    ratios = []
    for key in sorted(keys):
        slow, typical, fast = (views[c][key] for c in CORNERS)
        if fast <= 0:
            problems.append(f"{key}: fast delay {fast:.2f}")
            continue
        ratio = slow / fast
        ratios.append((ratio, key))
        if not slow > typical > fast:
            problems.append(f"{key}: slow {slow:.2f}, typical {typical:.2f}, fast {fast:.2f} are not in order")
        elif ratio < min_ratio:
            problems.append(f"{key}: slow over fast is {ratio:.3f}, under {min_ratio}")
    low, low_key = min(ratios) if ratios else (0.0, None)
    print(f"{level}: {len(keys)} delay arcs in {directory}, slow over fast {low:.3f} to {max(ratios)[0]:.3f}, "
          f"lowest at {low_key}")
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL view corners {level}: {len(problems)} of {len(keys)} arcs")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", metavar="DIR:LEVEL", help="a folder of views and the level's name")
    parser.add_argument("--min-ratio", type=float, default=1.2)
    args = parser.parse_args()
    passed = True
    for item in args.views:
        directory, _, level = item.rpartition(":")
        if not directory or not level:
            print(f"FAIL view corners: cannot read '{item}', expected DIR:LEVEL")
            return 1
        try:
            passed &= check_level(directory, level, args.min_ratio)
        except ViewError as error:
            print(f"FAIL view corners {level}: {error}")
            passed = False
    if passed:
        print("PASS view corners")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
