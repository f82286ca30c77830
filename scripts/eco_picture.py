#!/usr/bin/env python3
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
COLOURS = {"M2": "#2060d0", "M3": "#10a040", "M4": "#d08000"}
WIDTH = 1800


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


def read_def(path, touched):
    units, cells, wires = 1000.0, [], []
    section, name = None, None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                cells.append(match.groups())
        elif section == "NETS":
            match = NET.match(line)
            if match:
                name = match.group(1).replace("\\", "")
            if name not in touched:
                continue
            route = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not route:
                continue
            layer, points = route.group(1), POINT.findall(route.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
    return units, cells, wires


def main():
    def_path, used_path, touched_path, area, output, *lefs = sys.argv[1:]
    x0, y0, x1, y1 = (float(value) for value in area.split(","))
    scale = WIDTH / (x1 - x0)
    sizes = read_sizes(lefs)
    used, moved = set(), set()
    for line in open(used_path).read().splitlines()[1:]:
        fields = line.split("\t")
        name = fields[1].replace("\\", "")
        (moved if fields[0] == "move" and not name.startswith("spare_") else used).add(name)
    touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}
    units, cells, wires = read_def(def_path, touched)
    shapes = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
            continue
        plain = name.replace("\\", "")
        if plain in used:
            colour, rank = "#d01010", 2
        elif plain in moved:
            colour, rank = "#8030c0", 2
        elif plain.startswith("spare_"):
            colour, rank = "#f0a0a0", 1
        else:
            colour, rank = "#c8c8c8", 0
        shapes.append((rank, f'<rect x="{(left - x0) * scale:.1f}" y="{(y1 - bottom - height) * scale:.1f}" '
                             f'width="{width * scale:.1f}" height="{height * scale:.1f}" fill="{colour}" '
                             f'stroke="white" stroke-width="0.5"/>'))
    for layer, (ax, ay), (bx, by) in wires:
        if layer not in COLOURS:
            continue
        # Segments are drawn as filled rectangles, which every SVG renderer colours.
        left = (min(ax, bx) / units - x0) * scale - 2
        top = (y1 - max(ay, by) / units) * scale - 2
        width = abs(bx - ax) / units * scale + 4
        height = abs(by - ay) / units * scale + 4
        shapes.append((3, f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" '
                          f'fill="{COLOURS[layer]}"/>'))
    shapes.sort(key=lambda shape: shape[0])
    with open(output, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{(y1 - y0) * scale:.0f}">\n')
        out.write('<rect width="100%" height="100%" fill="white"/>\n')
        out.write("\n".join(shape for _, shape in shapes) + "\n</svg>\n")
    print(f"eco_picture: {sum(1 for rank, _ in shapes if rank == 2)} used spares, "
          f"{sum(1 for rank, _ in shapes if rank == 3)} wire segments of {len(touched)} touched nets")


if __name__ == "__main__":
    main()
