#!/usr/bin/env python3
"""Negative slack of a level's last routed stage, held against the open items."""
import argparse
import re
import sys
from pathlib import Path

WORST = re.compile(r"^worst slack: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
FAILING = re.compile(r"^failing endpoints: setup (\d+), hold (\d+)$")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    # A row for the level's slack check, or for one of its items, covers the miss.
    return [key for key in keys if key == f"{level}:{check}" or key.startswith(f"{level}:{check}:")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="timing report of the routed stage")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    worst = failing = None
    for line in Path(args.report).read_text().splitlines():
        if match := WORST.match(line):
            worst = (float(match[1]), float(match[2]))
        elif match := FAILING.match(line):
            failing = (int(match[1]), int(match[2]))
    if worst is None or failing is None:
        print(f"FAIL flow slack {args.level}: no worst slack or failing endpoints line in {args.report}")
        return 1

    keys = pending_keys(args.pending)
    failures = []
    for kind, slack, count in (("setup", worst[0], failing[0]), ("hold", worst[1], failing[1])):
        text = f"{kind} {slack:+.1f} ps, {count} failing endpoints"
        if slack >= 0:
            print(f"flow slack {args.level}: {text}")
            continue
        rows = listed(keys, args.level, "slack")
        if rows:
            print(f"flow slack {args.level}: {text}, listed as {' '.join(rows)}")
        else:
            failures.append(f"{text}, and {args.pending} lists no {args.level}:slack row")
    for failure in failures:
        print(f"FAIL flow slack {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
