#!/usr/bin/env python3
"""Write the equivalence proof's copy of a netlist whose change was made from spare cells.

usage: proof_netlist.py [--take-out-unused] [--golden GOLDEN.v] CANDIDATE.v SPARE_MAP JOB.yaml OUT.v

SPARE_MAP has one line per new cell: new cell, spare, new master, spare master, then any columns.
The liberty_files of JOB.yaml give pin directions, functions and flip-flops. A fault prints a FAIL
line, exits 1 and writes nothing.
"""

import gzip
import re
import sys

SCAN_ENABLE = "scan_en"
SPARE = re.compile(r"^spare_(?:lane\d+|tile_\d+)_\d+_(\d+|tie)$")
TIE_NET = re.compile(r"^spare_(?:lane\d+|tile_\d+)_\d+_low$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
# words that open a declaration, not an instance
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def clocked(netlist, library, net, names):
    """The registers that a clock gate's output reaches through the clock tree's buffers and
    inverters, by the names that the proof gives them."""
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            master, pins, _ = netlist.instances[load]
            if master in library.flops and pin == "CLK":
                found.add(names.get(load, load))
            elif library.polarity(master) is not None:
                stack.extend(plain(out) for out_pin, out in pins.items() if library.is_output(master, out_pin))
    return frozenset(found)


def liberty_files(job):
    files, inside = [], False
    for line in open(job):
        if line.startswith("liberty_files:"):
            inside = True
        elif inside and line.lstrip().startswith("- "):
            files.append(line.split("- ", 1)[1].strip().strip("'\""))
        elif inside:
            inside = False
    if not files:
        sys.exit(f"{job}: no liberty_files")
    return files


class Library:
    """Pin directions and output functions of each cell, and which cells are flip-flops."""

    def __init__(self, paths):
        self.outputs, self.inputs, self.functions, self.flops = {}, {}, {}, set()
        for path in paths:
            text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
            starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
            for index, match in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                body = text[match.end():end]
                cell = match.group(1)
                outputs, inputs = set(), set()
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                    head = body[pin.end():pin.end() + 4000]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", head)
                    if not direction:
                        continue
                    (outputs if direction.group(1) == "output" else inputs).add(pin.group(1))
                    if direction.group(1) == "output":
                        function = re.search(r"^[^{}]*?function\s*:\s*\"([^\"]+)\"", head, re.S)
                        if function:
                            self.functions[(cell, pin.group(1))] = function.group(1).strip()
                for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                    head = body[bus.end():bus.end() + 4000]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", head)
                    if direction:
                        (outputs if direction.group(1) == "output" else inputs).add(bus.group(1))
                self.outputs[cell], self.inputs[cell] = outputs, inputs
                if re.search(r"\bff\s*\(", body):
                    self.flops.add(cell)

    def known(self, master):
        return master in self.outputs

    def is_output(self, master, pin):
        return pin in self.outputs.get(master, ())

    def polarity(self, master):
        """For a cell of one input and one output: 0 if it copies the input (a buffer), 1 if it
        inverts it (an inverter); None for any other cell."""
        outs, ins = self.outputs.get(master, set()), self.inputs.get(master, set())
        if len(outs) != 1 or len(ins) != 1:
            return None
        (out,), (inp,) = outs, ins
        function = re.sub(r"[()\s]", "", self.functions.get((master, out), ""))
        return {inp: 0, "!" + inp: 1, inp + "'": 1}.get(function)

    def is_scan_flop(self, master):
        return master in self.flops and {"SE", "SI"} <= self.inputs.get(master, set())


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", self.text, re.S)
        self.ports = [name.strip() for name in module.group(2).split(",")]
        self.directions = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", self.text, re.M):
            for name in match.group(3).split(","):
                self.directions[name.strip()] = match.group(1)
        self.instances = {}   # name -> (master, {pin: net}, span)
        self.order = []
        for match in STATEMENT.finditer(self.text, module.end()):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            name = plain(name)
            if name in self.instances:
                sys.exit(f"{path}: instance {name} twice")
            self.instances[name] = (master, pins, match.span())
            self.order.append(name)

    def index(self, library):
        self.driver, self.loads = {}, {}
        for name in self.order:
            master, pins, _ = self.instances[name]
            for pin, net in pins.items():
                if not net:
                    continue
                net = plain(net)
                if library.is_output(master, pin):
                    self.driver.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.directions.items():
            if direction == "input":
                self.driver.setdefault(port, []).append(("<port>", port))


def on_scan_enable_tree(netlist, library, net, memo):
    """True if the net reaches the port scan_en back through buffers and an even number of
    inverters, so it is 0 whenever scan_en is. Rebuffering in repair puts inverter pairs in
    the tree."""
    seen, inverted = [], 0
    while True:
        if net in memo:
            result = memo[net]
            result = None if result is None else result ^ inverted
            break
        seen.append((net, inverted))
        drivers = netlist.driver.get(net, [])
        if len(drivers) != 1:
            result = None
            break
        name, pin = drivers[0]
        if name == "<port>":
            result = inverted if pin == SCAN_ENABLE else None
            break
        master, pins, _ = netlist.instances[name]
        polarity = library.polarity(master)
        if polarity is None:
            result = None
            break
        inverted ^= polarity
        (inp,) = library.inputs[master]
        net = plain(pins.get(inp, ""))
        if not net or net in [each for each, _ in seen]:
            result = None
            break
    # memo holds, for each net, the parity of inverters from it back to scan_en
    for each, parity in seen:
        memo[each] = None if result is None else result ^ parity
    return result == 0


def check_scan_sinks(netlist, library, spare, pin, net, memo, path):
    """Refuse the spare unless the net drives only SI pins of scan flops whose SE is on the
    scan_en tree, directly or through the buffers that hold repair put into the chains. With
    scan off such a flop takes D and not SI."""
    port = re.sub(r"\[\d+\]$", "", net)
    if port in netlist.directions and port != "scan_out":
        fail(f"{spare}: unused spare flop's {pin} reaches the port {net}")   # scan_out alone: both sides drop it
    for other, other_pin in netlist.driver.get(net, []):
        if other != (path[-1] if path else spare):
            fail(f"{spare}: the net {net} on its {pin} has another driver {other}/{other_pin}")
    for load, load_pin in netlist.loads.get(net, []):
        load_master, load_pins, _ = netlist.instances[load]
        if library.is_scan_flop(load_master) and load_pin == "SI":
            if not on_scan_enable_tree(netlist, library, plain(load_pins.get("SE", "")), memo):
                fail(f"{spare}: unused spare flop's {pin} ({net}) drives {load}/SI, whose SE is not on the tree of {SCAN_ENABLE}")
        elif library.polarity(load_master) is not None and load not in path and len(path) < 8:
            (out,) = library.outputs[load_master]
            check_scan_sinks(netlist, library, spare, pin, plain(load_pins.get(out, "")), memo, path + [load])
        else:
            via = f" through {', '.join(path)}" if path else ""
            fail(f"{spare}: unused spare flop's {pin} ({net}){via} drives {load}/{load_pin} ({load_master}), not a scan input")


def tie_net(netlist, net):
    """A spare group's tie net, driven by that group's TIELO cell alone."""
    if not TIE_NET.match(net):
        return False
    drivers = netlist.driver.get(net, [])
    if len(drivers) != 1 or drivers[0][0] == "<port>":
        return False
    name = drivers[0][0]
    master = netlist.instances[name][0]
    return name == net[: -len("low")] + "tie" and master.startswith("TIELO")


def read_map(path, netlist):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4:
            fail(f"{path}:{number}: fewer than four columns")
            continue
        rows.append(fields[:4])
    return rows


def main():
    arguments = [each for each in sys.argv[1:] if each != "--take-out-unused"]
    take_out = len(arguments) < len(sys.argv) - 1
    golden_path = None
    if "--golden" in arguments:
        at = arguments.index("--golden")
        golden_path = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) != 4:
        sys.exit(__doc__)
    candidate, map_path, job, out = arguments
    library = Library(liberty_files(job))
    netlist = Netlist(candidate)
    netlist.index(library)
    for name in netlist.order:
        if not library.known(netlist.instances[name][0]):
            fail(f"{name}: master {netlist.instances[name][0]} is in no library of the job")
    if faults:
        sys.exit(1)

    # Each spare flop that took a new flop is renamed to it, because the golden pairs registers by
    # name. Without the rename the checker finds no relation between the registers.
    renames, taken = {}, set()
    for new, spare, new_master, spare_master in read_map(map_path, netlist):
        # the layout's database escapes the brackets of a bus bit in an instance name
        new = new.replace("\\[", "[").replace("\\]", "]")
        if spare in taken:
            fail(f"{spare}: taken twice in {map_path}")
        taken.add(spare)
        if spare not in netlist.instances:
            fail(f"{spare}: in {map_path} but not in {candidate}")
            continue
        if not SPARE.match(spare):
            fail(f"{spare}: in {map_path} but not a spare's name")
        master = netlist.instances[spare][0]
        if master != spare_master:
            fail(f"{spare}: {map_path} gives master {spare_master}, the netlist {master}")
        if (new_master in library.flops) != (master in library.flops):
            fail(f"{spare}: takes {new} of master {new_master}, but is a {master}")
        if master in library.flops:
            if new in netlist.instances:
                fail(f"{spare}: the new flop's name {new} is already an instance of {candidate}")
            renames[spare] = new

    # Unused spare flops stay in the copy, where the checker leaves them unpaired. The candidate is
    # still refused unless each is unseen with scan_en at 0: D on its group's tie net, SE on the
    # scan_en tree and QN on scan inputs alone. Those checks also allow --take-out-unused to remove
    # them and tie the pins they fed to 0.
    memo = {}
    spare_flops = [name for name in netlist.order
                   if SPARE.match(name) and netlist.instances[name][0] in library.flops]
    unused = [name for name in spare_flops if name not in taken]
    for name in spare_flops:
        if name in taken:
            continue
        master, pins, _ = netlist.instances[name]
        if not library.is_scan_flop(master):
            fail(f"{name}: unused spare flop {master} is not a scan flop")
            continue
        outputs = [pin for pin in pins if library.is_output(master, pin)]
        if outputs != ["QN"]:
            fail(f"{name}: unused spare flop has outputs {sorted(outputs)}, not QN alone")
        data = plain(pins.get("D", ""))
        if not tie_net(netlist, data):
            fail(f"{name}: unused spare flop's D is on {data or 'nothing'}, not a spare tie net")
        enable = plain(pins.get("SE", ""))
        if not on_scan_enable_tree(netlist, library, enable, memo):
            fail(f"{name}: unused spare flop's SE is on {enable or 'nothing'}, not on the tree of {SCAN_ENABLE}")
        for pin in outputs:
            net = plain(pins[pin])
            check_scan_sinks(netlist, library, name, pin, net, memo, [])
    if faults:
        print(f"proof netlist: refused, {len(faults)} faults")
        sys.exit(1)

    # clock gates named as the golden names the gate of the same registers
    gates_renamed = 0
    if golden_path:
        golden = Netlist(golden_path)
        golden.index(library)
        golden_gates = {}
        for name in golden.order:
            master, pins, _ = golden.instances[name]
            if master.startswith("ICG"):
                golden_gates[clocked(golden, library, plain(pins["GCLK"]), {})] = name
        gate_renames = {}
        for name in netlist.order:
            master, pins, _ = netlist.instances[name]
            if master.startswith("ICG"):
                partner = golden_gates.get(clocked(netlist, library, plain(pins["GCLK"]), renames))
                if partner and partner != name:
                    gate_renames[name] = partner
        for name, partner in gate_renames.items():
            if partner in netlist.instances and partner not in gate_renames:
                fail(f"{name}: would take the name {partner}, which another cell keeps")
        if len(set(gate_renames.values())) != len(gate_renames):
            fail("two clock gates would take one name")
        if faults:
            sys.exit(1)
        renames.update(gate_renames)
        gates_renamed = len(gate_renames)

    # write the copy: rename, and with --take-out-unused take out and tie the pins the unused spares fed
    removed = set(unused) if take_out else set()
    fed = {}
    for name in removed:
        net = plain(netlist.instances[name][1]["QN"])
        for load, load_pin in netlist.loads.get(net, []):
            if load not in removed:
                fed.setdefault(load, set()).add(load_pin)
    pieces, cursor = [], 0
    for name in netlist.order:
        master, pins, (start, end) = netlist.instances[name]
        if name not in removed and name not in renames and name not in fed:
            continue
        pieces.append(netlist.text[cursor:start])
        cursor = end
        if name in removed:
            continue
        connections = []
        for pin, net in pins.items():
            if pin in fed.get(name, ()):
                net = "1'b0"
            connections.append(f".{pin}({net})")
        pieces.append(f" {master} {escaped(renames.get(name, name))} ({', '.join(connections)});")
    pieces.append(netlist.text[cursor:])
    text = "".join(pieces)
    # the nets that only the removed flops drove are left as wires with no driver
    open(out, "w").write(text)
    checked = f"{len(unused)} unused spare flops unseen with scan off (D tied, SE on {SCAN_ENABLE}'s tree, QN on scan inputs alone)"
    if take_out:
        print(f"proof netlist: {len(renames) - gates_renamed} spare flops renamed to their new flops; {checked}, taken out; "
              f"{sum(len(p) for p in fed.values())} pins they fed (scan inputs and hold buffers before them) tied to 0")
    else:
        print(f"proof netlist: {len(renames) - gates_renamed} spare flops renamed to their new flops; {checked}, left in for the checker")
    if golden_path:
        print(f"proof netlist: {gates_renamed} clock gates renamed to the golden's gate of the same registers")


if __name__ == "__main__":
    main()
