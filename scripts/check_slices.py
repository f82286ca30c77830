#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

LIMIT_UM = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed layout (DEF)")
parser.add_argument("plan", help="slice plan (CSV: instance, beam, word, bit, row, site)")
parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance in um")
args = parser.parse_args()

# DEF
# Rows give the site grid, and components the placed origin of each instance. DEF escapes
# brackets in names, which the plan writes plainly.
units = None
rows = []
places = {}
with open(args.def_file) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M):
    rows.append(tuple(int(value) for value in match.groups()))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not rows or components is None:
    sys.exit(f"check_slices: {args.def_file} has no rows or no components")
for entry in components.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

left = min(x for x, _, _ in rows)
bottom = min(y for _, y, _ in rows)
heights = sorted({y for _, y, _ in rows})
row_height = heights[1] - heights[0]
site_width = rows[0][2]

# PLAN
checked, far, missing, worst = 0, [], [], (0.0, "")
with open(args.plan, newline="") as stream:
    for entry in csv.DictReader(stream):
        name = entry["instance"]
        if name not in places:
            missing.append(name)
            continue
        x = left + int(entry["site"]) * site_width
        y = bottom + int(entry["row"]) * row_height
        placed_x, placed_y = places[name]
        distance = math.hypot(placed_x - x, placed_y - y) / units
        checked += 1
        worst = max(worst, (distance, name))
        if distance > args.limit:
            far.append((distance, name, x / units, y / units, placed_x / units, placed_y / units))

# RESULT
for distance, name, x, y, placed_x, placed_y in sorted(far, reverse=True)[:20]:
    print(f"FAR     {name}: site ({x:.3f}, {y:.3f}) um, placed ({placed_x:.3f}, {placed_y:.3f}) um, {distance:.3f} um apart")
for name in missing[:20]:
    print(f"MISSING {name}")
print(f"check_slices: {checked} registers checked, largest distance {worst[0]:.3f} um ({worst[1] or 'none'}), "
      f"{len(far)} over {args.limit:g} um, {len(missing)} missing")
if far or missing or checked == 0:
    print("check_slices: FAIL")
    sys.exit(1)
print("check_slices: PASS")
