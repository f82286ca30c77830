#!/usr/bin/env python3
import argparse
import sys

from layout import Cover, FormatError, overlaps, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract (LEF) of the block")
parser.add_argument("def_file", help="routed layout (DEF)")
args = parser.parse_args()

try:
    design = read_def(args.def_file, wires=True)
    macro = read_lef(args.lef, design["units"])
except (FormatError, OSError) as error:
    print(f"FAIL read         {error}")
    sys.exit(1)
units = design["units"]
x0, y0 = design["die"][:2]
checked = []
failed = []


def report(item, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {item:<13} {text}")
    checked.append(item)
    if not ok:
        failed.append(item)


def um(value):
    return f"{value / units:.3f}"


def shifted(shape):
    layer, x1, y1, x2, y2 = shape
    return (layer, x1 - x0, y1 - y0, x2 - x0, y2 - y0)


# OUTLINE
die = (design["die"][2] - x0, design["die"][3] - y0)
report("outline", macro["size"] == die,
       f"LEF {um(macro['size'][0])} x {um(macro['size'][1])} um, DEF die {um(die[0])} x {um(die[1])} um")

# PINS
lef_pins = macro["pins"]
def_pins = design["pins"]
only_lef = sorted(set(lef_pins) - set(def_pins))
only_def = sorted(set(def_pins) - set(lef_pins))
wrong = []
for name in sorted(set(lef_pins) & set(def_pins)):
    lef, layout = lef_pins[name], def_pins[name]
    if lef["direction"] != layout["direction"] or lef["use"] != layout["use"]:
        wrong.append(f"{name}: LEF {lef['direction']} {lef['use']}, DEF {layout['direction']} {layout['use']}")
        continue
    lef_shapes = sorted(lef["shapes"])
    def_shapes = sorted(shifted(shape) for shape in layout["shapes"])
    if lef_shapes != def_shapes:
        first_lef = " ".join(str(value) for value in lef_shapes[0]) if lef_shapes else "none"
        first_def = " ".join(str(value) for value in def_shapes[0]) if def_shapes else "none"
        wrong.append(f"{name}: {len(lef_shapes)} LEF shapes ({first_lef}) against {len(def_shapes)} in the DEF ({first_def})")
for name in only_lef:
    wrong.append(f"{name}: in the LEF only")
for name in only_def:
    wrong.append(f"{name}: in the DEF only")
layers = sorted({shape[0] for pin in lef_pins.values() for shape in pin["shapes"]})
report("pins", not wrong, f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, on {' '.join(layers)}, "
       f"{len(wrong)} differ")
for line in wrong[:20]:
    print(f"     {line}")

# OBSTRUCTIONS
# Every routed point of the layout must lie under an obstruction or a pin of its layer.
covered_layers = []
bare = []
points = 0
for layer, spots in sorted(design["wires"].items()):
    rects = list(macro["obstructions"].get(layer, []))
    rects += [shape[1:] for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == layer]
    cover = Cover(rects)
    outside = [(x - x0, y - y0) for x, y in spots if not cover.covers(x - x0, y - y0)]
    points += len(spots)
    covered_layers.append(layer)
    if outside:
        bare.append(f"{layer}: {len(outside)} of {len(spots)} points bare, first at "
                    f"({um(outside[0][0])}, {um(outside[0][1])}) um")
report("obstructions", not bare and points > 0,
       f"{points} routed points on {' '.join(covered_layers) or 'no layer'}, {len(bare)} layers with bare points")
for line in bare:
    print(f"     {line}")

# BLOCKAGES
# A routing blockage of the layout is room kept for the chip, so the abstract leaves it open.
closed = []
count = 0
for layer, holes in sorted(design["blockages"].items()):
    for hole in holes:
        count += 1
        hole = (hole[0] - x0, hole[1] - y0, hole[2] - x0, hole[3] - y0)
        if any(overlaps(rect, hole) for rect in macro["obstructions"].get(layer, [])):
            closed.append(f"{layer}: ({um(hole[0])}, {um(hole[1])}) to ({um(hole[2])}, {um(hole[3])}) um is obstructed")
if count:
    report("blockages", not closed, f"{count} routing blockages on {' '.join(sorted(design['blockages']))}, "
           f"{len(closed)} obstructed in the LEF")
else:
    report("blockages", True, "the layout has no routing blockage")
for line in closed:
    print(f"     {line}")

print(f"check_lef: {macro['name']}: {len(failed)} of {len(checked)} checks failed")
sys.exit(1 if failed else 0)
