#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a gate-level netlist with one AND2 cell replaced by the OR2 of the same drive and threshold.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", help="the AND2 instance to replace (default: the first one in the netlist)")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
name = re.escape(arguments.instance) if arguments.instance else r"\S+"
match = re.search(rf"^(\s*)AND2(x\w+)(\s+)({name})(\s*\()", text, re.M)
if not match:
    print(f"swap_gate: no AND2 cell {arguments.instance or ''} in {arguments.netlist}", file=sys.stderr)
    sys.exit(1)

# pins A, B and Y are the same on both cells
cell = f"AND2{match.group(2)}"
swapped = f"{match.group(1)}OR2{match.group(2)}{match.group(3)}{match.group(4)}{match.group(5)}"
Path(arguments.output).write_text(text[:match.start()] + swapped + text[match.end():])
print(f"swap_gate: {match.group(4)} changed from {cell} to OR2{match.group(2)}")
