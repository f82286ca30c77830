#!/usr/bin/env python3
import re
import sys

# Bit 15 of beam 0's even output register. Its data input is the saturated sample ANDed
# with the synchronous reset, so an OR there changes the bit whenever the tile is running.
TARGET = r"\gen_beam[0].allpass.out_even[15]"

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

instance = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\S+)(\s*\()(.*?)\);", re.M | re.S)
cells = {match.group(4): match for match in instance.finditer(text)}
drivers = {}
for name, match in cells.items():
    output = re.search(r"\.Y\(\s*([^)\s]+)\s*\)", match.group(6))
    if output:
        drivers[output.group(1)] = name

flop = next((match for name, match in cells.items() if name.startswith(TARGET)), None)
if flop is None:
    sys.exit(f"equiv_and_to_or: no register {TARGET}")
data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", flop.group(6)).group(1)
gate = cells.get(drivers.get(data))
if gate is None or not gate.group(2).startswith("AND2"):
    sys.exit(f"equiv_and_to_or: {TARGET} is not fed by an AND2 gate")

swapped = gate.group(2).replace("AND2", "OR2", 1)
text = text[:gate.start(2)] + swapped + text[gate.end(2):]
with open(target, "w") as stream:
    stream.write(text)
print(f"equiv_and_to_or: {gate.group(4)} {gate.group(2)} -> {swapped}, feeding {flop.group(4)}")
