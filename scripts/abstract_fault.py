"""A copy of an opened abstract with one pin's opening too narrow: the obstruction beside the
pin (below a pin on the west or east edge, left of one on the north or south edge) is moved
into the opening by STEP um, so that the opening is narrower than the spacing on that side.

usage: abstract_fault.py ABSTRACT COPY PIN [STEP]
"""

import re
import sys


def pin_shape(lines, pin):
    """The layer and rectangle of the pin's first shape."""
    inside = False
    layer = None
    for line in lines:
        if re.match(rf'^\s*PIN\s+{re.escape(pin)}\s*$', line):
            inside = True
        elif inside and re.match(rf'^\s*END\s+{re.escape(pin)}\s*$', line):
            break
        elif inside and (found := re.match(r'^\s*LAYER\s+(\S+)\s*;', line)):
            layer = found.group(1)
        elif inside and (found := re.match(r'^\s*RECT\s+(.*?)\s*;', line)):
            return layer, [float(value) for value in found.group(1).split()]
    sys.exit(f'abstract_fault: no shape of the pin {pin}')


def obstructions(lines, layer):
    """(line number, rectangle) of each obstruction on the layer."""
    found = []
    in_obstructions = False
    current = None
    for number, line in enumerate(lines):
        if re.match(r'^\s*OBS\s*$', line):
            in_obstructions = True
        elif in_obstructions and (match := re.match(r'^\s*LAYER\s+(\S+)\s*;', line)):
            current = match.group(1)
        elif in_obstructions and current == layer and (match := re.match(r'^\s*RECT\s+(.*?)\s*;', line)):
            found.append((number, [float(value) for value in match.group(1).split()]))
    return found


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, copy, pin = sys.argv[1:4]
    step = float(sys.argv[4]) if len(sys.argv) == 5 else 0.01
    with open(source) as stream:
        lines = stream.read().split('\n')
    layer, (x0, y0, x1, y1) = pin_shape(lines, pin)
    across_y = x1 - x0 > y1 - y0

    # the nearest obstruction on the side of the pin, over the pin's whole length
    if across_y:
        beside = [(rect[3], number, rect) for number, rect in obstructions(lines, layer)
                  if rect[0] <= x0 and rect[2] >= x1 and rect[3] <= y0]
    else:
        beside = [(rect[2], number, rect) for number, rect in obstructions(lines, layer)
                  if rect[1] <= y0 and rect[3] >= y1 and rect[2] <= x0]
    if not beside:
        sys.exit(f'abstract_fault: no obstruction beside {pin} on {layer}')
    _, number, rect = max(beside)
    before = list(rect)
    rect[3 if across_y else 2] = round(rect[3 if across_y else 2] + step, 3)
    lines[number] = re.sub(r'RECT\s+.*?\s*;', 'RECT  ' + ' '.join(f'{value:g}' for value in rect) + ' ;', lines[number])
    with open(copy, 'w') as stream:
        stream.write('\n'.join(lines))
    print(f'abstract_fault: {pin} on {layer}: its opening narrowed by {step:g} um, obstruction '
          f'{" ".join(f"{value:g}" for value in before)} -> {" ".join(f"{value:g}" for value in rect)}')


if __name__ == '__main__':
    main()
