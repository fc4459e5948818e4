"""The nets that the change order rewired, against the start layout, by cause.

Compares the routing of every net of the final DEF with the start DEF: nets that are new, nets
that are gone, and nets whose wires changed, which are split into those whose pins the change
order touched (the lists of its stages), those whose old wires crossed a cell that the change
order added (with 1 um around it), those whose old wires made room for a new wire, and the rest.
A net made room when a wire or via that it lost overlaps, or comes closer than the layer's
minimum spacing to, a wire or via that a net with a traced cause gained on the same metal layer
(a new net, or one of the nets above, in turn). Via and layer sizes come from the technology
LEF beside CELL.lef. A net with new wires and no traced cause is a miss, and so is a port net
whose wires changed: the port nets' wires belong to the abstract that chip integration holds.

usage: eco_nets.py START.def FINAL.def CELL.lef TOUCHED.txt... > REPORT
"""

import math
import os
import re
import sys
from collections import defaultdict

GRID = 20000


def section(text, name):
    start = text.find(f'\n{name} ')
    end = text.find(f'\nEND {name}', start)
    if start < 0 or end < 0:
        sys.exit(f'eco_nets: no {name} section')
    return text[start:end]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    nets, ports = {}, set()
    for chunk in re.split(r'\n\s*- ', section(text, 'NETS'))[1:]:
        name = chunk.split(None, 1)[0]
        routed = chunk.find('+ ROUTED')
        nets[name] = chunk[routed:] if routed >= 0 else ''
        if re.search(r'\(\s*PIN\s', chunk.split('+', 1)[0]):
            ports.add(name)
    cells = {}
    pattern = r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    for match in re.finditer(pattern, section(text, 'COMPONENTS')):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not nets or not cells:
        sys.exit(f'eco_nets: {path} holds no nets or no cells')
    return nets, ports, cells


def read_sizes(path):
    sizes, macro = {}, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def segments(routing):
    found = []
    for line in routing.split('\n'):
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', line)
        previous = None
        for x, y in points:
            x = previous[0] if x == '*' else int(x)
            y = previous[1] if y == '*' else int(y)
            if previous is None:
                found.append((x, y, x, y))
            else:
                found.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            previous = (x, y)
    return found


