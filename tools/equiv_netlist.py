#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+([\w$]+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_netlist: no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("equiv_netlist: no port " + ", ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # The port is declared again as a wire, so that the logic that drove it stays.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("equiv_netlist: no output declaration of " + port)
    return text


def tie_pins(text, cell, pin, value):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\S+)\s*\(.*?\);", re.M | re.S)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\{[^}]*\}|[^()]*)\)", re.S)
    count = 0

    def rewrite(match):
        nonlocal count
        body, found = connection.subn("." + pin + "(" + value + ")", match.group(0), count=1)
        count += found
        return body

    text = instance.sub(rewrite, text)
    if count == 0:
        sys.exit(f"equiv_netlist: no instance of {cell} with pin {pin}")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[], help="CELL.PIN=VALUE")
    options = parser.parse_args()

    with open(options.source) as stream:
        text = stream.read()

    if options.remove_port:
        text = drop_ports(text, options.remove_port)

    for tie in options.tie:
        target, value = tie.split("=", 1)
        cell, pin = target.split(".", 1)
        text, count = tie_pins(text, cell, pin, value)
        print(f"equiv_netlist: {cell}.{pin} tied to {value} on {count} instances")

    with open(options.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
