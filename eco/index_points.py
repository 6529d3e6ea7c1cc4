#!/usr/bin/env python3
"""Index points of the hash ECO"""

import argparse
import gzip
import random
import re
import sys

COORD_BITS = 14
KEY_BITS = 3 * COORD_BITS
INDEX_BITS = 11
VECTORS = 256
MASK = (1 << VECTORS) - 1

# Registers that hold the key of each index unit
SITES = {
    "queue0": r"g_queue\[0\]\.u_queue\.arrived_key\[(\d+)\]",
    "queue1": r"g_queue\[1\]\.u_queue\.arrived_key\[(\d+)\]",
    "queue2": r"g_queue\[2\]\.u_queue\.arrived_key\[(\d+)\]",
    "queue3": r"g_queue\[3\]\.u_queue\.arrived_key\[(\d+)\]",
    "insert": r"u_insert\.u_buffer\.g_item\[0\]\.stored\[(\d+)\]",
}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None and re.match(r"\s*(ff|latch|statetable|ff_bank)\s*\(", line):
                    cell["sequential"] = True
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    if text is None:
        return None
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for name in inputs:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "endmodule", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ports):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.instances = read_netlist(netlist)
        self.functions = {cell: {pin: compile_function(text, library["inputs"])
                                 for pin, text in library["outputs"].items()}
                          for cell, library in self.cells.items()}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                continue
            for pin, net in pins.items():
                if pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in library["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"index points: {len(self.instances)} instances in {netlist}")

    def simulate(self, pattern, key_bits):
        """Values of every net that depends on the site's key alone."""
        values = {}
        key_nets = set()
        for name, (cell, pins) in self.instances.items():
            match = re.fullmatch(pattern + r"\$_\w+", name)
            if not match or int(match.group(1)) >= KEY_BITS:
                continue
            bit = int(match.group(1))
            for pin in self.cells[cell]["outputs"]:
                if pin in pins:
                    values[pins[pin]] = key_bits[bit] ^ (MASK if pin.startswith("QN") else 0)
                    key_nets.add(pins[pin])
        if len(key_nets) != KEY_BITS:
            sys.exit(f"index points: {len(key_nets)} key registers match {pattern}, expected {KEY_BITS}")

        pending = list(key_nets)
        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, []):
                cell, pins = self.instances[name]
                library = self.cells[cell]
                if library["sequential"]:
                    continue
                inputs = {}
                for pin in library["inputs"]:
                    source = pins.get(pin)
                    if source in values:
                        inputs[pin] = values[source]
                    else:
                        break
                else:
                    for pin, code in self.functions[cell].items():
                        out = pins.get(pin)
                        if out is None or code is None or out in values:
                            continue
                        values[out] = eval(code, {"MASK": MASK}, {"v": inputs})
                        pending.append(out)
        return values, key_nets

    def linear_inputs(self, name, output):
        """Inputs that always flip the output, on a cell whose other outputs are unused."""
        cell, pins = self.instances[name]
        library = self.cells[cell]
        if any(pin in pins for pin in library["outputs"] if pin != output):
            return []
        code = self.functions[cell][output]
        if code is None:
            return []
        inputs = library["inputs"]
        rows = 1 << len(inputs)
        full = (1 << rows) - 1
        table = {}
        for number, pin in enumerate(inputs):
            table[pin] = sum(((row >> number) & 1) << row for row in range(rows))
        plain = eval(code, {"MASK": full}, {"v": table})
        found = []
        for pin in inputs:
            flipped = dict(table, **{pin: table[pin] ^ full})
            if plain ^ eval(code, {"MASK": full}, {"v": flipped}) == full and pin in pins:
                found.append(pin)
        return found


