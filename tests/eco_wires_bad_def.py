#!/usr/bin/env python3
"""Write a copy of a layout with one spare cell moved 1 um to the right, which eco_wires.py must
refuse as not a change in metal only.

usage: eco_wires_bad_def.py LAYOUT.def OUTPUT.def
"""
import re
import sys
from pathlib import Path

MOVE_UM = 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_wires_bad_def.py LAYOUT.def OUTPUT.def")
    text = Path(sys.argv[1]).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or min(start, end) < 0:
        sys.exit("no units or components in the layout")

    # the first spare, placed
    spare = re.compile(r"^(\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    match = spare.search(text, start, end)
    if not match:
        sys.exit("no placed spare_* cell in the layout")
    x = int(match.group(3)) + MOVE_UM * int(units.group(1))
    moved = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"
    Path(sys.argv[2]).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"{match.group(2)} moved {MOVE_UM} um from x {match.group(3)} to {x}")


if __name__ == "__main__":
    main()
