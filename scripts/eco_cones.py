#!/usr/bin/env python3
"""Copy the fan-in cones of changed and new registers from a synthesized netlist into the
base revision's final netlist, and write the result as the netlist that the layout is to take.

usage: eco_cones.py START_FINAL.v PATCHED_SYNTH.v PLAN OUT.v REPORT START_CHAINS OUT_CHAINS

PLAN has one line for each register group:
  changed PATTERN                      registers whose next state the patch changes
  new NAME SIBLING                     a new register, clocked with SIBLING and scanned ahead of it
Patterns are regular expressions over register names without their $_..._ tag. A new register
joins the leaf clock net of its sibling and enters the sibling's scan chain right ahead of it.
"""

import glob
import gzip
import os
import random
import re
import sys
import zlib

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


WIDTH = 4096


def cell_functions():
    """Output functions of the kit's cells, from its slow Liberty files."""
    functions = {}
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")
    for path in glob.glob(pattern):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                                   r'[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(~\1&M)", pin.group(2))
                expression = re.sub(r"!\s*\(", "M^(", expression).replace("*", "&").replace("+", "|")
                inputs = sorted(set(re.findall(r"\b([A-Z]\w*)\b", pin.group(2))))
                functions.setdefault(cell.group(1), {})[pin.group(1)] = (compile(expression, "cell", "eval"), inputs)
    return functions


