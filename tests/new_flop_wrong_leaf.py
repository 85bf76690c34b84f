#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# no bytecode left in scripts/ by the import
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_new_flops import InputError, Netlist, read_cones, read_map  # noqa: E402

LANES = 4


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def other_leaf(netlist, flop):
    # the sibling's twin in another lane, under another clock gate
    lane = re.match(r"u_lane(\d+)\.", flop["sibling"])
    net = netlist.clock(flop["spare"]) if flop["spare"] in netlist.cells else None
    if not lane or not net:
        return None
    domain, _ = netlist.domain(net)
    for step in range(1, LANES):
        twin = re.sub(r"^u_lane\d+\.", f"u_lane{(int(lane.group(1)) + step) % LANES}.", flop["sibling"])
        leaf = netlist.clock(twin) if twin in netlist.cells else None
        if not leaf:
            continue
        other, _ = netlist.domain(leaf)
        if domain and other and other.startswith("gate ") and other != domain:
            return net, leaf, twin, domain, other
    return None


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 != 1:
        sys.exit("usage: new_flop_wrong_leaf.py FINAL.v OUTPUT.v MAP CONES [MAP CONES ...]")
    try:
        netlist = Netlist(sys.argv[1])
        flops = []
        for map_path, cones_path in zip(sys.argv[3::2], sys.argv[4::2]):
            cones = read_cones(cones_path)
            flops += [dict(flop, **cones[flop["key"]]) for flop in read_map(map_path) if flop["key"] in cones]
    except InputError as error:
        sys.exit(str(error))

    # the first new flop whose sibling has a twin under another lane's gate
    for flop in flops:
        found = other_leaf(netlist, flop)
        if found:
            break
    else:
        sys.exit("no new flop with a sibling under a lane clock gate")
    net, leaf, twin, domain, other = found

    text = Path(sys.argv[1]).read_text()
    pin = re.compile(rf"(^\s*\w+\s+{re.escape(verilog_name(flop['spare']).strip())}\s*\([^;]*?\.CLK\(\s*)"
                     rf"{re.escape(verilog_name(net).strip())}(\s*\))", re.M)
    text, count = pin.subn(lambda match: match.group(1) + verilog_name(leaf) + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"CLK pin of {flop['spare']} not found")
    Path(sys.argv[2]).write_text(text)
    print(f"{flop['key']} (spare {flop['spare']}) moved from {net} ({domain}) "
          f"to {leaf}, the leaf of {twin} ({other})")


if __name__ == "__main__":
    main()
