#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "cfg_clk")
TOKEN = re.compile(r"\\(\S+)|([\w$']+(?:[ \t]*\[[ \t]*\d+[ \t]*\])?)|(\S)")
FAMILIES = [
    ("sram", re.compile(r"fakeram")),
    ("fill", re.compile(r"TAPCELL|FILLER|DECAP|FILL")),
    ("register", re.compile(r"SDF|DFF|DHL|DLL|ASYNC_DFF")),
    ("gate", re.compile(r"ICG")),
    ("buffer", re.compile(r"BUF|INV|HB|CKINV")),
    ("combinational", re.compile(r"A2O1A1|O2A1O1|AOI?|OAI?|N?AND|N?OR|XN?OR|MAJ|FA|HA|TIE")),
]
CLASSES = ["registers", "clock tree", "logic", "hold buffers", "clock gates", "SRAMs", "fill"]
UNIT_CLASSES = ["registers", "clock gates", "clock tree", "logic", "hold buffers"]
HOLD_ENDPOINTS = ["scan input", "ungated register", "gated register", "SRAM input", "cfg_clk register",
                  "scan enable"]


def fail(message):
    sys.exit(f"power_split.py: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: last line has no newline, the file is truncated")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ValueError
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-5, abs_tol=1e-15):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        if fields[0] in instances:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_netlist(path):
    text = read_text(path)
    statements = []
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        escaped, word, symbol = match.groups()
        if not tokens:
            start = match.start()
        if symbol == ";":
            statements.append((start, tokens))
            tokens = []
        elif word == "endmodule" and not tokens:
            statements.append((start, ["endmodule"]))
        elif symbol:
            tokens.append(symbol)
        elif escaped:
            if len(escaped) == 1 and not escaped.isalnum():
                fail(f"{path}: escaped name \\{escaped} is not supported")
            tokens.append(escaped)
        else:
            tokens.append(re.sub(r"\s+", "", word))
    if tokens:
        statements.append((start, tokens))

    modules = []
    inputs = set()
    outputs = set()
    aliases = {}
    cells = {}
    for start, tokens in statements:
        try:
            keyword = tokens[0]
            if keyword == "module":
                modules.append(tokens[1])
            elif keyword in ("input", "output", "wire"):
                bits = port_bits(tokens[1:])
                if keyword == "input":
                    inputs.update(bits)
                elif keyword == "output":
                    outputs.update(bits)
            elif keyword == "assign":
                if len(tokens) != 4 or tokens[2] != "=" or tokens[1] in aliases:
                    raise ValueError
                aliases[tokens[1]] = tokens[3]
            elif keyword != "endmodule":
                name, connections = instance_pins(tokens)
                if name in cells:
                    fail(f"{path}: instance {name} appears twice")
                cells[name] = (keyword, connections)
        except (ValueError, IndexError):
            line = text.count("\n", 0, start) + 1
            fail(f"{path}:{line}: cannot parse {' '.join(tokens)[:120]!r}")
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    return inputs, outputs, aliases, cells


def port_bits(tokens):
    bits = None
    if tokens[0] == "[":
        if tokens[2] != ":" or tokens[4] != "]":
            raise ValueError
        high, low = int(tokens[1]), int(tokens[3])
        bits = range(min(high, low), max(high, low) + 1)
        tokens = tokens[5:]
    names = tokens[::2]
    if not names or any(separator != "," for separator in tokens[1::2]):
        raise ValueError
    if bits is None:
        return names
    return [f"{name}[{bit}]" for name in names for bit in bits]


def instance_pins(tokens):
    name = tokens[1]
    if tokens[2] != "(" or tokens[-1] != ")":
        raise ValueError
    connections = []
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == "{":
            end = tokens.index("}", position)
            nets = tokens[position + 1:end:2]
            if any(separator != "," for separator in tokens[position + 2:end:2]):
                raise ValueError
            position = end + 1
        elif tokens[position] == ")":
            nets = []
        else:
            nets = [tokens[position]]
            position += 1
        if tokens[position] != ")":
            raise ValueError
        position += 1
        connections.extend((pin, net) for net in nets if not re.match(r"\d+'", net))
    return name, connections


