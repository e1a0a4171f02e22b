#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_cells_break: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("how", choices=["float", "use"])
parser.add_argument("layout")
parser.add_argument("out")
args = parser.parse_args()

text = Path(args.layout).read_text()
nets = text.find("\nNETS ")
if nets < 0:
    fail(f"{args.layout} has no NETS section")

if args.how == "float":
    # take the first spare input off its tie net
    pattern = re.compile(r"\( (spare_\d+_\d+) (\w+) \)")
    match = pattern.search(text, nets)
    if not match:
        fail("no spare pin in a net")
    broken = text[:match.start()] + text[match.end():]
    print(f"{match.group(1)}/{match.group(2)} taken off its net")
else:
    # hang the first spare inverter's output on the first signal net
    inverter = re.search(r"^\s*- (spare_\d+_\d+) INVx\w+", text, re.M)
    net = re.compile(r"^\s*- (?!spare_)(\S+)", re.M).search(text, nets + 1)
    if not inverter or not net:
        fail("no spare inverter or no signal net")
    broken = text[:net.end()] + f" ( {inverter.group(1)} Y )" + text[net.end():]
    print(f"{inverter.group(1)}/Y joined to {net.group(1)}")
Path(args.out).write_text(broken)
