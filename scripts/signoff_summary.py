#!/usr/bin/env python3
"""Print one line for each part of a fan-out and a summary line.

usage: signoff_summary.py WHAT RECORDS JOBS PART...

Reads RECORDS/PART.verdict, RECORDS/PART.time and RECORDS/WHAT.seconds. A part that left no
verdict counts as failed.
"""

import sys
from pathlib import Path


def main():
    what, records, jobs, parts = sys.argv[1], Path(sys.argv[2]), sys.argv[3], sys.argv[4:]
    failed, total, peaks = [], 0, []
    for part in parts:
        verdict_file, time_file = records / f"{part}.verdict", records / f"{part}.time"
        verdict = verdict_file.read_text().strip() if verdict_file.exists() else f"{part} fail: no verdict"
        figures = dict(word.split("=", 1) for word in time_file.read_text().split()) if time_file.exists() else {}
        wall = int(figures.get("wall_s", 0))
        total += wall
        if "peak_tree_gb" in figures:
            peaks.append((float(figures["peak_tree_gb"]), part))
        if verdict.split()[1:2] != ["pass"]:
            failed.append(part)
        print(f"{what} part {part:<14} {wall:>6} s  peak {figures.get('peak_tree_gb', '-'):>5} GB "
              f"(largest process {figures.get('peak_process_gb', '-')} GB)  {verdict}")
    seconds = records / f"{what}.seconds"
    wall = seconds.read_text().strip() if seconds.exists() else "-"
    peak = max(peaks) if peaks else (0, "-")
    print(f"{what} summary: {len(parts) - len(failed)} of {len(parts)} configurations passed"
          f"{' (failed: ' + ', '.join(failed) + ')' if failed else ''}; fan-out wall {wall} s with {jobs} at once, "
          f"{total} s of parts one after another; largest part peak {peak[0]} GB ({peak[1]})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
