#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path


def statement(text, name):
    match = re.compile(rf"\s{re.escape(name)}\s+\(").search(text)
    if not match:
        sys.exit(f"scan_shift_break: no instance {name}")
    return match.start(), text.index(";", match.start())


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.compile(rf"\.{pin}\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"scan_shift_break: {name} has no pin {pin}")
    return match


def set_pin(text, name, pin, net):
    match = pin_net(text, name, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    mode, netlist, trace, output = sys.argv[1:5]
    text = Path(netlist).read_text()
    chains = json.loads(Path(trace).read_text())["chains"]

    # Chain 0 continues into the second half of chain 1, and chain 1 into that of chain 0.
    if mode == "swap":
        first = chains[0]["order"][len(chains[0]["order"]) // 2]
        second = chains[1]["order"][len(chains[1]["order"]) // 2]
        first_net = pin_net(text, first, "SI").group(1)
        second_net = pin_net(text, second, "SI").group(1)
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"scan_shift_break: SI of {first} and {second} swapped")

    # A flop in the middle of chain 2 loads its functional input while the chain shifts.
    # The tile has no tie cell left, so the pin takes a constant.
    elif mode == "enable":
        flop = chains[2]["order"][len(chains[2]["order"]) // 2]
        text = set_pin(text, flop, "SE", "1'b0")
        print(f"scan_shift_break: SE of {flop} tied low")

    else:
        sys.exit(f"scan_shift_break: unknown mode {mode}")
    Path(output).write_text(text)


if __name__ == "__main__":
    main()
