#!/usr/bin/env python3
import re
import sys

# Bit 5 of a beam's recursion state, a register in the middle of the slice columns: beam 2
# unless the third argument names another.
SHIFT_UM = 3.0

source, target = sys.argv[1:3]
beam = sys.argv[3] if len(sys.argv) > 3 else "2"
TARGET = rf"gen_beam\[{beam}\].allpass.recursion_even.y\[5\]$_SDFF_PP0_"
with open(source) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = re.compile(r"(-\s+" + re.escape(TARGET) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(SHIFT_UM * units)), text, count=1)
if count != 1:
    sys.exit(f"slice_move_register: no {TARGET} in {source}")
with open(target, "w") as stream:
    stream.write(text)
