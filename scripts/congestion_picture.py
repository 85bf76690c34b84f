#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import zlib

import numpy as np

MACRO_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28")

# usage share and colour, blended in between
RAMP = [
    (0.0, (20, 20, 70)),
    (0.25, (0, 90, 200)),
    (0.5, (0, 180, 120)),
    (0.75, (240, 210, 0)),
    (1.0, (220, 20, 20)),
]
OVER = (255, 0, 255)
BLOCKED = (90, 90, 90)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def macro_sizes(lef_dir):
    sizes = {}
    for master in MACRO_MASTERS:
        with open(os.path.join(lef_dir, master + ".lef")) as lef:
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        if not match:
            raise SystemExit(f"no SIZE in {master}.lef")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pattern = re.compile(r"-\s+(\S+)\s+(" + "|".join(MACRO_MASTERS) + r")\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    macros = []
    for name, master, x, y, orient in pattern.findall(text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        macros.append((name, x0, y0, x0 + width, y0 + height))
    if not macros:
        raise SystemExit(f"no macros found in {path}")
    return die, macros


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="gcell usage map with the die and macros outlined")
    parser.add_argument("gcells", help="route_demand_gcells.csv")
    parser.add_argument("layout_def")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    die, macros = read_def(args.layout_def, macro_sizes(args.lef_dir))
    scale = args.scale
    legend = 40
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    image = np.zeros((height, width + legend, 3), dtype=np.uint8)
    image[:, :] = (255, 255, 255)

    def pixel(x, y):
        return int(round((x - die[0]) * scale)), int(round((y - die[1]) * scale))

    # gcells, coloured by the fuller direction
    count = 0
    with open(args.gcells) as handle:
        for row in csv.DictReader(handle):
            shares = [float(row[f"{side}_usage"]) / float(row[f"{side}_capacity"])
                      for side in "hv" if float(row[f"{side}_capacity"]) > 0]
            rgb = colour(max(shares)) if shares else BLOCKED
            x0, y0 = pixel(float(row["x0_um"]), float(row["y0_um"]))
            x1, y1 = pixel(float(row["x1_um"]), float(row["y1_um"]))
            image[y0:y1, x0:x1] = rgb
            count += 1
    if count == 0:
        raise SystemExit(f"no gcells in {args.gcells}")

    # outlines
    def outline(box, rgb, thickness):
        x0, y0 = pixel(box[0], box[1])
        x1, y1 = pixel(box[2], box[3])
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        image[y0:y0 + thickness, x0:x1 + 1] = rgb
        image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = rgb
        image[y0:y1 + 1, x0:x0 + thickness] = rgb
        image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = rgb

    outline(die, (0, 0, 0), 2)
    for _, *box in macros:
        outline(box, (255, 255, 255), 2)

    # colour scale, 0% at the bottom to 100% at the top
    for y in range(height):
        image[y, width + 10:width + 30] = colour(y / (height - 1))

    write_png(args.png, image)
    print(f"{args.png}: {count} gcells, {len(macros)} macros, {width + legend} x {height} px")


if __name__ == "__main__":
    main()
