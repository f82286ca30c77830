#!/usr/bin/env python3
import re
import sys

# One pin of a copy of the tile's abstract moves half a micron east of where the layout has it.
PIN = "in_valid[1]"
SHIFT_UM = 0.5

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
block = re.search(r"^\s*PIN " + re.escape(PIN) + r"\n.*?^\s*END " + re.escape(PIN) + r"\n", text, re.M | re.S)
if block is None:
    sys.exit(f"handoff_lef_move_pin: no pin {PIN} in {source}")


def microns(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{microns(x1 + SHIFT_UM)} {microns(y1)} {microns(x2 + SHIFT_UM)} {microns(y2)} ;"


moved, count = re.subn(r"(RECT\s+)([-\d. ]+?)\s*;", move, block.group(0))
if count == 0:
    sys.exit(f"handoff_lef_move_pin: pin {PIN} has no shape")
with open(target, "w") as stream:
    stream.write(text[:block.start()] + moved + text[block.end():])
print(f"handoff_lef_move_pin: {count} shapes of {PIN} moved {SHIFT_UM} um east")
