#!/usr/bin/env python3
"""Allowed phase offset between the clk_in and clk_dfe pins, from the crossing slacks.

Reads the logs of scripts/crossing_slack.tcl, one for each mode and corner, and writes the table of
the offset that every register path between the two clocks still covers:

- clk_in ahead of clk_dfe by d takes d from the hold slack of clk_in-to-clk_dfe paths and from the
  setup slack of clk_dfe-to-clk_in paths;
- clk_in behind clk_dfe by d takes d from the setup slack of clk_in-to-clk_dfe paths and from the
  hold slack of clk_dfe-to-clk_in paths.

A direction without paths ("none") bounds nothing. Every log must hold all four lines; a missing
file, a FAIL line, a missing or unparsed line fails the table.

With --signoff FOLDER, each log's worst register path into clk_dfe is printed beside the first
register-to-register path of group clk_dfe in the sign-off's own report of that mode and corner,
so that the reader sees whether this timer gives the sign-off's figures. That comparison is
printed, not judged.
"""
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"^crossing (\w+) (SS|TT|FF) (clk_in->clk_dfe|clk_dfe->clk_in) (setup|hold) "
                  r"(?:(none)|([-+]?\d+(?:\.\d+)?) ps (\S+) -> (\S+))$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_log(path, mode, corner):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("FAIL"):
            fail(f"{path}: {line}")
        if not line.startswith("crossing "):
            continue
        match = LINE.match(line)
        if match is None:
            fail(f"{path}: unparsed line: {line}")
        if (match.group(1), match.group(2)) != (mode, corner):
            fail(f"{path}: line of {match.group(1)} {match.group(2)} in the log of {mode} {corner}")
        key = (match.group(3), match.group(4))
        if key in figures:
            fail(f"{path}: two lines for {key[0]} {key[1]}")
        if match.group(5):
            figures[key] = None
        else:
            figures[key] = (float(match.group(6)), match.group(7), match.group(8))
    for direction in ("clk_in->clk_dfe", "clk_dfe->clk_in"):
        for check in ("setup", "hold"):
            if (direction, check) not in figures:
                fail(f"{path}: no line for {direction} {check}")
    if figures[("clk_in->clk_dfe", "setup")] is None or figures[("clk_in->clk_dfe", "hold")] is None:
        fail(f"{path}: no path from clk_in to clk_dfe")
    return figures


REFERENCE = re.compile(r"^reference (\w+) (SS|TT|FF) registers->clk_dfe (setup|hold) "
                       r"([-+]?\d+(?:\.\d+)?) ps (\S+) -> (\S+)$")


def first_register_path(report):
    """slack in ps, start and end of the first flop-to-flop path of group clk_dfe, or None"""
    if not report.is_file():
        return None
    for block in report.read_text().split("Startpoint: ")[1:]:
        # a short name keeps its description on its own line, a long one has it on the next
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_at = next((n for n, line in enumerate(lines) if line.startswith("Endpoint: ")), None)
        if end_at is None or "flip-flop" not in lines[0] + lines[1] \
                or "flip-flop" not in lines[end_at] + lines[end_at + 1]:
            continue
        if not any(line.strip() == "Path Group: clk_dfe" for line in lines):
            continue
        slack = next((line.split()[0] for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if slack is None:
            return None
        return float(slack) * 1000.0, start, lines[end_at][len("Endpoint: "):].split()[0]
    return None


def compare(path, signoff, mode, corner):
    for line in path.read_text().splitlines():
        match = REFERENCE.match(line)
        if match is None:
            continue
        check = match.group(3)
        here = f"{float(match.group(4)):+.1f} ps {match.group(5).rsplit('/', 1)[0]} -> {match.group(6).rsplit('/', 1)[0]}"
        report = signoff / "timing" / mode / corner / f"{check}.rpt"
        found = first_register_path(report)
        if found is None:
            print(f"# {mode} {corner} {check}: here {here}; the sign-off's report {report} holds no register path of group clk_dfe")
        else:
            print(f"# {mode} {corner} {check}: here {here}; signed off {found[0]:+.1f} ps {found[1]} -> {found[2]}")


def limit(*entries):
    values = [entry[0] for entry in entries if entry is not None]
    return min(values)


def main():
    arguments = sys.argv[1:]
    signoff = None
    if len(arguments) >= 2 and arguments[0] == "--signoff":
        signoff = Path(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail("usage: clock_offset.py [--signoff FOLDER] NAME LOG_DIR MODE [MODE ...]")
    name, folder, modes = arguments[0], Path(arguments[1]), arguments[2:]
    rows = []
    lead = {corner: None for corner in CORNERS}
    lag = {corner: None for corner in CORNERS}
    for mode in modes:
        for corner in CORNERS:
            figures = read_log(folder / f"{mode}_{corner}.log", mode, corner)
            in_dfe_setup = figures[("clk_in->clk_dfe", "setup")]
            in_dfe_hold = figures[("clk_in->clk_dfe", "hold")]
            dfe_in_setup = figures[("clk_dfe->clk_in", "setup")]
            dfe_in_hold = figures[("clk_dfe->clk_in", "hold")]
            ahead = limit(in_dfe_hold, dfe_in_setup)
            behind = limit(in_dfe_setup, dfe_in_hold)
            lead[corner] = ahead if lead[corner] is None else min(lead[corner], ahead)
            lag[corner] = behind if lag[corner] is None else min(lag[corner], behind)
            show = lambda entry: "none" if entry is None else f"{entry[0]:+.1f}"
            rows.append((mode, corner, show(in_dfe_setup), show(in_dfe_hold), show(dfe_in_setup),
                         show(dfe_in_hold), f"{ahead:.1f}", f"{behind:.1f}"))
            for check, entry in (("setup", in_dfe_setup), ("hold", in_dfe_hold)):
                print(f"# {mode} {corner} worst clk_in->clk_dfe {check}: {entry[0]:+.1f} ps {entry[1]} -> {entry[2]}")
            if signoff is not None:
                compare(folder / f"{mode}_{corner}.log", signoff, mode, corner)

    header = ("mode", "corner", "in>dfe setup", "in>dfe hold", "dfe>in setup", "dfe>in hold",
              "clk_in ahead", "clk_in behind")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    for corner in CORNERS:
        if lead[corner] < 0 or lag[corner] < 0:
            fail(f"{name} {corner}: a crossing slack is negative, so no offset is allowed")
    print(f"offset {name} " + " ".join(
        f"{corner} ahead {lead[corner]:.1f} behind {lag[corner]:.1f}" for corner in CORNERS))


if __name__ == "__main__":
    main()
