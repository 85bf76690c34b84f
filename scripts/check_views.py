#!/usr/bin/env python3
"""Checks that a revision's three timing models each carry their own corner's delays.

Each clock-to-output arc of the block (the first entry of its cell_rise and cell_fall tables)
and each clock pin's clock tree latency must be longer at SS than at TT, and longer at TT than
at FF, and the latency must not be zero, as a model written with ideal clocks gives. A model written with several corners loaded can carry the slow corner's delays in the
fast view, which hides hold misses at the top level; such a view fails here. A missing model,
a model without clock-to-output arcs or models whose arcs differ fail too.

usage: check_views.py SLOW.lib TYPICAL.lib FAST.lib
"""
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")


def read_arcs(path):
    """Returns {(pin, related_pin, timing_type, table): first value} of the model at path."""
    arcs = {}
    pin = None
    related = None
    timing_type = None
    table = None
    depth = 0
    pin_depth = None
    timing_depth = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"timing\s*\(\s*\)\s*\{", text):
                related = None
                timing_type = None
                timing_depth = depth
            else:
                match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
                if match:
                    related = match.group(1)
                match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
                if match:
                    timing_type = match.group(1)
                match = re.match(r"(cell_rise|cell_fall)\s*\(", text)
                if match:
                    table = match.group(1)
                match = re.match(r'values\s*\(\s*"([^"]*)"', text)
                if match and table is not None and pin is not None:
                    first = match.group(1).split(",")[0].strip()
                    try:
                        value = float(first)
                    except ValueError:
                        raise SystemExit(f"FAIL {path}:{number}: unparsed value {first!r}")
                    arcs[(pin, related or "", timing_type or "", table)] = value
                    table = None
            depth += text.count("{") - text.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
                related = None
                timing_type = None
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
                pin = None
    return arcs


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    models = {}
    for corner, path in zip(CORNERS, argv[1:]):
        try:
            arcs = read_arcs(path)
        except OSError as error:
            print(f"FAIL missing model {path}: {error.strerror}")
            return 1
        wanted = {key: value for key, value in arcs.items()
                  if key[2] in ("rising_edge", "falling_edge", "max_clock_tree_path")}
        if not any(key[2] in ("rising_edge", "falling_edge") for key in wanted):
            print(f"FAIL {path}: no clock-to-output arc")
            return 1
        models[corner] = wanted
    keys = set(models["SS"])
    for corner in CORNERS[1:]:
        if set(models[corner]) != keys:
            print(f"FAIL the SS and {corner} models have different arcs "
                  f"({len(keys ^ set(models[corner]))} differ)")
            return 1
    failures = []
    for key in sorted(keys):
        ss, tt, ff = (models[corner][key] for corner in CORNERS)
        if key[2] == "max_clock_tree_path" and min(ss, tt, ff) <= 0.0:
            failures.append(f"FAIL {key[0]} ({key[3]}): clock tree latency SS {ss:.2f} TT {tt:.2f} "
                            f"FF {ff:.2f} ps, a model with an ideal clock")
        elif not ss > tt > ff:
            failures.append(f"FAIL {key[0]} from {key[1] or 'the clock'} ({key[2]} {key[3]}): "
                            f"SS {ss:.2f} TT {tt:.2f} FF {ff:.2f} ps, not ordered")
    trees = sorted(key for key in keys if key[2] == "max_clock_tree_path")
    if not trees:
        failures.append("FAIL no clock pin with a clock tree latency")
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"FAIL ... and {len(failures) - 20} more")
    outputs = [key for key in keys if key[2] != "max_clock_tree_path"]
    medians = {corner: statistics.median(models[corner][key] for key in outputs)
               for corner in CORNERS}
    ratio = max(models["FF"][key] / models["SS"][key] for key in outputs if models["SS"][key] > 0)
    for key in trees:
        if key[3] == "cell_rise":
            print("clock tree latency of %s: SS %.1f TT %.1f FF %.1f ps"
                  % (key[0], *(models[corner][key] for corner in CORNERS)))
    print("clock-to-output, %d arcs: median SS %.1f TT %.1f FF %.1f ps, FF at most %.0f%% of SS"
          % (len(outputs), medians["SS"], medians["TT"], medians["FF"], 100 * ratio))
    if failures:
        print(f"FAIL {len(failures)} arcs not ordered SS > TT > FF or without latency")
        return 1
    print(f"timing models ordered SS > TT > FF on {len(keys)} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
