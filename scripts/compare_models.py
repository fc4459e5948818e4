"""What changed at the ports between two timing models of the block: for each pin, the same
timing arcs (related pin, timing type, table) in both files and the largest change of a table
value, the arcs whose tables have other sizes (not compared), and the pins or arcs that only one
file has. With the two abstracts, also the footprint: the die size and each pin's layer and
shapes, which must be equal.

Without --same-layout, for two layouts of one block (2.1 and 2.0.1): each arc whose tables
changed by more than 0.5 ps is named with its largest change per table; the pin sections' directions
and uses must be equal (antenna figures follow the layout and are only counted); and per layer the
obstructions are reported as with --same-layout, for information.

With --new-outline, for two layouts of one block on different outlines (3.0 and 2.1): the
footprint and the pin places differ by design and are named (each outline's size, and each pin's
move along its edge with a summary per edge), while the pin names, each pin's edge and layer,
the pins' order along each edge and their directions and uses must be equal; the arcs are named
as without it, and the obstructions are reported per layer, each abstract on its own outline.

With --same-layout, for two releases of one layout whose hand-off differs only in the abstract's
obstructions (2.0.1 and 2.0): every arc and table value equal, each pin section of the abstracts
(direction, use, antenna figures, shapes) equal line for line, and per layer the obstructions'
difference: the area blocked in each abstract and the openings of the new one, by the pins that
they hold.

usage: compare_models.py [--same-layout | --new-outline] OLD.lib NEW.lib [OLD.lef NEW.lef]
"""

import re
import sys


def groups(text, start, end):
    """Top-level groups 'name (argument) { ... }' between start and end."""
    found = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2), match.end(), index - 1))
        position = index


