#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the netlist of the frozen RTL with that of the patched RTL, endpoint by endpoint (register D
pins, clock gate enables, SRAM inputs and output ports), and writes the cells that the routed database
needs for every endpoint whose logic changed. A cell's function is hashed from its type without drive
strength or threshold voltage and from its inputs' functions, with buffers transparent, so a net of the
patched netlist whose function the frozen netlist already has is taken from the database by name and not
built again. Registers that only the patched RTL has are written as new flip-flops, each with a register of
the database on the same clock net; the patch session takes clock, scan enable and chain from there.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def function_of(master):
    if master.startswith("fakeram"):
        return master
    match = re.match(r"^([A-Z0-9]+?)(x\d+|xp\d+)", master)
    if not match:
        raise ValueError(f"unknown cell {master}")
    return match.group(1)


# The database escapes the brackets of every name but a bit of a declared vector.
def database_name(name, vectors):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in vectors:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for kind, rng, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    self.widths[name] = (high, low)
                if kind != "wire":
                    self.ports[name] = kind
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            lefts = self.bits(left)
            rights = self.bits(right)
            for target, source in zip(lefts, rights):
                self.aliases[target] = source
        pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                             re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            connections = {}
            for item in split_top(pins):
                pin, value = re.match(r"^\.(\w+)\s*\((.*)\)$", item, re.S).groups()
                connections[pin] = self.bits(value)
            self.cells[net_name(name)] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    if pin in OUTPUT_PINS:
                        if bit in self.driver:
                            raise ValueError(f"net {bit} has two drivers")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    # bits of an expression, most significant first
    def bits(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith("{"):
            result = []
            for part in split_top(expr[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expr)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if expr.startswith("\\"):
            return [expr[1:].strip()]
        ranged = re.match(r"^(\S+?)\s*\[(\d+):(\d+)\]$", expr)
        if ranged:
            base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        indexed = re.match(r"^(\S+?)\s*\[(\d+)\]$", expr)
        if indexed:
            return [f"{indexed.group(1)}[{indexed.group(2)}]"]
        if expr in self.widths:
            high, low = self.widths[expr]
            step = -1 if high >= low else 1
            return [f"{expr}[{bit}]" for bit in range(high, low + step, step)]
        return [expr]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class Hasher:
    def __init__(self, netlist, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.memo = {}

    def leaf(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net not in self.netlist.driver:
            base = net.split("[")[0]
            if base in self.netlist.ports or net in self.netlist.ports:
                return ("port", net)
            return ("undriven", net)
        cell, pin, index = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            return ("state", self.aliases.get(cell, cell), pin, index)
        return None

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hash(leaf)
                stack.pop()
                continue
            cell, pin, index = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            inputs = []
            pending = False
            for name in sorted(connections):
                if name in OUTPUT_PINS:
                    continue
                for bit in connections[name]:
                    source = self.netlist.resolve(bit)
                    if source not in self.memo:
                        stack.append(source)
                        pending = True
                    inputs.append((name, source))
            if pending:
                continue
            function = function_of(master)
            if function == "BUF":
                value = self.memo[inputs[0][1]]
            else:
                value = hash((function, pin, tuple((name, self.memo[source]) for name, source in inputs)))
            self.memo[current] = value
            stack.pop()
        return self.memo[net]


def liberty_functions(masters):
    """Output functions of the kit's cells, as Python expressions of the input pins."""
    functions = {}
    platform = os.environ.get("PLATFORM_DIR", "")
    for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            if cell not in masters or cell in functions:
                continue
            for pin, expression in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(python, cell, "eval")
    return functions


class Simulator:
    """Random patterns through the logic, with state and inputs drawn by name."""

    WIDTH = 1024

    def __init__(self, netlist, functions, aliases=None):
        self.netlist = netlist
        self.functions = functions
        self.aliases = aliases or {}
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    # A quarter of the patterns give every state and input bit a value that depends only on its bit index,
    # so that two buses compare equal, and a quarter one value for all; plain random patterns would almost
    # never reach the equal compares that the tie rule adds.
    @classmethod
    def masks(cls):
        pattern = [index % 4 for index in range(cls.WIDTH)]
        return [sum(1 << index for index, kind in enumerate(pattern) if kind == wanted) for wanted in range(4)]

    def draw(self, key):
        if not hasattr(Simulator, "classes"):
            Simulator.classes = Simulator.masks()
        independent, _, by_index, common = Simulator.classes
        independent |= _
        name = key[1] if len(key) > 1 else ""
        found = re.findall(r"\[(\d+)\]", str(name))
        index = int(found[-1]) if found else -1
        if len(key) > 3 and key[0] == "state":
            index = key[3] if index < 0 else index
        value = random.Random(repr(key)).getrandbits(self.WIDTH) & independent
        value |= random.Random(repr(("index", index))).getrandbits(self.WIDTH) & by_index
        value |= random.Random("common").getrandbits(self.WIDTH) & common
        return value

    def of(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.memo[current] = self.mask if current.endswith("1") else 0
                continue
            if current not in self.netlist.driver:
                self.memo[current] = self.draw(("input", current))
                continue
            cell, pin, index = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                self.memo[current] = self.draw(("state", self.aliases.get(cell, cell), pin, index))
                continue
            values = {}
            pending = False
            for name, bits in connections.items():
                if name in OUTPUT_PINS:
                    continue
                source = self.netlist.resolve(bits[0])
                if source not in self.memo:
                    stack.append(source)
                    pending = True
                else:
                    values[name] = self.memo[source]
            if pending:
                continue
            if master.startswith("TIELO"):
                value = 0
            elif master.startswith("TIEHI"):
                value = self.mask
            else:
                value = eval(self.functions[master][pin], {}, values) & self.mask
            self.memo[current] = value
        return self.memo[net]


def endpoints(netlist):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            for pin, bits in connections.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                    continue
                for index, bit in enumerate(bits):
                    points[("pin", name, pin, index)] = bit
    for port, kind in netlist.ports.items():
        if kind != "output":
            continue
        if port in netlist.widths:
            high, low = netlist.widths[port]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                points[("port", f"{port}[{bit}]", None, 0)] = f"{port}[{bit}]"
        else:
            points[("port", port, None, 0)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="patch for eco_apply.tcl")
    parser.add_argument("--report", required=True, help="summary of the difference")
    parser.add_argument("--touched", default="",
                        help="regular expression of the registers and ports whose next state the patch rewrites")
    parser.add_argument("--new-registers", default="",
                        help="regular expression of the registers that the patched RTL adds")
    parser.add_argument("--reuse", action="store_true",
                        help="take a net from the database where the frozen netlist has the same logic")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    frozen_hash = Hasher(frozen)

    # Synthesis merges equal registers and may keep another one of a group than before. A register that
    # only the patched netlist has stands for the frozen register with the same next state.
    frozen_registers = {name for name, (master, _) in frozen.cells.items() if SEQUENTIAL.match(master)}
    # The pairs are found by random simulation of the next state and kept only where exactly one frozen
    # register of those that the patched netlist lacks matches; the equivalence check proves them later.
    patched_registers = {name for name, (master, _) in patched.cells.items() if SEQUENTIAL.match(master)}
    new_registers = set()
    if args.new_registers:
        new_registers = {name for name in patched_registers - frozen_registers
                         if re.search(args.new_registers, name)}
        if not new_registers:
            sys.exit(f"no register of the patched netlist that the frozen one lacks matches {args.new_registers}")
    functions = liberty_functions({master for netlist in (frozen, patched) for master, _ in netlist.cells.values()})
    frozen_simulation = Simulator(frozen, functions)
    signatures = defaultdict(list)
    for name in sorted(frozen_registers - patched_registers):
        connections = frozen.cells[name][1]
        if "D" in connections:
            signatures[(frozen_simulation.of(connections["D"][0]), frozen.resolve(connections["CLK"][0]))].append(name)
    aliases = {}
    patched_simulation = Simulator(patched, functions)
    for name in sorted(patched_registers - frozen_registers - new_registers):
        connections = patched.cells[name][1]
        if "D" not in connections:
            continue
        matches = signatures.get((patched_simulation.of(connections["D"][0]), patched.resolve(connections["CLK"][0])), [])
        if len(matches) == 1:
            aliases[name] = matches[0]
    # A register that holds its value (an enable) reads its own output, so its next state depends on its
    # name. Such registers are matched as vectors: a vector of the patched netlist that the frozen one lacks
    # stands for a frozen vector of the same bits that the patched one lacks, where every bit's next state
    # is the same with the one name put for the other.
    def vector_of(name):
        match = re.match(r"^(.*)\[(\d+)\](\$\w+)$", name)
        return (match.group(1), int(match.group(2)), match.group(3)) if match else (name, None, "")
    left_over = sorted(patched_registers - frozen_registers - new_registers - set(aliases))
    frozen_only = sorted(frozen_registers - patched_registers - set(aliases.values()))
    patched_vectors = defaultdict(dict)
    for name in left_over:
        base, index, _ = vector_of(name)
        patched_vectors[base][index] = name
    frozen_vectors = defaultdict(dict)
    for name in frozen_only:
        base, index, _ = vector_of(name)
        frozen_vectors[base][index] = name
    for base, bits in patched_vectors.items():
        found = []
        for other, other_bits in frozen_vectors.items():
            if set(other_bits) != set(bits):
                continue
            trial = dict(aliases)
            trial.update({bits[index]: other_bits[index] for index in bits})
            trial_simulation = Simulator(patched, functions, trial)
            if all("D" in patched.cells[bits[index]][1] and "D" in frozen.cells[other_bits[index]][1]
                   and trial_simulation.of(patched.cells[bits[index]][1]["D"][0])
                   == frozen_simulation.of(frozen.cells[other_bits[index]][1]["D"][0]) for index in bits):
                found.append(other)
        if len(found) == 1:
            aliases.update({bits[index]: frozen_vectors[found[0]][index] for index in bits})
    patched_hash = Hasher(patched, aliases)
    patched_simulation = Simulator(patched, functions, aliases)
    unmatched = sorted(name for name, (master, _) in patched.cells.items()
                       if SEQUENTIAL.match(master) and name not in frozen_registers and name not in aliases
                       and name not in new_registers)
    if unmatched:
        sys.exit(f"registers of the patched netlist with no frozen register of the same next state: {unmatched}")

    frozen_points = endpoints(frozen)
    patched_points = {point: net for point, net in endpoints(patched).items()
                      if point[1] not in aliases and point[1] not in new_registers}
    missing = sorted(set(patched_points) - set(frozen_points), key=str)
    if missing:
        sys.exit(f"endpoints of the patched netlist that the frozen one lacks: {missing[:10]}")

    changed = []
    for point, net in sorted(patched_points.items(), key=lambda item: str(item[0])):
        touched = args.touched and re.search(args.touched, point[1])
        if touched or patched_simulation.of(net) != frozen_simulation.of(frozen_points[point]):
            changed.append(point)

    # nets of the frozen netlist by function, for reuse where the database still has them; leaves are
    # referred to by their cell
    with open(args.database) as file:
        present = set()
        for names in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?([^;]+);", file.read(), re.M):
            for name in names.split(","):
                present.add(net_name(name))
    known = {}
    if args.reuse:
        for net in frozen.driver:
            if net in present and frozen_hash.leaf(net) is None:
                known.setdefault(frozen_hash.of(net), net)

    new_cells = {}
    new_nets = {}
    lines = []
    new_flops = {}
    flop_lines = []

    # A new register is created under its synthesized name, with a register of the database that has the
    # same clock net in the patched netlist (the longest common name prefix, then the first by name); its
    # data input is an endpoint like any other.
    def sibling(name):
        clock = patched.resolve(patched.cells[name][1]["CLK"][0])
        same = sorted(other for other in patched_registers & frozen_registers
                      if "CLK" in patched.cells[other][1] and patched.resolve(patched.cells[other][1]["CLK"][0]) == clock)
        if not same:
            sys.exit(f"new register {name}: no register of the database on its clock net {clock}")
        return max(same, key=lambda other: (len(os.path.commonprefix([name, other])), [-ord(c) for c in other]))

    def new_flop(cell):
        if cell in new_flops:
            return
        master, connections = patched.cells[cell]
        if set(connections) != {"D", "CLK", "QN"}:
            sys.exit(f"new register {cell} is a {master} with pins {sorted(connections)}; only D, CLK and QN are handled")
        name = database_name(cell, {})
        new_flops[cell] = name
        output = patched.resolve(connections["QN"][0])
        if output not in new_nets:
            new_nets[output] = f"{args.prefix}_net_{len(new_nets)}"
        flop_lines.append(f"flop {name} {database_name(sibling(cell), {})}")
        flop_lines.append(f"connect {name} QN new {new_nets[output]}")
        flop_lines.append(f"connect {name} D {reference(connections['D'][0], True)}")

    def reference(net, root):
        net = patched.resolve(net)
        leaf = patched_hash.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "const":
                return f"const {leaf[1]}"
            if kind == "port":
                return f"port {net}"
            if kind == "state":
                cell, pin, index = leaf[1], leaf[2], leaf[3]
                if cell in new_registers:
                    new_flop(cell)
                    return f"new {new_nets[net]}"
                master = frozen.cells[cell][0]
                if master.startswith("fakeram"):
                    width = len(frozen.cells[cell][1][pin])
                    return f"pin {database_name(cell, {})} {pin}[{width - 1 - index}]"
                return f"pin {database_name(cell, {})} {pin}"
            raise ValueError(f"undriven net {net}")
        value = patched_hash.of(net)
        if not root and value in known:
            return f"net {database_name(known[value], frozen.widths)}"
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
            build(net)
        return f"new {new_nets[net]}"

    def build(net):
        cell, pin, index = patched.driver[net]
        if cell in new_cells:
            return
        master, connections = patched.cells[cell]
        name = f"{args.prefix}_{len(new_cells)}"
        new_cells[cell] = name
        lines.append(f"cell {name} {master}")
        for pin_name in sorted(connections):
            bits = connections[pin_name]
            if pin_name in OUTPUT_PINS:
                target = patched.resolve(bits[0])
                if target not in new_nets:
                    new_nets[target] = f"{args.prefix}_net_{len(new_nets)}"
                lines.append(f"connect {name} {pin_name} new {new_nets[target]}")
            else:
                lines.append(f"connect {name} {pin_name} {reference(bits[0], False)}")

    for cell in sorted(new_registers):
        new_flop(cell)
    endpoint_lines = []
    for point in changed:
        kind, name, pin, index = point
        net = patched_points[point]
        source = reference(net, True)
        if kind == "port":
            endpoint_lines.append(f"port {name} {source}")
        else:
            master = patched.cells[name][0]
            pin_text = pin
            if master.startswith("fakeram"):
                width = len(patched.cells[name][1][pin])
                pin_text = f"{pin}[{width - 1 - index}]"
            endpoint_lines.append(f"endpoint {database_name(name, {})} {pin_text} {source}")

    with open(args.out, "w") as file:
        file.write("\n".join(flop_lines + lines + endpoint_lines) + "\n")

    functions = defaultdict(int)
    for cell in new_cells:
        functions[function_of(patched.cells[cell][0])] += 1
    reused = sum(1 for line in lines if " net " in line)
    # Estimate of the cells that go: in the frozen netlist, the logic that only the changed endpoints
    # read once they are driven anew, less what the patch connects to again.
    kept_nets = {database_net for line in lines if " net " in line
                 for database_net in [line.split(" net ", 1)[1]]}
    frozen_names = {database_name(net, frozen.widths): net for net in frozen.driver}
    kept = {frozen_names[name] for name in kept_nets if name in frozen_names}
    loads = {net: len(entries) for net, entries in frozen.loads.items()}
    for point in changed:
        kind, name, pin, index = point
        net = frozen.resolve(frozen_points[point])
        loads[net] = loads.get(net, 0) - 1
    dead = set()
    work = [frozen.resolve(frozen_points[point]) for point in changed]
    while work:
        net = work.pop()
        if net in kept or loads.get(net, 0) > 0 or net.split("[")[0] in frozen.ports or net not in frozen.driver:
            continue
        cell = frozen.driver[net][0]
        master, connections = frozen.cells[cell]
        if cell in dead or SEQUENTIAL.match(master) or master.startswith("fakeram"):
            continue
        outputs = [frozen.resolve(bit) for pin, bits in connections.items() if pin in OUTPUT_PINS for bit in bits]
        if any(loads.get(output, 0) > 0 or output in kept for output in outputs):
            continue
        dead.add(cell)
        for pin, bits in connections.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    source = frozen.resolve(bit)
                    loads[source] = loads.get(source, 0) - 1
                    work.append(source)
    dead_nets = {frozen.resolve(bit) for cell in dead for pin, bits in frozen.cells[cell][1].items()
                 if pin in OUTPUT_PINS for bit in bits}
    losing = {frozen.resolve(bit) for cell in dead for pin, bits in frozen.cells[cell][1].items()
              if pin not in OUTPUT_PINS for bit in bits} - dead_nets
    losing |= {frozen.resolve(frozen_points[point]) for point in changed} - dead_nets
    touched_count = len(new_nets) + len(kept | losing)
    with open(args.report, "w") as file:
        file.write(f"endpoints compared: {len(patched_points)}\n")
        file.write(f"endpoints changed: {len(changed)}\n")
        file.write("registers kept under another name of their merged group: "
                   + ", ".join(f"{name} as {alias}" for name, alias in sorted(aliases.items())) + "\n")
        file.write(f"cells to add: {len(new_cells) + len(new_flops)}, {len(new_flops)} of them new registers\n")
        file.write(f"nets to add: {len(new_nets)}\n")
        file.write(f"connections to nets the database keeps: {reused}\n")
        file.write(f"cells of the frozen netlist that only the changed endpoints read: {len(dead)}\n")
        file.write(f"nets to route again: {touched_count} ({len(new_nets)} new, {len(kept)} kept nets that gain a "
                   f"load, {len(losing - kept)} more that lose one)\n")
        file.write("cells to add by function: "
                   + ", ".join(f"{name} {count}" for name, count in sorted(functions.items())) + "\n")
        for cell in sorted(new_flops):
            file.write(f"new register {cell}\n")
        for point in changed:
            kind, name, pin, index = point
            file.write(f"changed {kind} {name}{'' if pin is None else '/' + pin}"
                       f"{'' if not index else '[' + str(index) + ']'}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
