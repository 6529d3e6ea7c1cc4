#!/usr/bin/env python3
"""Flow check of one level against signoff/pending."""

import argparse
import fnmatch
import re
import sys

# Results every report must hold, with the section that backs each one
RESULTS = {
    "sdc_unmatched": "sdc",
    "unconstrained_endpoints": "unconstrained_endpoints",
    "missing_port_delays": "port_delays",
    "unclocked_registers": "unclocked_registers",
    "placement_faults": "placement",
    "macro_faults": "macros",
    "macro_overlaps": "macros",
    "supply_VDD": "supply_VDD",
    "supply_VSS": "supply_VSS",
    "unrouted_nets": None,
    "router_drc": None,
    "setup_wns_slow": None,
    "setup_tns_slow": None,
    "hold_wns_slow": None,
    "hold_tns_slow": None,
    "setup_wns_fast": None,
    "setup_tns_fast": None,
    "hold_wns_fast": None,
    "hold_tns_fast": None,
}
ROUTED_ONLY = {"unrouted_nets", "router_drc"}
LISTING_SECTIONS = {"sdc", "unconstrained_endpoints", "port_delays", "unclocked_registers", "placement"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_report(path):
    header = None
    sections = {}
    results = {}
    problems = []
    current = None
    done = False
    with open(path, errors="replace") as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            begin = re.match(r"^== begin (\S+)$", line)
            end = re.match(r"^== end (\S+)$", line)
            if begin:
                if current is not None:
                    problems.append(f"line {number}: section {begin.group(1)} opens inside {current}")
                current = begin.group(1)
                if current in sections:
                    problems.append(f"line {number}: section {current} appears twice")
                sections[current] = []
            elif end:
                if end.group(1) != current:
                    problems.append(f"line {number}: section {end.group(1)} closes but {current} is open")
                current = None
            elif current is not None:
                sections[current].append(line)
            elif line.startswith("result "):
                fields = line.split(None, 2)
                if len(fields) != 3:
                    problems.append(f"line {number}: unparsed result line: {line}")
                    continue
                if fields[1] in results:
                    problems.append(f"line {number}: result {fields[1]} appears twice")
                results[fields[1]] = fields[2].strip()
            elif line.startswith("check_stage: done"):
                done = True
            elif line.startswith("check_stage: "):
                header = line
            elif re.match(r"^(Error|\[ERROR)", line):
                problems.append(f"line {number}: {line}")
    if current is not None:
        problems.append(f"section {current} is never closed")
    if not done:
        problems.append("the report does not end with 'check_stage: done'")
    return header, sections, results, problems


def read_pending(path):
    rows = []
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                if ":" not in key:
                    rows.append((key, reason.strip()))
    except FileNotFoundError:
        pass
    return rows


def failures_of(level, stage, sections, results, problems):
    """Return (item, detail) for every failure, and add report faults to problems."""
    failures = []
    for name, section in RESULTS.items():
        if name not in results:
            problems.append(f"result {name} is missing")
            continue
        value = results[name]
        if section is not None and section not in sections:
            problems.append(f"section {section} is missing")
            continue
        if value.startswith("n/a"):
            if name in ROUTED_ONLY and stage in ("place", "cts"):
                print(f"  skip  {name:26s} not judged before routing")
            else:
                problems.append(f"result {name} is '{value}' at stage {stage}")
            continue
        if name.startswith("supply_"):
            text = "\n".join(sections[section])
            if value == "connected" and "are connected" in text:
                print(f"  pass  {name:26s} {value}")
            elif value in ("connected", "fail"):
                failures.append((name, f"{value}: {' '.join(text.split())[:160]}"))
            else:
                problems.append(f"result {name} is unparsed: {value}")
            continue
        if not NUMBER.match(value):
            problems.append(f"result {name} is unparsed: {value}")
            continue
        figure = float(value)
        listed = []
        if section in LISTING_SECTIONS:
            listed = [line for line in sections[section] if line.strip()]
            names = [line for line in listed if line.startswith("  ")]
            listed = names or listed
            if listed and figure == 0:
                problems.append(f"section {section} lists {len(listed)} lines but {name} is 0")
        if section == "macros":
            overlap = name == "macro_overlaps"
            listed = [line for line in sections[section] if ": " in line and ("overlaps" in line) == overlap]
            if len(listed) != figure:
                problems.append(f"section macros lists {len(listed)} lines for {name} = {value}")
        if figure < 0 or (figure > 0 and "wns" not in name and "tns" not in name):
            detail = f"{value}" + (f", first: {listed[0].strip()}" if listed else "")
            failures.append((name, detail))
        else:
            print(f"  pass  {name:26s} {value}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    print(f"== flow check {args.level}: {args.report}")
    try:
        header, sections, results, problems = read_report(args.report)
    except OSError as error:
        print(f"FAIL flow check {args.level}: {error}")
        return 1
    stage = None
    if header:
        found = re.match(r"check_stage: (\S+) (\S+) from (\S+)", header)
        if found and found.group(1) == args.level:
            stage = found.group(2)
            print(f"  {stage} stage of {found.group(3)}")
    if stage not in ("place", "cts", "route"):
        problems.append(f"no header line for {args.level} with a known stage")

    failures = failures_of(args.level, stage, sections, results, problems)
    rows = read_pending(args.pending)
    used = set()
    unlisted = 0
    for name, detail in failures:
        key = f"flow/{args.level}/{name}"
        match = next((row for row in rows if fnmatch.fnmatchcase(key, row[0])), None)
        if match:
            used.add(match[0])
            print(f"  open  {name:26s} {detail} (pending: {match[0]})")
        else:
            print(f"  FAIL  {name:26s} {detail} (no row {key} in {args.pending})")
            unlisted += 1

    # Rows of this level that nothing failed under must go
    stale = [row[0] for row in rows
             if row[0].startswith(f"flow/{args.level}/") and row[0] not in used]
    for key in stale:
        print(f"  FAIL  {key} is listed in {args.pending} but nothing fails under it")

    for problem in problems:
        print(f"  FAIL  report: {problem}")
    if unlisted or stale or problems:
        print(f"FAIL flow check {args.level}: {unlisted} unlisted failures, {len(stale)} stale rows, "
              f"{len(problems)} report faults")
        return 1
    print(f"PASS flow check {args.level}: {len(failures)} failures, all pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