def read_model(path):
    with open(path) as stream:
        text = re.sub(r'/\*.*?\*/', '', stream.read(), flags=re.S)
    text = text.replace('\\\n', ' ')
    library = groups(text, 0, len(text))
    cells = [group for group in library if group[0] == 'library']
    if not cells:
        sys.exit(f'compare_models: {path} holds no library')
    arcs = {}
    for kind, name, start, end in groups(text, cells[0][2], cells[0][3]):
        if kind != 'cell':
            continue
        pins = []
        for pin_kind, pin, pin_start, pin_end in groups(text, start, end):
            if pin_kind == 'pin':
                pins.append((pin, pin_start, pin_end))
            elif pin_kind == 'bus':
                pins += [(member, member_start, member_end)
                         for member_kind, member, member_start, member_end in groups(text, pin_start, pin_end)
                         if member_kind == 'pin']
        for pin, pin_start, pin_end in pins:
            arcs.setdefault(pin, {})
            for timing_kind, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                if timing_kind != 'timing':
                    continue
                body = text[timing_start:timing_end]
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                kind_match = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', body)
                key_base = (related.group(1).strip() if related else '',
                            kind_match.group(1).strip() if kind_match else 'combinational')
                for table, _, table_start, table_end in groups(text, timing_start, timing_end):
                    values = re.search(r'values\s*\((.*?)\)\s*;', text[table_start:table_end], re.S)
                    if not values:
                        continue
                    numbers = [float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', values.group(1))]
                    arcs[pin][key_base + (table,)] = numbers
    if not arcs:
        sys.exit(f'compare_models: {path} holds no pin')
    return arcs


def read_abstract(path):
    """The die size and each pin's shapes (layer and rectangle) of an abstract."""
    with open(path) as stream:
        text = stream.read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        sys.exit(f'compare_models: {path} holds no SIZE')
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        shapes = []
        layer = ''
        for line in match.group(2).splitlines():
            found = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+(.*?)\s*;', line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.group(1).split())))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        sys.exit(f'compare_models: {path} holds no pin')
    return (float(size.group(1)), float(size.group(2))), pins


def compare_abstracts(old_path, new_path):
    old_size, old_pins = read_abstract(old_path)
    new_size, new_pins = read_abstract(new_path)
    differing = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
    print(f'footprint: die {old_size[0]} x {old_size[1]} um in the old abstract, {new_size[0]} x {new_size[1]} um '
          f'in the new; {len(old_pins)} and {len(new_pins)} pins; pins with other layers or shapes: '
          f'{differing or "none"}')
    return old_size == new_size and not differing


def pin_edge(shapes, size):
    """The edge that a pin's shapes touch (west, east, north or south), or None for a pin inside
    the outline such as a supply strap; sizes and shapes in nanometres."""
    width, height = size
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        edges |= {edge for edge, touches in (('west', x0 == 0), ('east', x1 == width), ('south', y0 == 0),
                                             ('north', y1 == height)) if touches}
    return edges.pop() if len(edges) == 1 else None


def pin_places(path):
    """The outline in nanometres and each pin's layers, edge, centre along that edge and shape
    size (um)."""
    size, pins = read_abstract(path)
    size = tuple(round(value * 1000) for value in size)
    places = {}
    for name, shapes in pins.items():
        shapes = [(layer, tuple(round(value * 1000) for value in rect)) for layer, rect in shapes]
        edge = pin_edge(shapes, size)
        layers = sorted({layer for layer, _ in shapes})
        if edge is None:
            places[name] = (layers, None, None, None, len(shapes))
            continue
        x0 = min(rect[0] for _, rect in shapes)
        y0 = min(rect[1] for _, rect in shapes)
        x1 = max(rect[2] for _, rect in shapes)
        y1 = max(rect[3] for _, rect in shapes)
        along = (y0 + y1) / 2 if edge in ('west', 'east') else (x0 + x1) / 2
        shape = (abs(x1 - x0) / 1000, abs(y1 - y0) / 1000)
        places[name] = (layers, edge, along / 1000, shape, len(shapes))
    return size, places


def compare_outlines(old_path, new_path):
    """Two outlines: the footprint and each pin's place named; pin names, edges, layers and the
    order along each edge must be equal."""
    old_size, old = pin_places(old_path)
    new_size, new = pin_places(new_path)
    old_area = old_size[0] * old_size[1] / 1e6
    new_area = new_size[0] * new_size[1] / 1e6
    print(f'footprint: die {old_size[0] / 1000} x {old_size[1] / 1000} um ({old_area:,.0f} um2) in the old abstract, '
          f'{new_size[0] / 1000} x {new_size[1] / 1000} um ({new_area:,.0f} um2, {100 * (new_area / old_area - 1):+.1f}%) '
          f'in the new, by design; {len(old)} and {len(new)} pins')
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    both = sorted(set(old) & set(new))
    other_edge = [pin for pin in both if old[pin][1] != new[pin][1]]
    other_layer = [pin for pin in both if old[pin][0] != new[pin][0]]
    print(f'pin names: only in the old abstract: {only_old or "none"}; only in the new: {only_new or "none"}; '
          f'pins on another edge: {other_edge or "none"}; pins on other layers: {other_layer or "none"}')
    out_of_order = []
    summaries = []
    for edge in ('west', 'east', 'north', 'south'):
        # the order from south to north, or from west to east, of the pins on this edge in both
        orders = [[pin for _, pin in sorted((places[pin][2], pin) for pin in both
                                            if old[pin][1] == edge and new[pin][1] == edge)]
                  for places in (old, new)]
        if not orders[0]:
            continue
        swapped = [a for a, b in zip(*orders) if a != b] + [b for a, b in zip(*orders) if a != b]
        out_of_order += sorted(set(swapped))
        moves = [new[pin][2] - old[pin][2] for pin in orders[1]]
        summaries.append(f'{edge} {len(orders[1])} pins, in the same order: {not swapped}, moved {min(moves):+.2f} to '
                         f'{max(moves):+.2f} um')
    print(f'pin order along each edge: {"; ".join(summaries)}; pins out of order: {out_of_order or "none"}')
    placed = [pin for pin in both if old[pin][1] and old[pin][1] == new[pin][1]]
    moved = [pin for pin in placed if abs(new[pin][2] - old[pin][2]) > 0.0005]
    largest = max((abs(new[pin][2] - old[pin][2]) for pin in moved), default=0.0)
    at_largest = sorted((pin for pin in moved if abs(abs(new[pin][2] - old[pin][2]) - largest) <= 0.0005),
                        key=lambda pin: (new[pin][1], new[pin][2]))
    resized = [pin for pin in placed if old[pin][3] != new[pin][3]]
    print(f'pin places (by design): {len(moved)} of {len(placed)} edge pins moved along their edges; largest move '
          + (f'{new[at_largest[0]][2] - old[at_largest[0]][2]:+.2f} um at {at_largest[0]}'
             + (f' and {len(at_largest) - 1} more pins' if len(at_largest) > 1 else '') if at_largest else 'none')
          + f'; pins with another shape size: {resized or "none"}')
    for pin in sorted(moved, key=lambda pin: (new[pin][1], new[pin][2])):
        axis = 'y' if new[pin][1] in ('west', 'east') else 'x'
        print(f'  moved: {pin} {new[pin][1]} {axis} {old[pin][2]:.3f} -> {new[pin][2]:.3f} um '
              f'({new[pin][2] - old[pin][2]:+.3f} um)')
    for pin in resized:
        print(f'  other shape size: {pin} {old[pin][3][0]} x {old[pin][3][1]} -> {new[pin][3][0]} x {new[pin][3][1]} um')
    inside = [pin for pin in both if old[pin][1] is None and new[pin][1] is None]
    if inside:
        print('pins inside the outline: ' + '; '.join(f'{pin} {old[pin][4]} shapes on {", ".join(old[pin][0])} in the old, '
                                                       f'{new[pin][4]} in the new' for pin in inside))
    return not (only_old or only_new or other_edge or other_layer or out_of_order)


def pin_sections(path):
    """Each pin section's lines by pin name, in file order."""
    with open(path) as stream:
        text = stream.read()
    return {match.group(1): match.group(0).splitlines()
            for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$', text, re.M | re.S)}


def compare_pin_sections(old_path, new_path):
    old, new = pin_sections(old_path), pin_sections(new_path)
    differing = sorted(pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin))
    antenna = sum(1 for lines in old.values() for line in lines if 'ANTENNA' in line)
    print(f'pin sections: {len(old)} in the old abstract, {len(new)} in the new, in the same order: '
          f'{list(old) == list(new)}; with directions, uses and {antenna} antenna lines, pins whose '
          f'sections differ: {differing or "none"}')
    return list(old) == list(new) and not differing


def compare_pin_kinds(old_path, new_path):
    """Each pin's direction and use, which must be equal, and its antenna lines, which follow the
    layout and are only counted."""
    kinds = []
    for path in (old_path, new_path):
        found = {}
        for name, lines in pin_sections(path).items():
            fields = {}
            for line in lines:
                word = re.match(r'\s*(DIRECTION|USE)\s+(\S+)\s*;', line)
                if word:
                    fields[word.group(1)] = word.group(2)
            found[name] = (fields, [line.strip() for line in lines if 'ANTENNA' in line])
        kinds.append(found)
    old, new = kinds
    differing = sorted(pin for pin in set(old) | set(new)
                       if pin not in old or pin not in new or old[pin][0] != new[pin][0])
    antenna = sorted(pin for pin in set(old) & set(new) if old[pin][1] != new[pin][1])
    print(f'pin directions and uses: pins that differ: {differing or "none"}; pins with other antenna '
          f'figures (they follow the layout): {len(antenna)} of {len(set(old) & set(new))}')
    return not differing


def obstructions(path):
    """The outline and each layer's obstruction rectangles and pin shapes, in nanometres."""
    with open(path) as stream:
        text = stream.read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    outline = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    blocked = {}
    shapes = {}
    pin = None
    layer = None
    for line in text.splitlines():
        found = re.match(r'\s*(PIN|OBS|LAYER|RECT|END)\b\s*(.*?)\s*;?\s*$', line)
        if not found:
            continue
        word, rest = found.groups()
        if word == 'PIN':
            pin = rest
        elif word == 'OBS':
            pin = 'OBS'
        elif word == 'END' and (rest == pin or (pin == 'OBS' and not rest)):
            pin = None
        elif word == 'LAYER':
            layer = rest.split()[0]
        elif word == 'RECT' and pin:
            rect = tuple(round(float(value) * 1000) for value in rest.split())
            if pin == 'OBS':
                blocked.setdefault(layer, []).append(rect)
            else:
                shapes.setdefault(layer, []).append((pin, rect))
    return outline, blocked, shapes


def free_parts(outline, rects):
    """The outline less the rectangles, as columns: (x0, x1, [(y0, y1), ...]) per strip."""
    x0, y0, x1, y1 = outline
    cuts = sorted({x0, x1} | {min(max(x, x0), x1) for rect in rects for x in (rect[0], rect[2])})
    columns = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= low and rect[2] >= high)
        parts = []
        bottom = y0
        for start, end in spans:
            if start > bottom:
                parts.append((bottom, min(start, y1)))
            bottom = max(bottom, end)
        if bottom < y1:
            parts.append((bottom, y1))
        columns.append((low, high, parts))
    return columns