def read_tech(path):
    widths, spacings, vias = {}, {}, {}
    block = kind = layer = None
    routing = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            head = words[0].upper()
            if block is None:
                if head in ('LAYER', 'VIA', 'VIARULE') and len(words) > 1 and not line.rstrip().endswith(';'):
                    block, kind, layer, routing = words[1], head, None, False
                    if kind == 'VIA':
                        vias[block] = []
            elif head == 'END' and words[1:2] == [block]:
                block = None
            elif kind == 'LAYER' and head == 'TYPE':
                routing = words[1] == 'ROUTING'
            elif kind == 'LAYER' and routing and head == 'WIDTH' and len(words) == 2:
                widths[block] = round(float(words[1]) * 1000)
            elif kind == 'LAYER' and routing and head == 'SPACING' and len(words) == 2:
                spacings.setdefault(block, round(float(words[1]) * 1000))
            # first row of a spacing table: the spacing of the narrowest wire
            elif kind == 'LAYER' and routing and head == 'WIDTH' and len(words) > 2 and float(words[1]) == 0:
                spacings.setdefault(block, round(float(words[2]) * 1000))
            elif kind == 'VIA' and head == 'LAYER':
                layer = words[1]
            elif kind == 'VIA' and head == 'RECT' and layer in widths:
                vias[block].append((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
    if not vias or not widths or set(spacings) != set(widths):
        sys.exit(f'eco_nets: {path} holds no routing layers, spacings or vias')
    return widths, spacings, vias


def metal(routing, widths, vias):
    found = set()
    for line in routing.split('\n'):
        match = re.match(r'\s*(?:\+ ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s+(.*?)\s*;?\s*$', line)
        if not match:
            continue
        layer, rest = match.groups()
        if layer not in widths:
            sys.exit(f'eco_nets: no width for {layer}')
        shape = rest.split('RECT')
        points = []
        for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', shape[0]):
            points.append((points[-1][0] if x == '*' else int(x), points[-1][1] if y == '*' else int(y)))
        if len(shape) > 1:
            x0, y0, x1, y1 = map(int, re.findall(r'-?\d+', shape[1])[:4])
            found.add((layer, points[0][0] + x0, points[0][1] + y0, points[0][0] + x1, points[0][1] + y1))
            continue
        half = widths[layer] // 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            found.add((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
        via = shape[0].rsplit(')', 1)[-1].strip()
        if via:
            if via not in vias:
                sys.exit(f'eco_nets: no via {via}')
            x, y = points[-1]
            for name, x0, y0, x1, y1 in vias[via]:
                found.add((name, x + x0, y + y0, x + x1, y + y1))
    return found


def gap(one, other):
    return math.hypot(max(0, one[1] - other[3], other[1] - one[3]), max(0, one[2] - other[4], other[2] - one[4]))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start_nets, start_ports, start_cells = read_def(sys.argv[1])
    final_nets, final_ports, final_cells = read_def(sys.argv[2])
    sizes = read_sizes(sys.argv[3])
    touched = set()
    for path in sys.argv[4:]:
        with open(path) as stream:
            touched |= set(stream.read().split())

    grid = defaultdict(list)
    added = 0
    for name, (master, x, y) in final_cells.items():
        if name in start_cells or master.startswith('sg13g2_fill_'):
            continue
        if master not in sizes:
            sys.exit(f'eco_nets: no size for {master}')
        width, height = sizes[master]
        box = (x - 1000, y - 1000, x + width + 1000, y + height + 1000)
        added += 1
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                grid[(gx, gy)].append(box)

    def crosses_new_cell(routing):
        for x0, y0, x1, y1 in segments(routing):
            for gx in range(x0 // GRID, x1 // GRID + 1):
                for gy in range(y0 // GRID, y1 // GRID + 1):
                    for box in grid.get((gx, gy), ()):
                        if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                            return True
        return False

    new = sorted(set(final_nets) - set(start_nets))
    gone = sorted(set(start_nets) - set(final_nets))
    changed = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    by_pins = [name for name in changed if name in touched]
    rest = [name for name in changed if name not in touched]
    by_cells = [name for name in rest if crosses_new_cell(start_nets[name])]
    other = [name for name in rest if name not in by_cells]
    ports = sorted(name for name in changed if name in start_ports)

    # the shapes each net lost and gained, as metal rectangles
    tech = os.path.join(os.path.dirname(sys.argv[3]), 'sg13g2_tech.lef')
    if not os.path.isfile(tech):
        sys.exit(f'eco_nets: no technology LEF {tech}')
    widths, spacings, vias = read_tech(tech)
    lost, gained = {}, {}
    for name in new + changed:
        final_shapes = metal(final_nets[name], widths, vias)
        start_shapes = metal(start_nets[name], widths, vias) if name in start_nets else set()
        lost[name], gained[name] = start_shapes - final_shapes, final_shapes - start_shapes

    # a net that lost a shape where a traced net gained one made room for it; repeat for chains
    causes = {name: 'new' for name in new}
    causes.update({name: 'pins touched' for name in by_pins})
    causes.update({name: 'crossed an added cell' for name in by_cells})
    room = {}
    sources = list(causes)
    while sources and other:
        shapes = defaultdict(list)
        for name in sources:
            for shape in gained[name]:
                for gx in range(shape[1] // GRID, shape[3] // GRID + 1):
                    for gy in range(shape[2] // GRID, shape[4] // GRID + 1):
                        shapes[(gx, gy)].append((name, shape))
        sources = []
        for name in other:
            found = []
            for shape in lost[name]:
                space = spacings[shape[0]]
                for gx in range((shape[1] - space) // GRID, (shape[3] + space) // GRID + 1):
                    for gy in range((shape[2] - space) // GRID, (shape[4] + space) // GRID + 1):
                        for source, taken in shapes.get((gx, gy), ()):
                            if taken[0] == shape[0] and source != name and gap(shape, taken) < space:
                                found.append((gap(shape, taken), source, shape, taken))
            if found:
                room[name] = min(found)
                causes[name] = f'made room for {room[name][1]}'
                sources.append(name)
        other = [name for name in other if name not in room]

    print(f'nets: {len(start_nets)} in the start layout, {len(final_nets)} in the final one; '
          f'{added} cells added')
    print(f'nets new: {len(new)}')
    print(f'nets removed: {len(gone)}')
    print(f'nets with new wires: {len(changed)}, of which {len(by_pins)} whose pins the change order touched, '
          f'{len(by_cells)} whose old wires crossed an added cell (1 um around it), {len(room)} whose old wires '
          f'made room for a new wire (closer than the layer\'s spacing), {len(other)} other')
    for name in sorted(room):
        distance, source, shape, taken = room[name]
        x = min(max((taken[1] + taken[3]) / 2, shape[1]), shape[3]) / 1000
        y = min(max((taken[2] + taken[4]) / 2, shape[2]), shape[4]) / 1000
        print(f'  made room: {name} on {shape[0]} at ({x:.3f}, {y:.3f}) um for {source} '
              f'({causes[source]}), {distance / 1000:.3f} um apart')
    for name in other:
        print(f'  other: {name}')
    print(f'nets rerouted in all: {len(new) + len(gone) + len(changed)}')
    if other:
        print(f'MISS: nets with new wires and no traced cause: {" ".join(other)}')
    if ports:
        print(f'MISS: port nets with new wires: {" ".join(ports)}')
    else:
        print(f'port nets with new wires: 0 of {len(start_ports)}')
    missed = bool(other) + bool(ports)
    print(f'eco_nets: {missed} missed')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