class Signatures:
    """Values of every net over random register states, to find nets of equal function."""

    def __init__(self, netlist, functions, seed_of):
        self.netlist = netlist
        self.functions = functions
        self.seed_of = seed_of
        self.mask = (1 << WIDTH) - 1
        self.values = {}

    def leaf(self, name):
        return random.Random(self.seed_of(name)).getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = self.leaf("net:" + current)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            if is_register(master):
                stored = self.leaf("register:" + self.netlist.keys[cell])
                self.values[current] = stored if pin == "Q" else stored ^ self.mask
            elif master.startswith("TIEHI"):
                self.values[current] = self.mask
            elif master.startswith("TIELO"):
                self.values[current] = 0
            elif (master not in self.functions or pin not in self.functions[master]
                  or any(i not in connections for i in self.functions[master][pin][1])):
                self.values[current] = self.leaf("pin:" + cell.lstrip("\\") + "/" + pin)
            else:
                code, inputs = self.functions[master][pin]
                missing = [connections[i] for i in inputs if connections[i] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                env = {i: self.values[connections[i]] for i in inputs}
                env["M"] = self.mask
                self.values[current] = eval(code, {}, env) & self.mask
            stack.pop()
        return self.values[net]


def register_key(name):
    name = name.lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def net_text(net):
    return net + " " if net.startswith("\\") else net


def is_register(master):
    return master.startswith(("DFF", "SDF"))


class Netlist:
    def __init__(self, path, aliases=None):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.order = []
        body = self.text[self.text.index(");") + 2:]
        for master, name, pins in CELL_RE.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            connections = dict(PIN_RE.findall(pins))
            self.cells[name] = (master, connections)
            self.order.append(name)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.registers = {}
        self.keys = {}
        for name, (master, _) in self.cells.items():
            if is_register(master):
                self.keys[name] = register_key(aliases.get(name, name) if aliases else name)
                self.registers[self.keys[name]] = name
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", self.text, re.M))
        self.assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", self.text, re.M)


def is_leaf(netlist, net):
    if net not in netlist.driver:
        return True
    name, _ = netlist.driver[net]
    master = netlist.cells[name][0]
    return is_register(master) or master.startswith(("ICG", "fake", "TIE"))


def clock_root(netlist, cell):
    net = netlist.cells[cell][1]["CLK"]
    while net in netlist.driver:
        driver, _ = netlist.driver[net]
        master, connections = netlist.cells[driver]
        if master.startswith("ICG"):
            return driver
        net = connections.get("A")
    return net


def main():
    # With --whole-cones no net of the base is taken by its random-state signature, and the cones
    # are copied whole down to registers and ports, for a netlist update that proves by itself
    # which copied nets equal nets of the layout. A signature can miss a case as rare as two
    # 16-bit words being equal.
    whole_cones = "--whole-cones" in sys.argv
    if whole_cones:
        sys.argv.remove("--whole-cones")
    base_path, synth_path, plan_path, out_path, report_path, chains_in, chains_out = sys.argv[1:8]

    # A spare flop that an earlier change in metal only took keeps its spare's name in the base
    # and answers to the name of the register that it became (the first two columns of that
    # change's spare list).
    aliases = {}
    if len(sys.argv) > 8:
        for line in open(sys.argv[8]):
            words = line.split()
            if len(words) >= 2:
                aliases[words[1]] = words[0].replace("\\[", "[").replace("\\]", "]")
    base = Netlist(base_path, aliases)
    synth = Netlist(synth_path)

    prefix = os.path.splitext(os.path.basename(plan_path))[0]
    changed = []
    new = []
    for line in open(plan_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "changed":
            changed.append(re.compile(words[1] + "$"))
        elif words[0] == "new":
            new.append((words[1], words[2]))
        else:
            sys.exit(f"eco_cones: unknown plan line: {line.strip()}")

    targets = []
    new_registers = []
    for key, name in sorted(synth.registers.items()):
        if any(p.match(key) for p in changed):
            if key not in base.registers:
                sys.exit(f"eco_cones: changed register {key} is not in the base")
            targets.append(key)
        for name, sibling in new:
            if key == name:
                if key in base.registers:
                    sys.exit(f"eco_cones: new register {key} is already in the base")
                new_registers.append((key, sibling))
    for pattern in changed:
        if not any(pattern.match(k) for k in targets):
            sys.exit(f"eco_cones: no register matches changed {pattern.pattern}")
    for name, _ in new:
        if not any(name == k for k, _ in new_registers):
            sys.exit(f"eco_cones: the patched netlist has no register {name}")
    for key in synth.registers:
        if key not in base.registers and not any(key == k for k, _ in new_registers):
            sys.exit(f"eco_cones: register {key} of the patched netlist is not in the plan")

    # leaf nets of the synthesized netlist named in the base
    def base_net(net):
        if net in synth.ports or re.match(r"^\w+\[\d+\]$", net) and net.split("[")[0] in synth.ports:
            return net
        if net.startswith("1'b"):
            return net
        cell, pin = synth.driver[net]
        master = synth.cells[cell][0]
        if is_register(master):
            key = register_key(cell)
            if key in base.registers:
                base_cell = base.registers[key]
                return base.cells[base_cell][1][pin]
            return ("new", key, pin)
        if cell in base.cells:
            return base.cells[cell][1][pin]
        sys.exit(f"eco_cones: leaf {net} from {cell} has no counterpart in the base")

    # nets of the base by function, so that a cone reuses what the base already computes
    functions = cell_functions()

    def seed_of(name):
        return zlib.crc32(name.encode())

    base_values = Signatures(base, functions, seed_of)
    synth_values = Signatures(synth, functions, seed_of)
    by_value = {}
    for net, (cell, pin) in base.driver.items():
        master = base.cells[cell][0]
        if master in functions and not master.startswith(("TIE", "ICG")):
            value = base_values.value(net)
            if 64 <= bin(value).count("1") <= WIDTH - 64:
                by_value.setdefault(value, net)

    copied = {}
    net_map = {}
    counter = [0]
    reused = {}

    def copy_net(net):
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            net_map[net] = net
            return net
        if is_leaf(synth, net):
            mapped = base_net(net)
            net_map[net] = mapped
            return mapped
        value = synth_values.value(net)
        if value in by_value and not whole_cones:
            net_map[net] = by_value[value]
            reused[net] = by_value[value]
            return by_value[value]
        cell, pin = synth.driver[net]
        master, connections = synth.cells[cell]
        for p, n in connections.items():
            if p in OUTPUT_PINS and n:
                counter[0] += 1
                net_map[n] = f"{prefix}_net_{counter[0]}"
        new_connections = {}
        for p, n in connections.items():
            if p in OUTPUT_PINS:
                new_connections[p] = net_map[n] if n else None
            else:
                new_connections[p] = copy_net(n)
        copied[cell] = (master, new_connections, f"{prefix}_cell_{len(copied) + 1}")
        return net_map[net]

    edits = {}
    for key in targets:
        cell = synth.registers[key]
        if clock_root(synth, cell).lstrip("\\") != clock_root(base, base.registers[key]).lstrip("\\"):
            sys.exit(f"eco_cones: the patch moves {key} to another clock gate")
        d = synth.cells[cell][1]["D"]
        edits[base.registers[key]] = copy_net(d)

    added_registers = []
    for key, sibling in new_registers:
        cell = synth.registers[key]
        master, connections = synth.cells[cell]
        if sibling not in base.registers:
            sys.exit(f"eco_cones: sibling {sibling} of {key} is not in the base")
        sibling_cell = base.registers[sibling]
        if clock_root(synth, cell) != clock_root(synth, synth.registers[sibling]):
            sys.exit(f"eco_cones: {key} and its sibling {sibling} have different clock gates")
        added_registers.append((key, cell, master, copy_net(connections["D"]), sibling_cell, connections))

    # names of new register outputs
    new_outputs = {}
    for key, cell, master, d, sibling_cell, connections in added_registers:
        new_outputs[(key, "QN")] = f"{prefix}_q_{len(new_outputs) + 1}"

    def resolve(n):
        if isinstance(n, tuple):
            return new_outputs[(n[1], n[2])]
        return n

    lines = []
    for cell, (master, connections, name) in copied.items():
        pins = ", ".join(f".{p}({net_text(resolve(n)) if n is not None else ''})" for p, n in connections.items())
        lines.append(f"  {master} {name} ({pins});")

    # scan order: a new register enters its sibling's chain right ahead of it
    rewired_si = {}
    for key, cell, master, d, sibling_cell, connections in added_registers:
        sibling_connections = base.cells[sibling_cell][1]
        q = new_outputs[(key, "QN")]
        if sibling_cell in rewired_si:
            sys.exit(f"eco_cones: two new registers ahead of {sibling_cell}")
        rewired_si[sibling_cell] = q
        lines.append(
            f"  SDFHx1_ASAP7_75t_R {cell}  (.CLK({net_text(sibling_connections['CLK'])}), .QN({q}), "
            f".D({net_text(resolve(d))}), .SE({net_text(sibling_connections['SE'])}), "
            f".SI({net_text(sibling_connections['SI'])}));")

    # the base netlist with the changed D pins and scan inputs
    text = base.text
    out_cells = []
    for name in base.order:
        master, connections = base.cells[name]
        if name in edits:
            connections = dict(connections)
            connections["D"] = resolve(edits[name])
        if name in rewired_si:
            connections = dict(connections)
            connections["SI"] = rewired_si[name]
        out_cells.append((name, master, connections))

    head = text[: text.index(");") + 2]
    declarations = re.findall(r"^\s*(?:input|output|wire)\b.*?;", text, re.M | re.S)
    wires = sorted(set(n for n in list(net_map.values()) + list(new_outputs.values())
                       if isinstance(n, str) and n.startswith(prefix + "_")))
    with open(out_path, "w") as out:
        out.write("// generated by scripts/eco_cones.py from the base final netlist and the patched synthesis\n")
        out.write(head + "\n")
        for declaration in declarations:
            out.write(declaration.strip() + "\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        for name, master, connections in out_cells:
            pins = ", ".join(f".{p}({net_text(n)})" for p, n in connections.items())
            out.write(f"  {master} {name} ({pins});\n")
        for line in lines:
            out.write(line + "\n")
        for left, right in base.assigns:
            out.write(f"  assign {left} = {right};\n")
        out.write("endmodule\n")

    # scan chains with the new registers
    ahead = {base.registers[sibling].lstrip("\\"): cell.lstrip("\\")
             for key, sibling in new_registers for cell in [synth.registers[key]]}
    chains = []
    for line in open(chains_in):
        if line.startswith("chain"):
            chains.append([line.split(), []])
        elif line.strip():
            name = line.strip()
            if name in ahead:
                chains[-1][1].append(ahead.pop(name))
            chains[-1][1].append(name)
    if ahead:
        sys.exit(f"eco_cones: siblings not in any scan chain: {sorted(ahead)}")
    with open(chains_out, "w") as out:
        for words, names in chains:
            fields = dict(zip(words[2::2], words[3::2]))
            added_count = len(names) - int(fields["length"])
            parity = (int(fields["parity"]) + added_count) % 2
            out.write(f"chain {words[1]} clock {fields['clock']} length {len(names)} parity {parity}\n")
            for name in names:
                out.write(f"  {name}\n")

    with open(report_path, "w") as report:
        report.write(f"changed registers\t{len(targets)}\n")
        report.write(f"new registers\t{len(added_registers)}\n")
        report.write(f"copied gates\t{len(copied)}\n")
        report.write(f"nets taken from the base\t{len(reused)}\n")
        for key, cell, master, d, sibling_cell, connections in added_registers:
            report.write(f"new\t{key}\tahead of\t{sibling_cell}\tclock\t{base.cells[sibling_cell][1]['CLK']}\n")


if __name__ == "__main__":
    main()
