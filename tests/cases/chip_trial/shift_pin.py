"""A faulty copy of an abstract for the chip-level trial: one pin moved along its edge by a
distance, with its opening in the obstruction of its layer moved with it, as an abstract writer
that put the pin in the wrong place would write it. Nothing else changes.

    shift_pin.py ABSTRACT PIN DISTANCE_UM OUT
"""

import re
import sys

import klayout.db as db

DBU = 1000


def rects(text):
    return [tuple(round(float(value) * DBU) for value in rect)
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)]


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def note(pin, distance):
    return (f"# test copy made by tests/cases/chip_trial/shift_pin.py: pin {pin} moved by {distance:g} um "
            "along its edge, with its opening if it has one; not a view of the block\n")


def main():
    source, pin, distance, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(source).read()
    shift = round(distance * DBU)

    section = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not section:
        sys.exit(f"shift_pin: no pin {pin}")
    # the port's own layer lines, not the antenna figures' layer names
    layers = re.findall(r"^\s+LAYER (\S+) ;$", section.group(0), re.M)
    shapes = rects(section.group(0))
    if len(shapes) != 1 or len(set(layers)) != 1:
        sys.exit(f"shift_pin: {pin} is not one rectangle on one layer")
    layer = layers[0]
    x0, y0, x1, y1 = shapes[0]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)
    # along the edge: y on the west and east edges, x on the north and south edges
    if x0 == 0 or x1 == width:
        dx, dy = 0, shift
    elif y0 == 0 or y1 == height:
        dx, dy = shift, 0
    else:
        sys.exit(f"shift_pin: {pin} lies on no edge")

    moved = section.group(0)
    for rect in re.findall(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;", moved):
        moved = moved.replace(rect, "RECT  {} {} {} {} ;".format(
            microns(x0 + dx), microns(y0 + dy), microns(x1 + dx), microns(y1 + dy)))
    text = text.replace(section.group(0), moved)

    # the obstruction of the pin's layer, with the opening that holds the pin moved as well
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    blocks = re.findall(r"(    LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*))", obs.group(1))
    layer_text = [block for block, name, _ in blocks if name == layer]
    if len(layer_text) != 1:
        sys.exit(f"shift_pin: the obstruction has {len(layer_text)} sections on {layer}")
    covered = db.Region()
    for rect in rects(layer_text[0]):
        covered.insert(db.Box(*rect))
    covered.merge()
    pin_box = db.Box(x0, y0, x1, y1)
    free = (db.Region(db.Box(0, 0, width, height)) - covered).merged()
    openings = [polygon for polygon in free.each() if polygon.bbox().overlaps(pin_box)]
    if not openings and (db.Region(pin_box) - covered).is_empty():
        # an abstract with no opening around its pins: only the pin moves
        open(target, "w").write(note(pin, distance) + text)
        print(f"shift_pin: {pin} on {layer} moved by {distance:g} um; no opening on {layer}")
        return
    if len(openings) != 1:
        sys.exit(f"shift_pin: {len(openings)} openings hold {pin} on {layer}")
    opening = db.Region(openings[0])
    if (db.Region(pin_box) - opening).count() != 0:
        sys.exit(f"shift_pin: the opening on {layer} does not hold all of {pin}")
    # Rectangles clear of the moved opening stay as they are; the others lose the moved opening,
    # and the old opening is covered again.
    outline = db.Region(db.Box(0, 0, width, height))
    moved_opening = opening.moved(dx, dy) & outline
    lines = [f"    LAYER {layer} ;"]
    result = db.Region()
    for rect in rects(layer_text[0]):
        box = db.Box(*rect)
        if db.Region(box).overlapping(moved_opening).is_empty():
            parts = [box]
        else:
            parts = [polygon.bbox() for polygon in (db.Region(box) - moved_opening).decompose_trapezoids_to_region().each()]
        for part in parts:
            lines.append(f"     RECT  {microns(part.left)} {microns(part.bottom)} {microns(part.right)} {microns(part.top)} ;")
            result.insert(part)
    for polygon in (opening - moved_opening).decompose_trapezoids_to_region().each():
        part = polygon.bbox()
        lines.append(f"     RECT  {microns(part.left)} {microns(part.bottom)} {microns(part.right)} {microns(part.top)} ;")
        result.insert(part)
    intended = ((covered + opening) - moved_opening) & outline
    if not (result.merged() ^ intended.merged()).is_empty():
        sys.exit(f"shift_pin: the rewritten obstruction on {layer} is not the intended one")
    boxes = lines[1:]
    text = text.replace(layer_text[0], "\n".join(lines) + "\n")

    open(target, "w").write(note(pin, distance) + text)
    print(f"shift_pin: {pin} on {layer} moved by {distance:g} um, {len(boxes)} obstruction rectangles on {layer}")


if __name__ == "__main__":
    main()
