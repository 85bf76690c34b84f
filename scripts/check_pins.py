#!/usr/bin/env python3
"""Every signal pin of a layout on the layer and with the shape size of the same pin in another.

usage: check_pins.py LAYOUT.def START.def

The edge and order of the pins are the sign-off's frozen pin_order; this check covers what a new
outline must keep beside them.
"""

import re
import sys

PIN = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) "
                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED)")


def pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if "\nPINS " not in text or not units:
        sys.exit(f"FAIL {path} has no PINS section or no units")
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    found = {}
    for name, layer, x1, y1, x2, y2 in PIN.findall(section):
        scale = int(units.group(1))
        found[name] = (layer, (int(x2) - int(x1)) / scale, (int(y2) - int(y1)) / scale)
    declared = int(re.search(r"\nPINS (\d+) ;", text).group(1))
    if not found:
        sys.exit(f"FAIL {path} has no signal pin that this check can read")
    return found, declared


layout, layout_declared = pins(sys.argv[1])
start, start_declared = pins(sys.argv[2])
faults = []
if layout_declared != start_declared:
    faults.append(f"{layout_declared} pins, the start has {start_declared}")
for name in sorted(set(start) | set(layout)):
    if name not in layout:
        faults.append(f"{name} is missing")
    elif name not in start:
        faults.append(f"{name} is not in the start")
    elif layout[name] != start[name]:
        was, now = start[name], layout[name]
        faults.append(f"{name} is {now[0]} {now[1]:.3f} x {now[2]:.3f} um, was {was[0]} {was[1]:.3f} x {was[2]:.3f} um")
for fault in faults:
    print(f"FAIL {fault}")
layers = sorted({pin[0] for pin in layout.values()})
print(f"pin check: {len(layout)} signal pins on {' and '.join(layers)}, {len(faults)} differ from the start")
sys.exit(1 if faults else 0)
