#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<name>\w+)_ASAP7_75t_(?P<vt>\w+)$")
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|module|endmodule)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VTS = ("L", "R", "SL")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names end at white space and may hold a semicolon, so they are masked first.
    escaped = []

    def mask(match):
        escaped.append(match.group(0))
        return f"\\escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", mask, text)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")

    by_vt = Counter()
    excluded = Counter()
    for statement in statements(text):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        master = match.group("master")
        cell = CELL.match(master)
        if not cell:
            excluded[f"macro {master}"] += 1
        elif PHYSICAL.match(master):
            excluded[f"physical {cell.group('name')}"] += 1
        elif cell.group("vt") in VTS:
            by_vt[cell.group("vt")] += 1
        else:
            raise ValueError(f"{path}: unknown threshold flavour in {master}")
    return modules[0], by_vt, excluded


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in flat netlists")
    parser.add_argument("netlists", nargs="+", help="flat netlists, one for each level")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.netlists:
        try:
            design, by_vt, excluded = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt_share {error}")
            failed = True
            continue
        total = sum(by_vt.values())
        if total == 0:
            print(f"FAIL slvt_share {path}: no standard cells")
            failed = True
            continue
        share = 100.0 * by_vt["SL"] / total
        passed = share <= arguments.limit
        failed |= not passed
        flavours = ", ".join(f"{vt} {by_vt[vt]}" for vt in VTS)
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) or "none"
        print(f"{'PASS' if passed else 'FAIL'} slvt_share {design}: {share:.1f}% SLVT of {total} standard cells "
              f"({flavours}), limit {arguments.limit:.0f}%, left out: {left_out} ({path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
