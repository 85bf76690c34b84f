#!/usr/bin/env python3
"""Run a command and record its wall time and peak memory.

usage: measure.py RECORD -- COMMAND ARGS...

RECORD gets one line of NAME=VALUE words: wall_s, peak_tree_gb, peak_process_gb, cpu_s and exit.
The exit code is the command's.
"""

import os
import resource
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of root and every process below it."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = Path(f"/proc/{entry}/stat").read_text()
            fields = stat[stat.rindex(")") + 2:].split()
            parent, resident = int(fields[1]), int(fields[21])
        except (OSError, ValueError, IndexError):
            continue
        pid = int(entry)
        children.setdefault(parent, []).append(pid)
        rss[pid] = resident * PAGE
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    record, command = Path(sys.argv[1]), sys.argv[3:]
    record.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    process = subprocess.Popen(command)

    # The whole tree is summed, sampled each second, because side-by-side runs must fit that sum.
    # The largest single process (ru_maxrss) understates it.
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss(process.pid))
        try:
            process.wait(timeout=1)
        except subprocess.TimeoutExpired:
            pass
    wall = time.monotonic() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    code = process.returncode if process.returncode >= 0 else 128 - process.returncode
    record.write_text(f"wall_s={wall:.0f} peak_tree_gb={peak / 2**30:.1f} peak_process_gb={usage.ru_maxrss / 2**20:.1f} "
                      f"cpu_s={usage.ru_utime + usage.ru_stime:.0f} exit={code}\n")
    sys.exit(code)


if __name__ == "__main__":
    main()
