#!/usr/bin/env python3
"""Write a copy of a netlist made from spares with one used spare's input on a wrong net.

usage: spare_wrong_net.py FINAL.v SPARE_MAP OUT.v

The first AO32 spare of the map gets the net of its own B1 on A1. The cell already reads that net,
so no loop is made, and A1&A2&A3 | B1&B2 becomes B1&A2&A3 | B1&B2. The proof must end not
equivalent.
"""
import re
import sys

MOVED, TAKEN = "A1", "B1"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, map_path, out = sys.argv[1:4]
    spare = next((fields[1] for fields in (line.split() for line in open(map_path))
                  if len(fields) >= 4 and fields[3].startswith("AO32x")), None)
    if spare is None:
        sys.exit(f"{map_path}: no AO32 spare taken")
    text = open(source).read()
    cell = re.search(rf"^\s*AO32x\w+\s+{re.escape(spare)}\s*\((.*?)\);", text, re.S | re.M)
    if not cell:
        sys.exit(f"{source}: no AO32 cell {spare}")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", cell.group(1)))
    if pins.get(MOVED) == pins.get(TAKEN) or not pins.get(TAKEN):
        sys.exit(f"{spare}: {MOVED} and {TAKEN} are on the same net")
    body = re.sub(rf"\.{MOVED}\(\s*[^()]*?\s*\)", f".{MOVED}({pins[TAKEN]})", cell.group(1), count=1)
    text = text[:cell.start(1)] + body + text[cell.end(1):]
    open(out, "w").write(text)
    print(f"{spare}: {MOVED} moved from {pins[MOVED]} to {pins[TAKEN]}, the net of its {TAKEN}")


if __name__ == "__main__":
    main()
