#!/usr/bin/env python3

import argparse
import sys


def fail_to_judge(message):
    print(f"ir estimate: cannot judge: {message}")
    sys.exit(2)


def read_rows(path):
    try:
        with open(path) as file:
            return [line.rstrip("\n").split("\t") for line in file if line.strip()]
    except OSError as error:
        fail_to_judge(f"{path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail_to_judge(f"{where}: '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--tile-share", type=float, required=True, help="percent")
    parser.add_argument("--top-share", type=float, required=True, help="percent")
    parser.add_argument("--limit", type=float, required=True, help="percent, both levels")
    parser.add_argument("--sram-mw", type=float, required=True)
    args = parser.parse_args()

    # TILE
    tile_power = None
    tile_drops = {}
    positions = {}
    for row in read_rows(f"{args.out}/tile.tsv"):
        if row[0] == "power" and len(row) == 3:
            tile_power = (number(row[1], "tile power"), number(row[2], "tile power"))
        elif row[0] == "drop" and len(row) == 7:
            tile_drops[(row[1], row[2])] = (number(row[3], "tile drop"), row[4], row[5], row[6])
        elif row[0] == "position" and len(row) == 3:
            positions[row[1]] = row[2]
        else:
            fail_to_judge(f"tile.tsv: unread line {row}")

    # TOP
    top_power = None
    top_drops = {}
    cell_drops = {}
    sram_drops = {}
    pin_drops = {}
    for row in read_rows(f"{args.out}/top.tsv"):
        if row[0] == "power" and len(row) == 6:
            top_power = (number(row[1], "top power"), number(row[2], "top power"), int(row[3]), int(row[4]),
                         int(row[5]))
        elif row[0] == "cells" and len(row) == 6:
            cell_drops[row[1]] = (number(row[2], "top drop"), row[3], row[4], row[5])
        elif row[0] == "tile" and len(row) == 4:
            pin_drops[(row[1], row[2])] = number(row[3], "top drop at a tile")
        elif row[0] == "sram" and len(row) == 4:
            sram_drops[(row[1], row[2])] = number(row[3], "top drop at an SRAM")
        else:
            fail_to_judge(f"top.tsv: unread line {row}")

    # SOURCES
    pads = {rail: len(read_rows(f"{args.out}/{rail}.vsrc")) for rail in ("VDD", "VSS")}
    feeds = {}
    for row in read_rows(f"{args.out}/feeds.tsv"):
        if len(row) != 5:
            fail_to_judge(f"feeds.tsv: unread line {row}")
        feeds[(row[0], row[1])] = feeds.get((row[0], row[1]), 0) + 1

    if tile_power is None or top_power is None:
        fail_to_judge("a power line is missing")
    rails = ("VDD", "VSS")
    for rail in rails:
        if rail not in cell_drops:
            fail_to_judge(f"no top drop for {rail}")
        candidates = [cell_drops[rail]]
        candidates += [(volts, name, "", "") for (net, name), volts in sram_drops.items() if net == rail]
        candidates += [(volts, name, "", "") for (net, name), volts in pin_drops.items() if net == rail]
        top_drops[rail] = max(candidates, key=lambda item: item[0])
        for pattern in set(positions.values()):
            if (pattern, rail) not in tile_drops:
                fail_to_judge(f"no tile drop for {rail} with the feeds of {pattern}")
    tiles = sorted({tile for _, tile in pin_drops}, key=lambda name: (len(name), name))
    if not tiles or set(tiles) != set(positions):
        fail_to_judge("the tiles solved at the top differ from those whose feeds were solved")

    def percent(volts):
        return 100.0 * volts / args.supply

    cells, macros, sram_count, tile_count, missing = top_power
    lines = [
        f"Static IR drop estimate, VDD {args.supply:.2f} V, power on the steered run's window at TT",
        f"  tile: {1000 * tile_power[0]:.2f} mW in cells "
        f"({int(tile_power[1])} cells not in the power report, at the default activity)",
        f"  top: {1000 * cells:.2f} mW in cells ({missing} not in the power report, at the default activity), "
        f"{sram_count} SRAMs and {tile_count} tiles at {1000 * macros:.1f} mW, "
        f"{1000 * (cells + macros):.1f} mW in all",
        f"  sources: {pads['VDD']} VDD and {pads['VSS']} VSS bump points at the top, the top's M5 to M6 "
        f"vias on each tile's pins ({'/'.join(sorted({str(feeds[(tile, 'VDD')]) for tile in tiles}))} VDD, "
        f"{'/'.join(sorted({str(feeds[(tile, 'VSS')]) for tile in tiles}))} VSS)",
        "",
        f"{'level':<6}{'rail':<6}{'mV':>8}{'%':>8}{'limit %':>9}  where",
    ]
    failures = {}

    def judge(level, rail, volts, limit, where):
        share = percent(volts)
        verdict = "over" if share > limit else ""
        lines.append(f"{level:<6}{rail:<6}{1000 * volts:8.2f}{share:8.3f}{limit:9.2f}  {where} {verdict}".rstrip())
        if share > limit:
            failures[(level, rail)] = max(share, failures.get((level, rail), 0.0))

    for rail in rails:
        pattern, worst = max(((pattern, drop) for (pattern, net), drop in tile_drops.items() if net == rail),
                             key=lambda item: item[1][0])
        volts, instance, x, y = worst
        judge("tile", rail, volts, args.tile_share, f"{instance} ({x}, {y}) in the tile, feeds of {pattern}")
    for rail in rails:
        volts, instance, x, y = top_drops[rail]
        place = f" ({x}, {y})" if x else ""
        judge("top", rail, volts, args.top_share, f"{instance}{place}")

    # LEVELS ADDED
    # The worst position is the tile whose pins the top's drop hits hardest. The tile's own
    # drop is added with the feed points of that position. Where another position adds up
    # to more, through its own feeds, that one is judged too.
    for rail in rails:
        def total(tile):
            return pin_drops[(rail, tile)] + tile_drops[(positions[tile], rail)][0]

        def where(tile):
            return (f"{tile}: top {1000 * pin_drops[(rail, tile)]:.2f} mV at its pins"
                    f" + tile {1000 * tile_drops[(positions[tile], rail)][0]:.2f} mV")

        position = max(tiles, key=lambda tile: pin_drops[(rail, tile)])
        judge("sum", rail, total(position), args.limit, where(position))
        highest = max(tiles, key=total)
        if total(highest) > total(position):
            judge("sum", rail, total(highest), args.limit, where(highest))

    lines.append("")
    for rail in rails:
        srams = [volts for (net, _), volts in sram_drops.items() if net == rail]
        if len(srams) != sram_count:
            fail_to_judge(f"{len(srams)} SRAM drops for {rail}, {sram_count} SRAMs")
        volts, instance, x, y = cell_drops[rail]
        lines.append(f"top {rail}: {1000 * min(srams):.2f} to {1000 * max(srams):.2f} mV at the SRAMs, "
                     f"{1000 * volts:.2f} mV at worst among the cells ({instance} at {x}, {y})")
    for pattern in sorted(set(positions.values()), key=lambda name: (len(name), name)):
        members = [tile for tile in tiles if positions[tile] == pattern]
        lines.append(f"feeds of {pattern}: {' '.join(members)}")

    lines.append("")
    if failures:
        lines.append("IR ESTIMATE FAIL: " + "; ".join(
            f"{level} {rail} {share:.2f}% over {dict(tile=args.tile_share, top=args.top_share, sum=args.limit)[level]:g}%"
            for (level, rail), share in failures.items()))
    else:
        lines.append("IR ESTIMATE PASS")
    text = "\n".join(lines)
    print(text)
    with open(f"{args.out}/summary.txt", "w") as file:
        file.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
