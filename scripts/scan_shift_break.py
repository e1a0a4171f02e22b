#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan_shift_break: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        chain, position, name = line.split()
        chains.setdefault(int(chain), {})[int(position)] = name
    return chains


def write_chains(path, chains):
    lines = [f"{chain} {position} {name}" for chain in sorted(chains) for position, name in sorted(chains[chain].items())]
    Path(path).write_text("\n".join(lines) + "\n")


def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(rf"(\s(?:\\{escaped}\s|{escaped}\s)\s*\()(.*?)(\);)", re.S)


# SI of one flop taken from the flop two places before it, so one flop drops out of the chain
def rewire(arguments):
    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    target = chain[arguments.position]
    source = chain[arguments.position - 2]
    text = Path(arguments.netlist).read_text()
    source_match = instance_pattern(source).search(text)
    target_match = instance_pattern(target).search(text)
    if not source_match or not target_match:
        fail(f"{source} or {target} not found in {arguments.netlist}")
    wrong_net = re.search(r"\.QN\(([^)]*)\)", source_match.group(2)).group(1)
    body, replaced = re.subn(r"\.SI\([^)]*\)", f".SI({wrong_net})", target_match.group(2))
    if replaced != 1:
        fail(f"{target} has no SI pin")
    text = text[:target_match.start(2)] + body + text[target_match.end(2):]
    Path(arguments.out).write_text(text)
    print(f"scan_shift_break: SI of {target} (chain {arguments.chain}, position {arguments.position}) now on {wrong_net.strip()}, the QN of {source}")


# two neighbours of one chain listed in each other's place
def swap(arguments):
    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    first, second = arguments.position, arguments.position + 1
    chain[first], chain[second] = chain[second], chain[first]
    write_chains(arguments.out, chains)
    print(f"scan_shift_break: chain {arguments.chain} positions {first} and {second} swapped in the list")


# one flop left off the list, the rest of its chain moved up
def drop(arguments):
    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    names = [chain[position] for position in sorted(chain)]
    dropped = names.pop(arguments.position)
    chains[arguments.chain] = dict(enumerate(names))
    write_chains(arguments.out, chains)
    print(f"scan_shift_break: {dropped} (chain {arguments.chain}, position {arguments.position}) left off the list")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["rewire", "swap", "drop"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.fault == "rewire" and not arguments.netlist:
        fail("rewire needs --netlist")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    {"rewire": rewire, "swap": swap, "drop": drop}[arguments.fault](arguments)


if __name__ == "__main__":
    main()
