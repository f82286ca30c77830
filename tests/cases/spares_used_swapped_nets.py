#!/usr/bin/env python3
import csv
import sys

source, target = sys.argv[1:3]
with open(source, newline="") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)

# The first gate whose first two pins are on two different nets of the routed design.
for row in rows:
    if row["gate"] == "move":
        continue
    pins = row["pins"].split()
    (first_pin, first_net), (second_pin, second_net) = (pin.split("=", 1) for pin in pins[:2])
    if first_net != second_net and not first_net.startswith("@") and not second_net.startswith("@"):
        pins[:2] = [f"{first_pin}={second_net}", f"{second_pin}={first_net}"]
        row["pins"] = " ".join(pins)
        print(f"spares_used_swapped_nets: {row['gate']} ({row['instance']}) lists {row['pins']}")
        break
else:
    sys.exit("spares_used_swapped_nets: no gate with two different input nets")

with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
