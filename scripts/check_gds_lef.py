# GDS against the abstract

import argparse
import os
import re
import sys

import klayout.db as db


def read_layer_map(technology):
    with open(technology) as source:
        text = source.read()
    maps = [found for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text) if found]
    if len(maps) != 1:
        sys.exit(f"GDS-LEF FAIL: no single layer map in {technology}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(path, macro):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(float(value) for value in words[1:5])
                pins[pin].append((layer, box))
            elif words[:2] == ["END", macro]:
                break
    if size is None:
        sys.exit(f"GDS-LEF FAIL: macro {macro} has no SIZE in {path}")
    return size, origin, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--technology", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--top", default="qde")
    arguments = parser.parse_args()

    layers = read_layer_map(arguments.technology)
    size, origin, pins = read_lef(arguments.lef, arguments.top)
    print(f"LEF {arguments.lef}: {arguments.top} {size[0]} x {size[1]} um, {len(pins)} pins")

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"GDS-LEF FAIL: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    tolerance = 1

    def to_box(corners):
        return db.Box(*[round(value / dbu) for value in corners])

    def shapes_on(name):
        if name not in layers:
            return None
        index = layout.find_layer(*layers[name])
        if index is None:
            return None
        return cell.shapes(index)

    def same_box(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(
            (first.left, first.bottom, first.right, first.top),
            (second.left, second.bottom, second.right, second.top)))

    failures = []

    # Compare the outline
    outline = to_box((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
    die = shapes_on("DIEAREA")
    die_boxes = [shape.bbox() for shape in die.each()] if die is not None else []
    if len(die_boxes) != 1 or not same_box(die_boxes[0], outline):
        failures.append(f"die area {[str(box.to_dtype(dbu)) for box in die_boxes]} differs from the LEF outline {outline.to_dtype(dbu)}")
    if not same_box(cell.bbox(), outline):
        failures.append(f"cell extent {cell.bbox().to_dtype(dbu)} differs from the LEF outline {outline.to_dtype(dbu)}")
    print(f"GDS {arguments.gds}: die area {', '.join(str(box.to_dtype(dbu)) for box in die_boxes)}")

    # Gather the labels of every metal
    labels = {}
    for name in layers:
        if not name.endswith(".LABEL"):
            continue
        shapes = shapes_on(name)
        if shapes is None:
            continue
        metal = name[:-len(".LABEL")]
        for shape in shapes.each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((metal, db.Point(text.x, text.y)))
    print(f"GDS labels: {sum(len(found) for found in labels.values())} of {len(labels)} names")

    # Match each pin with its label and shapes
    pin_shapes = {}
    checked = 0
    for pin, rectangles in sorted(pins.items()):
        boxes = [(layer, to_box(box)) for layer, box in rectangles]
        found = labels.get(pin, [])
        if not found:
            failures.append(f"pin {pin} has no label in the GDS")
        for metal, point in found:
            if not any(layer == metal and box.enlarged(tolerance, tolerance).contains(point) for layer, box in boxes):
                failures.append(f"label {pin} on {metal} at {point.to_dtype(dbu)} lies outside the LEF pin")
        for layer, box in boxes:
            key = (layer, box.left, box.bottom, box.right, box.top)
            if layer not in pin_shapes:
                drawn = []
                for purpose in (layer + ".PIN", layer):
                    shapes = shapes_on(purpose)
                    if shapes is not None:
                        drawn.extend(shape.bbox() for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths))
                pin_shapes[layer] = {(item.left, item.bottom, item.right, item.top) for item in drawn}
            if key[1:] not in pin_shapes[layer]:
                failures.append(f"pin {pin} on {layer} at {box.to_dtype(dbu)} has no shape of that size in the GDS")
        checked += 1

    # Every label must name a pin of the abstract
    for text in sorted(set(labels) - set(pins)):
        failures.append(f"label {text} has no pin in the LEF")

    print(f"Checked {checked} pins against their labels and shapes")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        print(f"GDS-LEF FAIL ({len(failures)} differences)")
        sys.exit(1)
    print("GDS-LEF PASS")


if __name__ == "__main__":
    main()
