#!/usr/bin/env python3
"""Splits a sign-off power table (instance, cell, internal, switching, leakage, total in W) by unit and kind."""

import argparse
import json
import re
import sys
import tomllib

UNITS = (
    (r"^gen_delay_line\[", "delay lines"),
    (r"^u_combiner\.", "combiner"),
    (r"^u_ingress\.", "ingress"),
    (r"^u_control\.", "control"),
    (r"^u_tile_\d+$", "tiles"),
)

# Output ports of the top by the unit that drives them
TOP_PORTS = (
    (r"^port:egress_", "combiner"),
    (r"^port:(prdata|pready|pslverr)", "control"),
)

REGISTER = r"^(DFF|SDF|DHL|DLL)"
OUTPUT_PAIR_BITS = 32     # out_data bits of one beam
PRODUCT_REGISTERS = ("product_sum", "product_carry", "product_carry_low")
SUM_REGISTERS = ("addend", "result", "y")

# Kinds of the breakdown, in table order
KINDS = (
    "macro clock pins", "macros, other", "drop allowance", "tiles", "clock tree",
    "register clock pins", "register data", "combinational", "repair buffers", "hold buffers", "leakage",
)

TILE_UNITS = ("config registers", "clock tree", "repair and hold buffers", "other logic")   # after the beams
TILE_SECTIONS = ("input", "section u", "section v", "section w", "recursion", "output", "flags", "coefficients")
TILE_COLUMNS = ("product registers", "product logic", "sum registers", "sum logic", "other registers", "other logic")
TOP_UNITS = ("delay lines", "combiner", "ingress", "control", "top glue", "tiles")


def fail(text):
    sys.exit(f"power_split: {text}")


def kind_of(name, cell, tile_master):
    leaf = name.rsplit(".", 1)[-1]
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell == tile_master:
        return "tiles"
    if re.match(REGISTER, cell):
        return "registers"
    if leaf.startswith(("clkbuf_", "clk_")) or cell.startswith("ICG"):
        return "clock tree"
    if re.match(r"^(eco_)?hold_?\d+$", leaf):
        return "hold cells"
    if leaf.startswith(("load_slew", "rebuffer", "input", "output", "split", "wire", "max_length", "eco_isolate")):
        return "repair buffers"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "fill and ties"
    return "combinational"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top glue"


