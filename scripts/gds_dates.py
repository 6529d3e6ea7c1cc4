#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to one fixed
value, in place.

Each merge of a level's GDS writes the time of the merge into every
BGNLIB and BGNSTR record, so two merges of the same layout differ in
those bytes alone. With the dates fixed, the same layout gives the same
file, and its sha256 identifies the layout across makes.

    scripts/gds_dates.py FILE.gds [--check]

--check changes nothing and fails if any date differs from the fixed one.
"""

import argparse
import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
# Modification and access date: 2000-01-01 00:00:00, twice
FIXED = struct.pack(">12H", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(path, check):
    """Walk the records, set each header date, and return (headers, changed)"""
    with open(path, "r+b" if not check else "rb") as handle:
        data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ if check else mmap.ACCESS_WRITE)
        size = len(data)
        offset = headers = changed = 0
        ended = False
        while offset + 4 <= size:
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > size:
                raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit the file")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise ValueError(f"{path}: header record of length {length} at byte {offset}, not 28")
                headers += 1
                if data[offset + 4:offset + 28] != FIXED:
                    changed += 1
                    if not check:
                        data[offset + 4:offset + 28] = FIXED
            offset += length
            if kind == ENDLIB:
                ended = True
                break
        if not check:
            data.flush()
        data.close()
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if headers == 0:
        raise ValueError(f"{path}: no library or structure header")
    return headers, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--check", action="store_true", help="change nothing; fail on any other date")
    args = parser.parse_args()
    try:
        headers, changed = fix(args.gds, args.check)
    except (OSError, ValueError) as error:
        print(f"FAIL gds_dates: {error}")
        return 1
    if args.check:
        if changed:
            print(f"FAIL gds_dates: {changed} of {headers} headers of {args.gds} carry another date")
            return 1
        print(f"gds_dates: {headers} headers of {args.gds} carry the fixed date")
        return 0
    print(f"gds_dates: {changed} of {headers} headers of {args.gds} set to the fixed date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
