#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def signed_off(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off figures for {mode} {corner}: {path} is missing")
    worst = {}
    with path.open() as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
    if set(worst) != {"max", "min"}:
        fail(f"{path} lacks the worst max or worst min slack")
    return worst["max"], worst["min"]


def reproduced(folder, mode, corner):
    result = folder / f"{mode}_{corner}.tsv"
    if not result.is_file():
        fail(f"no result of the hand-off timing for {mode} {corner}: {result} is missing")
    figures = dict(line.split("\t") for line in result.read_text().splitlines() if line)
    if set(figures) != {"setup_ps", "hold_ps"}:
        fail(f"{result} lacks the setup or hold slack")

    # the constraints must read back without a message
    log = result.with_suffix(".log")
    if log.is_file():
        text = log.read_text()
        inside = re.search(r"^sdc read begins\n(.*?)^sdc read ends", text, re.M | re.S)
        if inside is None:
            fail(f"{log} does not show the constraints being read")
        messages = [line for line in inside.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
        if messages:
            fail(f"{mode} constraints do not read back cleanly: {messages[0]}")
    return float(figures["setup_ps"]), float(figures["hold_ps"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--table", type=Path)
    parser.add_argument("cases", nargs="+", help="MODE/CORNER")
    args = parser.parse_args()

    if not (args.signoff / "report.json").is_file():
        fail(f"no sign-off run in {args.signoff}")

    header = ("mode", "corner", "setup ps", "signed off", "difference", "hold ps", "signed off", "difference")
    rows = []
    faults = []
    for case in args.cases:
        mode, corner = case.split("/")
        setup_signed, hold_signed = signed_off(args.signoff, mode, corner)
        setup, hold = reproduced(args.results, mode, corner)
        for side, value, reference in (("setup", setup, setup_signed), ("hold", hold, hold_signed)):
            if abs(value - reference) > args.tolerance:
                faults.append(f"{mode} {corner} {side} slack {value:.1f} ps against {reference:.1f} ps signed off, "
                              f"{value - reference:+.1f} ps beyond {args.tolerance} ps")
        rows.append((mode, corner, f"{setup:.1f}", f"{setup_signed:.1f}", f"{setup - setup_signed:+.1f}",
                     f"{hold:.1f}", f"{hold_signed:.1f}", f"{hold - hold_signed:+.1f}"))

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    table = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)
    print(table)
    if args.table:
        args.table.write_text(table + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"hand-off timing within {args.tolerance} ps of the sign-off in {len(rows)} cases")


if __name__ == "__main__":
    main()
