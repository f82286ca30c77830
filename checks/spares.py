#!/usr/bin/env python3
"""Spare cells and revision ties of one routed level, against the list written at placement."""
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

# CLUSTER MIX
# The plan's mix of one cluster (Arborg-DBF design plan, Spare cells).
MIX = {
    "SDFHx1": 2, "NAND2x1": 3, "NOR2x1": 3, "INVx1": 3, "AOI21x1": 1, "OAI21x1": 1,
    "AOI22x1": 1, "AO22x1": 1, "XOR2x2": 1, "BUFx2": 1, "TIEHIx1": 1, "TIELOx1": 1,
}
REGISTERS = {"SDFHx1"}
TIES = {"TIEHIx1", "TIELOx1"}
FLAVOUR = "_ASAP7_75t_L"
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIEOFF = re.compile(r"^spare_(\d+)_tieoff$")
REVISION_TIE = re.compile(r"u_revision.*gen_bit\\?\[(\d+)\\?\]")
SPARE_REVISION = re.compile(r"^spare_revision_(\d+)$")


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def kind_of(cell):
    return cell[:-len(FLAVOUR)] if cell.endswith(FLAVOUR) else cell


class Grid:
    """Points in square buckets, for counts within a radius and nearest searches."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y))
        self.count = len(points)

    def within(self, x, y, radius):
        reach = int(math.ceil(radius / self.size))
        bx, by = int(x // self.size), int(y // self.size)
        found = 0
        for i in range(bx - reach, bx + reach + 1):
            for j in range(by - reach, by + reach + 1):
                for px, py in self.buckets.get((i, j), ()):
                    if (px - x) ** 2 + (py - y) ** 2 <= radius * radius:
                        found += 1
        return found

    def nearest(self, x, y):
        if not self.count:
            return math.inf
        bx, by = int(x // self.size), int(y // self.size)
        best = math.inf
        ring = 0
        while True:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, math.hypot(px - x, py - y))
            # Every point beyond this ring lies at least ring * size away.
            if best <= ring * self.size:
                return best
            ring += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--placed", required=True, help="spares.tsv written at placement")
    parser.add_argument("--routed", required=True, help="instance dump of the routed database")
    parser.add_argument("--radius", type=float, required=True, help="um")
    parser.add_argument("--registers", type=int, default=4)
    parser.add_argument("--gates", type=int, default=20)
    parser.add_argument("--revision", help="expected value of the revision ties, such as 0x021")
    parser.add_argument("--revision-bits", type=int, default=12)
    parser.add_argument("--revision-reach", type=float, default=3.0, help="um to the opposite tie")
    args = parser.parse_args()

    failures = []
    placed = read_tsv(args.placed)
    routed = {row["instance"]: row for row in read_tsv(args.routed)}
    if not placed:
        failures.append("the placement list holds no spare")

    # CLUSTERS
    clusters = defaultdict(Counter)
    for row in placed:
        name = row["instance"]
        here = routed.get(name)
        if here is None:
            failures.append(f"{name}: placed as a spare, missing from the routed database")
            continue
        if kind_of(here["cell"]) != row["cell"]:
            failures.append(f"{name}: placed as {row['cell']}, routed as {here['cell']}")
        clusters[int(row["cluster"])][kind_of(here["cell"])] += 1
    for cluster, counts in sorted(clusters.items()):
        if counts != Counter(MIX):
            failures.append(f"cluster {cluster}: holds {dict(counts)}, not the plan's mix")

    # SPARES AND TIE-OFFS
    spares = []
    tieoffs = {}
    for name, row in routed.items():
        match = TIEOFF.match(name)
        if match:
            tieoffs[int(match.group(1))] = row
            continue
        match = SPARE.match(name)
        if not match:
            continue
        cluster, cell = int(match.group(1)), kind_of(row["cell"])
        spares.append((name, cell, float(row["x"]), float(row["y"])))
        tie = f"spare_{cluster:02d}_tie"
        if int(row["loads"]) != 0:
            failures.append(f"{name}: drives {row['loads']} loads")
        if row["inputs"] and set(row["inputs"].split(",")) != {tie}:
            failures.append(f"{name}: inputs on {row['inputs']}, not only on {tie}")
        if cell in REGISTERS and row["inputs"] != tie:
            failures.append(f"{name}: clock, data or scan pins not tied, so on a tree or in a chain")
        if row["dont_touch"] != "1":
            failures.append(f"{name}: not dont_touch")
        if row["status"] not in ("LOCKED", "FIRM"):
            failures.append(f"{name}: status {row['status']}, not locked")
    for cluster in clusters:
        if cluster not in tieoffs:
            failures.append(f"cluster {cluster}: its tie-off is gone")
    placed_names = {row["instance"] for row in placed}
    for name, *_ in spares:
        if name not in placed_names:
            failures.append(f"{name}: a spare that the placement list does not name")

    # DISTANCES
    # Every other cell with logic, the macros and hardened blocks aside, needs the stated
    # spares within the radius.
    cells = [(float(row["x"]), float(row["y"])) for name, row in routed.items()
             if not name.startswith("spare_") and row["status"] != "NONE" and row["block"] != "1"]
    registers = Grid([(x, y) for _, cell, x, y in spares if cell in REGISTERS], args.radius)
    gates = Grid([(x, y) for _, cell, x, y in spares if cell not in REGISTERS | TIES], args.radius)
    by_kind = {kind: Grid([(x, y) for _, cell, x, y in spares if cell == kind], args.radius) for kind in MIX}
    short = 0
    worst = None
    for x, y in cells:
        found = (registers.within(x, y, args.radius), gates.within(x, y, args.radius))
        if found[0] < args.registers or found[1] < args.gates:
            short += 1
            if worst is None or found < worst[0]:
                worst = (found, x, y)
    if not cells:
        failures.append("no placed cell read")
    if short:
        (found_registers, found_gates), x, y = worst
        failures.append(f"{short} cells lack {args.registers} registers and {args.gates} gates within "
                        f"{args.radius:g} um, the worst at ({x:.1f}, {y:.1f}) with {found_registers} and {found_gates}")
    farthest = {kind: max(grid.nearest(x, y) for x, y in cells) if cells else math.inf
                for kind, grid in by_kind.items()}

    # REVISION TIES
    revision_lines = []
    if args.revision is not None:
        value = int(args.revision, 0)
        ties = {}
        opposite = {}
        for name, row in routed.items():
            match = REVISION_TIE.search(name)
            if match and kind_of(row["cell"]).startswith("TIE"):
                ties[int(match.group(1))] = row
            match = SPARE_REVISION.match(name)
            if match:
                opposite[int(match.group(1))] = row
        read = 0
        for bit in range(args.revision_bits):
            tie = ties.get(bit)
            if tie is None:
                failures.append(f"revision bit {bit}: no tie cell")
                continue
            level = 1 if kind_of(tie["cell"]).startswith("TIEHI") else 0
            read |= level << bit
            if int(tie["loads"]) < 1:
                failures.append(f"revision bit {bit}: its tie drives nothing")
            if tie["dont_touch"] != "1":
                failures.append(f"revision bit {bit}: its tie is not dont_touch")
            other = opposite.get(bit)
            if other is None:
                failures.append(f"revision bit {bit}: no tie of the other level")
                continue
            other_level = 1 if kind_of(other["cell"]).startswith("TIEHI") else 0
            reach = math.hypot(float(other["x"]) - float(tie["x"]), float(other["y"]) - float(tie["y"]))
            if other_level == level:
                failures.append(f"revision bit {bit}: the spare tie has the same level")
            if reach > args.revision_reach:
                failures.append(f"revision bit {bit}: the other level's tie is {reach:.2f} um away")
            if int(other["loads"]) != 0:
                failures.append(f"revision bit {bit}: the spare tie drives {other['loads']} loads")
        revision_lines.append(f"revision ties read 0x{read:03X}, expected 0x{value:03X}")
        if read != value:
            failures.append(f"revision ties read 0x{read:03X}, not 0x{value:03X}")

    # REPORT
    print(f"spares {args.level}: {len(clusters)} clusters, {len(spares)} spares, {len(cells)} cells judged")
    print(f"spares {args.level}: largest distance from a cell to a spare of each kind (um): "
          + ", ".join(f"{kind} {distance:.1f}" for kind, distance in farthest.items()))
    for line in revision_lines:
        print(f"spares {args.level}: {line}")
    for failure in failures[:40]:
        print(f"FAIL spares {args.level}: {failure}")
    if len(failures) > 40:
        print(f"FAIL spares {args.level}: {len(failures) - 40} more")
    if failures:
        return 1
    print(f"PASS spares {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
