#!/usr/bin/env python3

import argparse
import math
import sys
import tomllib


def pads_of(points, pad):
    # The plan gives each pad as points on the straps under it. Points of one pad lie within
    # a pad's width of each other, and pads stand a bump pitch apart.
    pads = []
    for x, y in points:
        for members in pads:
            if all(abs(x - px) <= pad + 1e-6 and abs(y - py) <= pad + 1e-6 for px, py in members):
                members.append((x, y))
                break
        else:
            pads.append([(x, y)])
    return [(sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members),
             len(members)) for members in pads]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--pad", type=float, required=True, help="pad width in um")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--out", required=True, help="folder for VDD.vsrc and VSS.vsrc")
    parser.add_argument("--point", type=float, default=1.6, help="side of each feed square in um")
    parser.add_argument("--west-only", action="store_true",
                        help="keep only the westmost bump column of each rail")
    args = parser.parse_args()

    with open(args.bumps, "rb") as file:
        plan = tomllib.load(file)
    try:
        sources = plan["power"]["sources"]
    except KeyError:
        sys.exit(f"ir sources: {args.bumps} has no [power] sources")

    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        entries = sources.get(net)
        if not entries:
            sys.exit(f"ir sources: {args.bumps} gives no sources for {net}")
        points = []
        for entry in entries:
            if len(entry) != 3 or entry[0] != "M9" or not all(
                    isinstance(value, (int, float)) and math.isfinite(value) for value in entry[1:]):
                sys.exit(f"ir sources: {net} entry {entry} is not [\"M9\", x, y]")
            points.append((float(entry[1]), float(entry[2])))

        # Each point becomes a small square on its strap, as the plan gives the feeds.
        pads = pads_of(points, args.pad)
        if args.west_only:
            west = min(x for x, _, _ in pads)
            kept = [(x, y) for x, y in points if any(abs(x - px) <= args.pad and abs(y - py) <= args.pad
                                                     for px, py, _ in pads if px - west < args.pad)]
            pads = pads_of(kept, args.pad)
            points = kept
        with open(f"{args.out}/{net}.vsrc", "w") as file:
            for x, y in points:
                file.write(f"{x:.3f},{y:.3f},{args.point:.3f},{volts}\n")
        counts = sorted({count for _, _, count in pads})
        print(f"ir sources: {net} {len(pads)} pads from {len(points)} points "
              f"({'/'.join(str(c) for c in counts)} points a pad)")


if __name__ == "__main__":
    main()
