#!/usr/bin/env python3
"""Tables of a metal-only change for its run record: the spares taken by kind and place, the
new flops with their spares and clock leaves, and the spares left for a later change.

usage: eco_spare_summary.py SPARES.txt LEFT.txt
"""

import collections
import statistics
import sys


def group(place):
    return "mix" if place.startswith("tile_") else place


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    spares_path, left_path = sys.argv[1:]
    taken = collections.Counter()
    places = set()
    distances = []
    flops = []
    for number, line in enumerate(open(spares_path), 1):
        fields = line.split()
        if len(fields) not in (6, 8):
            sys.exit(f"{spares_path}:{number}: expected 6 or 8 columns, found {len(fields)}")
        new, spare, _, spare_master, place, distance = fields[:6]
        kind = spare_master.split("_")[0]
        taken[(kind, group(place))] += 1
        places.add(group(place))
        distances.append(float(distance))
        if len(fields) == 8:
            flops.append((new.replace("\\", ""), spare, place, float(distance), fields[6], fields[7]))

    columns = sorted(places, key=lambda name: (name == "mix", name))
    kinds = sorted({kind for kind, _ in taken})
    print("spares taken")
    print(f"  {'kind':<10}" + "".join(f"{name:>8}" for name in columns) + f"{'all':>8}")
    for kind in kinds:
        counts = [taken[(kind, name)] for name in columns]
        print(f"  {kind:<10}" + "".join(f"{count:>8}" for count in counts) + f"{sum(counts):>8}")
    totals = [sum(taken[(kind, name)] for kind in kinds) for name in columns]
    print(f"  {'all':<10}" + "".join(f"{count:>8}" for count in totals) + f"{sum(totals):>8}")
    print(f"  distance from the new cell's place: median {statistics.median(distances):.1f} um, "
          f"largest {max(distances):.1f} um")

    print("new flops")
    for new, spare, place, distance, before, after in flops:
        print(f"  {new:<46} {spare:<18} {place:<10} {distance:5.1f} um  clock {before} -> {after}")

    left = collections.defaultdict(dict)
    for number, line in enumerate(open(left_path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{left_path}:{number}: expected place, kind and count")
        left[fields[0]][fields[1]] = int(fields[2])
    print("spares left")
    names = sorted(left, key=lambda name: (name == "mix", name))
    left_kinds = sorted({kind for counts in left.values() for kind in counts})
    print(f"  {'kind':<10}" + "".join(f"{name:>8}" for name in names))
    for kind in left_kinds:
        print(f"  {kind:<10}" + "".join(f"{left[name].get(kind, 0):>8}" for name in names))


if __name__ == "__main__":
    main()
