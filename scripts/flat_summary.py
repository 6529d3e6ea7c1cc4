#!/usr/bin/env python3
"""Table of the flat timing runs of every mode and corner"""

import argparse
import re
import sys
from pathlib import Path

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
INSTANCES = ["u_cluster0", "u_cluster1", "u_cluster2", "u_cluster3", "u_hash"]
NUMBERS = ["leaf_cells", "nets_without_parasitics", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "setup_crossing_failing", "hold_crossing_failing", "setup_register_failing", "hold_register_failing",
           "setup_register_crossing_failing", "hold_register_crossing_failing"]
REGISTER_FIGURES = ["setup_register_wns", "hold_register_wns", "setup_register_crossing_wns", "hold_register_crossing_wns"]
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)")


class ReportError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    wanted = NUMBERS + REGISTER_FIGURES + [f"{side}_crossing_{instance}" for side in ("setup", "hold")
                                           for instance in INSTANCES]
    for key in wanted:
        if key not in values:
            raise ReportError(f"{path}: no {key}")
        if key in NUMBERS or values[key] != "none":
            try:
                values[key] = float(values[key])
            except ValueError:
                raise ReportError(f"{path}: {key} is not a number: {values[key]}") from None
    return values


def read_paths(path):
    """Start, end and slack of every path in a timing report"""
    if not path.is_file():
        raise ReportError(f"missing {path}")
    paths = []
    points = {}
    for line in path.read_text().splitlines():
        point = POINT.match(line)
        if point:
            if point.group(1) in points:
                raise ReportError(f"{path}: a path without its slack before {point.group(2)}")
            points[point.group(1)] = point.group(2)
            continue
        slack = SLACK.match(line)
        if slack:
            if set(points) != {"Startpoint", "Endpoint"}:
                raise ReportError(f"{path}: a slack without its startpoint and endpoint")
            paths.append((float(slack.group(1)), points["Startpoint"], points["Endpoint"]))
            points = {}
    if points:
        raise ReportError(f"{path}: a path without its slack")
    return paths


def agree(path, paths, figure, name):
    """The worst path of a report must carry the figure of the summary"""
    if figure is None:
        if paths:
            raise ReportError(f"{path}: paths where the summary has none")
        return None
    if not paths:
        raise ReportError(f"{path}: no path, but {name} is {figure}")
    worst = min(paths)
    if abs(worst[0] - figure) > 0.15:
        raise ReportError(f"{path}: worst slack {worst[0]} differs from {name} {figure}")
    return worst


def check_run(folder):
    values = read_summary(folder / "summary.txt")
    worst = {}
    for side in ("setup", "hold"):
        paths = read_paths(folder / f"{side}_paths.txt")
        worst[side] = agree(folder / f"{side}_paths.txt", paths, values[f"{side}_wns"], f"{side}_wns")
        crossing = [values[f"{side}_crossing_{instance}"] for instance in INSTANCES]
        crossing = min((value for value in crossing if value != "none"), default=None)
        paths = read_paths(folder / f"{side}_crossing_paths.txt")
        worst[f"{side}_crossing"] = agree(folder / f"{side}_crossing_paths.txt", paths, crossing, f"worst {side} crossing")
        for name in ("register", "register_crossing"):
            key = f"{side}_{name}"
            figure = values[f"{key}_wns"]
            paths = read_paths(folder / f"{key}_paths.txt")
            worst[key] = agree(folder / f"{key}_paths.txt", paths, None if figure == "none" else figure, f"{key}_wns")
    return values, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with one subfolder per mode and corner")
    args = parser.parse_args()

    errors = []
    rows = []
    signoff = True
    for mode, corner in RUNS:
        folder = args.folder / f"{mode}_{corner}"
        try:
            values, worst = check_run(folder)
        except (OSError, ReportError) as error:
            errors.append(str(error))
            continue
        signoff &= values["parasitics"] == "spef" and values["clocks"] == "propagated"
        rows.append((mode, corner, values, worst))

    lines = [f"Flat timing in {args.folder} (ps), all paths, port budgets from the mean over every level's registers", ""]
    header = ("mode", "corner", "parasitics", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "crossing setup", "crossing hold", "failing crossings")
    table = [header]
    for mode, corner, values, worst in rows:
        crossing = [worst["setup_crossing"], worst["hold_crossing"]]
        table.append((mode, corner, values["parasitics"], f"{values['setup_wns']:.1f}", f"{values['setup_tns']:.1f}",
                      f"{values['hold_wns']:.1f}", f"{values['hold_tns']:.1f}",
                      *(f"{item[0]:.1f}" if item else "none" for item in crossing),
                      f"{values['setup_crossing_failing']:.0f} / {values['hold_crossing_failing']:.0f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += ["", "Register to register, the judged figures (ps)", ""]
    header = ("mode", "corner", "setup WNS", "hold WNS", "crossing setup", "crossing hold", "failing crossings")
    table = [header]
    for mode, corner, values, worst in rows:
        table.append((mode, corner, *(f"{worst[key][0]:.1f}" if worst[key] else "none"
                                      for key in ("setup_register", "hold_register",
                                                  "setup_register_crossing", "hold_register_crossing")),
                      f"{values['setup_register_crossing_failing']:.0f} / {values['hold_register_crossing_failing']:.0f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines.append("")
    for mode, corner, values, worst in rows:
        for side in ("setup", "hold", "setup_crossing", "hold_crossing", "setup_register", "hold_register",
                     "setup_register_crossing", "hold_register_crossing"):
            if worst[side]:
                slack, start, end = worst[side]
                lines.append(f"{mode} {corner} worst {side.replace('_', ' ')}: {slack:.1f} from {start} to {end}")
        if values["nets_without_parasitics"]:
            lines.append(f"{mode} {corner}: {values['nets_without_parasitics']:.0f} loaded nets without parasitics")
    # Port paths count their budgets from the mean clock arrival over every
    # register of the flat session, not over the top's own as sign-off
    # does, so only register to register paths are judged here
    missed = [f"{mode} {corner} {side}" for mode, corner, _, worst in rows
              for side in ("setup", "hold") if worst[f"{side}_register"] and worst[f"{side}_register"][0] < 0]
    lines.append("")
    if errors:
        lines += [f"FAIL flat timing: {error}" for error in errors]
    elif not signoff:
        lines.append(f"ESTIMATE flat timing: not extracted or not propagated, negative slack in {', '.join(missed) or 'none'}")
    elif missed:
        lines.append(f"FAIL flat timing: negative slack in {', '.join(missed)}")
    else:
        lines.append("PASS flat timing")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.folder.is_dir():
        (args.folder / "summary.txt").write_text(text)
    return 1 if errors or (signoff and missed) else 0


if __name__ == "__main__":
    sys.exit(main())
