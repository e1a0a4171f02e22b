#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"SDFHx\d+_ASAP7_75t_")
BUFFER_CELL = re.compile(r"(BUFx\w+|HB\dxp\d+)_ASAP7_75t_")
INVERTER_CELL = re.compile(r"(INVx\w+|CKINVDCx\d+)_ASAP7_75t_")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^(){}]*?)\s*\)")
WINDOW = 24
SEQUENCE_LENGTH = 65535

BENCH = """\
  bit pattern [SEQUENCE_LENGTH];
  bit observed [CHAINS][CYCLES + 1];
  int out_errors [CHAINS];
  int out_first [CHAINS];
  int state_errors [CHAINS];
  int state_first_position [CHAINS];
  int state_first_shift [CHAINS];

  function automatic bit stream(int chain, int shift);
    return pattern[(shift + chain * OFFSET) % SEQUENCE_LENGTH];
  endfunction

  // Both clocks at 100 MHz. The two clocks are asynchronous and each chain shifts on its own, so
  // the ring clock rises a quarter period after the core clock, as a tester staggers the shift
  // clocks of two domains: ring-domain flops that change in a shift then never reach a core flop's
  // unselected data pin within its setup or hold window (in phase, the ring domain's earlier tree
  // made its data change up to 40 ps before the core edge). Every shift edge of either clock
  // comes before the falling core edge at which the chains are compared.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #(20 * CYCLES * 1ns);
    $display("scan shift: time-out");
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

  initial begin
    logic [15:0] lfsr;
    int failed;
    int shift;

    // maximal-length sequence, so any 16 bits in a row name their place
    lfsr = 16'h1;
    for (int index = 0; index < SEQUENCE_LENGTH; index++) begin
      pattern[index] = lfsr[0];
      lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hb400 : 16'h0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      state_errors[chain] = 0;
      scan_in[chain] = stream(chain, 0);
    end

    // shift, then compare at the falling edge
    for (shift = 1; shift <= CYCLES; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        if (shift >= LENGTH[chain] && scan_out[chain] !== (stream(chain, shift - LENGTH[chain]) ^ OUTPUT_PARITY[chain])) begin
          if (out_errors[chain] == 0) out_first[chain] = shift;
          out_errors[chain]++;
        end
        if (shift > CYCLES - WINDOW) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (state[chain][position] !== (stream(chain, shift - 1 - position) ^ PARITY[chain][position])) begin
              if (state_errors[chain] == 0) begin
                state_first_position[chain] = position;
                state_first_shift[chain] = shift;
              end
              state_errors[chain]++;
            end
          end
        end
        scan_in[chain] = stream(chain, shift);
      end
    end

    // report by chain
    failed = 0;
    $display("chain  length  result  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string detail;
      detail = "";
      if (out_errors[chain] > 0) begin
        int seen;
        seen = -1;
        for (int delay = 0; delay <= 2 * LONGEST && seen < 0; delay++) begin
          bit match [2];
          match = '{1, 1};
          for (int step = delay > 1 ? delay : 1; step <= CYCLES; step++) begin
            if (observed[chain][step] !== stream(chain, step - delay)) match[0] = 0;
            if (observed[chain][step] !== !stream(chain, step - delay)) match[1] = 0;
          end
          if (match[0] || match[1]) seen = delay;
        end
        detail = $sformatf("scan_out at shift %0d (%0d bits wrong, %s)", out_first[chain], out_errors[chain],
          seen < 0 ? "no length fits" : $sformatf("acts as %0d flops", seen));
      end
      if (state_errors[chain] > 0) begin
        detail = {detail, detail == "" ? "" : ", ", $sformatf("position %0d after shift %0d (%0d values wrong)",
          state_first_position[chain], state_first_shift[chain], state_errors[chain])};
      end
      if (detail == "") begin
        $display("%5d  %6d  pass", chain, LENGTH[chain]);
      end else begin
        $display("%5d  %6d  FAIL    %s", chain, LENGTH[chain], detail);
        failed++;
      end
    end

    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
"""


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr, flush=True)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def reference(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


# kit cell ports, from the module headers of the cell models
def read_cell_ports(files):
    ports = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            name, order, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(word.strip() for word in declaration.group(1).split(","))
            ports[name] = ([word.strip() for word in order.split(",") if word.strip()], outputs)
    return ports


# flat netlist: top ports and instances with their single-bit pin nets
def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"{path} holds no module")
    header_end = text.find(";", start)
    top = text[start + 7:header_end].split("(")[0].strip()
    inputs = {}
    outputs = {}
    instances = {}
    for statement in text[header_end + 1:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            match = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement, re.S)
            if not match:
                fail(f"unparsed port declaration: {statement[:80]}")
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 0
            (inputs if keyword == "input" else outputs)[match.group(4)] = width
            continue
        if keyword == "assign":
            fail(f"unexpected assign statement: {statement[:80]}")
        if keyword == "wire":
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        instances[plain(name)] = (cell, pins)
    return top, inputs, outputs, instances


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: expected 'CHAIN POSITION INSTANCE', got '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} position {position} is listed twice")
        chains[chain][position] = fields[2]
    ordered = []
    for chain in range(len(chains)):
        if chain not in chains:
            fail(f"{path}: chain {chain} is missing")
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: positions of chain {chain} do not run from 0 without a gap")
        ordered.append([positions[index] for index in range(len(positions))])
    if not ordered:
        fail(f"{path} lists no chain")
    return ordered


