#!/usr/bin/env python3
"""Hand-off views of one level, copied beside a manifest"""

import argparse
import glob
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def sha256_of(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of_checkout():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the hand-off set, such as rce_hash_eco")
    parser.add_argument("--database", required=True, type=Path, help="routed database the views come from")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("views", nargs="+", metavar="NAME=SOURCE",
                        help="file name in the hand-off and its source, a path or a pattern with one match")
    args = parser.parse_args()

    # Find every source before anything is copied
    print(f"handoff {args.level}: collecting {len(args.views)} views into {args.out}")
    manifest = args.out / "manifest.tsv"
    manifest.unlink(missing_ok=True)
    problems = []
    if not args.database.is_file():
        problems.append(f"no database {args.database}")
    pairs = []
    for view in args.views:
        name, _, pattern = view.partition("=")
        matches = sorted(glob.glob(pattern))
        if len(matches) != 1:
            problems.append(f"{name}: {len(matches)} files match {pattern}")
            continue
        source = Path(matches[0])
        if source.stat().st_size == 0:
            problems.append(f"{name}: {source} is empty")
            continue
        pairs.append((name, source))
    if problems:
        for problem in problems:
            print(f"FAIL handoff {args.level}: {problem}")
        return 1

    # Copy each view unless the hand-off already holds the same file
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, source in pairs:
        target = args.out / name
        if source.resolve() != target.resolve():
            shutil.copyfile(source, target)
        size = target.stat().st_size
        if size == 0:
            print(f"FAIL handoff {args.level}: {target} is empty after the copy")
            return 1
        rows.append((name, size, sha256_of(target), str(source)))
        print(f"handoff {args.level}: {name:28} {size:>12,} bytes from {source}")

    # Write the manifest last, so that a manifest stands only beside a whole set
    commit = commit_of_checkout()
    lines = [
        f"# level     {args.level}",
        f"# database  {args.database} ({args.database.stat().st_size} bytes, sha256 {sha256_of(args.database)})",
        f"# commit    {commit}",
        "# file\tbytes\tsha256\tsource",
    ]
    lines += [f"{name}\t{size}\t{digest}\t{source}" for name, size, digest, source in rows]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"PASS handoff {args.level}: {len(rows)} views, manifest {manifest}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