def draw_keys(seed):
    random.seed(seed)
    keys = [random.getrandbits(KEY_BITS) for _ in range(VECTORS)]
    key_bits = [sum(((key >> bit) & 1) << number for number, key in enumerate(keys)) for bit in range(KEY_BITS)]

    # Index before and after the change, one word a bit
    old_bits = [0] * INDEX_BITS
    new_bits = [0] * INDEX_BITS
    for number, key in enumerate(keys):
        x = key & 0x7FF
        y = (key >> COORD_BITS) & 0x7FF
        z = (key >> (2 * COORD_BITS)) & 0x7FF
        old = ((x * 73856093) ^ (y * 19349669) ^ (z * 83492791)) & 0x7FF
        reversed_z = int(f"{z:011b}"[::-1], 2)
        new = old ^ reversed_z
        for bit in range(INDEX_BITS):
            old_bits[bit] |= ((old >> bit) & 1) << number
            new_bits[bit] |= ((new >> bit) & 1) << number
    return key_bits, old_bits, new_bits


def carriers(values, word):
    return sorted(net for net, value in values.items() if value in (word, word ^ MASK))


def find_points(netlist, seed):
    key_bits, old_bits, _ = draw_keys(seed)
    rows = []
    for site, pattern in SITES.items():
        values, key_nets = netlist.simulate(pattern, key_bits)
        for bit in range(INDEX_BITS):
            matching = set(carriers(values, old_bits[bit]))
            roots = []
            for net in sorted(matching):
                name, _ = netlist.driver[net]
                cell, pins = netlist.instances[name]
                if not any(pins.get(pin) in matching for pin in netlist.cells[cell]["inputs"]):
                    roots.append(net)
            if not roots:
                sys.exit(f"index points: no net carries bit {bit} of the {site} index")

            # Walk back through cells that pass one input straight through to the index
            places = []
            for root in roots:
                name, output = netlist.driver[root]
                rows.append(f"{site}\t{bit}\troot\t{name}\t{output}\t{root}\t0")
                pending = [(root, 0)]
                while pending:
                    net, depth = pending.pop()
                    name, output = netlist.driver[net]
                    for pin in netlist.linear_inputs(name, output):
                        source = netlist.instances[name][1][pin]
                        places.append(f"{site}\t{bit}\tplace\t{name}\t{pin}\t{source}\t{depth}")
                        single = len(netlist.loads.get(source, [])) == 1
                        if single and source in netlist.driver and source not in key_nets:
                            pending.append((source, depth + 1))
            rows += places

            # Nets that carry the z bit reversed onto this index bit. The
            # spares are XOR2 cells, so z must come in its true form.
            z_bit = 2 * COORD_BITS + INDEX_BITS - 1 - bit
            z_nets = sorted(net for net, value in values.items() if value == key_bits[z_bit])
            if not z_nets:
                sys.exit(f"index points: no net carries z[{INDEX_BITS - 1 - bit}] of the {site} key")
            rows += [f"{site}\t{bit}\tz\t{net}" for net in z_nets]
            print(f"index points: {site} bit {bit}: {len(roots)} root, {len(places)} places, {len(z_nets)} z nets")
    return rows


def check_change(netlist, seed, spare_prefix):
    """Each new index bit is driven, and the old index feeds nothing but the ECO's own gates."""
    key_bits, old_bits, new_bits = draw_keys(seed)
    failures = 0
    for site, pattern in SITES.items():
        values, _ = netlist.simulate(pattern, key_bits)
        for bit in range(INDEX_BITS):
            new_nets = carriers(values, new_bits[bit])
            old_loads = sorted({name for net in carriers(values, old_bits[bit])
                                for name, _ in netlist.loads.get(net, [])
                                if not name.startswith(spare_prefix)})
            if not new_nets or old_loads:
                failures += 1
                print(f"FAIL index points: {site} bit {bit}: {len(new_nets)} nets carry the new index,"
                      f" old index read by {old_loads[:4]}")
        print(f"index points: {site} checked")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    if args.check:
        failures = check_change(netlist, args.seed, args.spare_prefix)
        if failures:
            sys.exit(f"FAIL index points: {failures} index bits do not carry the change")
        print(f"PASS index points: every index bit of {len(SITES)} units carries the change")
        return

    rows = find_points(netlist, args.seed)
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"index points: {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
