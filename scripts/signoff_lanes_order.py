#!/usr/bin/env python3
"""Order of the sign-off lanes in make signoff-lanes-selftest.

Usage: signoff_lanes_order.py EVENTS CONFIG=FLOW_TARGET ...

EVENTS holds lines 'run CONFIG start|end' and 'work TARGET start|end' in the order they happened.
Each CONFIG must run exactly once, no two runs may overlap, and a run whose CONFIG names a
FLOW_TARGET must start after that target's last end. An empty FLOW_TARGET needs no flow.
Exits 1 on any breach, on an unparsed line and on a missing run.
"""
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_lanes_order.py EVENTS CONFIG=FLOW_TARGET ...")
        return 1
    needs = {}
    for arg in sys.argv[2:]:
        config, _, target = arg.partition("=")
        needs[config] = target
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"order: {error}")
        return 1
    ended = set()
    running = None
    runs = {}
    failures = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("run", "work") or fields[2] not in ("start", "end"):
            print(f"order: line {number} not understood: {line!r}")
            return 1
        kind, name, edge = fields
        if kind == "work":
            if edge == "end":
                ended.add(name)
            continue
        if edge == "start":
            if running is not None:
                failures.append(f"run {name} started while {running} ran")
            running = name
            runs[name] = runs.get(name, 0) + 1
            if name not in needs:
                failures.append(f"run {name} is not expected")
            elif needs[name] and needs[name] not in ended:
                failures.append(f"run {name} started before {needs[name]} ended")
        else:
            if running != name:
                failures.append(f"run {name} ended but {running} was running")
            running = None
    for config in needs:
        if runs.get(config, 0) != 1:
            failures.append(f"run {config} ran {runs.get(config, 0)} times")
    for failure in failures:
        print(f"order: {failure}")
    if failures:
        return 1
    print(f"order: {len(runs)} runs, each after its flow, one at a time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
