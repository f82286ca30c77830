"""Writes an ECO plan (JSON) as Tcl lists for the layout scripts, which read no JSON."""
import json
import sys


def braced(text):
    text = str(text)
    # Braces keep the database's bracket escapes as they are.
    if "{" in text or "}" in text or text.endswith("\\"):
        raise SystemExit(f"plan_to_tcl: name with a brace or a trailing backslash: {text}")
    return "{" + text + "}"


def main():
    plan = json.load(open(sys.argv[1]))
    lines = []
    lines.append("set plan_nets {" + " ".join(braced(name) for name in plan["nets"]) + "}")
    lines.append("set plan_cells {")
    for cell in plan["cells"]:
        pins = " ".join(braced(pin) + " " + braced(net) for pin, net in cell["pins"].items())
        lines.append(f"    {{{braced(cell['name'])} {braced(cell['master'])} {cell['x']:.4f} {cell['y']:.4f} {{{pins}}}}}")
    lines.append("}")
    lines.append("set plan_moves {")
    for move in plan["reconnect"]:
        lines.append("    {" + " ".join(braced(move[key]) for key in ("inst", "pin", "old_net", "net")) + "}")
    lines.append("}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
