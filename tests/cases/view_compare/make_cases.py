#!/usr/bin/env python3
"""Write the test cases of scripts/view_compare.py (run from this folder).

Each case is a folder of per-pin slack tables as scripts/view_timing.tcl
and scripts/flat_timing.tcl write them, for the four modes and corners.
Both cases must fail the comparison:
- optimistic_fast_view: at FF the views read 100 ps more hold slack than
  flat timing through one cluster output, as a fast view that carries the
  slow corner's clock-to-output does;
- hidden_miss: the views pass a hold path through a hash output (3.0 ps)
  that flat timing fails (-2.0 ps), within the tolerance.
"""

from pathlib import Path

PINS = [("u_cluster0/probe_req_key[0]", "output"), ("u_cluster0/probe_rsp_pointer[0]", "input"),
        ("u_hash/probe0_rsp_pointer[0]", "output")]
BASE = {"u_cluster0/probe_req_key[0]": (300.0, 40.0), "u_cluster0/probe_rsp_pointer[0]": (320.0, 60.0),
        "u_hash/probe0_rsp_pointer[0]": (310.0, 50.0)}
CASES = {
    "optimistic_fast_view": ("FF", "u_cluster0/probe_req_key[0]", 140.0, 40.0),
    "hidden_miss": ("FF", "u_hash/probe0_rsp_pointer[0]", 3.0, -2.0),
}

for case, (bad_corner, bad_pin, view_hold, flat_hold) in CASES.items():
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for side in ("views", "flat"):
                folder = Path(case) / f"{side}_{mode}_{corner}"
                folder.mkdir(parents=True, exist_ok=True)
                lines = []
                for pin, direction in PINS:
                    setup, hold = BASE[pin]
                    if corner == bad_corner and pin == bad_pin:
                        hold = view_hold if side == "views" else flat_hold
                    lines.append(f"{pin} {direction} {setup:.1f} {hold:.1f}")
                (folder / "pins.txt").write_text("\n".join(lines) + "\n")
