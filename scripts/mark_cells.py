#!/usr/bin/env python3
"""Draw the die of a layout with its macros, its standard cells and, in red, the cells that it
has and its start layout has not (fill left out). With --prefix in place of the start layout, the
cells whose names begin with the prefix are marked instead, those of the lane sets in red and the
rest in amber.

usage: mark_cells.py LAYOUT.def START.def OUT.png
       mark_cells.py LAYOUT.def --prefix spare_ OUT.png

Run with a Python that has KLayout's module. Each new cell is drawn as a 2 um square so that it
shows at the scale of the whole die.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = 2.0
HEIGHT_PX = 1600


def main():
    def_path, start_path, out_path = sys.argv[1:4]
    prefix = None
    if start_path == "--prefix":
        prefix, out_path = sys.argv[3:5]
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", re.M)
    if prefix is None:
        start = {match.group(1) for match in component.finditer(open(start_path).read())}
        names = {match.group(1) for match in component.finditer(text)
                 if match.group(1) not in start and not match.group(2).startswith(("FILLER", "DECAP"))}
    else:
        names = {match.group(1) for match in component.finditer(text) if match.group(1).startswith(prefix)}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("die")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    cells = layout.layer(3, 0)
    marks = layout.layer(4, 0)
    others = layout.layer(5, 0)
    edge = units // 2
    x0, y0, x1, y1 = die
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(outline).insert(db.Box(*box))

    found = set()
    half = int(MARK_UM * units / 2)
    for match in component.finditer(text):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        if name in names:
            found.add(name)
            lane_set = prefix is None or name.startswith(prefix + "lane")
            top.shapes(marks if lane_set else others).insert(db.Box(x - half, y - half, x + half, y + half))
        elif master.startswith("fake"):
            lef = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", master + ".lef")).read()
            width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
            top.shapes(macros).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(cells).insert(db.Box(x, y, x + units // 4, y + units // 4))
    if not found:
        sys.exit(f"the layout has no cell named {prefix}*" if prefix else "the layout has no cell that its start lacks")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    for layer, color, pattern in ((outline, 0xA0A0A0, 0), (cells, 0x406040, 0), (macros, 0x3070C0, 0),
                                  (others, 0xFFB020, 0), (marks, 0xFF2020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = int(HEIGHT_PX * (die[2] - die[0]) / (die[3] - die[1]))
    view.save_image(out_path, width, HEIGHT_PX)
    print(f"{len(found)} cells marked")


if __name__ == "__main__":
    main()
