#!/usr/bin/env python3
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB\d)")
CONES_COUNTS = {"changed registers", "new registers", "copied gates", "nets taken from the base"}
PLACE = re.compile(r"^(lane\d+|tile_\d+_\d+)$")

NET = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
PIN = re.compile(rf"\s*\.(\w+)\s*\(\s*({NET}|\{{\s*(?:{NET})(?:\s*,\s*(?:{NET}))*\s*\}})?\s*\)\s*(?:,|$)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?)\s*$", re.S)
ASSIGN = re.compile(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*$")


class InputError(Exception):
    pass


def plain(name):
    # verilog escapes open with a backslash, the database escapes each bracket
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name).replace(" ", "")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def is_spare(name):
    return name.startswith("spare_")


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        self.path = path
        self.cells = {}
        self.driver = {}
        self.clock_loads = {}
        self.nets = set()
        self.ports = set()
        self.doubled = set()

        statements = open(path).read().split(";")
        if not statements[0].lstrip().startswith("module ") or statements[-1].strip() != "endmodule":
            raise InputError(f"{path} is not one module ending in endmodule")
        for number, statement in enumerate(statements[1:-1], 2):
            if not statement.strip():
                continue
            self.read(statement, number)
        if not self.cells:
            raise InputError(f"{path} has no cell instances")

    def read(self, statement, number):
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            names = [plain(n) for n in match.group(4).split(",")] if match else []
            if not names or not all(re.fullmatch(r"[^\s,()]+", n) for n in names):
                raise InputError(f"{self.path}: declaration {number} not understood: {statement.strip()[:80]}")
            for name in names:
                bits = [name]
                if match.group(2) is not None:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    bits += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                self.nets.update(bits)
                if words[0] != "wire":
                    self.ports.update(bits)
            return

        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise InputError(f"{self.path}: assign {number} not understood: {statement.strip()[:80]}")
            self.drive(plain(match.group(1)), ("assign", plain(match.group(2))))
            return

        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{self.path}: statement {number} not understood: {statement.strip()[:80]}")
        master, name, text = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        position = 0
        while position < len(text.rstrip()):
            pin = PIN.match(text, position)
            if not pin:
                raise InputError(f"{self.path}: pins of {name} not understood near: {text[position:position + 60]}")
            if pin.group(2) and pin.group(2).startswith("{"):
                self.nets.update(plain(bit) for bit in pin.group(2)[1:-1].split(","))
            elif pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
            position = pin.end()
        if name in self.cells:
            raise InputError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = (master, pins)

        for pin, net in pins.items():
            self.nets.add(net)
            if pin in OUTPUT_PINS:
                self.drive(net, (name, pin))
            elif pin == "CLK" and not master.startswith("ICG"):
                self.clock_loads.setdefault(net, []).append(name)

    def drive(self, net, source):
        if net in self.driver:
            self.doubled.add(net)
        self.driver[net] = source

    def clock(self, name):
        master, pins = self.cells[name]
        if master.startswith("ICG") or "CLK" not in pins:
            return None
        return pins["CLK"]

    def domain(self, net):
        # first clock gate above the net, through buffers and inverters, or its port
        seen = set()
        while True:
            if net in seen:
                return None, f"a loop through {net}"
            seen.add(net)
            if net in self.doubled:
                return None, f"{net} has more than one driver"
            if net not in self.driver:
                if net in self.ports:
                    return f"port {net}", None
                return None, f"{net} has no driver and is no port"
            cell, pin = self.driver[net]
            if cell == "assign":
                net = pin
                continue
            master, pins = self.cells[cell]
            if master.startswith("ICG") and pin == "GCLK":
                return f"gate {cell}", None
            if CLOCK_PASS.match(master) and "A" in pins:
                net = pins["A"]
                continue
            return None, f"{net} is driven by {cell} ({master}), neither buffer, inverter, clock gate nor port"


