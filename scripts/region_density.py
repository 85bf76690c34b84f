#!/usr/bin/env python3
"""Cell density of a placed or routed layout by floorplan region.

usage: region_density.py LAYOUT.def PIN_KEEPOUT_UM PIN_CHANNEL_UM

Regions: the keep-out and the channel west of each macro's pin edge, the port strips along the
west and east edges (10 um), the rows between the lane pairs (the parser's band, 10 um) and the
rest of the core. Fill and decap cells are left out; taps count.
"""

import os
import re
import sys


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(lef_dir, name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def main():
    def_path, keepout, channel = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"{def_path} has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    sizes = cell_sizes()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        (macros if master.startswith("fake") else cells).append(box)

    # regions, each a list of boxes; a cell counts in the first region that holds its centre
    x0, y0, x1, y1 = core
    middle = (y0 + y1) / 2
    regions = {
        "pin-edge keep-out": [(m[0] - keepout, m[1], m[0], m[3]) for m in macros],
        "pin-edge channel": [(m[0] - keepout - channel, m[1], m[0] - keepout, m[3]) for m in macros],
        "west port strip": [(x0, y0, x0 + 10, y1)],
        "east port strip": [(x1 - 10, y0, x1, y1)],
        "parser band": [(x0, middle - 5, x1, middle + 5)],
    }

    def inside(point, box):
        return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]

    area = {name: 0.0 for name in regions}
    area["rest"] = 0.0
    for box in cells:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for name, boxes in regions.items():
            if any(inside(centre, region) for region in boxes):
                area[name] += (box[2] - box[0]) * (box[3] - box[1])
                break
        else:
            area["rest"] += (box[2] - box[0]) * (box[3] - box[1])

    # room of each region, counted on a grid of row-height squares outside the macros
    room = {name: 0.0 for name in area}
    step = 0.27
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if not any(inside((x, y), m) for m in macros):
                for name, boxes in regions.items():
                    if any(inside((x, y), region) for region in boxes):
                        room[name] += step * step
                        break
                else:
                    room["rest"] += step * step
            x += step
        y += step

    print(f"{def_path}: core {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(cells)} cells, {len(macros)} macros")
    for name in area:
        if room[name] > 0:
            print(f"{name:18s} {area[name]:9.1f} um2 of {room[name]:9.1f} um2  {100 * area[name] / room[name]:5.1f}%")
    total = sum(area.values())
    print(f"{'standard cells':18s} {total:9.1f} um2 of {sum(room.values()):9.1f} um2  {100 * total / sum(room.values()):5.1f}%")


main()
