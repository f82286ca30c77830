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
OUTPUT_PINS = {"Y", "QN", "H", "L"}
PLACEHOLDERS = ("@clock", "@scan_in", "@scan_out", "@scan_enable")


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def kind_of(cell):
    return cell[:-len(FLAVOUR)] if cell.endswith(FLAVOUR) else cell


# The database keeps the escapes of the DEF, which the patch's lists leave out.
def plain(name):
    return name.replace("\\", "")


def pin_nets(text):
    pins = {}
    for item in text.split():
        pin, _, net = item.partition("=")
        if not net:
            raise ValueError(f"unparsed pin {item!r}")
        pins[pin] = plain(net)
    return pins


def read_used(path):
    gates = []
    moves = []
    for row in read_tsv(path):
        if row.get("pins") is None or row.get("instance") is None:
            raise ValueError(f"{path}: unparsed row {row}")
        entry = {"gate": row["gate"], "instance": plain(row["instance"]), "cell": row["cell"],
                 "pins": pin_nets(row["pins"])}
        (moves if row["gate"] == "move" else gates).append(entry)
    return gates, moves


# Nets that the patch chose itself, and the stage after the flag in its chain.
def read_record(path):
    nets = {}
    scan_out_load = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^clock tap (\S+),", line)
            if match:
                nets["@clock"] = plain(match.group(1))
            match = re.match(r"^scan link (\S+) -> flag -> (\S+) on (\S+),", line)
            if match:
                nets["@scan_in"] = plain(match.group(3))
                scan_out_load = f"{plain(match.group(2))}/SI"
            match = re.match(r"^scan enable (\S+),", line)
            if match:
                nets["@scan_enable"] = plain(match.group(1))
    return nets, scan_out_load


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


