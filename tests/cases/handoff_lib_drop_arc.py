#!/usr/bin/env python3
import re
import sys

# The clock-to-output arcs of one tile output go missing from a copy of its timing model, as
# if the model had been written with that port held constant.
PIN = "out_valid[1]"

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

head = re.search(r'\bpin\s*\(\s*"?' + re.escape(PIN) + r'"?\s*\)\s*\{', text)
if head is None:
    sys.exit(f"handoff_lib_drop_arc: no pin {PIN} in {source}")


def block_end(start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"handoff_lib_drop_arc: unbalanced braces after {PIN}")


end = block_end(head.end() - 1)
body = text[head.end():end]
kept, dropped, position = [], 0, 0
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
    if timing.start() < position:
        continue
    stop = block_end(head.end() + timing.end() - 1) - head.end()
    kept.append(body[position:timing.start()])
    position = stop
    dropped += 1
kept.append(body[position:])
if dropped == 0:
    sys.exit(f"handoff_lib_drop_arc: pin {PIN} has no timing group")
with open(target, "w") as stream:
    stream.write(text[:head.end()] + "".join(kept) + text[end:])
print(f"handoff_lib_drop_arc: {dropped} timing groups of {PIN} left out")
