#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed layout lacks.

usage: eco_cones.py LIBERTY_DIR NEW.v LAYOUT.v OUT_DIR MODULE...

Registers, ports and macros keep their names through synthesis and layout, gates and nets don't.
Both netlists are simulated from the same random values on those names. A register of the new
netlist whose data or clock enable differs from the layout's is changed (or new), and its fan-in
cone is copied from the new netlist down to the first nets that the layout already has, found by
their simulated values. A function can differ only through the registers of the changed modules
(MODULE, instance prefixes such as u_walk.u_prt) or new registers, so one whose cone holds none of
them is taken as unchanged. The equivalence check of the patched layout against the RTL is what proves
the patch; the values only choose which nets to reuse.
"""

import glob
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
NO_OUTPUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def strip_vt(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)


# Each vector draws every register group (a register array such as match_q[*]) at one of these
# densities, so that a wide priority select or compare over an array also sees its rare cases.
DENSITIES = (1, 3, 0, -3, -1)
group_masks = {}


def density_masks(group):
    if group not in group_masks:
        generator = random.Random("group:" + group)
        masks = [0] * len(DENSITIES)
        for vector in range(WIDTH):
            masks[generator.randrange(len(DENSITIES))] |= 1 << vector
        group_masks[group] = masks
    return group_masks[group]


def leaf_value(key):
    generator = random.Random(key)
    if not key.startswith("reg:"):
        return generator.getrandbits(WIDTH)
    group = re.sub(r"\[\d+\]", "[]", key.rsplit(":", 1)[0])
    value = 0
    for mask, density in zip(density_masks(group), DENSITIES):
        bits = generator.getrandbits(WIDTH)
        for _ in range(abs(density) * 2 - 1 if density else 0):
            other = generator.getrandbits(WIDTH)
            bits = bits & other if density > 0 else bits | other
        value |= bits & mask
    return value


# liberty functions, as python expressions over pin values
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!*+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expr_or()
            take()
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def term():
        parts = [primary()]
        while peek() in ("*",) or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            parts.append(primary())
        return " & ".join(parts)

    def expr_xor():
        parts = [term()]
        while peek() == "^":
            take()
            parts.append(term())
        return " ^ ".join(f"({p})" for p in parts)

    def expr_or():
        parts = [expr_xor()]
        while peek() == "+":
            take()
            parts.append(expr_xor())
        return " | ".join(f"({p})" for p in parts)

    return expr_or()


def read_functions(liberty_dir):
    functions = {}
    outputs = defaultdict(set)
    files = glob.glob(f"{liberty_dir}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")
    if not files:
        sys.exit(f"eco_cones: no liberty in {liberty_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = strip_vt(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?output", line)
                if match and cell and pin:
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile(parse_function(match.group(1)), "<lib>", "eval")
    return functions, outputs


class Netlist:
    def __init__(self, path, functions, outputs):
        self.functions = functions
        self.lib_outputs = outputs
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.assigns = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[match.group(1)] = match.group(2)
        cell_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(body):
            master, inst, pins = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            inst = inst.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [b.strip().lstrip("\\") for b in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net.lstrip("\\")
            self.cells[inst] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.values = {}
        self.supports = {}

    def is_output(self, inst, pin):
        master = self.cells[inst][0]
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        if SEQUENTIAL.match(master):
            return pin in ("Q", "QN")
        return pin in self.lib_outputs.get(strip_vt(master), ()) or pin in ("GCLK",)

    def registers(self):
        found = {}
        for inst, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                found[re.sub(r"\$_[A-Z0-9_]+_$", "", inst)] = inst
        return found

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.inputs_needed(current)
            missing = [n for n in pending if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_needed(self, net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return []
        if net in self.assigns:
            return [self.assigns[net]]
        if net not in self.driver:
            return []
        inst, pin = self.driver[net]
        master, connections = self.cells[inst]
        if SEQUENTIAL.match(master) or master.startswith("fakeram") or CLOCK_GATE.match(master):
            return []
        return [n for p, n in connections.items() if not self.is_output(inst, p)]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.assigns:
            return self.values[self.assigns[net]]
        if net not in self.driver:
            return leaf_value("port:" + net) if net in self.ports else leaf_value("undriven:" + net)
        inst, pin = self.driver[net]
        master, connections = self.cells[inst]
        if SEQUENTIAL.match(master):
            name = re.sub(r"\$_[A-Z0-9_]+_$", "", inst)
            return leaf_value(f"reg:{name}:{pin}")
        if master.startswith("fakeram"):
            return leaf_value(f"macro:{inst}:{pin}")
        if CLOCK_GATE.match(master):
            return leaf_value(f"clock:{inst}")
        function = self.functions.get((strip_vt(master), pin))
        if function is None:
            sys.exit(f"eco_cones: no function for {master}/{pin}")
        values = {p: self.values[n] for p, n in connections.items() if not self.is_output(inst, p)}
        return eval(function, {"MASK": MASK, "v": values}) & MASK

    def support(self, net):
        """registers, ports and macro pins that a net depends on"""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            pending = self.inputs_needed(current)
            missing = [n for n in pending if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                self.supports[current] = frozenset([leaf])
            else:
                self.supports[current] = frozenset().union(*[self.supports[n] for n in pending])
            stack.pop()
        return self.supports[net]

    def leaf_name(self, net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1") or net in self.assigns:
            return None
        if net not in self.driver:
            return "port:" + net
        inst, pin = self.driver[net]
        master = self.cells[inst][0]
        if SEQUENTIAL.match(master):
            return "reg:" + re.sub(r"\$_[A-Z0-9_]+_$", "", inst)
        if master.startswith("fakeram"):
            return f"macro:{inst}:{pin}"
        if CLOCK_GATE.match(master):
            return "clock:" + inst
        return None

    def clock_source(self, net):
        """the clock gate or port behind a clock net, through buffers and inverters"""
        seen = 0
        while net in self.driver and seen < 64:
            inst, pin = self.driver[net]
            master, connections = self.cells[inst]
            if CLOCK_GATE.match(master):
                return inst
            if strip_vt(master).startswith(("BUF", "INV", "HB", "CKINV")):
                net = connections["A"]
                seen += 1
                continue
            return inst
        return "port:" + net

    def clock_key(self, net):
        source = self.clock_source(net)
        if source.startswith("port:"):
            return (source,)
        master, connections = self.cells[source]
        if CLOCK_GATE.match(master):
            enable = connections["ENA"]
            return ("gate", self.value(enable), hash(self.support(enable)), self.clock_key(connections["CLK"]))
        return ("cell", source)


def main():
    liberty_dir, new_path, layout_path, out_dir = sys.argv[1:5]
    modules = tuple(f"reg:{module}." for module in sys.argv[5:])
    if not modules:
        sys.exit("eco_cones: name the changed modules")
    functions, outputs = read_functions(liberty_dir)
    new = Netlist(new_path, functions, outputs)
    layout = Netlist(layout_path, functions, outputs)

    new_registers = new.registers()
    layout_registers = layout.registers()

    # every signal net of the layout by its value, and its complement
    clock_nets = set()
    for inst, (master, connections) in layout.cells.items():
        if CLOCK_GATE.match(master) or inst.startswith(("clkbuf", "sram_clock_buffer")):
            for pin, net in connections.items():
                if layout.is_output(inst, pin):
                    clock_nets.add(net)
    by_value = defaultdict(list)
    for net in list(layout.driver) + [p for p, d in layout.ports.items() if d == "input"]:
        if net in clock_nets:
            continue
        value = layout.value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)

    # a layout net stands for a new one only with the same value and the same support; a wider cone
    # can hide a rare term (reset OR a wide AND), which the values never show
    def match(net, value):
        for candidate in by_value.get(value, ()):
            if new.support(net) == layout.support(candidate):
                return candidate
        return None

    touched = {f"reg:{name}" for name in new_registers if name not in layout_registers}

    def reaches_change(support):
        return any(leaf in touched or leaf.startswith(modules) for leaf in support)

    def same_function(new_net, layout_net):
        """outside the change, or equal values over the biased vectors and no new dependence on the change"""
        new_support = new.support(new_net)
        layout_support = layout.support(layout_net)
        if not reaches_change(new_support) and not reaches_change(layout_support):
            return True
        # a dependence on changed or new registers that the layout lacks is a change, however rarely
        # it shows in the values (a wide OR of busy flags, for one)
        return new.value(new_net) == layout.value(layout_net) and not reaches_change(new_support - layout_support)

    def parent(netlist, gate):
        return netlist.clock_source(netlist.cells[gate][1]["CLK"])

    # inferred clock gates of the layout by parent, for registers that move to another enable
    layout_gates = defaultdict(list)
    for inst, (master, connections) in layout.cells.items():
        if CLOCK_GATE.match(master) and inst.startswith("clockgate"):
            layout_gates[parent(layout, inst)].append(inst)

    def layout_gates_for(gate):
        """the layout gates with the new gate's enable and parent: synthesis splits a wide enable
        over several gates and the tree step clones them, so the patch picks the nearest leaf"""
        enable = new.cells[gate][1]["ENA"]
        found = []
        for candidate in layout_gates.get(parent(new, gate), ()):
            # same_function takes any two nets outside the change as equal, which serves to compare a
            # register with its namesake but not to choose a gate among many: the values must agree too
            candidate_enable = layout.cells[candidate][1]["ENA"]
            if new.value(enable) == layout.value(candidate_enable) and same_function(enable, candidate_enable):
                found.append(candidate)
        return found

    changed = []
    enables = []
    clock_moves = {}
    for inst, (master, connections) in new.cells.items():
        if CLOCK_GATE.match(master) and not inst.startswith("clockgate"):
            if inst not in layout.cells:
                sys.exit(f"eco_cones: clock gate {inst} is not in the layout")
            if not same_function(connections["ENA"], layout.cells[inst][1]["ENA"]):
                enables.append(inst)
    for name, inst in sorted(new_registers.items()):
        connections = new.cells[inst][1]
        if name not in layout_registers:
            changed.append((name, "new"))
            continue
        layout_connections = layout.cells[layout_registers[name]][1]
        data = not same_function(connections["D"], layout_connections["D"])
        gate = new.clock_source(connections["CLK"])
        layout_gate = layout.clock_source(layout_connections["CLK"])
        clock = False
        if gate.startswith("clockgate") or layout_gate.startswith("clockgate"):
            if not (gate.startswith("clockgate") and layout_gate.startswith("clockgate")
                    and parent(new, gate) == parent(layout, layout_gate)
                    and same_function(new.cells[gate][1]["ENA"], layout.cells[layout_gate][1]["ENA"])):
                clock = True
        elif gate != layout_gate:
            clock = True
        if data or clock:
            changed.append((name, ("data " if data else "") + ("clock" if clock else "")))
    removed = sorted(set(layout_registers) - set(new_registers) - {n for n in layout_registers if n.startswith("spare")})

    lines = []
    copied = {}
    gates = {}
    inverted = {}
    reused = set()
    reuse_pairs = []

    def take(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return net
        if net in new.assigns:
            return take(new.assigns[net])
        if net in new.driver:
            inst, pin = new.driver[net]
            master = new.cells[inst][0]
            if SEQUENTIAL.match(master):
                name = re.sub(r"\$_[A-Z0-9_]+_$", "", inst)
                if name in layout_registers:
                    return layout.cells[layout_registers[name]][1][pin]
                return f"eco_{net}"
        elif new.ports.get(net) == "input":
            return net
        value = new.value(net)
        same = match(net, value)
        if same is not None:
            reused.add(same)
            reuse_pairs.append((net, same, ""))
            return same
        source = match(net, MASK ^ value)
        if source is not None:
            reuse_pairs.append((net, source, "inverted"))
            if source not in inverted:
                inverted[source] = f"eco_inv_{len(inverted)}"
                lines.append(f"eco_net {inverted[source]}")
                lines.append(f"eco_cell {inverted[source]}_cell INVx1_ASAP7_75t_R {{A {{{source}}} Y {inverted[source]}}}")
            return inverted[source]
        return copy_driver(net)

    def copy_driver(net):
        inst, pin = new.driver[net]
        if inst not in copied:
            master, connections = new.cells[inst]
            copied[inst] = master
            mapped = {}
            for p, n in connections.items():
                if new.is_output(inst, p):
                    mapped[p] = f"eco_{n}"
                    lines.append(f"eco_net {{eco_{n}}}")
            for p, n in connections.items():
                if not new.is_output(inst, p):
                    mapped[p] = take(n)
            pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(mapped.items()))
            lines.append(f"eco_cell {{eco_{inst}}} {master} {{{pins}}}")
        return f"eco_{net}"

    def clock_of(net):
        """a layout clock tree with the same enable, or the tree above a gate that the layout lacks"""
        source = new.clock_source(net)
        if source.startswith("port:") or not source.startswith("clockgate"):
            return f"tree {{{source}}}", None
        existing = layout_gates_for(source)
        if existing:
            return f"tree {{{' '.join(sorted(existing))}}}", None
        # no new gate: the register holds its value through a mux under the gate's parent, so no
        # new branch joins a tree whose skew room is small
        master, connections = new.cells[source]
        if source not in gates:
            enable = take(connections["ENA"])
            gates[source] = (enable, f"eco_{source}_hold")
            lines.append(f"eco_net {{{gates[source][1]}}}")
            lines.append(f"eco_cell {{eco_{source}_hold_cell}} INVx2_ASAP7_75t_R {{A {{{enable}}} Y {{{gates[source][1]}}}}}")
        parent, _ = clock_of(connections["CLK"])
        return parent, gates[source]

    for gate in enables:
        lines.append(f"eco_enable {{{gate}}} {{{take(new.cells[gate][1]['ENA'])}}}")

    held = 0
    for name, state in changed:
        inst = new_registers[name]
        master, connections = new.cells[inst]
        data = take(connections["D"])
        clock, hold = clock_of(connections["CLK"])
        output = connections.get("QN", connections.get("Q"))
        if hold is not None:
            # D = enable ? data : Q, with Q from the register's own inverted output
            enable, enable_low = hold
            own = f"eco_{output}" if state == "new" else layout.cells[layout_registers[name]][1]["QN"]
            value = f"eco_hold_{held}_q"
            muxed = f"eco_hold_{held}_d"
            lines.append(f"eco_net {{{value}}}")
            lines.append(f"eco_net {{{muxed}}}")
            lines.append(f"eco_cell {{eco_hold_{held}_inv}} INVx1_ASAP7_75t_R {{A {{{own}}} Y {{{value}}}}}")
            lines.append(f"eco_cell {{eco_hold_{held}_mux}} AO22x1_ASAP7_75t_R {{A1 {{{enable}}} A2 {{{data}}} B1 {{{enable_low}}} B2 {{{value}}} Y {{{muxed}}}}}")
            data = muxed
            held += 1
        if state == "new":
            lines.append(f"eco_net {{eco_{output}}}")
            lines.append(f"eco_register new {{{inst}}} {master} {{{data}}} {{eco_{output}}} {{{clock}}}")
        else:
            # the register takes the new netlist's name where synthesis named it otherwise (an enable
            # gained or lost), so that the equivalence checks pair it
            lines.append(f"eco_register {{{state}}} {{{layout_registers[name]}}} {master} {{{data}}} {{}} {{{clock}}} {{{inst}}}")

    with open(f"{out_dir}/eco_patch.tcl", "w") as out:
        out.write("# generated by scripts/eco_cones.py from the patched synthesis and the routed layout\n")
        seen = set()
        for line in lines:
            if line.startswith("eco_net") and line in seen:
                continue
            seen.add(line)
            out.write(line + "\n")

    by_kind = defaultdict(int)
    for master in copied.values():
        by_kind[re.sub(r"x(p?\d+)(p\d+)?(DC)?$", "", strip_vt(master))] += 1
    with open(f"{out_dir}/eco_reuse.txt", "w") as out:
        for pair in reuse_pairs:
            out.write(" ".join(pair).strip() + "\n")

    with open(f"{out_dir}/eco_summary.txt", "w") as out:
        out.write(f"registers new {sum(1 for _, s in changed if s == 'new')}, changed {sum(1 for _, s in changed if s != 'new')}, removed {len(removed)}\n")
        out.write(f"cells copied {len(copied)}, inverters {len(inverted)}, enables of {len(gates)} missing clock gates held by {held} muxes, enables patched {len(enables)}, layout nets reused {len(reused)}\n")
        for gate in enables:
            out.write(f"enable {gate}\n")
        for name, count in sorted(by_kind.items(), key=lambda item: -item[1]):
            out.write(f"  {name} {count}\n")
        for name, state in changed:
            out.write(f"{state} {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")
    print("".join(open(f"{out_dir}/eco_summary.txt").readlines()[:2]), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