def read_tsv(path, columns):
    """Rows of a tab-separated table with the given header, numbers converted."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != list(columns):
            fail(f"{path}: unexpected header {header}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path}: line {number} has {len(fields)} fields or no end")
            row = dict(zip(header, fields))
            for key in header:
                if key.endswith(("_w", "_rate", "_duty")):
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        fail(f"{path}: line {number}: '{row[key]}' is not a number")
            rows.append(row)
    return rows


def power_mw(report):
    try:
        with open(report) as handle:
            return json.load(handle)["figures"]["power_mw"]
    except OSError as error:
        fail(f"cannot read {report}: {error.strerror}")
    except (ValueError, KeyError):
        fail(f"{report} gives no power_mw")


# TILE UNITS
def tile_place(name):
    """Unit, section and column of a register group or a register of the tile."""
    if name.startswith(("config_registers.", "port:cfg_rdata")):
        return "config registers", None, None
    match = re.match(r"^port:out_(data|valid|swap)\[(\d+)\]$", name)
    if match:
        beam = int(match.group(2)) // (OUTPUT_PAIR_BITS if match.group(1) == "data" else 1)
        return f"beam {beam}", "output", "other"
    match = re.match(r"^gen_beam\[(\d+)\]\.allpass\.(\w+)(?:\.(\w+))?", name)
    if not match:
        return None, None, None
    unit = f"beam {match.group(1)}"
    block, register = match.group(2), match.group(3)
    column = "other"
    if block.startswith(("section_", "recursion_")):
        section = "recursion" if block.startswith("recursion") else "section " + block.split("_")[1]
        column = "product" if register in PRODUCT_REGISTERS else "sum" if register in SUM_REGISTERS else "other"
    elif block.startswith("x_"):
        section = "input"
    elif block == "u_last":
        section = "section v"
    elif block.startswith("v_last"):
        section = "section w"
    elif block.startswith("out_"):
        section = "output"
    elif block.startswith(("valid_", "swap_")):
        section = "flags"
    elif block.startswith("coefficient_"):
        section = "coefficients"
    else:
        fail(f"no tile section for {name}")
    return unit, section, column


def top_place(name):
    for pattern, unit in TOP_PORTS:
        if re.match(pattern, name):
            return unit, None, None
    if name.startswith("port:"):
        return "top glue", None, None
    return unit_of(name), None, None


# BREAKDOWN
class Breakdown:
    def __init__(self, level):
        self.level = level
        self.place = tile_place if level == "tile" else top_place
        self.cells = {}       # (unit, section, column, kind) -> watts
        self.parts = {}       # kind -> internal, switching and leakage watts

    def add(self, place, kind, watts):
        unit, section, column = place
        key = (unit, section, column, kind)
        self.cells[key] = self.cells.get(key, 0.0) + watts

    def total(self, **where):
        names = ("unit", "section", "column", "kind")
        return sum(watts for key, watts in self.cells.items()
                   if all(key[names.index(name)] == value for name, value in where.items()))

    def everything(self):
        return sum(self.cells.values())


def default_place(level, kind):
    """Unit of a cell that its name or its cone does not place."""
    if level == "top":
        return "top glue", None, None
    if kind == "clock tree":
        return "clock tree", None, None
    if kind in ("repair buffers", "hold buffers"):
        return "repair and hold buffers", None, None
    return "other logic", None, None


def breakdown_of(args):
    rows = read_tsv(args.table, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    registers = {row["instance"]: row for row in read_tsv(f"{args.breakdown}/registers.tsv", (
        "instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "clock_rate", "output_rate",
        "output_duty"))}
    macros = {row["instance"]: row for row in read_tsv(f"{args.breakdown}/macros.tsv", (
        "instance", "cell", "internal_w", "switching_w", "leakage_w", "internal_without_clocks_w", "rclk_rate",
        "wclk_rate", "ren_rate", "ren_duty", "wen_rate", "wen_duty"))}
    cones = {}
    for row in read_tsv(f"{args.breakdown}/cones.tsv", ("instance", "groups")):
        cones[row["instance"]] = row["groups"].split(",")

    signed_mw = power_mw(args.report)
    tile_mw = power_mw(args.tile_report) if args.tile_report else args.tile_mw
    allowance_mw = {}
    if args.limits:
        try:
            with open(args.limits, "rb") as handle:
                allowance_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except OSError as error:
            fail(f"cannot read {args.limits}: {error.strerror}")

    breakdown = Breakdown(args.level)
    seen = set()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        if abs(internal + switching + leakage - row["total_w"]) > 1e-12 + 1e-6 * row["total_w"]:
            fail(f"{name}: the parts do not add up to the total")
        kind = kind_of(name, cell, args.tile_master)
        kind = {"hold cells": "hold buffers", "fill and ties": "combinational"}.get(kind, kind)
        dynamic = internal + switching

        if kind == "tiles":
            if dynamic + leakage == 0.0:
                if tile_mw is None:
                    fail(f"{name} has no power and no tile run was given")
                dynamic = tile_mw / 1000.0
            breakdown.add(breakdown.place(name), "tiles", dynamic + leakage)
        elif kind == "registers":
            if name not in registers:
                fail(f"register {name} is not in the rerun")
            rerun = registers[name]
            if abs(rerun["internal_w"] + rerun["switching_w"] - dynamic) > 1e-9 * dynamic + 1e-12:
                fail(f"register {name}: the rerun gives {rerun['internal_w'] + rerun['switching_w']} W, "
                     f"sign-off {dynamic} W")
            seen.add(name)
            unit, section, column = breakdown.place(name)
            place = (unit, section, f"{column} registers" if column else None)
            if unit is None:
                place = default_place(args.level, kind)
            breakdown.add(place, "register clock pins", rerun["clock_pin_w"])
            breakdown.add(place, "register data", dynamic - rerun["clock_pin_w"])
            breakdown.add(place, "leakage", leakage)
        elif kind == "macros":
            if name not in macros:
                fail(f"macro {name} is not in the rerun")
            seen.add(name)
            place = breakdown.place(name)
            clocks = internal - macros[name]["internal_without_clocks_w"]
            breakdown.add(place, "macro clock pins", clocks)
            breakdown.add(place, "macros, other", dynamic - clocks)
            breakdown.add(place, "leakage", leakage)
            if cell in allowance_mw:
                breakdown.add(place, "drop allowance", allowance_mw[cell] / 1000.0)
        elif kind in ("clock tree", "repair buffers", "hold buffers"):
            parts = breakdown.parts.setdefault(kind, [0.0, 0.0, 0.0])
            for index, watts in enumerate((internal, switching, leakage)):
                parts[index] += watts
            place = default_place(args.level, kind)
            breakdown.add(place, kind, dynamic)
            breakdown.add(place, "leakage", leakage)
        else:
            # Logic goes to the units whose registers, macros or ports it feeds, in equal shares.
            places = {breakdown.place(group) for group in cones.get(name, ())} - {(None, None, None)}
            if not places:
                unit, section, column = breakdown.place(name)
                places = {(unit, section, column) if unit else default_place(args.level, kind)}
            for unit, section, column in places:
                place = (unit, section, f"{column} logic" if column else None)
                breakdown.add(place, kind, dynamic / len(places))
                breakdown.add(place, "leakage", leakage / len(places))

    for group, table in (("registers", registers), ("macros", macros)):
        missing = set(table) - seen
        if missing:
            fail(f"{len(missing)} {group} of the rerun are not in {args.table}, e.g. {sorted(missing)[0]}")

    total_mw = 1000 * breakdown.everything()
    print(f"{args.level}: {total_mw:.2f} mW from {args.table}, report.json power_mw {signed_mw:.2f}")
    if abs(total_mw - signed_mw) > 0.005 * signed_mw:
        fail(f"the breakdown gives {total_mw:.2f} mW, sign-off {signed_mw:.2f} mW (more than 0.5% apart)")
    return breakdown, registers, macros, total_mw


# TABLES
def print_kinds(breakdown, total_mw):
    print()
    print(f"{'kind':<24}{'mW':>10}{'%':>8}")
    for kind in KINDS:
        watts = breakdown.total(kind=kind)
        if watts:
            print(f"{kind:<24}{1000 * watts:10.3f}{100000 * watts / total_mw:8.1f}")
    print(f"{'all':<24}{total_mw:10.3f}{100.0:8.1f}")
    for kind, parts in breakdown.parts.items():
        print(f"{kind}: internal {1000 * parts[0]:.3f}, switching {1000 * parts[1]:.3f}, "
              f"leakage {1000 * parts[2]:.3f} mW")


def print_units(breakdown, total_mw, units):
    kinds = [kind for kind in KINDS if breakdown.total(kind=kind)]
    short = {"macro clock pins": "macclk", "macros, other": "macro", "drop allowance": "allow", "tiles": "tiles",
             "clock tree": "ctree", "register clock pins": "regclk", "register data": "regdat",
             "combinational": "logic", "repair buffers": "repair", "hold buffers": "hold", "leakage": "leak"}
    print()
    print(f"{'unit (mW)':<24}" + "".join(f"{short[kind]:>8}" for kind in kinds) + f"{'all':>9}{'%':>7}")
    for unit in units:
        row = [1000 * breakdown.total(unit=unit, kind=kind) for kind in kinds]
        print(f"{unit:<24}" + "".join(f"{value:8.3f}" for value in row) + f"{sum(row):9.3f}{100 * sum(row) / total_mw:7.1f}")
    left = total_mw - sum(1000 * breakdown.total(unit=unit) for unit in units)
    if abs(left) > 1e-6:
        fail(f"{left:.6f} mW is in no unit")


def print_sections(breakdown, beams):
    print()
    print(f"{f'section, {len(beams)} beams (mW)':<24}" + "".join(f"{column.replace(' registers', ' reg').replace(' logic', ' log'):>10}"
                                                   for column in TILE_COLUMNS) + f"{'all':>9}")
    for section in TILE_SECTIONS:
        row = [1000 * breakdown.total(section=section, column=column) for column in TILE_COLUMNS]
        print(f"{section:<24}" + "".join(f"{value:10.3f}" for value in row) + f"{sum(row):9.3f}")
    left = 1000 * sum(watts for (unit, section, column, kind), watts in breakdown.cells.items()
                      if unit.startswith("beam") and (section not in TILE_SECTIONS or column not in TILE_COLUMNS))
    if abs(left) > 1e-6:
        fail(f"{left:.6f} mW of the beams is in no section")


def print_idle(registers, clock_rate, listed):
    """Register groups, beams folded, whose output toggles in under 1% of the cycles."""
    groups = {}
    for name, row in registers.items():
        group = re.sub(r"(\[\d+\])?\$.*$", "", name)
        group = re.sub(r"^gen_beam\[\d+\]", "gen_beam[*]", group)
        group = re.sub(r"gen_beam\[\d+\]\.gen_coefficient\[\d+\]", "gen_beam[*].gen_coefficient[*]", group)
        entry = groups.setdefault(group, [0, 0, 0.0, 0.0])
        entry[0] += 1
        if row["output_rate"] / (clock_rate / 2) < 0.01:
            entry[1] += 1
            entry[2] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
            entry[3] += row["clock_pin_w"]
    print()
    print(f"{'registers whose output toggles in under 1% of cycles':<56}{'idle':>6}{'of':>6}{'mW':>8}{'clk mW':>8}")
    idle = [0, 0, 0.0, 0.0]
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][2]):
        if entry[1] and listed:
            print(f"{group:<56}{entry[1]:6d}{entry[0]:6d}{1000 * entry[2]:8.3f}{1000 * entry[3]:8.3f}")
        for index in range(4):
            idle[index] += entry[index]
    print(f"{'all':<56}{idle[1]:6d}{idle[0]:6d}{1000 * idle[2]:8.3f}{1000 * idle[3]:8.3f}")


def print_macros(macros):
    if not macros:
        return
    count = len(macros)
    mean = {key: sum(row[key] for row in macros.values()) / count
            for key in ("internal_w", "internal_without_clocks_w", "rclk_rate", "wclk_rate", "ren_duty", "wen_duty")}
    clocks = mean["internal_w"] - mean["internal_without_clocks_w"]
    write = clocks * mean["wclk_rate"] / (mean["rclk_rate"] + mean["wclk_rate"])
    read = clocks - write
    print()
    print(f"macros: {count}, mean of each: clock pins {1000 * clocks:.3f} mW (write {1000 * write:.3f}, "
          f"read {1000 * read:.3f}), rclk {mean['rclk_rate']:.4g}/s, wclk {mean['wclk_rate']:.4g}/s, "
          f"ren high {100 * mean['ren_duty']:.1f}%, wen high {100 * mean['wen_duty']:.1f}% of the time")
    print(f"write clock off while wen is low: {count} x {1000 * write:.3f} x {1 - mean['wen_duty']:.3f} = "
          f"{count * 1000 * write * (1 - mean['wen_duty']):.2f} mW")
    print(f"read clock off while ren is low: {count} x {1000 * read:.3f} x {1 - mean['ren_duty']:.3f} = "
          f"{count * 1000 * read * (1 - mean['ren_duty']):.2f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--tile-mw", type=float, default=None,
                        help="each tile's power from its own run, where the table gives it none")
    parser.add_argument("--breakdown", help="folder of scripts/power_breakdown.tcl's tables for the same run")
    parser.add_argument("--level", choices=("tile", "top"), default="top")
    parser.add_argument("--tile-master", default="dbf_tile", help="the tile's module, as the top instantiates it")
    parser.add_argument("--report", help="the run's report.json, whose power_mw the breakdown must match")
    parser.add_argument("--tile-report", help="the tile run's report.json, for each tile's power at the top")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw sign-off adds to each macro")
    args = parser.parse_args()

    if args.breakdown:
        if not args.report:
            fail("--breakdown needs --report")
        breakdown, registers, macros, total_mw = breakdown_of(args)
        print_kinds(breakdown, total_mw)
        beams = sorted({int(match[1]) for name in registers if (match := re.match(r"^gen_beam\[(\d+)\]", name))})
        beam_units = tuple(f"beam {beam}" for beam in beams)
        print_units(breakdown, total_mw, beam_units + TILE_UNITS if args.level == "tile" else TOP_UNITS)
        clock_rate = max(row["clock_rate"] for row in registers.values())
        if args.level == "tile":
            print_sections(breakdown, beams)
        print_idle(registers, clock_rate, args.level == "tile")
        print_macros(macros)
        return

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
            kind = kind_of(name, cell, args.tile_master)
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
