#!/usr/bin/env python3
"""Write a speed grade's design description: the base's, with the grade's clock periods and
its constraints as the flow's.

usage: grade_design.py BASE.json CLK_DFE_NS CLK_IN_NS FLOW_SDC OUT.json
"""
import json
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__)
base, dfe, inp, sdc, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4], sys.argv[5]
with open(base) as handle:
    design = json.load(handle)
periods = {"clk_dfe": dfe, "clk_in": inp}
seen = set()
for clock in design["clocks"]:
    port = clock["port"]
    if port not in periods:
        sys.exit(f"FAIL clock {port} has no period for the grade")
    clock["period_ns"] = periods[port]
    clock["target_ns"] = periods[port]
    seen.add(port)
design["flow"]["sdc"] = [sdc]
if seen != set(periods):
    sys.exit(f"FAIL the base describes clocks {sorted(seen)}, the grade {sorted(periods)}")
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