def family_of(cell):
    for family, pattern in FAMILIES:
        if pattern.match(cell):
            return family
    return None


def unit_of(name):
    if "." not in name:
        return "top"
    head = name.split(".", 1)[0]
    if re.fullmatch(r"g_lane\[\d+\]", head):
        return "sad lanes"
    if head.startswith("u_reset_sync"):
        return "reset synchronizers"
    return head


class Design:
    def __init__(self, instances, inputs, outputs, aliases, cells):
        self.instances = instances
        self.power = {name: power for name, (cell, power) in instances.items()}
        self.family = {}
        for name, (cell, power) in instances.items():
            self.family[name] = family_of(cell)
            if self.family[name] is None:
                fail(f"{name}: cell {cell} is of no known class")

        self.aliases = aliases
        self.inputs = inputs
        self.drivers = {}
        self.loads = defaultdict(list)
        self.output_net = {}
        self.input_nets = defaultdict(list)
        for port in inputs:
            self.drivers[self.canonical(port)] = port
        for port in outputs:
            self.loads[self.canonical(port)].append((None, port))
        for name, (cell, connections) in cells.items():
            for pin, net in connections:
                net = self.canonical(net)
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))
                    self.input_nets[name].append(net)
                elif net in self.drivers:
                    fail(f"net {net} is driven by {self.drivers[net]} and {name}")
                else:
                    self.drivers[net] = name
                    self.output_net[name] = net

    def canonical(self, net):
        steps = 0
        while net in self.aliases:
            net = self.aliases[net]
            steps += 1
            if steps > len(self.aliases):
                fail(f"assign loop at {net}")
        return net

    def cell_loads(self, name):
        return [(load, pin) for load, pin in self.loads.get(self.output_net.get(name), []) if load]

    def trace_clock(self):
        self.clock_cells = set()
        self.clock_root = {}
        self.gated = set()
        self.stray_clock_loads = []
        queue = deque()
        for port in CLOCK_PORTS:
            if port not in self.inputs:
                fail(f"no input port {port}")
            queue.append((self.canonical(port), port, False))
        while queue:
            net, root, behind_gate = queue.popleft()
            for name, pin in self.loads[net]:
                kind = self.family.get(name)
                if kind in ("register", "sram", "gate") and pin.lower() == "clk":
                    self.clock_root[name] = root
                    if behind_gate:
                        self.gated.add(name)
                    if kind == "gate" and name in self.output_net:
                        queue.append((self.output_net[name], root, True))
                elif kind == "buffer" and pin == "A":
                    self.clock_cells.add(name)
                    if name in self.output_net:
                        queue.append((self.output_net[name], root, behind_gate))
                else:
                    self.stray_clock_loads.append(f"{name or 'port'}/{pin}")

    def classify(self):
        self.classes = {}
        for name, kind in self.family.items():
            if kind in ("sram", "fill"):
                self.classes[name] = "SRAMs" if kind == "sram" else "fill"
            elif kind in ("register", "gate"):
                self.classes[name] = "registers" if kind == "register" else "clock gates"
            elif re.fullmatch(r"hold\d+", name):
                self.classes[name] = "hold buffers"
            elif name in self.clock_cells or name.startswith("clkload"):
                self.classes[name] = "clock tree"
            else:
                self.classes[name] = "logic"

    def members(self, kind):
        return [name for name, value in self.classes.items() if value == kind]

    def net_leaves(self, net):
        leaves = Counter()
        for name, pin in self.loads.get(net, []):
            if name in self.clock_root and pin.lower() == "clk":
                leaves[unit_of(name)] += 1
            elif name in self.clock_cells:
                leaves += self.cell_leaves(name)
        return leaves

    def cell_leaves(self, name):
        if name not in self.leaf_memo:
            self.leaf_memo[name] = self.net_leaves(self.output_net.get(name))
        return self.leaf_memo[name]

    def clock_shares(self):
        self.leaf_memo = {}
        self.clock_share = Counter()
        self.leafless = []
        for name in self.members("clock tree"):
            leaves = Counter(self.cell_leaves(name))
            if not leaves:
                # a dummy load takes the leaves of the net it hangs on
                for net in self.input_nets[name]:
                    leaves += self.net_leaves(net)
            total = sum(leaves.values())
            if not total:
                self.leafless.append(name)
                self.clock_share["no leaf"] += self.power[name]
            for unit, number in leaves.items():
                self.clock_share[unit] += self.power[name] * number / max(total, 1)

    def logic_units(self):
        combinational = self.members("logic") + self.members("hold buffers")
        inside = set(combinational)
        units = {}
        waiting = {}
        drivers = defaultdict(list)
        for name in combinational:
            units[name] = set()
            waiting[name] = 0
            loads = self.loads.get(self.output_net.get(name), [])
            for load, pin in loads:
                if load is None:
                    units[name].add("ports")
                elif load in inside:
                    waiting[name] += 1
                    drivers[load].append(name)
                elif self.classes[load] == "clock tree":
                    units[name].add("clock tree")
                else:
                    units[name].add(unit_of(load))
            if not loads:
                units[name].add("no load")

        ready = deque(name for name in combinational if not waiting[name])
        finished = 0
        while ready:
            name = ready.popleft()
            finished += 1
            for driver in drivers[name]:
                units[driver] |= units[name]
                waiting[driver] -= 1
                if not waiting[driver]:
                    ready.append(driver)
        if finished != len(combinational):
            fail(f"combinational loop through {next(name for name in combinational if waiting[name])}")
        self.units = units

    def step_rank(self, load):
        name, pin = load
        if self.classes[name] == "hold buffers":
            return 0
        if self.family[name] in ("register", "sram", "gate"):
            return 1
        return 2 if self.instances[name][0].startswith("BUF") else 3

    def hold_endpoint(self, name):
        forked = False
        while True:
            loads = self.cell_loads(name)
            if not loads:
                return ("output port" if self.loads.get(self.output_net.get(name)) else "no load"), forked
            forked |= len(loads) > 1
            # At a fork the chain goes on through a hold buffer first, then into a register or SRAM pin,
            # then through a buffer, and takes the last load in netlist order among equals. This gives the
            # endpoints of clock_report.tcl, which follows the first load in database order, for every hold
            # buffer of release 1.0.1.
            name, pin = min(reversed(loads), key=self.step_rank)
            kind = self.family[name]
            if kind == "sram":
                return "SRAM input", forked
            if kind == "gate":
                return "clock gate enable", forked
            if kind == "register":
                if pin in ("SI", "SE"):
                    return ("scan input" if pin == "SI" else "scan enable"), forked
                if name in self.gated:
                    return "gated register", forked
                if self.clock_root.get(name) == "cfg_clk":
                    return "cfg_clk register", forked
                return "ungated register", forked
            if self.classes[name] == "clock tree":
                return "clock tree", forked


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        fields = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(fields).rstrip())
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def count(number):
    return f"{round(number):,}"


