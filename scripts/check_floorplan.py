#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

Usage: check_floorplan.py LEVEL PLACED.def [FLOW_CONFIG.mk]
"""

import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# Targets of the floorplan
UTILIZATION = {"rce_hash": 63.0, "rce_cluster": 62.0}
UTILIZATION_BAND = (-1.5, 8.0)
MACRO_HALO_UM = 1.0
CHAIN_MAX = 1000
CHANNEL_MAX_UM = 12.0
TOP_ASPECT = (1.4, 1.6)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin sides: (port pattern, side); the first match counts
PIN_SIDES = {
    "rce_hash": [
        (r"probe[02]_.*", "W"),
        (r"probe[13]_.*", "E"),
        (r"insert_.*", "E"),
        (r".*", "S"),
    ],
    "rce_cluster": [
        (r"probe_.*", "E"),
        (r"core_clk", "E"),
        (r"core_rst_n|test_mode|scan_.*", "W"),
        (r".*", "N"),
    ],
    "rce_top": [
        (r"(fetch_axi|out_axi)_.*", "N"),
        (r"insert_.*|keyframe_out_.*", "E"),
        (r"keyframe_in_.*", "W"),
        (r".*", "S"),
    ],
}

misses = []


def report(ok, text):
    print(f"  {'ok  ' if ok else 'MISS'} {text}")
    if not ok:
        misses.append(text)


def fail(text):
    print(f"check_floorplan: {text}")
    sys.exit(1)


def read_config(path):
    """Variables of a flow config.mk that the check needs."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), int(step) / units)
            for x, y, n, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "net": net.group(1) if net else name.group(1),
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for entry in section("NETS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section("SPECIALNETS")))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section("NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "wire_layers": wire_layers}


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip())
    level, def_path = sys.argv[1], sys.argv[2]
    config_path = sys.argv[3] if len(sys.argv) > 3 else PROJECT / "flow" / level / "config.mk"
    if level not in PIN_SIDES:
        fail(f"unknown level {level}")
    for path in (def_path, config_path):
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    print(f"check_floorplan: {level} from {def_path}")
    config = read_config(config_path)
    lefs = [PLATFORM / "lef" / name for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_32x46.lef")]
    lefs += sorted((PROJECT / "build").glob("*/abstract/*.lef"))
    sizes, classes = read_lef_sizes(lefs)
    try:
        design = read_def(def_path)
    except (AttributeError, ValueError) as error:
        fail(f"cannot parse {def_path}: {error}")
    components, die = design["components"], design["die"]

    # Outline
    print("outline")
    width, height = die[2] - die[0], die[3] - die[1]
    expected = [float(v) for v in config.get("DIE_AREA", "").split()]
    report(len(expected) == 4 and all(abs(a - b) < 0.002 for a, b in zip(expected, die)),
           f"die {width:.3f} x {height:.3f} um matches DIE_AREA")
    if level == "rce_top":
        aspect = width / height
        report(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
               f"aspect {aspect:.3f} within {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

    # Placement and utilization
    print("placement")
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    report(not unknown, f"every master has a LEF size{'' if not unknown else ': ' + ', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if c[1] is None]
    report(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    if unknown or unplaced:
        return
    core_area = sum(n * step * 0.27 for _, _, n, step in design["rows"])
    rows_box = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for name, c in components.items() if name not in macros)
    core = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1])
    if level in UTILIZATION:
        utilization = 100 * (cell_area + macro_area) / core
        low, high = UTILIZATION[level] + UTILIZATION_BAND[0], UTILIZATION[level] + UTILIZATION_BAND[1]
        report(low <= utilization <= high,
               f"utilization {utilization:.1f}% (cells {cell_area:.0f}, macros {macro_area:.0f}, "
               f"core {core:.0f} um2) within {low:.1f} to {high:.1f}%")
    print(f"  note rows hold {core_area:.0f} um2 outside macros")

    # Macros: inside the die, apart, with their halo kept free of cells
    print("macros")
    boxes = {name: box(c, sizes) for name, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] + 1e-6 or b[3] > die[3] + 1e-6]
    report(not outside, f"{len(macros)} macros inside the die")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report(not clashes, "macros do not overlap")
    halos = {n: (b[0] - MACRO_HALO_UM + 0.01, b[1] - MACRO_HALO_UM + 0.01,
                 b[2] + MACRO_HALO_UM - 0.01, b[3] + MACRO_HALO_UM - 0.01) for n, b in boxes.items()}
    intruders = 0
    for name, c in components.items():
        if name in macros:
            continue
        cell = box(c, sizes)
        if any(overlap(cell, halo) for halo in halos.values()):
            intruders += 1
    report(intruders == 0, f"no cell within {MACRO_HALO_UM} um of a macro ({intruders} found)")

    # Macro arrangement and orientation
    if level == "rce_hash":
        banks = sorted((b[0], b[1], n) for n, b in boxes.items())
        columns = sorted({round(b[0], 3) for b in boxes.values()})
        report(len(banks) == 8 and len(columns) == 2, "eight banks in two columns")
        if len(columns) == 2:
            west = [n for n in boxes if round(boxes[n][0], 3) == columns[0]]
            east = [n for n in boxes if round(boxes[n][0], 3) == columns[1]]
            report(all(macros[n][3] == "FN" for n in west) and all(macros[n][3] == "N" for n in east),
                   "west column faces east (FN), east column faces west (N)")
            edge_gaps = (boxes[west[0]][0] - die[0], die[2] - boxes[east[0]][2])
            report(all(1.0 <= g <= 3.0 for g in edge_gaps),
                   f"columns stand at the west and east edges, {edge_gaps[0]:.2f} and {edge_gaps[1]:.2f} um in")
            for column in (west, east):
                spans = sorted((boxes[n][1], boxes[n][3]) for n in column)
                abutting = all(-0.001 < spans[i + 1][0] - spans[i][1] < 0.25 for i in range(len(spans) - 1))
                clear = (spans[0][0] - die[1], die[3] - spans[-1][1])
                report(abutting and all(2.5 <= c <= 3.5 for c in clear),
                       f"banks stacked at most 0.25 um apart with {clear[0]:.2f} and {clear[1]:.2f} um clear at the ends")
    if level == "rce_cluster":
        banks = sorted((boxes[n][0], n) for n in boxes if macros[n][0] == "fakeram_256x128")
        bottoms = {round(boxes[n][1], 3) for _, n in banks}
        report(len(banks) == 8 and len(bottoms) == 1, "eight banks in one row")
        faces = [macros[n][3] for _, n in banks]
        report(faces == ["N", "FN"] * (len(banks) // 2), "bank pairs stand back to back, pins facing out")
        files = [n for n in macros if macros[n][0] == "fakeregfile_32x46"]
        report(len(files) == 6 and all(macros[n][3] == "N" for n in files), "six register files facing west")
        report(height >= 165.0, f"height {height:.2f} um is at least 165 um")

    # Channels between partitions at the top
    if level == "rce_top":
        partitions = {n: b for n, b in boxes.items() if macros[n][0] in ("rce_cluster", "rce_hash")}
        report(len(partitions) == 5, f"{len(partitions)} partitions placed")
        gaps = []
        for a in partitions:
            for b in partitions:
                if a >= b:
                    continue
                ba, bb = partitions[a], partitions[b]
                dx = max(bb[0] - ba[2], ba[0] - bb[2])
                dy = max(bb[1] - ba[3], ba[1] - bb[3])
                if not ((dx > 0 and dy < 0) or (dy > 0 and dx < 0)):
                    continue
                # A channel lies between neighbours: no third partition may
                # stand in the gap
                gap_box = (min(ba[2], bb[2]), max(ba[1], bb[1]), max(ba[0], bb[0]), min(ba[3], bb[3])) if dx > 0 \
                    else (max(ba[0], bb[0]), min(ba[3], bb[3]), min(ba[2], bb[2]), max(ba[1], bb[1]))
                if any(overlap(gap_box, partitions[o]) for o in partitions if o not in (a, b)):
                    continue
                gaps.append((dx if dx > 0 else dy, a, b))
        wide = [g for g in gaps if g[0] > CHANNEL_MAX_UM + 1e-6]
        for gap, a, b in sorted(gaps):
            print(f"  note channel {gap:.2f} um between {a} and {b}")
        report(not wide, f"channels at most {CHANNEL_MAX_UM} um")
        mirrored = {n: macros[n][3] for n in partitions if macros[n][0] == "rce_cluster"}
        report(mirrored.get("u_cluster1") == "FN" and mirrored.get("u_cluster3") == "FN"
               and mirrored.get("u_cluster0") == "N" and mirrored.get("u_cluster2") == "N",
               "u_cluster1 and u_cluster3 mirrored about the y axis")

    # Pins
    print("pins")
    top_layer = config.get("MAX_ROUTING_LAYER", "M7")
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong_side, no_place = [], []
    for name, pin in signal_pins.items():
        if pin["at"] is None:
            no_place.append(name)
            continue
        expected_side = next(side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, re.sub(r"\\", "", name)))
        if side_of(pin["at"], die) != expected_side:
            wrong_side.append(f"{name} on {side_of(pin['at'], die)}")
    report(not no_place, f"{len(signal_pins)} signal pins placed")
    report(not wrong_side, f"pins on their sides{'' if not wrong_side else ': ' + ', '.join(wrong_side[:6])}")
    high = [n for n, p in signal_pins.items() if p["layer"] and LAYERS.index(p["layer"]) > LAYERS.index(top_layer)]
    report(not high, f"signal pins at or below {top_layer}")

    # Routing layers
    print("layers")
    supply_top = "M6" if level != "rce_top" else "M9"
    above = [l for l in design["wire_layers"] if LAYERS.index(l) > LAYERS.index(top_layer)]
    report(config.get("MAX_ROUTING_LAYER") == ("M6" if level != "rce_top" else "M7"),
           f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
    report(not above, f"no signal wire above {top_layer}")
    supply_above = [l for l in design["special_layers"] if LAYERS.index(l) > LAYERS.index(supply_top)]
    report(not supply_above and design["special_layers"],
           f"supply grid on {', '.join(sorted(design['special_layers']))}, nothing above {supply_top}")

    # Scan chains
    print("scan")
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    plain_flops = [n for n, c in components.items() if re.match(r"DFF|SDFL", c[0])]
    report(not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    net_loads = {net: [(i, p) for i, p in conns if i != "PIN"] for net, conns in design["nets"].items()}
    port_of_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of_net.setdefault(net, []).append(pin)
    def next_on_chain(net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        frontier, flops, outputs, visited = [net], [], [], {net}
        for _ in range(64):
            following = []
            for current in frontier:
                outputs += [p for p in port_of_net.get(current, []) if p.startswith("scan_out")]
                for inst, pin in net_loads.get(current, []):
                    master = components.get(inst, ("",))[0]
                    if pin == "SI" and inst in scan_flops:
                        flops.append(inst)
                    elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [n for n in following if n and n not in visited]
            visited.update(frontier)
            if flops or outputs or not frontier:
                break
        return flops, outputs

    chains, seen = [], set()
    for port in sorted(p for p in signal_pins if p.startswith("scan_in")):
        net = pin_net.get(("PIN", port), signal_pins[port]["net"])
        length, end, last = 0, None, None
        while True:
            flops, outputs = next_on_chain(net)
            if outputs and not flops:
                end = outputs[0]
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            last = flops[0]
            length += 1
            net = pin_net.get((last, "QN"))
        chains.append((port, end, length, last))
    stitched = [c for c in chains if c[2] > 0]
    for port, end, length, _ in stitched:
        print(f"  note {port} to {end}: {length} flops")
    report(bool(stitched), f"{len(stitched)} chains traced")
    report(all(end for _, end, _, _ in stitched), "every chain ends on a scan output")
    report(all(length <= CHAIN_MAX for _, _, length, _ in stitched), f"chains hold at most {CHAIN_MAX} flops")
    # Spare flops hold their clock on a tie cell and no state, so they stay off the chains
    tie_nets = {net for net, conns in design["nets"].items()
                for inst, pin in conns if inst != "PIN" and components.get(inst, ("",))[0].startswith("TIE")}
    spares = {n for n in scan_flops
              if re.sub(r"\\", "", n).startswith("spare_") and pin_net.get((n, "CLK")) in tie_nets}
    if spares:
        print(f"  note {len(spares)} spare flops with a tied clock")
    own = set(scan_flops) - spares
    report(seen == own, f"{len(seen)} of {len(own)} scan flops on a chain")
    first_stage_ends = [port for port, _, _, last in stitched if "stage1" in last]
    report(not first_stage_ends, "no chain ends on a synchronizer's first stage")


if __name__ == "__main__":
    main()
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")
