"""The nets that the change order rewired, against the start layout, by cause.

Compares the routing of every net of the final DEF with the start DEF: nets that are new, nets
that are gone, and nets whose wires changed, which are split into those whose pins the change
order touched (the lists of its stages), those whose old wires crossed a cell that the change
order added (with 1 um around it), and the rest. The port nets' wires belong to the abstract
that chip integration holds: a port net whose wires changed is a miss.

usage: eco_nets.py START.def FINAL.def CELL.lef TOUCHED.txt... > REPORT
"""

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
    print(f'nets: {len(start_nets)} in the start layout, {len(final_nets)} in the final one; '
          f'{added} cells added')
    print(f'nets new: {len(new)}')
    print(f'nets removed: {len(gone)}')
    print(f'nets with new wires: {len(changed)}, of which {len(by_pins)} whose pins the change order touched, '
          f'{len(by_cells)} whose old wires crossed an added cell (1 um around it), {len(other)} other')
    for name in other:
        print(f'  other: {name}')
    print(f'nets rerouted in all: {len(new) + len(gone) + len(changed)}')
    if ports:
        print(f'MISS: port nets with new wires: {" ".join(ports)}')
    else:
        print(f'port nets with new wires: 0 of {len(start_ports)}')
    print(f'eco_nets: {"1 missed" if ports else "0 missed"}')
    return 1 if ports else 0


if __name__ == '__main__':
    sys.exit(main())
