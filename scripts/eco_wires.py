#!/usr/bin/env python3
"""Report the nets, cells and wire that a metal-only change touched, with an optional picture.

usage: eco_wires.py START.def FINAL.def WIRES.txt [PICTURE.png]
"""

import glob
import math
import os
import re
import sys
from collections import Counter

MARK_UM = 2.0
# thinner wires vanish at the scale of the whole die
MIN_WIRE_UM = 0.3
HEIGHT_PX = 1600
SPARE_PREFIX = "spare_"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_VALUE_KEYS = {"USE", "SOURCE", "NONDEFAULTRULE", "XTALK", "ORIGINAL", "PATTERN", "ESTCAP",
                  "WEIGHT", "FREQUENCY", "SHIELDNET"}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ParseError(Exception):
    pass


# technology layers and vias


def tech_lef():
    if "ECO_WIRES_TECH_LEF" in os.environ:
        return os.environ["ECO_WIRES_TECH_LEF"]
    if "FLOW_HOME" not in os.environ:
        raise ParseError("FLOW_HOME is not set, so the ASAP7 technology LEF (its layers and vias) "
                         "cannot be found")
    found = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*tech*.lef")))
    if not found:
        raise ParseError(f"no technology LEF under {os.environ['FLOW_HOME']}/platforms/asap7/lef")
    return found[0]


def read_tech(path):
    """Layers in order as (name, type) and vias as name -> (bottom metal, cut, top metal)."""
    layers, vias = [], {}
    text = open(path).read()
    for match in re.finditer(r"^\s*LAYER (\S+)\s*\n\s*TYPE (\S+) ;", text, re.M):
        layers.append((match.group(1), match.group(2)))
    kinds = dict(layers)
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.M | re.S):
        names = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
        vias[match.group(1)] = via_layers(match.group(1), names, kinds, path)
    return layers, vias


def via_layers(name, names, kinds, where):
    order = {layer: index for index, layer in enumerate(kinds)}
    cuts = [layer for layer in names if kinds.get(layer) == "CUT"]
    metals = sorted({layer for layer in names if kinds.get(layer) == "ROUTING"}, key=order.get)
    unknown = [layer for layer in names if layer not in kinds]
    if unknown or len(set(cuts)) != 1 or len(metals) != 2:
        raise ParseError(f"{where}: via {name} has layers {' '.join(names)}, not two metals and a cut")
    return metals[0], cuts[0], metals[1]


# DEF layout


def section(text, keyword, path, needed=True):
    match = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    if not match:
        if needed:
            raise ParseError(f"{path} has no {keyword} section")
        return None
    end = re.compile(rf"^END {keyword}\b", re.M).search(text, match.end())
    if not end:
        raise ParseError(f"{path}: {keyword} section has no END {keyword}")
    return match.end(), end.start(), int(match.group(1))