# follow a net back through buffers and inverters to the flop or port that drives it
def trace(net, drivers, instances):
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, inversions
        cell, pins = instances[driver]
        if SCAN_CELL.match(cell):
            return driver, inversions
        if INVERTER_CELL.match(cell):
            inversions ^= 1
        elif not BUFFER_CELL.match(cell):
            return driver, inversions
        net = pins.get("A")
    return net, inversions


def hex_bits(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}" if bits else "1'b0"


def write_cell_wrappers(path, used_cells, ports):
    lines = [f"// generated by scripts/scan_shift.py from the kit's RVT cell models", ""]
    for cell in sorted(used_cells):
        if cell in ports:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base not in ports:
            fail(f"no cell model for {cell}")
        order, outputs = ports[base]
        declarations = [f"  {'output' if port in outputs else 'input'} {port};" for port in order]
        connections = ", ".join(f".{port}({port})" for port in order)
        lines += [f"module {cell} ({', '.join(order)});", *declarations,
                  f"  {base} u_cell ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="kit cell model files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.chains, *arguments.cells]:
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    ports = read_cell_ports(arguments.cells)
    top, inputs, outputs, instances = read_netlist(arguments.netlist)
    chains = read_chain_list(arguments.chains)
    for port in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in"):
        if port not in inputs:
            fail(f"{top} has no input {port}")
    if outputs.get("scan_out") != len(chains) or inputs["scan_in"] != len(chains):
        fail(f"{len(chains)} chains listed, {inputs['scan_in']} scan inputs and {outputs.get('scan_out')} scan outputs in the netlist")

    # chain list against the netlist
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_CELL.match(cell)}
    listed = [name for chain in chains for name in chain]
    problems = []
    for name in listed:
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
        elif name not in scan_flops:
            problems.append(f"{name} is a {instances[name][0]}, not a scan flop")
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} instances are listed more than once")
    unlisted = scan_flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no listed chain, such as {sorted(unlisted)[0]}")
    if problems:
        for problem in problems[:20]:
            print(f"scan_shift: chain list: {problem}", file=sys.stderr)
        fail(f"chain list does not match the netlist ({len(problems)} problems)")

    # inversions on each hop, counted from the netlist
    drivers = {}
    for name, (cell, pins) in instances.items():
        model = ports.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))
        for pin, net in pins.items():
            if model and pin in model[1]:
                drivers[net] = name
    cumulative = []
    output_parity = []
    for index, chain in enumerate(chains):
        expected_source = f"scan_in[{index}]"
        parity = 0
        bits = []
        for name in chain:
            source, inversions = trace(instances[name][1].get("SI"), drivers, instances)
            if source != expected_source:
                print(f"scan_shift: note: SI of {name} traces to {source}, not {expected_source}")
            parity ^= inversions ^ 1
            bits.append(parity)
            expected_source = name
        source, inversions = trace(f"scan_out[{index}]", drivers, instances)
        if source != expected_source:
            print(f"scan_shift: note: scan_out[{index}] traces to {source}, not {expected_source}")
        cumulative.append(bits)
        output_parity.append(parity ^ inversions)

    # testbench
    count = len(chains)
    longest = max(len(chain) for chain in chains)
    cycles = 2 * longest + WINDOW
    offset = SEQUENCE_LENGTH // count
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_cell_wrappers(out / "scan_shift_cells.v", {cell for cell, _ in instances.values() if "_ASAP7_75t_" in cell}, ports)

    other_inputs = [name for name in inputs if name not in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in")]
    other_outputs = [name for name in outputs if name != "scan_out"]
    connections = [".clk(clk)", ".ring_clk(ring_clk)", ".rst_n(1'b1)", ".ring_rst_n(1'b1)",
                   ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += [f".{name}('0)" for name in other_inputs]
    connections += [f".{name}()" for name in other_outputs]

    tb = [f"// generated by scripts/scan_shift.py from {arguments.chains}", "",
          "`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
          f"  localparam int CHAINS = {count};",
          f"  localparam int LONGEST = {longest};",
          f"  localparam int CYCLES = {cycles};",
          f"  localparam int WINDOW = {WINDOW};",
          f"  localparam int SEQUENCE_LENGTH = {SEQUENCE_LENGTH};",
          f"  localparam int OFFSET = {offset};",
          "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
          "  localparam bit OUTPUT_PARITY [CHAINS] = '{" + ", ".join(str(bit) for bit in output_parity) + "};", "",
          "  // inversion from scan_in to the QN of each position",
          "  localparam logic [LONGEST-1:0] PARITY [CHAINS] = '{"]
    tb += [f"    LONGEST'({hex_bits(bits)}){',' if index < count - 1 else ''}" for index, bits in enumerate(cumulative)]
    tb += ["  };", "",
           "  logic clk = 0;", "  logic ring_clk = 0;",
           f"  logic [{count - 1}:0] scan_in = '0;", f"  wire [{count - 1}:0] scan_out;",
           "  logic [LONGEST-1:0] state [CHAINS];", "",
           f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", "",
           "  // flop outputs by position"]
    for index, chain in enumerate(chains):
        refs = ", ".join(f"dut.{reference(name)}.QN" for name in reversed(chain))
        tb.append(f"  assign state[{index}] = LONGEST'({{{refs}}});")
    tb += ["", BENCH, "endmodule", ""]
    (out / "scan_shift_tb.sv").write_text("\n".join(tb))
    print(f"scan_shift: {count} chains, {len(listed)} flops, longest {longest}, {cycles} shift cycles")


if __name__ == "__main__":
    main()
