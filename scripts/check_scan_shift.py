#!/usr/bin/env python3
"""Scan chain trace and shift bench set-up"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 1000
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^\\?spare_")
SYNC_FIRST = re.compile(r"\.stage1(\$|\[|$)")

# Chain map of the interface page: scan bits, the partition instance whose
# chains they carry (None for the level's own flops), and the clock
CHAIN_MAP = {
    "rce_cluster": [(0, 19, None, "core_clk")],
    "rce_hash": [(0, 7, None, "core_clk")],
    "rce_top": [
        (0, 19, "u_cluster0", "core_clk"),
        (20, 39, "u_cluster1", "core_clk"),
        (40, 59, "u_cluster2", "core_clk"),
        (60, 79, "u_cluster3", "core_clk"),
        (80, 87, "u_hash", "core_clk"),
        (88, 101, None, "core_clk"),
        (102, 103, None, "fabric_clk"),
    ],
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c in "xX" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join("xxx" if c in "xX" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: module {module.name} has parameters")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError(f"{self.source}: ANSI port list in {module.name}")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if span is not None:
                module.ranges[name] = span
            token = self.take()
            if token == ";":
                return
            if token == "=":
                raise NetlistError(f"{self.source}: net declaration with assignment in {module.name}")

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]


def port_bits(module, port, bits):
    """Map a pin's bits, MSB first, onto the port's indices"""
    if port not in module.ranges:
        return {None: bits[0]} if bits else {}
    high, low = module.ranges[port]
    step = -1 if high >= low else 1
    return dict(zip(range(high, low + step, step), bits))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.tables = {}
        self.problems = []

    def table(self, name):
        if name not in self.tables:
            self.tables[name] = self.trace_module(self.modules[name])
        return self.tables[name]

    def trace_module(self, module):
        loads = {}
        drivers = {}
        flop_clock = {}
        sub_pins = {}
        scan_flops = []
        plain_flops = 0
        spare_flops = 0
        tied = {"1'b0", "1'b1"}
        for master, name, pins in module.instances:
            if TIE_CELL.match(master):
                tied.update(net for pin in ("L", "H") for net in pins.get(pin, []))
        for master, name, pins in module.instances:
            # Spare flops have their clock on a tie cell, so they hold no state
            # that shift could reach
            if SCAN_FLOP.match(master) and SPARE.match(name) and pins.get("CLK") and pins["CLK"][0] in tied:
                spare_flops += 1
            elif SCAN_FLOP.match(master):
                scan_flops.append(name)
                flop_clock[name] = pins["CLK"][0] if pins.get("CLK") else None
                if pins.get("SI"):
                    loads.setdefault(pins["SI"][0], []).append(("flop", name, pins["QN"][0] if pins.get("QN") else None))
            elif PLAIN_FLOP.match(master):
                plain_flops += 1
            elif BUFFER.match(master) or INVERTER.match(master):
                if pins.get("A") and pins.get("Y"):
                    loads.setdefault(pins["A"][0], []).append(("buffer", name, pins["Y"][0], bool(INVERTER.match(master))))
                    drivers[pins["Y"][0]] = pins["A"][0]
            elif CLOCK_GATE.match(master):
                if pins.get("CLK") and pins.get("GCLK"):
                    drivers[pins["GCLK"][0]] = pins["CLK"][0]
            elif master in self.modules:
                sub = self.modules[master]
                sub_pins[name] = pins
                if "scan_in" in sub.ports and "scan_in" in pins:
                    outputs = port_bits(sub, "scan_out", pins.get("scan_out", []))
                    for index, net in port_bits(sub, "scan_in", pins["scan_in"]).items():
                        loads.setdefault(net, []).append(("sub", name, master, index, outputs))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("buffer", "assign", left, False))
            drivers[left] = right

        # Follow a clock net back through buffers and clock gates to a port
        def clock_port(net):
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                base = net.split("[")[0]
                if module.direction.get(base) == "input":
                    return net
                net = drivers.get(net)
            return "no port"

        outputs = {}
        if "scan_out" in module.ranges:
            high, low = module.ranges["scan_out"]
            for index in range(min(high, low), max(high, low) + 1):
                outputs[f"scan_out[{index}]"] = index

        def successors(net, inverted, seen):
            found = []
            if net in outputs:
                found.append(("out", outputs[net], None, inverted))
            for load in loads.get(net, []):
                if load[0] == "flop":
                    found.append(("flop", load[1], load[2], inverted))
                elif load[0] == "sub":
                    found.append(("sub", load, None, inverted))
                elif load[2] not in seen:
                    seen.add(load[2])
                    found.extend(successors(load[2], inverted ^ load[3], seen))
            return found

        chains = {}
        on_chain = set()
        if "scan_in" not in module.ranges:
            raise NetlistError(f"module {module.name} has no scan_in bus")
        high, low = module.ranges["scan_in"]
        for chain in range(min(high, low), max(high, low) + 1):
            net = f"scan_in[{chain}]"
            length = 0
            inverted = False
            visited = set()
            last = None
            passes = []
            clocks = set()
            own = 0
            while True:
                following = successors(net, inverted, {net})
                if len(following) != 1:
                    what = "ends" if not following else "forks into " + ", ".join(str(step[1]) for step in following[:4])
                    raise NetlistError(f"{module.name} chain {chain}: the path {what} at net {net} after {length} flops")
                kind, element, net, inverted = following[0]
                if kind == "out":
                    chains[chain] = (element, length, inverted, passes, clocks, own)
                    if last and SYNC_FIRST.search(last):
                        self.problems.append(f"{module.name}: chain {chain} ends on the synchronizer stage {last}")
                    break
                if kind == "flop":
                    if element in visited:
                        raise NetlistError(f"{module.name} chain {chain}: loops back to {element}")
                    if net is None:
                        raise NetlistError(f"{module.name} chain {chain}: {element} has no QN net")
                    visited.add(element)
                    last = element
                    length += 1
                    own += 1
                    inverted = not inverted
                    clocks.add(clock_port(flop_clock[element]) if flop_clock[element] else "no clock")
                else:
                    _, instance, master, index, instance_outputs = element
                    out_index, sub_length, sub_inverted, _, sub_clocks, _ = self.table(master)["chains"][index]
                    passes.append((instance, index))
                    for port in sub_clocks:
                        pin = sub_pins[instance].get(port.split("[")[0])
                        clocks.add(clock_port(pin[0]) if pin else f"{instance}.{port} open")
                    if out_index not in instance_outputs:
                        raise NetlistError(f"{module.name} chain {chain}: {instance} scan_out[{out_index}] is open")
                    net = instance_outputs[out_index]
                    last = None
                    length += sub_length
                    inverted ^= sub_inverted
            on_chain |= visited
        return {"chains": chains, "scan_flops": len(scan_flops), "unchained": len(scan_flops) - len(on_chain),
                "plain_flops": plain_flops, "spare_flops": spare_flops}


def sv_range(module, port):
    if port not in module.ranges:
        return ""
    high, low = module.ranges[port]
    return f"[{high}:{low}] "


def write_header(path, module, chains):
    count = len(chains)
    width_in = module.ranges["scan_in"][0] + 1
    width_out = module.ranges["scan_out"][0] + 1
    lines = [
        f"// {module.name} shift set-up",
        "",
        f'localparam string LEVEL = "{module.name}";',
        f"localparam int CHAINS = {count};",
        f"localparam int SCAN_IN_W = {width_in};",
        f"localparam int SCAN_OUT_W = {width_out};",
        "localparam int IN_BIT [CHAINS] = '{" + ", ".join(str(chain) for chain in sorted(chains)) + "};",
        "localparam int OUT_BIT [CHAINS] = '{" + ", ".join(str(chains[chain][0]) for chain in sorted(chains)) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[chain][1]) for chain in sorted(chains)) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(int(chains[chain][2])) for chain in sorted(chains)) + "};",
        "",
        "logic shift_clk = 1'b0;",
        "logic [SCAN_IN_W-1:0] scan_in_bits = '0;",
        "wire [SCAN_OUT_W-1:0] scan_out_bits;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if direction is None:
            raise NetlistError(f"port {port} of {module.name} has no direction")
        if port == "scan_in":
            connections.append(f"    .{port}(scan_in_bits)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out_bits)")
        elif direction == "input":
            if port.endswith("_clk"):
                value = "shift_clk"
            elif port in ("test_mode", "scan_en") or port.endswith("_rst_n"):
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f"wire {sv_range(module, port)}{port}_pin = {value};")
            connections.append(f"    .{port}({port}_pin)")
        else:
            lines.append(f"wire {sv_range(module, port)}{port}_pin;")
            connections.append(f"    .{port}({port}_pin)")
    lines += ["", f"{module.name} dut (", ",\n".join(connections), ");", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and set up the shift bench.")
    parser.add_argument("--level", required=True, help="module that the bench drives")
    parser.add_argument("--out", required=True, help="folder for the bench set-up")
    parser.add_argument("netlists", nargs="+", help="netlist of the level and of every partition below it")
    options = parser.parse_args()

    # Read every netlist
    modules = {}
    for name in options.netlists:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL scan chains: netlist {name} is missing")
            return 1
        print(f"scan chains: reading {name}", flush=True)
        try:
            modules.update(Parser(tokenize(path.read_text()), name).modules())
        except NetlistError as error:
            print(f"FAIL scan chains: {error}")
            return 1
    if options.level not in modules:
        print(f"FAIL scan chains: no module {options.level} in the netlists")
        return 1

    # Trace each chain from its input to its output
    tracer = Tracer(modules)
    try:
        top = tracer.table(options.level)
    except (NetlistError, KeyError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    problems = list(tracer.problems)
    for name, table in tracer.tables.items():
        lengths = [chain[1] for chain in table["chains"].values()]
        print(f"scan chains: {name} has {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{table['scan_flops']} scan flops, {table['unchained']} off every chain, "
              f"{table['plain_flops']} flops without scan, {table['spare_flops']} spare flops with a tied clock")
        if table["unchained"]:
            problems.append(f"{name}: {table['unchained']} scan flops are on no chain")
        if table["plain_flops"]:
            problems.append(f"{name}: {table['plain_flops']} flops have no scan input")
        for chain, (out_bit, length, inverted, passes, clocks, own) in sorted(table["chains"].items()):
            if out_bit != chain:
                problems.append(f"{name}: scan_in[{chain}] arrives at scan_out[{out_bit}]")
            if length > CHAIN_LIMIT:
                problems.append(f"{name}: chain {chain} holds {length} flops, over {CHAIN_LIMIT}")
            if length == 0:
                problems.append(f"{name}: chain {chain} holds no flop")

    # Hold every traced level to the chain map
    for name, table in tracer.tables.items():
        if name not in CHAIN_MAP:
            problems.append(f"{name}: no chain map for this level")
            continue
        expected = {}
        for first, last, instance, clock in CHAIN_MAP[name]:
            for bit in range(first, last + 1):
                expected[bit] = ([(instance, bit - first)] if instance else [], clock)
        module = modules[name]
        for port in ("scan_in", "scan_out"):
            high, low = module.ranges.get(port, (0, 0))
            width = abs(high - low) + 1 if port in module.ranges else 0
            if width != len(expected):
                problems.append(f"{name}: {port} has {width} bits, the chain map {len(expected)}")
        for chain, (out_bit, length, inverted, passes, clocks, own) in sorted(table["chains"].items()):
            if chain not in expected:
                continue
            path, clock = expected[chain]
            if passes != path:
                found = ", ".join(f"{instance} chain {index}" for instance, index in passes) or "own flops"
                wanted = ", ".join(f"{instance} chain {index}" for instance, index in path) or "own flops"
                problems.append(f"{name}: chain {chain} runs through {found}, the map says {wanted}")
            if path and own:
                problems.append(f"{name}: chain {chain} holds {own} flop{'s' if own > 1 else ''} of {name} "
                                f"besides {path[0][0]}")
            if clocks != {clock}:
                problems.append(f"{name}: chain {chain} is clocked by {', '.join(sorted(clocks))}, the map says {clock}")
        print(f"scan chains: {name} checked against the chain map ({len(expected)} chains)")

    # Report the chains that the bench will shift
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"{'chain':>5} {'out':>5} {'flops':>6} {'inverts':>7}  {'clock':<12} through"]
    for chain, (out_bit, length, inverted, passes, clocks, own) in sorted(top["chains"].items()):
        through = ", ".join(f"{instance}[{index}]" for instance, index in passes) or "-"
        report.append(f"{chain:>5} {out_bit:>5} {length:>6} {'yes' if inverted else 'no':>7}  "
                      f"{' '.join(sorted(clocks)):<12} {through}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print(f"scan chains: table in {out / 'chains.txt'}")
    write_header(out / "scan_shift_dut.svh", modules[options.level], top["chains"])

    for problem in problems:
        print(f"FAIL scan chains: {problem}")
    if problems:
        return 1
    print(f"PASS scan chains {options.level}: {len(top['chains'])} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
