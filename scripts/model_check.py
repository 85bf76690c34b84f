#!/usr/bin/env python3
"""Compares a block's timing model with the block's own timing at the same corner.

prepare NETLIST MODEL.lib MODE.sdc DIR
    writes into DIR: wrapper.v, a top that instantiates the model's cell with the block's ports;
    ports.tcl, an input or output delay of 0 on each data port against the clock of its arcs in
    the model; boundary.sdc, the mode's clocks, clock uncertainty, case analysis and loads;
    derates.sdc, the mode's derates, which the flat timing applies; cell_derates.sdc, those of
    all cells, which a top applies to the model's cell too (the model's delay arcs carry the
    corner's delays without derate, its setup and hold arcs the block's derated paths).
compare FLAT.tsv MODEL.tsv TOLERANCE_PS
    compares the worst setup and hold slack of each port; a port beyond the tolerance, a port
    in one table only, or a slack that could not be read fails.
"""
import re
import sys

KEPT = re.compile(r"^\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_load)\b"
                  r"|^\s*set_false_path\b.*-from \[get_ports ")
DERATES = re.compile(r"^\s*(set_timing_derate|set macros)\b")


def port_declarations(netlist):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL {netlist}: no module header")
    body = text[end:text.find("endmodule", end)]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                            body, re.M):
        ports.append((direction, width, name))
    if not ports:
        raise SystemExit(f"FAIL {netlist}: no port declaration")
    return ports


def model_arcs(model):
    """Returns (cell name, {bit port name: clock}) from the model's setup and clock-to-output arcs."""
    cell = None
    clocks = {}
    pin = None
    related = None
    with open(model) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = match.group(1)
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin = match.group(1)
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
            if match and pin and related and match.group(1) in ("setup_rising", "rising_edge"):
                clocks.setdefault(pin, related)
    if cell is None:
        raise SystemExit(f"FAIL {model}: no cell")
    return cell, clocks


def prepare(netlist, model, sdc, folder):
    ports = port_declarations(netlist)
    cell, clocks = model_arcs(model)
    if not clocks:
        raise SystemExit(f"FAIL {model}: no setup or clock-to-output arc")
    names = [name for _, _, name in ports]
    with open(f"{folder}/wrapper.v", "w") as out:
        out.write(f"// written by scripts/model_check.py: a top around the timing model of {cell}\n")
        out.write(f"module wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {cell} block ({connections});\nendmodule\n")
    with open(f"{folder}/ports.tcl", "w") as out:
        out.write("# written by scripts/model_check.py: each data port against its clock in the model\n")
        for pin, clock in sorted(clocks.items()):
            direction = "input" if any(name == pin.split("[")[0] and d == "input"
                                       for d, _, name in ports) else "output"
            out.write(f"set_{direction}_delay 0 -clock {clock} [get_ports {{{pin}}}]\n")
    kept, derates = [], []
    with open(sdc) as handle:
        for line in handle:
            if KEPT.match(line):
                kept.append(line)
            elif DERATES.match(line):
                derates.append(line)
    if not any(line.lstrip().startswith("create_clock") for line in kept):
        raise SystemExit(f"FAIL {sdc}: no clock")
    if not derates:
        raise SystemExit(f"FAIL {sdc}: no derate")
    with open(f"{folder}/boundary.sdc", "w") as out:
        out.write(f"# written by scripts/model_check.py from {sdc}\n")
        out.writelines(kept)
    with open(f"{folder}/derates.sdc", "w") as out:
        out.write(f"# written by scripts/model_check.py from {sdc}\n")
        out.writelines(derates)
    with open(f"{folder}/cell_derates.sdc", "w") as out:
        out.write(f"# written by scripts/model_check.py from {sdc}: the derates of all cells\n")
        out.writelines(line for line in derates if "macros" not in line)
    print(f"model check inputs: {len(clocks)} data ports with a clock, {len(kept)} boundary lines, "
          f"{len(derates)} derate lines")
    return 0


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"FAIL {path}:{number}: unparsed line {line.rstrip()!r}")
            port, setup, hold = fields
            table[port] = (setup, hold)
    if not table:
        raise SystemExit(f"FAIL {path}: empty")
    return table


def compare(flat_path, model_path, tolerance):
    flat, model = read_table(flat_path), read_table(model_path)
    failures = []
    for port in sorted(set(flat) ^ set(model)):
        failures.append(f"FAIL {port}: in one table only")
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    for port in sorted(set(flat) & set(model)):
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[port][index], model[port][index]
            try:
                a, b = float(a), float(b)
            except ValueError:
                failures.append(f"FAIL {port} {kind}: slack not read (flat {a}, model {b})")
                continue
            if abs(a) > 1e20 and abs(b) > 1e20:
                continue
            compared += 1
            difference = b - a
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{port}: flat {a:+.1f} model {b:+.1f} ps")
            if abs(difference) > tolerance:
                failures.append(f"FAIL {port} {kind}: flat {a:+.1f} ps, model {b:+.1f} ps, "
                                f"{difference:+.1f} ps")
    for kind, (difference, where) in worst.items():
        print(f"model check {kind}: largest difference {difference:+.1f} ps ({where or 'none'})")
    for line in failures[:30]:
        print(line)
    if len(failures) > 30:
        print(f"FAIL ... and {len(failures) - 30} more")
    if compared == 0:
        print("FAIL no slack compared")
        return 1
    if failures:
        print(f"FAIL {len(failures)} port figures beyond {tolerance} ps")
        return 1
    print(f"model check: {compared} port figures within {tolerance} ps of the flat timing")
    return 0


def main(argv):
    if len(argv) == 6 and argv[1] == "prepare":
        return prepare(*argv[2:])
    if len(argv) == 5 and argv[1] == "compare":
        return compare(argv[2], argv[3], float(argv[4]))
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
