#!/usr/bin/env python3
"""Splits a sign-off power table (instance, cell, internal, switching, leakage, total in W) by unit and kind."""

import argparse
import re
import sys

UNITS = (
    (r"^gen_delay_line\[", "delay lines"),
    (r"^u_combiner\.", "combiner"),
    (r"^u_ingress\.", "ingress"),
    (r"^u_control\.", "control"),
    (r"^u_tile_\d+$", "tiles"),
)


def kind_of(name, cell):
    leaf = name.rsplit(".", 1)[-1]
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell == "dbf_tile":
        return "tiles"
    if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    if leaf.startswith(("clkbuf_", "clk_")) or cell.startswith("ICG"):
        return "clock tree"
    if re.match(r"^hold\d+$", leaf):
        return "hold cells"
    if leaf.startswith(("load_slew", "rebuffer", "input", "output", "split", "wire")):
        return "repair buffers"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "fill and ties"
    return "combinational"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top glue"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--tile-mw", type=float, default=None,
                        help="each tile's power from its own run, where the table gives it none")
    args = parser.parse_args()

    totals = {}
    counts = {}
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                sys.exit(f"power_split: line {number}: '{fields[5]}' is not a number")
            kind = kind_of(name, cell)
            if kind == "tiles" and args.tile_mw is not None and watts == 0.0:
                watts = args.tile_mw / 1000.0
            key = (unit_of(name), kind)
            totals[key] = totals.get(key, 0.0) + watts
            counts[key] = counts.get(key, 0) + 1

    units = sorted({unit for unit, _ in totals}, key=lambda unit: -sum(v for (u, _), v in totals.items() if u == unit))
    kinds = sorted({kind for _, kind in totals}, key=lambda kind: -sum(v for (_, k), v in totals.items() if k == kind))
    width = max(len(kind) for kind in kinds) + 2
    print(f"{'mW':<{width}}" + "".join(f"{unit:>14}" for unit in units) + f"{'all':>10}")
    for kind in kinds:
        row = [1000 * totals.get((unit, kind), 0.0) for unit in units]
        print(f"{kind:<{width}}" + "".join(f"{value:14.2f}" for value in row) + f"{sum(row):10.2f}")
    sums = [1000 * sum(v for (u, _), v in totals.items() if u == unit) for unit in units]
    print(f"{'all':<{width}}" + "".join(f"{value:14.2f}" for value in sums) + f"{sum(sums):10.2f}")
    print()
    print(f"{'instances':<{width}}" + "".join(f"{sum(c for (u, _), c in counts.items() if u == unit):14d}"
                                            for unit in units))


if __name__ == "__main__":
    main()
