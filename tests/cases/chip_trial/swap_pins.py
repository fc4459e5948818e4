"""A faulty copy of an abstract for the views comparison: two pins of one edge, each one rectangle
of the same layer and size, trade places, so that their order along the edge is reversed. The
openings stay where they are, since each still holds a pin. Nothing else changes.

    swap_pins.py ABSTRACT PIN PIN OUT
"""

import re
import sys


def section(text, pin):
    found = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not found:
        sys.exit(f"swap_pins: no pin {pin}")
    layers = set(re.findall(r"^\s+LAYER (\S+) ;$", found.group(0), re.M))
    shapes = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", found.group(0))
    if len(shapes) != 1 or len(layers) != 1:
        sys.exit(f"swap_pins: {pin} is not one rectangle on one layer")
    return found.group(0), layers.pop(), tuple(float(value) for value in shapes[0])


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = [name for name, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def main():
    source, first, second, target = sys.argv[1:5]
    text = open(source).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    (text_a, layer_a, rect_a), (text_b, layer_b, rect_b) = section(text, first), section(text, second)
    edge_a, edge_b = edge(rect_a, width, height), edge(rect_b, width, height)
    if layer_a != layer_b or edge_a is None or edge_a != edge_b:
        sys.exit(f"swap_pins: {first} and {second} are not on one edge and layer")
    if (rect_a[2] - rect_a[0], rect_a[3] - rect_a[1]) != (rect_b[2] - rect_b[0], rect_b[3] - rect_b[1]):
        sys.exit(f"swap_pins: {first} and {second} differ in size")

    rect_line = r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;"
    line_a = re.search(rect_line, text_a).group(0)
    line_b = re.search(rect_line, text_b).group(0)
    swapped_a = text_a.replace(line_a, line_b)
    swapped_b = text_b.replace(line_b, line_a)
    text = text.replace(text_a, swapped_a).replace(text_b, swapped_b)

    note = (f"# test copy made by tests/cases/chip_trial/swap_pins.py: pins {first} and {second} trade places "
            "on their edge; not a view of the block\n")
    open(target, "w").write(note + text)
    print(f"swap_pins: {first} and {second} on the {edge_a} edge ({layer_a}) trade places")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main()