def statements(body):
    """The ';'-ended statements of a section body as token lists (quoted strings kept whole)."""
    if '"' not in body:
        for chunk in body.split(";"):
            tokens = chunk.split()
            if tokens:
                yield tokens
        return
    tokens = []
    for token in re.findall(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;', body):
        if token == ";":
            if tokens:
                yield tokens
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        yield tokens


class Net:
    __slots__ = ("pins", "wiring", "length", "vias", "patches")

    def __init__(self, pins, wiring):
        self.pins = pins          # frozenset of (component or PIN, pin)
        self.wiring = wiring      # the wiring tokens as one string, for a quick equality test
        self.length = Counter()   # layer -> DEF units of centre line
        self.vias = Counter()     # cut layer -> count
        self.patches = Counter()  # layer -> RECT patches


class Layout:
    def __init__(self, path, tech_layers, tech_vias):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}")
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not match:
            raise ParseError(f"{path} has no UNITS DISTANCE MICRONS")
        self.units = int(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
        if not match:
            raise ParseError(f"{path} has no rectangular DIEAREA")
        self.die = tuple(int(value) for value in match.groups())
        self.routing = [name for name, kind in tech_layers if kind == "ROUTING"]
        kinds = dict(tech_layers)
        self.vias = dict(tech_vias)
        span = section(text, "VIAS", path, needed=False)
        if span:
            for tokens in statements(text[span[0]:span[1]]):
                if tokens[0] != "-" or len(tokens) < 2:
                    raise ParseError(f"{path}: VIAS: cannot read '{' '.join(tokens[:8])}'")
                names = []
                for index, token in enumerate(tokens):
                    if token == "LAYERS":
                        names += tokens[index + 1:index + 4]
                    elif token in ("RECT", "POLYGON"):
                        names.append(tokens[index + 1])
                self.vias[tokens[1]] = via_layers(tokens[1], names, kinds, f"{path}: VIAS")
        self.read_components(text)
        span = section(text, "SPECIALNETS", path, needed=False)
        self.specialnets = text[span[0]:span[1]] if span else ""
        span = section(text, "NETS", path)
        self.nets = {}
        for tokens in statements(text[span[0]:span[1]]):
            self.read_net(tokens)
        if len(self.nets) != span[2]:
            raise ParseError(f"{path}: NETS says {span[2]} nets but has {len(self.nets)}")

    def read_components(self, text):
        span = section(text, "COMPONENTS", self.path)
        self.components = {}
        for tokens in statements(text[span[0]:span[1]]):
            if tokens[0] != "-" or len(tokens) < 3:
                raise ParseError(f"{self.path}: COMPONENTS: cannot read '{' '.join(tokens[:8])}'")
            place = None
            for index, token in enumerate(tokens):
                if token == "+" and index + 1 < len(tokens):
                    key = tokens[index + 1]
                    if key in ("PLACED", "FIXED", "COVER"):
                        at = tokens[index + 2:index + 7]
                        if len(at) < 5 or at[0] != "(" or at[3] != ")" or at[4] not in ORIENTS:
                            raise ParseError(f"{self.path}: component {tokens[1]}: cannot read its "
                                             f"place '{' '.join(tokens[index + 1:index + 7])}'")
                        place = (int(at[1]), int(at[2]), at[4])
                    elif key == "UNPLACED":
                        place = "unplaced"
            if place is None:
                raise ParseError(f"{self.path}: component {tokens[1]} has no place")
            if tokens[1] in self.components:
                raise ParseError(f"{self.path}: component {tokens[1]} appears twice")
            self.components[tokens[1]] = (tokens[2], place)

    def read_net(self, tokens):
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{self.path}: NETS: cannot read '{' '.join(tokens[:8])}'")
        name = tokens[1]
        if name == "MUSTJOIN":
            raise ParseError(f"{self.path}: NETS: MUSTJOIN nets are not supported")
        where = f"{self.path}: net {name}"
        pins = set()
        wiring = []

        # An unknown statement is an error rather than skipped, to avoid wire that is never counted.
        index, count = 2, len(tokens)
        while index < count and tokens[index] == "(":
            end = index + 3
            if end < count and tokens[end] == "+" and tokens[end + 1:end + 2] == ["SYNTHESIZED"]:
                end += 2
            if end >= count or tokens[end] != ")":
                raise ParseError(f"{where}: cannot read the connection "
                                 f"'{' '.join(tokens[index:index + 5])}'")
            pins.add((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                raise ParseError(f"{where}: unknown statement at '{' '.join(tokens[index:index + 6])}'")
            key = tokens[index + 1]
            index += 2
            if key in WIRING_KEYS:
                start = index
                while index < count and tokens[index] != "+":
                    index += 1
                wiring.append(key)
                wiring.extend(tokens[start:index])
            elif key in NET_VALUE_KEYS:
                if index >= count or tokens[index] == "+":
                    raise ParseError(f"{where}: + {key} has no value")
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                while index < count and tokens[index] != "+":
                    index += 1
            elif key in ("VPIN", "SUBNET"):
                raise ParseError(f"{where}: + {key} is not supported")
            else:
                raise ParseError(f"{where}: unknown statement '+ {key}'")
        if name in self.nets:
            raise ParseError(f"{where} appears twice")
        net = Net(frozenset(pins), " ".join(wiring))
        walk_wiring(self, name, wiring, net)
        self.nets[name] = net


def walk_wiring(layout, name, tokens, net, elements=None, shapes=None):
    """Add the lengths, vias and patches of a net's wiring to net, and optionally its elements
    and its (layer, kind, geometry) shapes. Length is centre line only."""
    where = f"{layout.path}: net {name}"
    routing = layout.routing
    vias = layout.vias
    index, count = 0, len(tokens)
    layer = None
    status = None
    while index < count:
        token = tokens[index]
        if token in WIRING_KEYS or token == "NEW":
            if token != "NEW":
                status = token
            index += 1
            if index >= count:
                raise ParseError(f"{where}: {token} has no layer")
            layer = tokens[index]
            if layer not in routing:
                raise ParseError(f"{where}: unknown routing layer '{layer}' after {token}")
            index += 1
            style = status
            while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    style += " TAPER"
                    index += 1
                else:
                    if index + 1 >= count:
                        raise ParseError(f"{where}: {tokens[index]} has no value")
                    style += f" {tokens[index]} {tokens[index + 1]}"
                    index += 2
            point = None
            mask = ""
            while index < count and tokens[index] not in WIRING_KEYS and tokens[index] != "NEW":
                token = tokens[index]
                if token == "(":
                    close = index + 3
                    if close < count and tokens[close] != ")":
                        close += 1
                    if close >= count or tokens[close] != ")":
                        raise ParseError(f"{where}: cannot read the point "
                                         f"'{' '.join(tokens[index:index + 5])}'")
                    try:
                        x = int(tokens[index + 1]) if tokens[index + 1] != "*" else point[0]
                        y = int(tokens[index + 2]) if tokens[index + 2] != "*" else point[1]
                        ext = int(tokens[index + 3]) if close == index + 4 else None
                    except (ValueError, TypeError):
                        raise ParseError(f"{where}: cannot read the point "
                                         f"'{' '.join(tokens[index:close + 1])}'")
                    if point is not None:
                        length = (abs(x - point[0]) + abs(y - point[1]) if x == point[0] or y == point[1]
                                  else math.hypot(x - point[0], y - point[1]))
                        net.length[layer] += length
                        if elements is not None:
                            ends = sorted(((point[0], point[1], point[2]), (x, y, ext)))
                            elements.add(("wire", layer, style, mask, *ends[0], *ends[1]))
                        if shapes is not None:
                            shapes.append((layer, "wire", (point[0], point[1], x, y, point[2] or 0, ext or 0)))
                    point = (x, y, ext)
                    mask = ""
                    index = close + 1
                elif token == "MASK":
                    if index + 1 >= count:
                        raise ParseError(f"{where}: MASK has no value")
                    mask = tokens[index + 1]
                    index += 2
                elif token == "RECT":
                    box = tokens[index + 1:index + 7]
                    if point is None or len(box) < 6 or box[0] != "(" or box[5] != ")":
                        raise ParseError(f"{where}: cannot read '{' '.join(tokens[index:index + 7])}'")
                    try:
                        dx1, dy1, dx2, dy2 = (int(value) for value in box[1:5])
                    except ValueError:
                        raise ParseError(f"{where}: cannot read '{' '.join(tokens[index:index + 7])}'")
                    rect = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                    net.patches[layer] += 1
                    if elements is not None:
                        elements.add(("rect", layer, style, mask, *rect))
                    if shapes is not None:
                        shapes.append((layer, "rect", rect))
                    mask = ""
                    index += 7
                elif token == "VIRTUAL":
                    jump = tokens[index + 1:index + 5]
                    if point is None or len(jump) < 4 or jump[0] != "(" or jump[3] != ")":
                        raise ParseError(f"{where}: cannot read '{' '.join(tokens[index:index + 5])}'")
                    try:
                        x = int(jump[1]) if jump[1] != "*" else point[0]
                        y = int(jump[2]) if jump[2] != "*" else point[1]
                    except ValueError:
                        raise ParseError(f"{where}: cannot read '{' '.join(tokens[index:index + 5])}'")
                    if elements is not None:
                        elements.add(("virtual", layer, point[0], point[1], x, y))
                    point = (x, y, None)  # no wire from the jump's start to its end
                    index += 5
                elif token in vias:
                    if point is None:
                        raise ParseError(f"{where}: via {token} has no point")
                    bottom, cut, top = vias[token]
                    orient = ""
                    index += 1
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    if layer == bottom:
                        layer = top
                    elif layer == top:
                        layer = bottom
                    else:
                        raise ParseError(f"{where}: via {token} ({bottom}-{top}) placed on {layer}")
                    net.vias[cut] += 1
                    if elements is not None:
                        elements.add(("via", token, orient, mask, point[0], point[1]))
                    if shapes is not None:
                        shapes.append((cut, "via", (point[0], point[1])))
                    mask = ""
                elif token == "(" or token.lstrip("-").isdigit():
                    raise ParseError(f"{where}: cannot read '{' '.join(tokens[index:index + 6])}'")
                else:
                    raise ParseError(f"{where}: unknown statement or via '{token}' in "
                                     f"'{' '.join(tokens[max(0, index - 4):index + 4])}'")
            if point is None:
                raise ParseError(f"{where}: a wiring statement on {layer} has no point")
        else:
            raise ParseError(f"{where}: unknown statement '{token}' in its wiring")


def elements_of(layout, name):
    net = layout.nets[name]
    found = set()
    walk_wiring(layout, name, net.wiring.split(), Net(net.pins, ""), elements=found)
    return found


# comparison


def check_metal_only(start, final):
    faults = []
    if start.units != final.units:
        faults.append(f"UNITS DISTANCE MICRONS {start.units} in START but {final.units} in FINAL")
    if start.die != final.die:
        faults.append(f"DIEAREA {start.die} in START but {final.die} in FINAL")
    added = sorted(set(final.components) - set(start.components))
    removed = sorted(set(start.components) - set(final.components))
    moved, remastered = [], []
    for name, (master, place) in final.components.items():
        if name not in start.components:
            continue
        old_master, old_place = start.components[name]
        if master != old_master:
            remastered.append(f"{name} is {old_master} in START but {master} in FINAL")
        if place != old_place:
            moved.append(f"{name} ({master}) {describe(old_place, start.units)} in START but "
                         f"{describe(place, final.units)} in FINAL")

    def some(kind, items):
        if items:
            shown = "\n  ".join(items[:10])
            more = f"\n  ... and {len(items) - 10} more" if len(items) > 10 else ""
            faults.append(f"{len(items)} {kind}:\n  {shown}{more}")

    some("components in FINAL that START has not", [
        f"{name} ({final.components[name][0]}) {describe(final.components[name][1], final.units)}"
        for name in added])
    some("components of START that FINAL has not", [
        f"{name} ({start.components[name][0]})" for name in removed])
    some("components moved or turned", moved)
    some("components of another master", remastered)
    if faults:
        raise ParseError("FINAL is not START changed in metal only:\n" + "\n".join(faults))


def describe(place, units):
    if place == "unplaced":
        return "unplaced"
    return f"at ( {place[0] / units:g} {place[1] / units:g} ) {place[2]}"


def compare(start, final):
    # Nets whose text differs are compared again as sets of elements, so a net that is only
    # written in another order does not count as routed again.
    both = start.nets.keys() & final.nets.keys()
    written = [name for name in both if start.nets[name].wiring != final.nets[name].wiring]
    rerouted = sorted(name for name in written if elements_of(start, name) != elements_of(final, name))
    reordered = len(written) - len(rerouted)
    new = sorted(final.nets.keys() - start.nets.keys())
    gone = sorted(start.nets.keys() - final.nets.keys())

    def connections(layout):
        return {(component, pin, name) for name, net in layout.nets.items() for component, pin in net.pins}

    changed = connections(start) ^ connections(final)
    cells = {component for component, _, _ in changed if component != "PIN"}
    ports = {pin for component, pin, _ in changed if component == "PIN"}
    return rerouted, new, gone, cells, ports, reordered


def names_block(label, names, limit=40):
    lines = [f"{label}: {len(names)}"]
    if names:
        shown = names[:limit]
        line = "   "
        for name in shown:
            if len(line) + len(name) + 1 > 100:
                lines.append(line)
                line = "   "
            line += " " + name
        if len(names) > limit:
            line += f" ... and {len(names) - limit} more"
        lines.append(line)
    return lines


def report(start, final, rerouted, new, gone, cells, ports, reordered, start_path, final_path):
    units = start.units
    spares = sorted(name for name in cells if name.startswith(SPARE_PREFIX))
    others = sorted(name for name in cells if not name.startswith(SPARE_PREFIX))
    lines = [f"Metal-only change from {start_path} to {final_path}"]
    lines += names_block("nets routed again", rerouted)
    if reordered:
        lines.append(f"  ({reordered} more nets are written in another order with the same segments, "
                     f"vias and patches: not counted as routed again)")
    lines += names_block("new nets (only in FINAL)", new)
    lines += names_block("gone nets (only in START)", gone)
    lines.append(f"cells rewired (pin connections changed): {len(cells)}, "
                 f"{len(spares)} spares ({SPARE_PREFIX}*) and {len(others)} others")
    if spares:
        lines += ["  spares:"] + ["  " + line for line in names_block("spares", spares, limit=200)[1:]]
    if others:
        lines += ["  others:"] + ["  " + line for line in names_block("others", others, limit=200)[1:]]
    if ports:
        lines += names_block("top-level pins on another net", sorted(ports))

    before = [start.nets[name] for name in rerouted + gone]
    after = [final.nets[name] for name in rerouted + new]
    lines.append("")
    lines.append(f"Wire of the touched nets ({len(rerouted)} routed again + {len(gone)} gone in START, "
                 f"{len(rerouted)} routed again + {len(new)} new in FINAL):")
    lines.append(f"  {'layer':<6} {'START um':>12} {'FINAL um':>12} {'added um':>12}")
    metals = [layer for layer in start.routing if re.fullmatch(r"M[1-9]", layer)]
    used = {layer for net in before + after for layer in net.length}
    metals += [layer for layer in start.routing if layer not in metals and layer in used]
    totals = [0.0, 0.0]
    for layer in metals:
        old = sum(net.length[layer] for net in before) / units
        fresh = sum(net.length[layer] for net in after) / units
        totals[0] += old
        totals[1] += fresh
        lines.append(f"  {layer:<6} {old:>12.3f} {fresh:>12.3f} {fresh - old:>+12.3f}")
    lines.append(f"  {'total':<6} {totals[0]:>12.3f} {totals[1]:>12.3f} {totals[1] - totals[0]:>+12.3f}")
    lines.append(f"  {'vias':<6} {'START':>12} {'FINAL':>12} {'added':>12}")
    cuts = sorted({via[1] for via in start.vias.values()} | {via[1] for via in final.vias.values()},
                  key=lambda cut: int(re.sub(r"\D", "", cut) or 0))
    used = {cut for net in before + after for cut in net.vias}
    cuts = [cut for cut in cuts if re.fullmatch(r"V[1-8]", cut) or cut in used]
    via_totals = [0, 0]
    for cut in cuts:
        old = sum(net.vias[cut] for net in before)
        fresh = sum(net.vias[cut] for net in after)
        via_totals[0] += old
        via_totals[1] += fresh
        lines.append(f"  {cut:<6} {old:>12} {fresh:>12} {fresh - old:>+12}")
    lines.append(f"  {'total':<6} {via_totals[0]:>12} {via_totals[1]:>12} {via_totals[1] - via_totals[0]:>+12}")
    patches = (sum(sum(net.patches.values()) for net in before), sum(sum(net.patches.values()) for net in after))
    lines.append(f"  RECT patches (not in the lengths): {patches[0]} in START, {patches[1]} in FINAL")

    def whole(layout):
        return sum(sum(net.length.values()) for net in layout.nets.values()) / layout.units

    all_start, all_final = whole(start), whole(final)
    lines.append(f"Total wire of all {len(start.nets)} nets in START {all_start:.3f} um, of all "
                 f"{len(final.nets)} nets in FINAL {all_final:.3f} um ({all_final - all_start:+.3f} um)")

    changes = []
    for name in set(rerouted) | set(new) | set(gone):
        old = sum(start.nets[name].length.values()) / units if name in start.nets else 0.0
        fresh = sum(final.nets[name].length.values()) / units if name in final.nets else 0.0
        changes.append((-abs(fresh - old), name, old, fresh))
    if changes:
        lines.append("")
        lines.append("Touched nets with the most wire added or removed:")
        lines.append(f"  {'net':<44} {'START um':>10} {'FINAL um':>10} {'added um':>10}")
        for _, name, old, fresh in sorted(changes)[:10]:
            lines.append(f"  {name:<44} {old:>10.3f} {fresh:>10.3f} {fresh - old:>+10.3f}")

    lines.append("")
    same = "the same in both" if start.specialnets == final.specialnets else "different in the two files"
    lines.append(f"Not read: SPECIALNETS (power and ground grid; the section's text is {same}). "
                 f"Lengths are centre lines between routing points; extensions and RECT patches "
                 f"are not counted.")
    return "\n".join(lines) + "\n"


# picture


def draw(final, touched, cells, out_path):
    # needs a Python with the klayout module
    import klayout.db as db
    import klayout.lay as lay

    units = final.units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("die")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    standard = layout.layer(3, 0)
    wires = layout.layer(4, 0)
    others = layout.layer(5, 0)
    marks = layout.layer(6, 0)
    edge = units // 2
    x0, y0, x1, y1 = final.die
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(outline).insert(db.Box(*box))

    half = int(MARK_UM * units / 2)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = {}
    for name, (master, place) in final.components.items():
        if place == "unplaced":
            continue
        x, y, orient = place
        if name in cells:
            box = db.Box(x - half, y - half, x + half, y + half)
            if name.startswith(SPARE_PREFIX):
                top.shapes(marks).insert(box)
            else:
                top.shapes(others).insert(box)
        elif master.startswith("fake"):
            if master not in sizes:
                lef = open(os.path.join(lef_dir, master + ".lef")).read()
                sizes[master] = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macros).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(standard).insert(db.Box(x, y, x + units // 4, y + units // 4))

    width = int(MIN_WIRE_UM * units)
    count = 0
    for name in touched:
        shapes = []
        net = final.nets[name]
        walk_wiring(final, name, net.wiring.split(), Net(net.pins, ""), shapes=shapes)
        for _, kind, geometry in shapes:
            count += 1
            if kind == "wire":
                xa, ya, xb, yb, ext_a, ext_b = geometry
                path = db.Path([db.Point(xa, ya), db.Point(xb, yb)], width,
                               max(ext_a, width // 2), max(ext_b, width // 2))
                top.shapes(wires).insert(path)
            elif kind == "rect":
                box = db.Box(*geometry)
                grow_x = max(0, (width - box.width()) // 2)
                grow_y = max(0, (width - box.height()) // 2)
                top.shapes(wires).insert(box.enlarged(grow_x, grow_y))
            else:
                x, y = geometry
                top.shapes(wires).insert(db.Box(x - width // 2, y - width // 2, x + width // 2, y + width // 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    for layer, color, pattern in ((outline, 0xA0A0A0, 0), (standard, 0x304830, 0), (macros, 0x3070C0, 0),
                                  (wires, 0x30F0FF, 0), (others, 0xFFB020, 1), (marks, 0xFF2020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 2 if layer == others else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    picture_width = int(HEIGHT_PX * (x1 - x0) / (y1 - y0))
    view.save_image(out_path, picture_width, HEIGHT_PX)
    return count


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: eco_wires.py START.def FINAL.def WIRES.txt [PICTURE.png]")
    start_path, final_path, wires_path = sys.argv[1:4]
    picture = sys.argv[4] if len(sys.argv) == 5 else None
    try:
        tech_layers, tech_vias = read_tech(tech_lef())
        start = Layout(start_path, tech_layers, tech_vias)
        final = Layout(final_path, tech_layers, tech_vias)
        check_metal_only(start, final)
        rerouted, new, gone, cells, ports, reordered = compare(start, final)
    except ParseError as error:
        sys.exit(f"eco_wires: {error}")
    text = report(start, final, rerouted, new, gone, cells, ports, reordered, start_path, final_path)
    with open(wires_path, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    if picture:
        shapes = draw(final, rerouted + new, cells, picture)
        spares = sum(1 for name in cells if name.startswith(SPARE_PREFIX))
        print(f"picture {picture}: {shapes} wire, via and patch shapes of {len(rerouted) + len(new)} "
              f"nets, {spares} spares marked, {len(cells) - spares} other rewired cells")


if __name__ == "__main__":
    main()