def read_map(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    flops = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            distance = float(fields[5]) if len(fields) in (6, 8) else None
        except ValueError:
            distance = None
        if distance is None or not PLACE.match(fields[4]):
            raise InputError(f"{path}:{number} not understood: {line.strip()}")
        if len(fields) == 8:
            flops.append({"new": plain(fields[0]), "key": register_key(fields[0]), "spare": plain(fields[1]),
                          "before": plain(fields[6]), "joined": plain(fields[7]), "where": f"{path}:{number}"})
    return flops


def read_cones(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    new = {}
    counted = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        if len(fields) == 2 and fields[0] in CONES_COUNTS and fields[1].isdigit():
            if fields[0] == "new registers":
                counted = int(fields[1])
            continue
        if len(fields) == 6 and fields[0] == "new" and fields[2] == "ahead of" and fields[4] == "clock":
            key = register_key(fields[1])
            if key in new:
                raise InputError(f"{path}:{number} lists {key} a second time")
            new[key] = {"sibling": plain(fields[3]), "clock": plain(fields[5])}
            continue
        raise InputError(f"{path}:{number} not understood: {line.rstrip()}")
    if counted is None or counted != len(new):
        raise InputError(f"{path} counts {counted} new registers but lists {len(new)}")
    return new


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 != 1:
        sys.exit("usage: check_new_flops.py START.v FINAL.v MAP CONES [MAP CONES ...]")
    faults = []

    def fail(message):
        faults.append(message)
        print(f"FAIL {message}")

    try:
        pairs = []
        for map_path, cones_path in zip(sys.argv[3::2], sys.argv[4::2]):
            pairs.append((read_map(map_path), read_cones(cones_path), map_path))
        start = Netlist(sys.argv[1])
        final = Netlist(sys.argv[2])
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("new flops on existing leaf clock nets: unchecked")
        sys.exit(1)

    # pair each flop of a spare list with its line in the cones
    flops = []
    for taken, cones, map_path in pairs:
        keys = {flop["key"] for flop in taken}
        for key in sorted(set(cones) - keys):
            fail(f"{key} is a new register in the cones but no spare list line of {map_path} takes it")
        for flop in taken:
            if flop["key"] not in cones:
                fail(f"{flop['new']} ({flop['where']}) takes spare {flop['spare']} but is not a new register in the cones")
                continue
            flops.append(dict(flop, **cones[flop["key"]]))
    spares = [flop["spare"] for flop in flops]
    for spare in sorted({s for s in spares if spares.count(s) > 1}):
        fail(f"spare {spare} is taken by more than one new flop")

    good = 0
    for flop in flops:
        name, spare, sibling = flop["key"], flop["spare"], flop["sibling"]
        faults_before = len(faults)
        net = final.clock(spare) if spare in final.cells else None
        sibling_net = final.clock(sibling) if sibling in final.cells else None
        sibling_start = start.clock(sibling) if sibling in start.cells else None
        domain, reason = final.domain(net) if net else (None, "no clock net")
        print(f"{name}  spare {spare}  clock {net or '-'}  domain {domain or '-'}")

        if net is None:
            fail(f"{name}: spare {spare} is no clocked register of the final netlist")
            continue
        if net != flop["joined"]:
            fail(f"{name}: spare {spare} is on {net} in the final netlist, its spare list says {flop['joined']}")

        # an existing leaf of the start
        if net not in start.nets:
            fail(f"{name}: clock net {net} is not in the start netlist (a new net)")
        else:
            registers = [cell for cell in start.clock_loads.get(net, []) if not is_spare(cell)]
            if not registers:
                fail(f"{name}: clock net {net} clocks no register of the start netlist, so it is no leaf clock net")

        # the sibling's net
        if sibling_net is None:
            fail(f"{name}: sibling {sibling} is no clocked register of the final netlist")
        elif net != sibling_net:
            fail(f"{name}: clock net {net} is not the clock net {sibling_net} of its sibling {sibling}")
        if sibling_start is None:
            fail(f"{name}: sibling {sibling} is no clocked register of the start netlist")
        elif sibling_start != flop["clock"]:
            fail(f"{name}: sibling {sibling} is on {sibling_start} in the start netlist, the cones say {flop['clock']}")

        # the gating domain, in the final netlist and for the sibling in the start
        if domain is None:
            fail(f"{name}: clock domain of {net} not traced: {reason}")
        for netlist, where, other in ((final, "final", sibling_net), (start, "start", sibling_start)):
            if other is None:
                continue
            other_domain, other_reason = netlist.domain(other)
            if other_domain is None:
                fail(f"{name}: clock domain of sibling {sibling} not traced in the {where} netlist: {other_reason}")
            elif domain is not None and other_domain != domain:
                fail(f"{name}: clock domain {domain} differs from the domain {other_domain} "
                     f"of its sibling {sibling} in the {where} netlist")

        if len(faults) == faults_before:
            good += 1

    if not flops:
        fail("no new flop in the spare lists")
    print(f"new flops on existing leaf clock nets: {good} of {len(flops)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
