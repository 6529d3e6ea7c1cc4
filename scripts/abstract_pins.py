#!/usr/bin/env python3
"""Pin shapes of a partition's abstract"""

import argparse
import re
import sys
from collections import defaultdict

# GDS layers of the via cuts in the kit's stream map
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7")
    parser.add_argument("--gds", help="layout whose via cuts near the edge join the obstructions")
    parser.add_argument("--band", type=float, default=1.0, help="depth of the edge band in um")
    parser.add_argument("--out")
    args = parser.parse_args()
    layers = set(args.layers.split(","))
    lines = open(args.lef).read().split("\n")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", "\n".join(lines), re.M)
    if not size:
        print(f"FAIL abstract pins: no SIZE in {args.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # Read the signal pins' shapes and the obstructions
    pin_shapes = defaultdict(list)
    pin_port_end = {}
    obstructions = []
    pin = None
    use_signal = False
    section = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use_signal, section = words[1], True, "pin"
        elif words[0] == "USE" and section == "pin":
            use_signal = words[1] in ("SIGNAL", "CLOCK")
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) == 1:
            pin_port_end.setdefault(pin, number)
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and layer in layers:
            box = tuple(float(match.group(i)) for i in range(2, 6))
            if section == "pin" and use_signal:
                pin_shapes[pin].append((layer, box))
            elif section == "obs":
                obstructions.append((number, layer, box))

    if not pin_shapes:
        print(f"FAIL abstract pins: no signal pin shapes in {args.lef}")
        return 1

    # Give each pin the obstructions within the edge band that touch it, and
    # those that touch these, since they are the partition's own wire of the
    # pin's net. The closed interior beyond the band joins no pin.
    def in_band(box):
        return (box[2] <= args.band or box[0] >= width - args.band
                or box[3] <= args.band or box[1] >= height - args.band)

    buckets = defaultdict(list)
    for entry in obstructions:
        number, layer, box = entry
        if not in_band(box):
            continue
        for cell in range(int(box[1]), int(box[3]) + 1):
            buckets[(layer, cell)].append(entry)
    taken = {}
    for name, shapes in pin_shapes.items():
        frontier = list(shapes)
        while frontier:
            layer, box = frontier.pop()
            for cell in range(int(box[1]), int(box[3]) + 1):
                for number, other_layer, other in buckets[(layer, cell)]:
                    if number in taken or not touches(box, other):
                        continue
                    taken[number] = (name, other_layer, other)
                    frontier.append((other_layer, other))

    # Write the taken shapes into their pins and drop them from OBS
    additions = defaultdict(list)
    for number, (name, layer, box) in taken.items():
        additions[name].append((layer, box))
    output = []
    for number, line in enumerate(lines):
        if number in taken:
            continue
        for name, end in pin_port_end.items():
            if end == number and name in additions:
                for layer, box in sorted(additions[name]):
                    output.append(f"      LAYER {layer} ;")
                    output.append("        RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
        output.append(line)

    # Add the partition's via cuts within the band along its edge. The
    # abstract has no cut layers, so the top's router could drop a via onto
    # an edge pin too close to the partition's own.
    cuts = []
    if args.gds:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        scale = 1.0 / layout.dbu
        die = kdb.Box(0, 0, round(width * scale), round(height * scale))
        band = kdb.Region(die) - kdb.Region(die.enlarged(-round(args.band * scale), -round(args.band * scale)))
        for name, number in CUT_LAYERS.items():
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            region = kdb.Region(top.begin_shapes_rec(index)) & band
            for polygon in region.each():
                box = polygon.bbox()
                cuts.append((name, (box.left / scale, box.bottom / scale, box.right / scale, box.top / scale)))
        if not cuts:
            print(f"FAIL abstract pins: no via cuts within {args.band} um of the edge in {args.gds}")
            return 1
    # A cut on a pin's own metal joins that pin, so that the router keeps
    # cut spacing to it and can still reach the pin; every other cut is an
    # obstruction
    pin_cuts = defaultdict(list)
    obstruction_cuts = []
    metal_buckets = defaultdict(list)
    for name, shapes in pin_shapes.items():
        for layer, box in shapes + additions.get(name, []):
            for cell in range(int(box[1]), int(box[3]) + 1):
                metal_buckets[(layer, cell)].append((name, box))
    for layer, box in cuts:
        level = int(layer[1:])
        owner = None
        for metal in (f"M{level}", f"M{level + 1}"):
            for cell in range(int(box[1]), int(box[3]) + 1):
                for name, pin_box in metal_buckets[(metal, cell)]:
                    if touches(box, pin_box):
                        owner = name
        if owner:
            pin_cuts[owner].append((layer, box))
        else:
            obstruction_cuts.append((layer, box))
    if cuts:
        ports = {}
        current = None
        for index, line in enumerate(output):
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words == ["END"] and current and current not in ports:
                ports[current] = index
            elif words[:1] == ["END"] and len(words) == 2:
                current = None
        for name in sorted(pin_cuts, key=lambda pin: -ports[pin]):
            lines = []
            for layer, box in sorted(pin_cuts[name]):
                lines.append(f"      LAYER {layer} ;")
                lines.append("        RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
            output[ports[name]:ports[name]] = lines
        end = max(index for index, line in enumerate(output) if line.strip() == "END" and index > 0
                  and any(previous.strip() == "OBS" for previous in output[:index]))
        block = []
        for name in CUT_LAYERS:
            boxes = [box for layer, box in obstruction_cuts if layer == name]
            if boxes:
                block.append(f"    LAYER {name} ;")
                block.extend("     RECT  " + " ".join(f"{value:g}" for value in box) + " ;" for box in boxes)
        output[end:end] = block

    # Drop layer headers of OBS that are now empty
    cleaned = []
    for index, line in enumerate(output):
        if LAYER.match(line) and index + 1 < len(output):
            following = output[index + 1].split()
            if following and following[0] in ("LAYER", "END"):
                continue
        cleaned.append(line)
    open(args.out or args.lef, "w").write("\n".join(cleaned))
    print(f"abstract pins: {len(taken)} obstruction shapes joined {len(additions)} of {len(pin_shapes)} pins, "
          f"{len(cuts)} via cuts within {args.band:g} um of the edge added ({sum(len(v) for v in pin_cuts.values())} to pins), "
          f"in {args.out or args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
