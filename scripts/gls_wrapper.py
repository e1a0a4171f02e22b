#!/usr/bin/env python3
"""Prepare a routed netlist for timing simulation under the testbench.

Writes two files into --out:
  netlist.v  the netlist, its top module renamed to <top>_routed
  wrapper.v  a module named <top> with the same ports, which the testbench instantiates
             in place of the RTL.

The testbench drives inputs and samples outputs on the falling edge of its own clocks, as if
the block's registers saw the rising edge at the same instant as the bench. In the routed
netlist the registers see it one insertion delay after the clock pin. The wrapper therefore
drives each clock pin of the netlist with its own copy of the bench's clock, one mean insertion
delay (and an optional lead) ahead of it, so that the registers' edges fall on the bench's rising
edges from the first on. The copies follow the bench's clock generators (a core clock low for the
period less half of it, half rounded down to 1 ps, then high; a ring clock that first toggles at
2.345 ns plus half its period), and the wrapper stops the run if a bench edge ever comes at
another time than its copy's edge plus the insertion delay and lead.

At time 0 the simulator gives every net an unknown value until its driver has evaluated. A register
whose input changes while its clock net is still unknown becomes unknown, and at SS the logic needs
up to a clock period to settle from the random start, so a register edge in the first cycle takes
unknown data. Neither happens at power-up, where the logic settles before a clock starts. The
wrapper therefore holds every net of the clock tree (the outputs of the buffers and clock gates
reached from the clock ports) at 0, the value of the stopped clocks, from time 0 through the first
cycle of each clock copy, and releases them 1 ps before the earliest second edge. The registers
see no edge in that first cycle; the clock copies and their check against the bench's edges run
from the start.

The SRAM models' words and read registers have no start value in four states either, where the
RTL runs of the bench draw them at random; the wrapper draws them at random at time 0 as well
(the simulator's seed), so that the netlist starts as the bench's RTL runs do.

Run-time arguments of the wrapper (the first two as the testbench takes them):
  +period_ns=, +ring_ns=               clock periods (default 0.869 and 10.0)
  +clk_latency_ns=, +ring_latency_ns=  mean insertion delays at the registers (required)
  +clk_lead_ns=, +ring_lead_ns=        registers' edges this much before the bench's (default 0)
"""

import argparse
import re
import sys


