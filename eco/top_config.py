#!/usr/bin/env python3
"""Sign-off configuration of the top on the ECO'd hash"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

# Sign-off's bench check takes at most twelve runs
MOST_RUNS = 12
HEADER = ("# Top on the ECO'd hash\n"
          "#\n"
          "# Generated with designs/rce_top_eco.json by eco/top_config.py (make\n"
          "# eco-top-config) from signoff/rce_top.toml, designs/rce_top.json and\n"
          "# eco/bench.patch. Do not edit.\n")


def fail(message):
    print(f"FAIL eco top config: {message}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected one {old!r} in {where}, found {text.count(old)}")
    return text.replace(old, new)


def patched_design(design_path, patch_path):
    """The top's design description with the ECO patch's hunk applied."""
    with open(patch_path) as handle:
        sections = re.split(r"(?m)^(?=--- a/.*\n\+\+\+ b/)", handle.read())
    hunk = [s for s in sections if s.startswith(f"--- a/{design_path}\n")]
    if len(hunk) > 1:
        fail(f"{patch_path} changes {design_path} more than once")
    if not hunk:
        with open(design_path) as handle:
            return json.load(handle)
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "design.json")
        result = subprocess.run(["patch", "-s", "--fuzz=0", "-o", output, design_path],
                                input=hunk[0], text=True, capture_output=True)
        if result.returncode != 0:
            fail(f"the hunk of {patch_path} for {design_path} does not apply: {result.stdout.strip()}")
        with open(output) as handle:
            return json.load(handle)


def eco_design(design, source):
    """Move every copied source under the patched copy, and the cases with them."""
    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "model") or path == "tests/cases":
            return f"{source}/{path}"
        return path

    cases = f"+case_dir={source}/tests/cases"
    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"]) if design["model"] else None
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{args} {cases}" for args in bench["plusargs"]]
    if len(bench["plusargs"]) > MOST_RUNS:
        fail(f"the patched bench has {len(bench['plusargs'])} runs, and sign-off takes at most {MOST_RUNS}")
    return design, cases


def eco_config(text, cases, gds, hash_views, hash_report):
    """The top's configuration with the ECO'd hash views and the merged GDS."""
    text = replace_once(text, 'design = "designs/rce_top.json"', 'design = "designs/rce_top_eco.json"', "the design line")

    # Swap the hash's views and name the run that signed them off
    block = re.search(r'(?ms)^\[\[macro\]\]\nname = "rce_hash"\n.*?(?=^\s*$)', text)
    if not block:
        fail("no [[macro]] block for rce_hash")
    views = block.group(0)
    if views.count("build/views/rce_hash/") != 5:
        fail("the rce_hash block does not name lef, three lib and gds under build/views/rce_hash")
    views = views.replace("build/views/rce_hash/", f"{hash_views}/").rstrip("\n")
    views += f'\nreport = "{hash_report}"\n'
    text = text[:block.start()] + views + text[block.end():]

    # Put the merged GDS in place of the top's own
    files = re.search(r'(?ms)^\[files\]\n.*?(?=^\s*$)', text)
    if not files:
        fail("no [files] table")
    table = re.sub(r'(?m)^gds = ".*"$', f'# Streamed with the ECO\'d hash by make gds-top-eco\ngds = "{gds}"',
                   files.group(0), count=1)
    if table == files.group(0):
        fail("no gds line in [files]")
    text = text[:files.start()] + table + text[files.end():]

    # Point the power run at the patched cases too
    workload = re.search(r'(?m)^workload = "(.*)"$', text)
    if not workload:
        fail("no workload in [power]")
    words = shlex.split(workload.group(1))
    if not words[0].startswith("+"):
        fail("the power workload is a run's name; give its plusargs so that the case folder can be added")
    text = text[:workload.start(1)] + f"{workload.group(1)} {cases}" + text[workload.end(1):]
    return HEADER + text


def main():
    parser = argparse.ArgumentParser(description="Write the top's sign-off configuration on the ECO'd hash")
    parser.add_argument("--config", default="signoff/rce_top.toml")
    parser.add_argument("--design", default="designs/rce_top.json")
    parser.add_argument("--patch", default="eco/bench.patch")
    parser.add_argument("--source", default="build/eco/src", help="the patched copy of the sources")
    parser.add_argument("--gds", default="build/rce_top_eco/results/6_final.gds")
    parser.add_argument("--hash-views", default="build/views/rce_hash_eco")
    parser.add_argument("--hash-report", default="build/signoff/rce_hash_eco/report.json")
    parser.add_argument("--out-config", default="signoff/rce_top_eco.toml")
    parser.add_argument("--out-design", default="designs/rce_top_eco.json")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()

    # Build both files
    design, cases = eco_design(patched_design(args.design, args.patch), args.source)
    outputs = {
        args.out_config: eco_config(open(args.config).read(), cases, args.gds, args.hash_views, args.hash_report),
        args.out_design: json.dumps(design, indent=2) + "\n",
    }

    # Write, or compare with what is there
    stale = []
    for path, text in outputs.items():
        current = open(path).read() if os.path.exists(path) else None
        if current == text:
            print(f"   {path} is up to date")
        elif args.check:
            stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"   wrote {path}")
    if stale:
        fail(f"not made from the present sources, run make eco-top-config: {', '.join(stale)}")
    if args.check:
        print("PASS eco top config: both files match their sources")


if __name__ == "__main__":
    main()
