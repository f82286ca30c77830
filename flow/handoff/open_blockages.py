#!/usr/bin/env python3
import argparse
import re
import sys

from layout import FormatError, read_def, subtract

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract written by the router")
parser.add_argument("def_file", help="routed layout (DEF) of the same block")
parser.add_argument("out", help="abstract with the blockages open")
args = parser.parse_args()

try:
    design = read_def(args.def_file)
except FormatError as error:
    sys.exit(f"open_blockages: {error}")
units = design["units"]
holes = design["blockages"]


def microns(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


# OBSTRUCTIONS
# The abstract blocks every layer in use over the whole die. No shape of the block lies under
# a routing blockage (the monitor keep-out on M1 to M5, M8 and M9), so the obstructions of
# that layer are cut back there to leave the square to the chip.
lines = []
in_obs = False
layer = None
opened = {}
with open(args.lef) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in holes:
            values = [float(word) for word in words[1:5]]
            pieces = [tuple(round(value * units) for value in values)]
            for hole in holes[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            indent = re.match(r"\s*", line).group(0)
            for piece in pieces:
                lines.append(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;\n")
            opened[layer] = len(holes[layer])
            continue
        lines.append(line)

with open(args.out, "w") as stream:
    stream.writelines(lines)
print(f"open_blockages: {sum(opened.values())} blockages opened on {' '.join(sorted(opened))}")
