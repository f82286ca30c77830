import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--shift", type=float, default=0.054, help="um in x, one placement site")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.base)
top = layout.top_cell()

# The first named logic cell that is neither a spare, a filler, a tap nor a via.
for instance in top.each_inst():
    name = instance.property(1)
    cell = instance.cell.name
    if name and not name.startswith("spare_") and "_ASAP7_75t_" in cell \
            and not re.match(r"(FILLER|TAPCELL|DECAP|TIE)", cell):
        break
else:
    raise SystemExit("layers case: no logic cell found")

before = instance.dcplx_trans
instance.transform(db.DTrans(db.DVector(args.shift, 0)))
layout.write(args.out)
print(f"layers case: {name} ({cell}) moved from {before.disp} to {instance.dcplx_trans.disp}")