def openings(columns):
    """The free parts joined where they touch along a strip's side: lists of rectangles."""
    pieces = [(low, part[0], high, part[1]) for low, high, parts in columns for part in parts]
    group = list(range(len(pieces)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, a in enumerate(pieces):
        for second, b in enumerate(pieces):
            if a[2] == b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                group[root(first)] = root(second)
    joined = {}
    for index, piece in enumerate(pieces):
        joined.setdefault(root(index), []).append(piece)
    return list(joined.values())


def compare_obstructions(old_path, new_path):
    """Per layer: the area blocked before and after, and the new abstract's openings by what
    they hold (signal pins, supply straps or no pin). Each abstract is taken on its own outline."""
    old_outline, old_blocked, _ = obstructions(old_path)
    new_outline, new_blocked, shapes = obstructions(new_path)
    supplies = {'VDD', 'VSS'}
    for layer in list(dict.fromkeys(list(old_blocked) + list(new_blocked))):
        areas = []
        found = []
        for outline, blocked in ((old_outline, old_blocked.get(layer, [])), (new_outline, new_blocked.get(layer, []))):
            total = (outline[2] - outline[0]) * (outline[3] - outline[1])
            columns = free_parts(outline, blocked)
            areas.append((total - sum((high - low) * (end - start) for low, high, parts in columns
                                      for start, end in parts)) / 1e6)
            found.append(openings(columns))
        kinds = {}
        for opening in found[1]:
            held = {pin for pin, rect in shapes.get(layer, [])
                    if any(rect[0] >= a[0] and rect[2] <= a[2] and rect[1] >= a[1] and rect[3] <= a[3] for a in opening)}
            kind = ('supply straps' if held <= supplies else 'signal pins') if held else 'no pin'
            kinds[kind] = kinds.get(kind, 0) + 1
        held_text = ', '.join(f'{count} openings around {kind}' for kind, count in sorted(kinds.items())) or 'no openings'
        print(f'{layer}: {held_text} ({len(found[0])} in the old), blocked area {areas[0]:.2f} -> {areas[1]:.2f} um2 '
              f'({areas[1] - areas[0]:+.2f} um2)')


def main():
    arguments = [argument for argument in sys.argv[1:] if argument not in ('--same-layout', '--new-outline')]
    same_layout = '--same-layout' in sys.argv[1:]
    new_outline = '--new-outline' in sys.argv[1:]
    if len(arguments) not in (2, 4) or ((same_layout or new_outline) and len(arguments) != 4) or \
            (same_layout and new_outline):
        sys.exit(__doc__)
    if new_outline:
        footprint_equal = compare_outlines(arguments[2], arguments[3])
    else:
        footprint_equal = compare_abstracts(arguments[2], arguments[3]) if len(arguments) == 4 else True
    if same_layout:
        footprint_equal = compare_pin_sections(arguments[2], arguments[3]) and footprint_equal
        compare_obstructions(arguments[2], arguments[3])
    elif len(arguments) == 4:
        footprint_equal = compare_pin_kinds(arguments[2], arguments[3]) and footprint_equal
        compare_obstructions(arguments[2], arguments[3])
    old, new = read_model(arguments[0]), read_model(arguments[1])
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    rows = []
    for pin in sorted(set(old) & set(new)):
        for key in sorted(set(old[pin]) | set(new[pin])):
            if key not in old[pin] or key not in new[pin]:
                rows.append((pin, key, None))
                continue
            a, b = old[pin][key], new[pin][key]
            if len(a) != len(b):
                rows.append((pin, key, 'sizes'))
                continue
            change = max((y - x for x, y in zip(a, b)), key=abs, default=0.0)
            rows.append((pin, key, change))
    print(f'pins: {len(old)} in the old model, {len(new)} in the new; only in the old: {only_old or "none"}; '
          f'only in the new: {only_new or "none"}')
    unmatched = [row for row in rows if row[2] is None]
    resized = [row for row in rows if row[2] == 'sizes']
    print(f'arcs compared: {len(rows) - len(unmatched) - len(resized)}; in both with tables of other sizes, '
          f'not compared: {len(resized)}; in one model only: {len(unmatched)}')
    for pin, key, _ in unmatched:
        print(f'  one model only: {pin} {key}')
    for pin, key, _ in resized:
        print(f'  other table sizes: {pin} (related {key[0] or "-"}) {key[1]}: {key[2]} '
              f'({len(old[pin][key])} values in the old, {len(new[pin][key])} in the new)')
    rows = [row for row in rows if row[2] != 'sizes']
    by_kind = {}
    for pin, key, change in rows:
        if change is None:
            continue
        kind = f'{key[1]} {key[2]}'
        best = by_kind.get(kind)
        if best is None or abs(change) > abs(best[2]):
            by_kind[kind] = (pin, key[0], change)
    for kind in sorted(by_kind):
        pin, related, change = by_kind[kind]
        print(f'largest change of {kind}: {change * 1000:+.1f} ps at {pin} (related {related or "-"})')
    changed_rows = [row for row in rows if row[2] is not None and abs(row[2]) > 0.0005]
    print(f'compare_models: {len(changed_rows)} arcs changed by more than 0.5 ps')
    named = {}
    for pin, key, change in changed_rows:
        named.setdefault((pin, key[0], key[1]), []).append(f'{key[2]} {change * 1000:+.1f} ps')
    for (pin, related, kind), tables in sorted(named.items()):
        print(f'  changed: {pin} (related {related or "-"}) {kind}: {", ".join(tables)}')
    if only_old or only_new or unmatched or not footprint_equal:
        print('compare_models: the models or abstracts differ in pins, arcs or '
              + ('pin order, edges or layers' if new_outline else 'footprint'))
        return 1
    if same_layout:
        changed = sum(1 for row in rows if row[2] != 0.0)
        unequal = changed + len(resized)
        print(f'compare_models: same layout: {len(rows) - changed} arcs equal in every table value, {unequal} not')
        if unequal:
            return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
