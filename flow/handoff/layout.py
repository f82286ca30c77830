import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"^\s*(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$")

# DEF orientation as (x, y) -> (x', y') of a shape relative to its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# The readers take what the router writes: rectangles only, one macro a LEF and one routing
# statement a DEF line. Any other shape in a section that they read raises this, so that a
# check never passes on a file that it only half read.
class FormatError(Exception):
    pass


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF
# Coordinates are returned in database units of the DEF that the LEF is compared with.
def read_lef(path, units):
    def dbu(text):
        return round(float(text) * units)

    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise FormatError(f"{path}:{number}: a second MACRO")
                macro["name"] = words[1]
            elif key == "ORIGIN" and any(float(word) != 0 for word in words[1:3]):
                raise FormatError(f"{path}:{number}: an ORIGIN other than 0 0 is not read")
            elif key == "SIZE":
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise FormatError(f"{path}:{number}: RECT with {len(values)} values")
                rect = normal(*(dbu(value) for value in values))
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer,) + rect)
                else:
                    raise FormatError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key in ("POLYGON", "VIA"):
                raise FormatError(f"{path}:{number}: {key} is not read")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if macro["name"] is None or macro["size"] is None:
        raise FormatError(f"{path}: no MACRO with a SIZE")
    return macro


# DEF
def sections(path):
    """Yields (section, line number, line) for every line, with the name of the section it is in."""
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            head = line.split(None, 2)
            if head and head[0] == "END" and len(head) > 1 and head[1].rstrip(";") == section:
                section = None
                continue
            if section is None and head and head[0] in ("PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "COMPONENTS"):
                section = head[0]
                continue
            yield section, number, line


def read_def(path, wires=False):
    design = {"units": None, "die": None, "pins": {}, "blockages": {}, "wires": {}}
    statement = []
    for section, number, line in sections(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    raise FormatError(f"{path}:{number}: DIEAREA is not a rectangle")
                design["die"] = normal(*points[0], *points[1])
            continue

        if section in ("PINS", "BLOCKAGES"):
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "PINS":
                    read_pin(path, number, text, design["pins"])
                else:
                    read_blockage(path, number, text, design["blockages"])

        elif wires and section in ("NETS", "SPECIALNETS"):
            match = ROUTE.match(line)
            if match:
                read_route(match.group(1), match.group(2), design["wires"])
    if design["units"] is None or design["die"] is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA")
    return design


def read_pin(path, number, text, pins):
    head = re.match(r"\s*-\s+(\S+)", text)
    if not head:
        raise FormatError(f"{path}:{number}: pin without a name")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pins[head.group(1)] = pin
    for key, value in re.findall(r"\+\s+(DIRECTION|USE)\s+(\S+)", text):
        pin[key.lower()] = value
    # Each PORT lists its shapes and then its placement.
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise FormatError(f"{path}:{number}: pin {head.group(1)} has a polygon or via, which is not read")
        placement = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if placement is None:
            raise FormatError(f"{path}:{number}: pin {head.group(1)} is not placed")
        x0, y0, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            ax, ay = turn(int(x1), int(y1))
            bx, by = turn(int(x2), int(y2))
            pin["shapes"].append((layer,) + normal(ax + x0, ay + y0, bx + x0, by + y0))


def read_blockage(path, number, text, blockages):
    match = re.match(r"\s*-\s+LAYER\s+(\S+)", text)
    if not match:
        return                                  # placement blockages carry no layer
    if "POLYGON" in text:
        raise FormatError(f"{path}:{number}: a polygon blockage is not read")
    for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        blockages.setdefault(match.group(1), []).append(normal(int(x1), int(y1), int(x2), int(y2)))


def read_route(layer, rest, wires):
    points = wires.setdefault(layer, [])
    last = None
    for x, y in POINT.findall(rest.split("RECT")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    patch = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if patch and last is not None:
        dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
        points.append((last[0] + dx1, last[1] + dy1))
        points.append((last[0] + dx2, last[1] + dy2))


# RECTANGLES
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, hole):
    """rect less hole, as up to four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    pieces = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


class Cover:
    """Answers whether a point lies on any of a set of rectangles, through a grid of buckets."""

    def __init__(self, rects, step=10000):
        self.step = step
        self.buckets = {}
        for rect in rects:
            for i in range(rect[0] // step, rect[2] // step + 1):
                for j in range(rect[1] // step, rect[3] // step + 1):
                    self.buckets.setdefault((i, j), []).append(rect)

    def covers(self, x, y):
        for rect in self.buckets.get((x // self.step, y // self.step), ()):
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                return True
        return False