def patterns(names):
    counts = Counter(re.sub(r"\d+", "#", name) for name in names)
    return ", ".join(f"{pattern} {number}" for pattern, number in counts.most_common())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    inputs, outputs, aliases, cells = read_netlist(arguments.netlist)
    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells))
    if missing or extra:
        fail(f"{len(missing)} netlist instances are not in {arguments.instances} {missing[:3]}, "
             f"{len(extra)} reported instances are not in {arguments.netlist} {extra[:3]}")
    for name, (cell, connections) in cells.items():
        if instances[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {instances[name][0]} in the power report")

    design = Design(instances, inputs, outputs, aliases, cells)
    design.trace_clock()
    design.classify()
    design.clock_shares()
    design.logic_units()
    power = design.power

    # classes
    label = f"{arguments.label}: " if arguments.label else ""
    lines = [f"power split, {label}{arguments.instances} and {arguments.netlist}", ""]
    rows = []
    for kind in CLASSES:
        names = design.members(kind)
        rows.append([kind, count(len(names)), milliwatts(sum(power[name] for name in names))])
    standard = [name for name, kind in design.classes.items() if kind not in ("SRAMs", "fill")]
    rows.append(["standard cells", count(len(standard)), milliwatts(sum(power[name] for name in standard))])
    rows.append(["total", count(len(instances)), milliwatts(sum(power.values()))])
    lines += table(["class", "cells", "mW"], rows)

    # clock tree, traced and by name
    traced = set(design.members("clock tree"))
    named = {name for name in instances if design.family[name] in ("buffer", "combinational")
             and (name.startswith(("clkbuf", "clkload")) or name.endswith("_clock_buffer"))}
    lines.append("")
    lines.append(f"clock tree traced from {' and '.join(CLOCK_PORTS)}, dummy loads included: {len(traced):,} cells, "
                 f"{milliwatts(sum(power[name] for name in traced))} mW")
    lines.append(f"clock tree by name (clkbuf*, clkload*, *_clock_buffer): {len(named):,} cells, "
                 f"{milliwatts(sum(power[name] for name in named))} mW")
    if traced - named:
        lines.append(f"traced only: {patterns(traced - named)}")
    if named - traced:
        lines.append(f"named only: {patterns(named - traced)}")
    hold_on_clock = [name for name in design.clock_cells if design.classes[name] != "clock tree"]
    if hold_on_clock:
        lines.append(f"hold buffers on the clock tree, counted as hold buffers: {patterns(hold_on_clock)}")
    if design.stray_clock_loads:
        lines.append(f"clock nets into other pins: {len(design.stray_clock_loads)} "
                     f"({', '.join(design.stray_clock_loads[:5])})")
    if design.leafless:
        lines.append(f"clock cells without a leaf: {patterns(design.leafless)}")

    # units
    units = defaultdict(Counter)
    shared = 0
    for name, kind in design.classes.items():
        if kind in ("registers", "clock gates"):
            units[unit_of(name)][kind + " cells"] += 1
            units[unit_of(name)][kind] += power[name]
        elif kind in ("logic", "hold buffers"):
            reached = design.units[name]
            shared += len(reached) > 1
            for unit in reached:
                units[unit][kind + " cells"] += 1 / len(reached)
                units[unit][kind] += power[name] / len(reached)
    for unit, share in design.clock_share.items():
        units[unit]["clock tree"] += share
    for row in units.values():
        row["total"] = sum(row[kind] for kind in UNIT_CLASSES)
    overall = Counter()
    for row in units.values():
        overall.update(row)
    rows = []
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["total"]) + [("total", overall)]:
        rows.append([unit, count(row["registers cells"]), milliwatts(row["registers"]),
                     count(row["clock gates cells"]), milliwatts(row["clock gates"]), milliwatts(row["clock tree"]),
                     count(row["logic cells"]), milliwatts(row["logic"]),
                     count(row["hold buffers cells"]), milliwatts(row["hold buffers"]), milliwatts(row["total"])])
    lines.append("")
    lines += table(["unit", "registers", "register mW", "clock gates", "gate mW", "clock tree mW",
                    "logic cells", "logic mW", "hold buffers", "hold mW", "total mW"], rows)
    lines.append(f"logic and hold buffers reaching several units: {shared:,}, split evenly (cells too)")

    # hold buffers by endpoint class
    endpoints = defaultdict(lambda: [0, 0.0])
    forks = 0
    for name in design.members("hold buffers"):
        endpoint, forked = design.hold_endpoint(name)
        endpoints[endpoint][0] += 1
        endpoints[endpoint][1] += power[name]
        forks += forked
    order = HOLD_ENDPOINTS + sorted(set(endpoints) - set(HOLD_ENDPOINTS))
    lines.append("")
    lines += table(["hold endpoint", "buffers", "mW"],
                   [[endpoint, count(endpoints[endpoint][0]), milliwatts(endpoints[endpoint][1])]
                    for endpoint in order])
    lines.append(f"hold buffers whose chain forks before its endpoint: {forks:,}")

    report = "\n".join(lines) + "\n"
    if os.path.dirname(arguments.out):
        os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
