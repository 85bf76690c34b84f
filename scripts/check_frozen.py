#!/usr/bin/env python3
"""Check that an ECO left the macros and the power grid of its start layout as they were.

usage: check_frozen.py START.def FINAL.def

The sign-off's frozen check compares ports, pins, the outline, the clock tree and the cells'
places; this one covers the macros' places and orientations and every shape of the supply nets.
"""

import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL no {name} section")
    return match.group(1)


def macros(text):
    places = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-" and words[2].startswith("fake"):
            places[words[1]] = " ".join(words[2:])
    return places


def supply_shapes(text):
    nets = {}
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        name = entry.split()[0]
        nets[name] = re.sub(r"\s+", " ", entry).strip()
    return nets


def main():
    start = open(sys.argv[1]).read()
    final = open(sys.argv[2]).read()
    faults = []

    start_macros = macros(start)
    final_macros = macros(final)
    if not start_macros:
        faults.append("the start has no macros")
    for name, place in sorted(start_macros.items()):
        if name not in final_macros:
            faults.append(f"macro {name} is gone")
        elif final_macros[name] != place:
            faults.append(f"macro {name} moved from {place} to {final_macros[name]}")
    for name in sorted(set(final_macros) - set(start_macros)):
        faults.append(f"macro {name} is new")

    start_nets = supply_shapes(start)
    final_nets = supply_shapes(final)
    if not start_nets:
        faults.append("the start has no supply nets")
    for name, shapes in sorted(start_nets.items()):
        if name not in final_nets:
            faults.append(f"supply net {name} is gone")
        elif final_nets[name] != shapes:
            faults.append(f"supply net {name} has other shapes ({len(shapes)} against {len(final_nets[name])} characters)")
    for name in sorted(set(final_nets) - set(start_nets)):
        faults.append(f"supply net {name} is new")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(start_macros)} macros and {len(start_nets)} supply nets compared, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
