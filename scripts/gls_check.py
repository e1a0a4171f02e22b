#!/usr/bin/env python3
"""Verdict of one timing simulation of the routed netlist under the testbench.

Passes only when all of these hold:
  - the simulation exited 0 and the bench's last verdict line is its pass line (BENCH PASS);
  - the delay file was read whole: every cell matched, no parse error, no unresolved interconnect;
  - both clock copies of the wrapper matched the bench's edges, and both resets were released
    (unless the bench drives the netlist itself, as the scan shift bench does);
  - the timing-check report exists, every row parses, and the only violations in it are on the
    first stage of a synchroniser, where data from the other clock may arrive at any time. A bench
    that starts its clocks at rest without the wrapper may name its first clock edge (--from-ps);
    violations before it, while the clock nets settle from unknown, are counted apart.
"""

import argparse
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the simulator's output, ending with a line 'exit N'")
    parser.add_argument("--tchk", required=True, help="the simulator's timing-check report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--first-stage", default=r"\.u_[A-Za-z0-9_]*sync\.stage1\$",
                        help="regular expression for the instances of a synchroniser's first stage")
    parser.add_argument("--resets", default="rst_n,ring_rst_n")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--verdicts", default="BENCH PASS,BENCH FAIL",
                        help="the bench's pass line and fail line")
    parser.add_argument("--from-ps", type=int, default=0,
                        help="judge violations from this time on: the first clock edge of a bench that starts its clocks at rest")
    parser.add_argument("--no-wrapper", action="store_true",
                        help="a bench that drives the netlist itself: no clock copies or reset releases to check")
    args = parser.parse_args()

    problems = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL  {args.name}: no simulation log: {error}")
        return 1

    exit_lines = [line for line in lines if re.fullmatch(r"exit \d+", line)]
    if not exit_lines or exit_lines[-1] != "exit 0":
        problems.append(f"simulation ended with '{exit_lines[-1] if exit_lines else 'no exit line'}'")
    try:
        pass_line, fail_line = args.verdicts.split(",")
    except ValueError:
        print(f"FAIL  {args.name}: --verdicts '{args.verdicts}' is not PASS,FAIL")
        return 1
    bench = [line for line in lines if line in (pass_line, fail_line)]
    if not bench or bench[-1] != pass_line:
        problems.append(f"the bench ended with '{bench[-1] if bench else 'no verdict'}'")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0]}")

    sdf = [line for line in lines if line.startswith("[sdf]")]
    if not sdf:
        problems.append("no delay file was read")
    for line in sdf:
        cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found", line)
        parse = re.search(r"parse errors (\d+)", line)
        unresolved = re.search(r"(\d+) unresolved", line)
        if not (cells and parse and unresolved):
            problems.append(f"unparsed delay-file line: {line[:120]}")
            continue
        if cells.group(1) != cells.group(2) or cells.group(3) != "0":
            problems.append(f"delay file matched {cells.group(1)} of {cells.group(2)} cells")
        if parse.group(1) != "0" or unresolved.group(1) != "0":
            problems.append(f"delay file: {parse.group(1)} parse errors, {unresolved.group(1)} unresolved interconnects")

    for clock in ([] if args.no_wrapper else args.clocks.split(",")):
        matched = [re.fullmatch(rf"GLS {clock}: (\d+) bench edges matched the copy", line) for line in lines]
        matched = [m for m in matched if m]
        if not matched or int(matched[-1].group(1)) == 0:
            problems.append(f"no bench edge of {clock} was checked against its copy")

    releases = {}
    for line in lines:
        m = re.fullmatch(r"GLS RESET RELEASED (\S+) (\d+) ps", line)
        if m and m.group(1) not in releases:
            releases[m.group(1)] = int(m.group(2))
    for reset in ([] if args.no_wrapper else args.resets.split(",")):
        if reset not in releases:
            problems.append(f"{reset} was never released")
    first_stage = re.compile(args.first_stage)
    asynchronous = before = 0
    judged = []
    try:
        rows = open(args.tchk).read().splitlines()
    except OSError as error:
        rows = None
        problems.append(f"no timing-check report: {error}")
    if rows is not None:
        if not rows or rows[0].split("\t") != HEADER:
            problems.append("the timing-check report has no header row")
            rows = []
        for number, row in enumerate(rows[1:], 2):
            fields = row.split("\t")
            if len(fields) != len(HEADER) or not fields[0].isdigit():
                problems.append(f"unparsed timing-check row {number}: {row[:120]}")
                continue
            if int(fields[0]) < args.from_ps:
                before += 1
            elif first_stage.search(fields[1]):
                asynchronous += 1
            else:
                judged.append(fields)

    if judged:
        problems.append(f"{len(judged)} timing-check violations off the synchronisers' first stages")
    summary = f"timing-check violations: {asynchronous} on synchroniser first stages, {len(judged)} elsewhere"
    if args.from_ps:
        summary += f", {before} before the first clock edge at {args.from_ps} ps (not judged)"
    if problems:
        print(f"FAIL  {args.name}: " + "; ".join(problems))
        print(f"      {summary}")
        for fields in judged[:20]:
            print(f"      {fields[3]} at {fields[0]} ps on {fields[1]} ({fields[2]}), short by {fields[7]} ps")
        return 1
    print(f"pass  {args.name}: {pass_line}; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
