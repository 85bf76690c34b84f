#!/usr/bin/env python3
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

LANES = 4

# change A's cells lie within 6.3 um of their path's centre in the base, and lane centres are 27 um apart
RADIUS_UM = 10.0
MIX_SHARE = (0.007, 0.015)
SCAN_ENABLE = "scan_en"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_KINDS = ("BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4", "ICG")
LANE_SPARE = re.compile(r"^spare_lane(\d+)_(\d+)_(\d+|tie)$")
TILE_SPARE = re.compile(r"^spare_tile_(\d+)_(\d+)_(\d+|tie)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


class InputError(Exception):
    pass


def kind(master):
    match = re.match(r"^(.+?)x(?:p)?\d+(?:p\d+)?[A-Za-z]*_ASAP7_", master)
    if match:
        return match.group(1)
    return master.split("_ASAP7_")[0]


def sized(master):
    # a lane set is held to change A's cells by function and drive, threshold voltage apart
    return master.split("_ASAP7_")[0]


def plain(name):
    return name.replace("\\", "")


def section(lines, keyword, path):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(keyword + " "):
            start = number
        elif start is not None and line.startswith("END " + keyword):
            end = number
            break
    if start is None or end is None:
        raise InputError(f"{path} has no {keyword} section")
    return lines[start + 1:end]


class Layout:
    def __init__(self, path, with_nets):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        lines = open(path).read().split("\n")
        head = "\n".join(lines[:200])
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
        if not units or not die:
            raise InputError(f"{path} has no UNITS or DIEAREA")
        self.path = path
        self.units = int(units.group(1))
        self.die = [int(value) for value in die.groups()]

        self.components = {}
        for line in section(lines, "COMPONENTS", path):
            match = COMPONENT.match(line)
            if not match:
                continue
            place = PLACEMENT.search(match.group(3))
            location = (int(place.group(1)), int(place.group(2))) if place else None
            self.components[plain(match.group(1))] = (match.group(2), location)
        if not self.components:
            raise InputError(f"{path} has no components")

        self.ports = {}
        self.nets = {}
        self.net_of = {}
        if not with_nets:
            return
        port = None
        for line in section(lines, "PINS", path):
            fields = line.split()
            if fields[:1] == ["-"]:
                port = plain(fields[1])
            if port and "DIRECTION" in fields:
                self.ports[port] = fields[fields.index("DIRECTION") + 1]
        name = None
        reading = False
        for line in section(lines, "NETS", path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-" and not reading:
                name = plain(fields[1])
                self.nets[name] = []
                fields = fields[2:]
                reading = True
            if not reading:
                if fields[-1] == ";":
                    name = None
                continue
            for index, field in enumerate(fields):
                if field in ("+", ";"):
                    reading = False
                    break
                if field == "(" and index + 3 < len(fields) and fields[index + 3] == ")":
                    pin = (plain(fields[index + 1]), fields[index + 2])
                    self.nets[name].append(pin)
                    self.net_of[pin] = name
        if not self.nets:
            raise InputError(f"{path} has no nets")

    def cells(self):
        return {name: value for name, value in self.components.items()
                if not value[0].startswith(PHYSICAL)}


class Library:
    def __init__(self):
        home = os.environ.get("FLOW_HOME")
        paths = sorted(glob.glob(os.path.join(home, "platforms/asap7/lef/*.lef"))) if home else []
        if not paths:
            raise InputError("no ASAP7 LEF found under $FLOW_HOME/platforms/asap7/lef")
        self.pins = {}
        self.size = {}
        self.block = set()
        for path in paths:
            macro = pin = None
            for line in open(path):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    self.pins[macro] = {}
                elif macro and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    self.block.add(macro)
                elif macro and fields[0] == "SIZE" and pin is None:
                    self.size[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                    self.pins[macro][pin] = [None, "SIGNAL"]
                elif pin and fields[0] == "DIRECTION":
                    self.pins[macro][pin][0] = fields[1]
                elif pin and fields[0] == "USE":
                    self.pins[macro][pin][1] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = pin = None

    def signals(self, master, direction):
        if master not in self.pins:
            raise InputError(f"no LEF for {master}")
        return sorted(pin for pin, (way, use) in self.pins[master].items()
                      if way == direction and use not in ("POWER", "GROUND"))

    def centre(self, layout, name):
        master, (x, y) = layout.components[name]
        width, height = self.size.get(master, (0.0, 0.0))
        return x / layout.units + width / 2, y / layout.units + height / 2


def drivers(layout, library, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                found.append(("PIN", pin, None))
        elif instance in layout.components:
            master = layout.components[instance][0]
            if pin in library.signals(master, "OUTPUT"):
                found.append((instance, pin, master))
    return found


def trace(layout, library, net):
    # walk up through buffers, inverters and clock gates to the port
    steps = []
    while net is not None and len(steps) < 64:
        sources = drivers(layout, library, net)
        if len(sources) != 1:
            return steps, None
        instance, pin, master = sources[0]
        if instance == "PIN":
            return steps, pin
        if not kind(master).startswith(CLOCK_KINDS):
            return steps, None
        steps.append((instance, master))
        follow = "CLK" if kind(master) == "ICG" else library.signals(master, "INPUT")[0]
        net = layout.net_of.get((instance, follow))
    return steps, None


def gates(steps):
    return tuple(instance for instance, master in steps if kind(master) == "ICG")


def tied(layout, library, net):
    if net is None or not re.match(r"^spare_.*_low$", net):
        return False
    sources = drivers(layout, library, net)
    return len(sources) == 1 and sources[0][2] is not None and kind(sources[0][2]) == "TIELO"


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    chains = {}
    clock = None
    expected = {}
    for line in open(path):
        header = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
        if header:
            clock = header.group(2)
            expected[header.group(1)] = int(header.group(3))
            members = chains.setdefault(header.group(1), [clock, []])[1]
        elif line.strip() and clock is not None:
            members.append(line.strip())
    if not chains:
        raise InputError(f"{path} lists no chain")
    for chain, (clock, members) in chains.items():
        if len(members) != expected[chain]:
            raise InputError(f"{path} chain {chain} lists {len(members)} cells, its header says {expected[chain]}")
    return {plain(member): (chain, clock) for chain, (clock, members) in chains.items() for member in members}


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(spare_\w+)\s*\(", open(path).read(), re.M):
        instances[match.group(2)] = match.group(1)
    return instances


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))


def change_by_lane(base, revision):
    # lanes are quarters of the base's die height, lane 0 at the bottom
    y0, y1 = base.die[1], base.die[3]
    used = [Counter() for _ in range(LANES)]
    old = base.cells()
    for name, (master, location) in revision.cells().items():
        if name in old:
            continue
        if location is None:
            raise InputError(f"{revision.path} has {name} unplaced")
        lane = min(LANES - 1, max(0, (location[1] - y0) * LANES // (y1 - y0)))
        named = re.match(r"^u_lane(\d+)\.", name)
        if named and int(named.group(1)) != lane:
            raise InputError(f"{name} of change A lies in the quarter of lane {lane}")
        used[lane][sized(master)] += 1
    if not any(used):
        raise InputError(f"{revision.path} adds no cell to {base.path}")
    return used


def check_connections(layout, library, spares, chains, taken):
    flops = []
    for name, master in sorted(spares.items()):
        if name in taken:
            continue
        if name.endswith("_tie"):
            if kind(master) != "TIELO":
                fail(f"{name} is a {master}, not a TIELO")
            continue
        inputs = library.signals(master, "INPUT")
        outputs = library.signals(master, "OUTPUT")
        if "CLK" in inputs:
            flops.append(name)
            continue
        for pin in inputs:
            net = layout.net_of.get((name, pin))
            if not tied(layout, library, net):
                fail(f"{name} {pin} is on {net or 'no net'}, not on a spare_*_low net driven by a TIELO")
        for pin in outputs:
            net = layout.net_of.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                fail(f"{name} {pin} drives {net}")

    clock_rows = []
    for name in flops:
        clock_net = layout.net_of.get((name, "CLK"))
        sources = drivers(layout, library, clock_net) if clock_net else []
        source = sources[0] if len(sources) == 1 else None
        if source is None:
            fail(f"{name} CLK is on {clock_net or 'no net'} with {len(sources)} drivers")
        elif source[0] == "PIN":
            fail(f"{name} CLK is driven by port {source[1]}, not by the clock tree")
        elif not kind(source[2]).startswith(CLOCK_KINDS):
            fail(f"{name} CLK is driven by {source[0]} ({source[2]}), not a clock buffer or gate")
        if not tied(layout, library, layout.net_of.get((name, "D"))):
            fail(f"{name} D is on {layout.net_of.get((name, 'D'))}, not tied low")
        steps, port = trace(layout, library, layout.net_of.get((name, "SE")))
        inversions = sum(1 for _, master in steps if kind(master) in ("INV", "CKINVDC"))
        if port != SCAN_ENABLE or inversions % 2:
            fail(f"{name} SE is not buffered from {SCAN_ENABLE}")
        if layout.net_of.get((name, "SI")) is None:
            fail(f"{name} SI is open")
        if name not in chains:
            fail(f"{name} is in no scan chain")
        chain, clock = chains.get(name, ("-", "-"))
        steps, root = trace(layout, library, clock_net)
        if root is None:
            fail(f"{name} CLK does not trace back to a clock port")
        clock_rows.append((name, clock_net or "-", source[2] if source else "-", root or "-",
                           " ".join(gates(steps)) or "-", f"{chain} ({clock})"))
    return clock_rows


def path_clocks(layout, library, prefix):
    clocks = Counter()
    for name, (master, _) in layout.components.items():
        if name.startswith(prefix) and "CLK" in library.signals(master, "INPUT"):
            steps, root = trace(layout, library, layout.net_of.get((name, "CLK")))
            clocks[(root or "-", " ".join(gates(steps)) or "-")] += 1
    return clocks


def main():
    arguments = sys.argv[1:]
    # a metal-only revision names the spares that its changes took, which are wired and not tied
    taken_lists = []
    while "--taken" in arguments:
        at = arguments.index("--taken")
        taken_lists += arguments[at + 1:at + 2]
        del arguments[at:at + 2]
    if len(arguments) not in (4, 5):
        print("usage: check_spares.py [--taken SPARE_LIST]... DERIVATIVE_FINAL.def BASE_FINAL.def "
              "ECO_A_FINAL.def SCAN_CHAINS.txt [DERIVATIVE_FINAL.v]")
        print("spare check: not run")
        return 1

    try:
        library = Library()
        derivative = Layout(arguments[0], True)
        base = Layout(arguments[1], False)
        revision = Layout(arguments[2], False)
        chains = read_chains(arguments[3])
        netlist = read_netlist(arguments[4]) if len(arguments) == 5 else None
        used = change_by_lane(base, revision)

        spares = {name: master for name, (master, _) in derivative.components.items()
                  if name.startswith("spare_")}
        if not spares:
            raise InputError(f"{arguments[0]} has no spare cells")
        taken = set()
        for path in taken_lists:
            for number, line in enumerate(open(path), 1):
                fields = line.split()
                if len(fields) < 4 or fields[1] not in spares:
                    raise InputError(f"{path}:{number}: not a spare of {arguments[0]}")
                taken.add(fields[1])
        for name, (master, location) in derivative.components.items():
            if name.startswith("spare_") and location is None:
                raise InputError(f"{name} is not placed")
            if master not in library.pins and master not in library.block:
                raise InputError(f"no LEF for {master}")
    except (InputError, OSError) as error:
        fail(str(error))
        print("spare check: failed, the inputs could not be read")
        return 1

    lane_sets = defaultdict(dict)
    mix = {}
    tiles = set()
    for name, master in spares.items():
        lane_match = LANE_SPARE.match(name)
        tile_match = TILE_SPARE.match(name)
        if lane_match:
            lane_sets[int(lane_match.group(1))][name] = master
        elif tile_match:
            mix[name] = master
            tiles.add((int(tile_match.group(1)), int(tile_match.group(2))))
        else:
            fail(f"{name} belongs to no lane set and no tile")

    # connections
    try:
        clock_rows = check_connections(derivative, library, spares, chains, taken)
    except InputError as error:
        fail(str(error))
        clock_rows = []

    # lane sets
    for lane in range(LANES):
        prefix = f"u_lane{lane}.u_env.u_fall."
        path = [library.centre(derivative, name) for name, (_, location) in derivative.components.items()
                if name.startswith(prefix) and location is not None]
        print()
        if not path:
            fail(f"lane {lane} has no cell of {prefix}*")
            continue
        centre_x = sum(point[0] for point in path) / len(path)
        centre_y = sum(point[1] for point in path) / len(path)
        spread = sorted(math.hypot(x - centre_x, y - centre_y) for x, y in path)
        print(f"lane {lane}: {len(path)} cells of {prefix}* centred at {centre_x:.1f} {centre_y:.1f} um, "
              f"90% within {spread[int(0.9 * (len(spread) - 1))]:.1f} um, radius {RADIUS_UM:.0f} um")

        near = Counter()
        total = Counter()
        farthest = defaultdict(float)
        for name, master in lane_sets.get(lane, {}).items():
            if name.endswith("_tie"):
                continue
            x, y = library.centre(derivative, name)
            distance = math.hypot(x - centre_x, y - centre_y)
            total[sized(master)] += 1
            farthest[sized(master)] = max(farthest[sized(master)], distance)
            if distance <= RADIUS_UM:
                near[sized(master)] += 1
        mix_near = Counter()
        for name, master in mix.items():
            if not name.endswith("_tie"):
                x, y = library.centre(derivative, name)
                if math.hypot(x - centre_x, y - centre_y) <= RADIUS_UM:
                    mix_near[sized(master)] += 1

        rows = []
        for cell_kind in sorted(set(used[lane]) | set(total)):
            needed = math.ceil(1.5 * used[lane][cell_kind])
            rows.append((cell_kind, used[lane][cell_kind], needed, near[cell_kind], total[cell_kind],
                         f"{farthest[cell_kind]:.1f}" if total[cell_kind] else "-", mix_near[cell_kind]))
        table(rows, ("kind", "used", "needed", "in radius", "in set", "farthest um", "mix in radius"))
        for cell_kind, count, needed, inside, *_ in rows:
            if inside < needed:
                fail(f"lane {lane} {cell_kind}: {inside} spares within {RADIUS_UM:.0f} um, "
                     f"change A used {count}, {needed} needed")

        # a spare flop can stand in for a path flop only behind the same clock gates
        clocks = path_clocks(derivative, library, prefix)
        print("  clocks of the path's flops: " + ", ".join(
            f"{root} via {gate_names} ({count})" for (root, gate_names), count in sorted(clocks.items())))
        for name, _, _, root, gate_names, _ in clock_rows:
            if name in lane_sets.get(lane, {}) and (root, gate_names) not in clocks:
                fail(f"lane {lane} {name} is clocked from {root} via {gate_names}, "
                     f"unlike every flop of {prefix}*")

    # general mix
    print()
    logic_cells = sum(1 for name, (master, _) in derivative.cells().items() if master not in library.block)
    mix_cells = Counter(kind(master) for name, master in mix.items() if not name.endswith("_tie"))
    share = sum(mix_cells.values()) / logic_cells
    rows_count = max((row for row, _ in tiles), default=-1) + 1
    columns_count = max((column for _, column in tiles), default=-1) + 1
    print(f"general mix: {len(tiles)} tiles ({rows_count} rows by {columns_count} columns), {sum(mix_cells.values())} spares "
          f"and {len(mix) - sum(mix_cells.values())} tie cells among {logic_cells} cells, {100 * share:.2f}%")
    table(sorted(mix_cells.items()), ("kind", "count"))
    if len(tiles) != rows_count * columns_count:
        fail(f"general mix fills {len(tiles)} of {rows_count * columns_count} tiles")
    if not MIX_SHARE[0] <= share <= MIX_SHARE[1]:
        fail(f"general mix is {100 * share:.2f}% of the cells, outside "
             f"{100 * MIX_SHARE[0]:.1f}% to {100 * MIX_SHARE[1]:.1f}%")

    # spare flops
    print()
    print(f"spare flops: {len(clock_rows)}")
    table(clock_rows, ("flop", "clock net", "driver cell", "clock", "gates", "chain"))

    # netlist agrees with the layout
    if netlist is not None:
        if netlist != spares:
            missing = sorted(set(spares) - set(netlist))
            extra = sorted(set(netlist) - set(spares))
            other = sorted(name for name in set(spares) & set(netlist) if spares[name] != netlist[name])
            fail(f"netlist and layout differ in spares: {len(missing)} missing, {len(extra)} extra, "
                 f"{len(other)} other cells, first {(missing + extra + other)[:3]}")

    print()
    lane_total = sum(1 for cells in lane_sets.values() for name in cells if not name.endswith("_tie"))
    summary = (f"{lane_total} lane spares, {sum(mix_cells.values())} in the mix, "
               f"{len(clock_rows)} unused flops, radius {RADIUS_UM:.0f} um"
               + (f", {len(taken)} taken by the changes" if taken else ""))
    if faults:
        print(f"spare check: failed, {len(faults)} fault{'s' if len(faults) > 1 else ''}, {summary}")
        return 1
    print(f"spare check: passed, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
