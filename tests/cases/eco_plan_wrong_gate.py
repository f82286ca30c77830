#!/usr/bin/env python3
import json
import sys

# The first new AND2 of the plan becomes an OR2 on the same pins, so the patched netlist no
# longer computes the changed cone and the planner's own check must fail on it.
source, target = sys.argv[1:3]
with open(source) as stream:
    plan = json.load(stream)

gate = next((cell for cell in plan["cells"] if cell["master"].startswith("AND2x2")), None)
if gate is None:
    sys.exit("eco_plan_wrong_gate: the plan adds no AND2 gate")
swapped = gate["master"].replace("AND2x2", "OR2x2", 1)
print(f"eco_plan_wrong_gate: {gate['name']} {gate['master']} -> {swapped}, output {gate['pins']['Y']}")
gate["master"] = swapped
with open(target, "w") as stream:
    json.dump(plan, stream, indent=1)
