#!/usr/bin/env python3
import os
import subprocess
import sys
import time
from pathlib import Path

INTERVAL = 2.0


# parents of every process
def parents():
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = Path(f"/proc/{entry}/stat").read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        tree[int(entry)] = int(fields[1])
    return tree


# proportional set size, so that pages shared between the tree's processes count once
def pss_bytes(pid):
    try:
        for line in Path(f"/proc/{pid}/smaps_rollup").read_text().splitlines():
            if line.startswith("Pss:"):
                return int(line.split()[1]) * 1024
    except OSError:
        pass
    return 0


def tree_memory(root):
    below = {}
    for pid, parent in parents().items():
        below.setdefault(parent, []).append(pid)
    total = 0
    todo = [root]
    while todo:
        pid = todo.pop()
        total += pss_bytes(pid)
        todo.extend(below.get(pid, []))
    return total


if len(sys.argv) < 4 or sys.argv[2] != "--":
    sys.exit("usage: peak_memory.py OUT -- COMMAND ...")
out = Path(sys.argv[1])
start = time.time()
process = subprocess.Popen(sys.argv[3:])
peak = 0
while process.poll() is None:
    peak = max(peak, tree_memory(process.pid))
    time.sleep(INTERVAL)
minutes = (time.time() - start) / 60
out.write_text(f"peak memory {peak / 2**30:.1f} GiB, {minutes:.1f} min, exit {process.returncode}: {' '.join(sys.argv[3:])}\n")
sys.exit(process.returncode)