def fail(message):
    print(f"gls_wrapper: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="grosseto_tlb")
    parser.add_argument("--clocks", default="clk:period_ns:0.869:core,ring_clk:ring_ns:10.0:ring",
                        help="clock port, plusarg of its period, the period's default and the generator (core or ring)")
    parser.add_argument("--resets", default="rst_n:clk,ring_rst_n:ring_clk",
                        help="active-low reset port and the clock that samples it")
    parser.add_argument("--tree-cells", default="BUF*:A:Y,HB*:A:Y,ICG*:CLK:GCLK",
                        help="cells that carry a clock, as master pattern, input pin and output pin")
    parser.add_argument("--memories", default="fakeram*:mem:rd_out",
                        help="SRAM models to draw at random: master pattern (ending in DEPTHxWIDTH), array and read register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"can't read {args.netlist}: {error}")

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;",
                       body, re.M)
    if not ports:
        fail(f"no port declarations in module {args.top}")
    names = [name for _, _, name in ports]

    clocks = []
    for entry in args.clocks.split(","):
        try:
            port, plusarg, default, kind = entry.split(":")
            float(default)
        except ValueError:
            fail(f"clock entry '{entry}' is not port:plusarg:default:kind")
        if kind not in ("core", "ring"):
            fail(f"clock {port}: unknown generator '{kind}', expected core or ring")
        if port not in names:
            fail(f"clock port {port} is not a port of {args.top}")
        direction = [d for d, _, n in ports if n == port][0]
        if direction != "input":
            fail(f"clock port {port} is an {direction}")
        clocks.append((port, plusarg, default, kind))

    # the clock tree: nets reached from the clock ports through the cells that carry a clock
    import fnmatch
    tree_cells = []
    for entry in args.tree_cells.split(","):
        try:
            pattern, pin_in, pin_out = entry.split(":")
        except ValueError:
            fail(f"tree cell entry '{entry}' is not pattern:input:output")
        tree_cells.append((pattern, pin_in, pin_out))
    loads = {}
    instances = 0
    try:
        memory_pattern, memory_array, memory_read = args.memories.split(":")
    except ValueError:
        fail(f"memory entry '{args.memories}' is not pattern:array:read register")
    memories = []
    for m in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, _, connections = m.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances += 1
        if fnmatch.fnmatchcase(master, memory_pattern):
            size = re.search(r"(\d+)x(\d+)$", master)
            if not size:
                fail(f"SRAM master {master} does not end in DEPTHxWIDTH")
            memories.append((m.group(2), int(size.group(1)), int(size.group(2))))
        for pattern, pin_in, pin_out in tree_cells:
            if fnmatch.fnmatchcase(master, pattern) and pin_in in pins and pin_out in pins:
                loads.setdefault(pins[pin_in], []).append(pins[pin_out])
                break
    if instances == 0:
        fail(f"no instances in module {args.top}")
    tree = set()
    todo = [port for port, _, _, _ in clocks]
    while todo:
        for net in loads.get(todo.pop(), []):
            if net not in tree and net not in names:
                tree.add(net)
                todo.append(net)
    if not tree:
        fail("no clock tree net was found from the clock ports")

    renamed = text[:header.start()] + f"module {args.top}_routed (" + text[header.end():]
    with open(f"{args.out}/netlist.v", "w") as out:
        out.write(renamed)

    clock_ports = {port for port, _, _, _ in clocks}
    lines = [
        "// generated by scripts/gls_wrapper.py from " + args.netlist,
        "`timescale 1ns / 1ps",
        "",
        f"module {args.top} (",
        ",\n".join(f"  {direction} wire {width + ' ' if width else ''}{name}" for direction, width, name in ports),
        ");",
        "",
    ]
    for port, plusarg, default, kind in clocks:
        name = port.replace("_clk", "")
        if kind == "core":
            high = f"real'(int'({port}_period_ns * 1000.0) / 2) / 1000.0"
            first_rise = f"{port}_period_ns - {port}_high_ns"
        else:
            high = f"{port}_period_ns / 2.0"
            first_rise = f"2.345 + {port}_period_ns / 2.0"
        lines += [
            f"  real {port}_period_ns = {default};",
            f"  real {port}_latency_ns = -1.0;",
            f"  real {port}_lead_ns = 0.0;",
            f"  real {port}_high_ns;",
            f"  real {port}_first_ns;",
            f"  realtime {port}_routed_rise = -1.0;",
            f"  int {port}_checked = 0;",
            f"  logic {port}_routed = 1'b0;",
            "",
            "  initial begin",
            f"    void'($value$plusargs(\"{plusarg}=%f\", {port}_period_ns));",
            f"    void'($value$plusargs(\"{name}_latency_ns=%f\", {port}_latency_ns));",
            f"    void'($value$plusargs(\"{name}_lead_ns=%f\", {port}_lead_ns));",
            f"    {port}_high_ns = {high};",
            f"    {port}_first_ns = {first_rise} - {port}_latency_ns - {port}_lead_ns;",
            f"    if ({port}_latency_ns < 0.0 || {port}_first_ns < 0.0) begin",
            f"      $display(\"ERROR gls wrapper: {port} latency %0.4f ns and lead %0.4f ns put its first edge before time 0\",",
            f"               {port}_latency_ns, {port}_lead_ns);",
            "      $fatal(1);",
            "    end",
            f"    $display(\"GLS {port} pin %0.4f ns ahead of the bench (period %0.4f, latency %0.4f, lead %0.4f)\",",
            f"             {port}_latency_ns + {port}_lead_ns, {port}_period_ns, {port}_latency_ns, {port}_lead_ns);",
            f"    #({port}_first_ns);",
            "    forever begin",
            f"      {port}_routed = 1'b1;",
            f"      {port}_routed_rise = $realtime;",
            f"      #({port}_high_ns) {port}_routed = 1'b0;",
            f"      #({port}_period_ns - {port}_high_ns);",
            "    end",
            "  end",
            "",
            "  // every rising edge of the bench must come one insertion delay and lead after the copy's,",
            "  // within one 1 ps step, since the copy's edges fall on that grid and a latency has a tenth of a ps",
            f"  always @(posedge {port}) begin",
            f"    if ({port}_routed_rise < 0.0",
            f"        || $realtime - {port}_routed_rise - {port}_latency_ns - {port}_lead_ns > 0.001",
            f"        || $realtime - {port}_routed_rise - {port}_latency_ns - {port}_lead_ns < -0.001) begin",
            f"      $display(\"ERROR gls wrapper: bench edge of {port} at %0.4f ns, the copy's last edge at %0.4f ns\",",
            f"               $realtime, {port}_routed_rise);",
            "      $fatal(1);",
            "    end",
            f"    {port}_checked++;",
            "  end",
            "",
            "  final begin",
            f"    $display(\"GLS {port}: %0d bench edges matched the copy\", {port}_checked);",
            "  end",
            "",
        ]
    def reference(net):
        return f"routed.{net} " if net.startswith("\\") else f"routed.{net}"
    ordered = sorted(tree)
    first_edges = [f"({port}_first_ns + {port}_period_ns)" for port, _, _, _ in clocks]
    earliest = first_edges[0]
    for edge in first_edges[1:]:
        earliest = f"(({edge}) < ({earliest}) ? ({edge}) : ({earliest}))"
    lines += [
        f"  // the {len(ordered)} nets of the clock tree rest at 0 until 1 ps before the earliest second clock edge",
        "  initial begin",
        "    realtime tree_release_ns;",
    ]
    lines += [f"    force {reference(net)} = 1'b0;" for net in ordered]
    lines += [
        "    #0.001;",
        f"    tree_release_ns = {earliest} - 0.002;",
        "    if (tree_release_ns < 0.0) begin",
        "      $display(\"ERROR gls wrapper: the first clock edge comes before the clock tree can be released\");",
        "      $fatal(1);",
        "    end",
        "    #(tree_release_ns);",
    ]
    lines += [f"    release {reference(net)};" for net in ordered]
    lines += [
        f"    $display(\"GLS CLOCK TREE RELEASED {len(ordered)} nets at %0d ps\", $rtoi($realtime * 1000.0));",
        "  end",
        "",
    ]
    if not memories:
        fail(f"no instance of {memory_pattern} in module {args.top}")
    lines += [
        f"  // the {len(memories)} SRAMs start with random words and read data, as in the bench's RTL runs",
        "  function automatic logic [63:0] draw();",
        "    return {$urandom, $urandom};",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for instance, depth, width in memories:
        if width > 64:
            fail(f"SRAM {instance} is wider than 64 bits")
        path = reference(instance)
        lines += [
            f"    for (int word = 0; word < {depth}; word++) {path}.{memory_array}[word] = draw();",
            f"    {path}.{memory_read} = draw();",
        ]
    lines += [
        "  end",
        "",
    ]
    for entry in args.resets.split(","):
        try:
            reset, clock = entry.split(":")
        except ValueError:
            fail(f"reset entry '{entry}' is not port:clock")
        if reset not in names or clock not in clock_ports:
            fail(f"reset entry '{entry}' names no port or no clock copy")
        lines += [
            "  // the first release of the reset at a register edge; timing checks count from the last of these",
            f"  int {reset}_seen_low = 0;",
            f"  always @(posedge {clock}_routed) begin",
            f"    if ({reset} === 1'b0) {reset}_seen_low = 1;",
            f"    else if ({reset} === 1'b1 && {reset}_seen_low == 1) begin",
            f"      {reset}_seen_low = 2;",
            f"      $display(\"GLS RESET RELEASED {reset} %0d ps\", $rtoi($realtime * 1000.0));",
            "    end",
            "  end",
            "",
        ]
    connections = [f"    .{name}({name + '_routed' if name in clock_ports else name})" for name in names]
    lines += [
        f"  {args.top}_routed routed (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    with open(f"{args.out}/wrapper.v", "w") as out:
        out.write("\n".join(lines))
    print(f"gls_wrapper: {len(ports)} ports, {len(ordered)} clock tree nets of {instances} instances, {len(memories)} SRAMs, clock copies for {', '.join(sorted(clock_ports))}")


if __name__ == "__main__":
    main()
