"""Draws the cells of a routed DEF over an area as SVG: the ECO's cells red, start cells grey,
macros and tiles as outlines. Fill and taps are left out."""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRMLOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, changes, area, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    x0, y0, x1, y1 = (float(value) for value in area.split(","))
    sizes = read_sizes(lefs)
    new = {line.split("\t")[1] for line in open(changes) if line.startswith("added\t")}
    scale = 1800 / (x1 - x0)
    units = 1000.0
    shapes = []
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if in_components else None
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
            continue
        is_new = name.replace("\\", "") in {cell.replace("\\", "") for cell in new}
        big = width * height > 100
        colour = "#d01010" if is_new else ("none" if big else "#b8b8b8")
        stroke = ' stroke="#404040" stroke-width="2"' if big else ""
        shapes.append((is_new, f'<rect x="{(left - x0) * scale:.1f}" y="{(y1 - bottom - height) * scale:.1f}" '
                               f'width="{width * scale:.1f}" height="{height * scale:.1f}" fill="{colour}"{stroke}/>'))
    shapes.sort(key=lambda shape: shape[0])
    with open(output, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1800" height="{(y1 - y0) * scale:.0f}">\n')
        out.write('<rect width="100%" height="100%" fill="white"/>\n')
        out.write("\n".join(shape for _, shape in shapes) + "\n</svg>\n")


if __name__ == "__main__":
    main()
