#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}

# The DEF reader puts placement blockages on 31/0, a number that the kit's map leaves free.
UNMAPPED = {(31, 0): "PLACEMENT_BLK"}


def layer_names(technology, properties):
    names = {}
    for entry in tree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entry.text or ""):
            names[(int(layer), int(datatype))] = name
    for entry in tree.parse(properties).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        words = re.sub(r"^\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not match or not words:
            continue
        purpose = words[-1].lower()
        if purpose in PURPOSES and len(words) > 1:
            name = "_".join(words[:-1]).upper() + PURPOSES[purpose]
        else:
            name = "_".join(words).upper()
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    names.update(UNMAPPED)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


# CANDIDATES
# The two hierarchies are walked side by side. Shapes and instances found in both cancel, so
# only what is left over is flattened. The layouts can differ only inside the area that these
# left-over shapes cover, on each layer.
class Walk:
    def __init__(self, base, new, layers):
        self.layouts = (base, new)
        self.layers = layers
        self.deltas = {}
        self.flat = {}

    def local(self, side, cell):
        shapes = {}
        layout = self.layouts[side]
        for key in self.layers:
            items = Counter()
            for shape in cell.shapes(layout.layer(*key)).each():
                if shape.is_text():
                    items["T" + str(shape.text)] += 1
                elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    items["P" + str(shape.polygon)] += 1
            shapes[key] = items
        return shapes

    def instances(self, cell):
        items = Counter()
        children = {}
        for instance in cell.each_inst():
            items[placement(instance)] += 1
            children.setdefault(instance.cell.name, instance.cell)
        return items, children

    def flatten(self, side, cell):
        found = self.flat.get((side, cell.cell_index()))
        if found is None:
            layout = self.layouts[side]
            found = {}
            for key in self.layers:
                index = layout.layer(*key)
                found[key] = (db.Region(cell.begin_shapes_rec(index)), list(db.Texts(cell.begin_shapes_rec(index)).each()))
            self.flat[(side, cell.cell_index())] = found
        return found

    def delta(self, base_cell, new_cell):
        """Per layer, the region and texts that are left over on each side, in the cell's frame."""
        pair = (base_cell.cell_index(), new_cell.cell_index())
        if pair in self.deltas:
            return self.deltas[pair]
        result = {key: [[db.Region(), []], [db.Region(), []]] for key in self.layers}

        # Local shapes
        base_shapes, new_shapes = self.local(0, base_cell), self.local(1, new_cell)
        for key in self.layers:
            for side, extra in enumerate((base_shapes[key] - new_shapes[key], new_shapes[key] - base_shapes[key])):
                for item, count in extra.items():
                    for _ in range(count):
                        if item[0] == "T":
                            result[key][side][1].append(db.Text.from_s(item[1:]))
                        else:
                            result[key][side][0].insert(db.Polygon.from_s(item[1:]))

        # Instances
        # Instances of one cell name and placement on both sides are compared below their level,
        # the others are flattened whole.
        (base_instances, base_children), (new_instances, new_children) = self.instances(base_cell), self.instances(new_cell)
        common = base_instances & new_instances
        extra = [base_instances - new_instances, new_instances - base_instances]
        changed = {}
        for name in {key[0] for key in common}:
            below = self.delta(base_children[name], new_children[name])
            if any(len(texts) or not region.is_empty() for sides in below.values() for region, texts in sides):
                changed[name] = below
        for side, cell in enumerate((base_cell, new_cell)):
            if not extra[side] and not changed:
                continue
            for instance in cell.each_inst():
                key = placement(instance)
                if extra[side][key] > 0:
                    extra[side][key] -= 1
                    source = self.flatten(side, instance.cell)
                elif key[0] in changed:
                    source = {layer: sides[side] for layer, sides in changed[key[0]].items()}
                else:
                    continue
                for layer in self.layers:
                    add(result[layer][side], source[layer], instance.cell_inst)
        self.deltas[pair] = result
        return result


def placement(instance):
    array = instance.cell_inst
    shape = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
    return instance.cell.name, str(instance.cplx_trans), shape


def add(target, source, array):
    region, texts = source
    if region.is_empty() and not texts:
        return
    for transform in array.each_cplx_trans():
        target[0].insert(region.transformed(transform))
        target[1].extend(text.transformed(transform) for text in texts)


def compare(base, new, base_top, new_top, key, delta):
    """Shapes only in the base and only in the new layout on one layer, as merged polygons and texts."""
    (base_region, base_texts), (new_region, new_texts) = delta
    texts = Counter(map(str, base_texts)), Counter(map(str, new_texts))
    only = [sum((texts[0] - texts[1]).values()), sum((texts[1] - texts[0]).values())]
    area = base_region ^ new_region
    if not area.is_empty():
        area.merge()
        near = []
        for layout, top in ((base, base_top), (new, new_top)):
            shapes = top.begin_shapes_rec(layout.layer(*key))
            shapes.region = area
            near.append(db.Region(shapes) & area)
        only[0] += (near[0] - near[1]).count()
        only[1] += (near[1] - near[0]).count()
    return only


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allowed", required=True, help="file of layer names that may differ")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--props", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--label", default="layers")
    args = parser.parse_args()

    failures = []
    names = layer_names(args.tech, args.props)
    with open(args.allowed) as handle:
        allowed = set(re.sub(r"#.*", "", handle.read()).split())
    for name in sorted(allowed - set(names.values())):
        failures.append(f"allowed layer {name} is not a layer of the kit")

    # LAYOUTS
    base, base_top = read(args.base)
    new, new_top = read(args.new)
    if base_top.name != new_top.name:
        failures.append(f"top cells differ: {base_top.name} and {new_top.name}")
    if base.dbu != new.dbu:
        failures.append(f"database units differ: {base.dbu} and {new.dbu}")
    if failures:
        for failure in failures:
            print(f"FAIL {args.label}: {failure}")
        return 1
    layers = sorted({(info.layer, info.datatype) for layout in (base, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for key in layers:
        base.layer(*key)
        new.layer(*key)

    # COMPARISON
    deltas = Walk(base, new, layers).delta(base_top, new_top)
    print(f"{'layer':<16}{'GDS':>8}{'only in base':>14}{'only in new':>13}  verdict")
    differ = 0
    for key in layers:
        name = names.get(key, "?")
        only = compare(base, new, base_top, new_top, key, deltas[key])
        if name == "?":
            verdict = "FAIL unknown"
            failures.append(f"layer {key[0]}/{key[1]} has no name in the kit's map")
        elif not any(only):
            verdict = "same"
        elif name in allowed:
            verdict = "allowed"
        else:
            verdict = "FAIL"
            failures.append(f"{name} ({key[0]}/{key[1]}) differs and may not")
        differ += bool(any(only))
        print(f"{name:<16}{f'{key[0]}/{key[1]}':>8}{only[0]:>14}{only[1]:>13}  {verdict}")

    # VERDICT
    for failure in failures:
        print(f"FAIL {args.label}: {failure}")
    summary = f"{len(layers)} layers, {differ} differ, allowed: {' '.join(sorted(allowed))}"
    print(f"{'FAIL' if failures else 'PASS'} {args.label}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL layers: {type(error).__name__}: {error}")
        sys.exit(1)
