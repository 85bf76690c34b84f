#!/usr/bin/env python3
"""Write a copy of a netlist made from spares in which an unused spare flop can be seen.

usage: spare_flop_seen.py FINAL.v SPARE_MAP OUT.v

Input B of the first NOR2 spare in the map moves to the QN of the first unused SDFH spare.
proof_netlist.py must refuse the copy and name that flop, because its QN now drives a pin other
than a scan input.
"""
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);", re.S | re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, map_path, out = sys.argv[1:4]
    rows = [line.split() for line in open(map_path)]
    taken = {fields[1] for fields in rows if len(fields) >= 4}
    load = next((fields[1] for fields in rows if len(fields) >= 4 and fields[3].startswith("NOR2x")), None)
    if load is None:
        sys.exit(f"{map_path}: no NOR2 spare taken")
    text = open(source).read()
    cells = {match.group(2): match for match in CELL.finditer(text)}
    flop = next((name for name, match in cells.items()
                 if match.group(1).startswith("SDFH") and name not in taken), None)
    if flop is None:
        sys.exit(f"{source}: no unused spare flop")
    qn = re.search(r"\.QN\(\s*([^()]*?)\s*\)", cells[flop].group(3)).group(1)
    cell = cells[load]
    body = re.sub(r"\.B\(\s*[^()]*?\s*\)", f".B({qn})", cell.group(3), count=1)
    text = text[:cell.start(3)] + body + text[cell.end(3):]
    open(out, "w").write(text)
    print(f"{flop}: its QN {qn} now drives {load}/B")


if __name__ == "__main__":
    main()