# The radius rule over a set of spares: the failure line, or None, and the largest distance from
# a cell to a spare of each kind.
def spare_rule(cells, spares, args):
    registers = Grid([(x, y) for _, cell, x, y in spares if cell in REGISTERS], args.radius)
    gates = Grid([(x, y) for _, cell, x, y in spares if cell not in REGISTERS | TIES], args.radius)
    by_kind = {kind: Grid([(x, y) for _, cell, x, y in spares if cell == kind], args.radius) for kind in MIX}
    short = []
    worst = None
    missing = Counter()
    for x, y in cells:
        found = (registers.within(x, y, args.radius), gates.within(x, y, args.radius))
        missing["registers"] += found[0] < args.registers
        missing["gates"] += found[1] < args.gates
        if found[0] < args.registers or found[1] < args.gates:
            short.append((x, y))
            if worst is None or found < worst[0]:
                worst = (found, x, y)
    farthest = {kind: max(grid.nearest(x, y) for x, y in cells) if cells else math.inf
                for kind, grid in by_kind.items()}
    if not short:
        return None, farthest
    (found_registers, found_gates), x, y = worst
    xs = [point[0] for point in short]
    ys = [point[1] for point in short]
    return (f"{len(short)} cells lack {args.registers} registers and {args.gates} gates within "
            f"{args.radius:g} um ({missing['registers']} short of registers, {missing['gates']} of gates), "
            f"in x {min(xs):.1f} to {max(xs):.1f} and y {min(ys):.1f} to {max(ys):.1f}, "
            f"the worst at ({x:.1f}, {y:.1f}) with {found_registers} and {found_gates}"), farthest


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
    parser.add_argument("--used", help="spares_used.tsv of a metal fix")
    parser.add_argument("--record", help="patch_record.txt of that fix, for its clock, scan and enable nets")
    args = parser.parse_args()

    failures = []
    placed = read_tsv(args.placed)
    routed = {row["instance"]: row for row in read_tsv(args.routed)}
    if not placed:
        failures.append("the placement list holds no spare")
    by_plain = {plain(name): row for name, row in routed.items()}

    used_gates, used_moves = read_used(args.used) if args.used else ([], [])
    used = {entry["instance"]: entry for entry in used_gates}
    if args.used and not used_gates:
        failures.append(f"{args.used}: no used spare listed")
    for name, count in Counter(entry["instance"] for entry in used_gates).items():
        if count > 1:
            failures.append(f"{name}: used for {count} gates")
    resolved, scan_out_load = read_record(args.record) if args.record else ({}, None)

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
    unkept = []
    unlocked = []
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
        if row["dont_touch"] != "1":
            unkept.append(name)
        if row["status"] not in ("LOCKED", "FIRM"):
            unlocked.append(f"{name} ({row['status']})")
        if name in used:
            continue
        if int(row["loads"]) != 0:
            failures.append(f"{name}: drives {row['loads']} loads")
        if row["inputs"] and set(row["inputs"].split(",")) != {tie}:
            failures.append(f"{name}: inputs on {row['inputs']}, not only on {tie}")
        if cell in REGISTERS and row["inputs"] != tie:
            failures.append(f"{name}: clock, data or scan pins not tied, so on a tree or in a chain")
    # A flow step that drops the attributes drops them from every spare, so these go in one line.
    for names, what in ((unkept, "not dont_touch"), (unlocked, "not locked")):
        if names:
            failures.append(f"{len(names)} spares {what}: {', '.join(names[:4])}" + (" and more" if len(names) > 4 else ""))
    for cluster in clusters:
        if cluster not in tieoffs:
            failures.append(f"cluster {cluster}: its tie-off is gone")
    placed_names = {row["instance"] for row in placed}
    for name, *_ in spares:
        if name not in placed_names:
            failures.append(f"{name}: a spare that the placement list does not name")

    # USED SPARES
    # Every pin on the net that the used list gives it, an input that the list leaves out still on
    # the cluster's tie, and the output driving the listed pins alone.
    expected_loads = defaultdict(set)
    for entry in used_gates + used_moves:
        for pin, net in entry["pins"].items():
            if net != "-" and not net.startswith("@"):
                expected_loads[net].add(f"{entry['instance']}/{pin}")
    for entry in used_gates:
        name = entry["instance"]
        row = routed.get(name)
        match = SPARE.match(name)
        if row is None or not match:
            failures.append(f"used {entry['gate']}: {name} is no spare of the routed database")
            continue
        if kind_of(row["cell"]) != entry["cell"]:
            failures.append(f"used {entry['gate']}: {name} is {row['cell']}, listed as {entry['cell']}")
        tie = f"spare_{int(match.group(1)):02d}_tie"
        actual = pin_nets(row["pins"])
        for pin in sorted(set(entry["pins"]) - set(actual)):
            failures.append(f"used {entry['gate']}: {name} has no pin {pin}")
        outputs = set()
        for pin, net in sorted(actual.items()):
            want = entry["pins"].get(pin)
            listed = want
            if want in PLACEHOLDERS and want in resolved:
                want = resolved[want]
                listed = f"{entry['pins'][pin]}, {want} in the record"
            if want is None:
                want = "-" if pin in OUTPUT_PINS else tie
            if pin in OUTPUT_PINS and net != "-":
                outputs.add(net)
            if want in PLACEHOLDERS:
                if args.record:
                    failures.append(f"used {entry['gate']}: {want} of {name}/{pin} is not in {args.record}")
                elif net == "-" or TIEOFF.match(net) or re.match(r"^spare_\d+_tie$", net):
                    failures.append(f"used {entry['gate']}: {name}/{pin} on {net}, not a net of the fix")
            elif net != want:
                failures.append(f"used {entry['gate']}: {name}/{pin} on {net}, the used list gives {listed or want}")
        want_loads = set()
        for net in outputs:
            want_loads |= expected_loads[net] - {f"{name}/{pin}" for pin in OUTPUT_PINS}
        scan_stage = "@scan_in" in entry["pins"].values() or "@scan_out" in entry["pins"].values()
        if scan_stage and scan_out_load:
            want_loads.add(scan_out_load)
        loads = {plain(load) for load in row["load_pins"].split()}
        for load in sorted(loads - want_loads):
            # Without the patch's record the next stage of the chain is known only by its pin.
            if scan_stage and not args.record and load.endswith("/SI"):
                continue
            failures.append(f"used {entry['gate']}: {name} drives {load}, which the used list does not give")
        for load in sorted(want_loads - loads):
            failures.append(f"used {entry['gate']}: {name} does not drive {load}")
    for entry in used_moves:
        row = by_plain.get(entry["instance"])
        if row is None:
            failures.append(f"moved pin: no instance {entry['instance']}")
            continue
        actual = pin_nets(row["pins"])
        for pin, net in entry["pins"].items():
            if actual.get(pin) != net:
                failures.append(f"moved pin: {entry['instance']}/{pin} on {actual.get(pin)}, the used list gives {net}")

    # DISTANCES
    # Every other cell with logic, the macros and hardened blocks aside, needs the stated
    # spares within the radius.
    cells = [(float(row["x"]), float(row["y"])) for name, row in routed.items()
             if not name.startswith("spare_") and row["status"] != "NONE"
             and not re.match(r"^(fakeregfile|dbf_tile)", row["cell"])]
    if not cells:
        failures.append("no placed cell read")
    rule, farthest = spare_rule(cells, spares, args)
    if rule:
        failures.append(rule)

    # After a fix the rule is reported again with the free spares alone. Cells that it leaves
    # short are noted, since the fix took those spares by design.
    notes = []
    free_farthest = None
    if used:
        free = [spare for spare in spares if spare[0] not in used]
        rule, free_farthest = spare_rule(cells, free, args)
        notes.append(f"{len(spares) - len(free)} spares used, {len(free)} free")
        if rule:
            notes.append("with free spares only, " + rule)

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
        moved = {entry["instance"] for entry in used_moves}
        read = 0
        for bit in range(args.revision_bits):
            tie = ties.get(bit)
            other = opposite.get(bit)
            if tie is None or other is None:
                failures.append(f"revision bit {bit}: " + ("no tie cell" if tie is None else "no tie of the other level"))
                continue
            if tie["dont_touch"] != "1":
                failures.append(f"revision bit {bit}: its tie is not dont_touch")
            level = 1 if kind_of(tie["cell"]).startswith("TIEHI") else 0
            other_level = 1 if kind_of(other["cell"]).startswith("TIEHI") else 0
            if other_level == level:
                failures.append(f"revision bit {bit}: the spare tie has the same level")
            gap = math.hypot(float(other["x"]) - float(tie["x"]), float(other["y"]) - float(tie["y"]))
            if gap > args.revision_reach:
                failures.append(f"revision bit {bit}: the other level's tie is {gap:.2f} um away")

            # A fix flips the bit by moving its net to the other tie, which then drives it alone.
            driving = [row for row in (tie, other) if int(row["loads"]) > 0]
            if not driving:
                failures.append(f"revision bit {bit}: neither tie drives anything")
                continue
            if len(driving) == 2:
                failures.append(f"revision bit {bit}: both ties drive loads ({tie['loads']} and {other['loads']})")
                continue
            if driving[0] is other:
                level = other_level
                if plain(other["instance"]) not in moved:
                    failures.append(f"revision bit {bit}: the spare tie drives {other['loads']} loads, "
                                    "and no used list moves it")
                else:
                    revision_lines.append(f"revision bit {bit} taken from {plain(other['instance'])}, "
                                          f"its own tie drives nothing")
            read |= level << bit
        revision_lines.append(f"revision ties read 0x{read:03X}, expected 0x{value:03X}")
        if read != value:
            failures.append(f"revision ties read 0x{read:03X}, not 0x{value:03X}")

    # REPORT
    print(f"spares {args.level}: {len(clusters)} clusters, {len(spares)} spares, {len(cells)} cells judged")
    print(f"spares {args.level}: largest distance from a cell to a spare of each kind (um): "
          + ", ".join(f"{kind} {distance:.1f}" for kind, distance in farthest.items()))
    if free_farthest:
        print(f"spares {args.level}: largest distance from a cell to a free spare of each kind (um): "
              + ", ".join(f"{kind} {distance:.1f}" for kind, distance in free_farthest.items()))
    for note in notes:
        print(f"NOTE spares {args.level}: {note}")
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
