#!/usr/bin/env python3
"""Drop map and current per bump of one rail, from a static IR run's voltage and current files."""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib


def read_voltages(path):
    pins = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header in {path}: {header}")
        for row in rows:
            try:
                pins.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                sys.exit(f"ir_map: unreadable line in {path}: {row}")
    if not pins:
        sys.exit(f"ir_map: no pins in {path}")
    return pins


def read_segments(path):
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[6] != "Current":
            sys.exit(f"ir_map: unexpected header in {path}: {header}")
        for row in rows:
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]),
                                 float(row[5]), float(row[6])))
            except (IndexError, ValueError):
                sys.exit(f"ir_map: unreadable line in {path}: {row}")
    return segments


# PICTURE
# Blue at no drop, through green and yellow, to red at the scale's top.
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (200, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(pixels[y * width:(y + 1) * width], ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--current", required=True)
    parser.add_argument("--bumps", required=True, help="bump plan with [power] sources.NET")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--point", type=float, default=1.6, help="side of each feed square in um")
    parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    parser.add_argument("--scale", type=float, default=5.0, help="drop in percent at full red")
    parser.add_argument("--png", required=True)
    parser.add_argument("--bump-table", required=True)
    args = parser.parse_args()

    reference = 0.0 if args.net == "VSS" else args.supply
    pins = read_voltages(args.voltage)

    # DROP MAP
    columns = math.ceil(args.die[0] / args.bin)
    rows = math.ceil(args.die[1] / args.bin)
    worst = [None] * (columns * rows)
    for _, x, y, volts in pins:
        drop = abs(reference - volts)
        column = min(max(int(x / args.bin), 0), columns - 1)
        row = min(max(int(y / args.bin), 0), rows - 1)
        index = (rows - 1 - row) * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    pixels = [(235, 235, 235) if drop is None else colour(100 * drop / args.supply / args.scale)
              for drop in worst]
    write_png(args.png, columns, rows, pixels)
    name, x, y, volts = max(pins, key=lambda pin: abs(reference - pin[3]))
    drop = abs(reference - volts)
    print(f"{args.net}: worst {1000 * drop:.2f} mV ({100 * drop / args.supply:.2f}%) at {name} ({x:.2f}, {y:.2f})")

    # CURRENT PER BUMP
    # A bump's current is what leaves its pad on M9 and what goes down to M8 under it. Every
    # segment counts at its magnitude, since the files give no direction.
    with open(args.bumps, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"][args.net]
    half = args.pad / 2
    # Points within a pad of each other belong to one bump.
    clusters = []
    for _, px, py in points:
        for cluster in clusters:
            if abs(px - cluster[0][0]) <= args.pad and abs(py - cluster[0][1]) <= args.pad:
                cluster.append((px, py))
                break
        else:
            clusters.append([(px, py)])
    segments = read_segments(args.current)
    bumps = []
    for members in clusters:
        xs = [p[0] for p in members]
        ys = [p[1] for p in members]
        bumps.append([(min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, 0.0])

    # The feed squares reach a point's half side past the outermost points.
    reach = half + args.point / 2 + 0.1

    def inside(bump, x, y):
        return abs(x - bump[0]) <= reach + 2.0 and abs(y - bump[1]) <= reach

    for layer_a, xa, ya, layer_b, xb, yb, amps in segments:
        if layer_a == "M9" and layer_b == "M9":
            for bump in bumps:
                if inside(bump, xa, ya) != inside(bump, xb, yb):
                    bump[2] += amps
        elif {layer_a, layer_b} == {"M8", "M9"}:
            for bump in bumps:
                if inside(bump, xa, ya):
                    bump[2] += amps
    bumps.sort(key=lambda bump: (round(bump[1]), bump[0]))
    with open(args.bump_table, "w") as handle:
        handle.write("x_um\ty_um\tcurrent_ma\n")
        for x, y, amps in bumps:
            handle.write(f"{x:.1f}\t{y:.1f}\t{1000 * amps:.2f}\n")
    total = sum(bump[2] for bump in bumps)
    largest = max(bumps, key=lambda bump: bump[2])
    print(f"{args.net}: {len(bumps)} bumps carry {1000 * total:.1f} mA, the most {1000 * largest[2]:.2f} mA at "
          f"({largest[0]:.1f}, {largest[1]:.1f})")


if __name__ == "__main__":
    main()
