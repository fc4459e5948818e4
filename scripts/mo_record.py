"""The record of the release 1.2 metal-only change, from the final 1.1 and 1.2 DEFs and the
change order's listing (change.txt): cells added, removed, moved and resized, every net whose
wires or pins changed with its cause, the wire and via layers that changed (the masks a fab
redoes), and the [frozen] table of the 1.2 sign-off that keeps every other layer.

usage: mo_record.py START.def FINAL.def CHANGE.txt FROZEN.toml

A net whose wires changed without a cause in the listing, a cell that changed, a branch that
lost a 1.1 wire or a change on a layer outside the listing's fails the record (exit 1).
"""
import re
import sys

LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
          'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']


def section(text, name):
    start = text.index('\n' + name + ' ')
    end = text.index('\nEND ' + name, start)
    return text[start:end]


def components(text):
    cells = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section(text, 'COMPONENTS'), re.M | re.S):
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return cells


def nets(text, name):
    found = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section(text, name), re.M | re.S):
        body = match.group(2)
        pins = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', body.split('+')[0])))
        paths = set()
        routed = re.search(r'\+ (?:ROUTED|FIXED|COVER)(.*)', body, re.S)
        if routed:
            wiring = re.split(r'\+ (?:USE|SHAPE|WEIGHT|SOURCE)\b', routed.group(1))[0]
            for path in re.split(r'\bNEW\b', wiring):
                path = ' '.join(path.split())
                if path:
                    paths.add(path)
        found[match.group(1)] = (pins, paths)
    return found


def path_layers(path):
    """the wire layer of a path, and each via's cut layer and the metals it joins"""
    tokens = path.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        via = re.match(r'^(Via\d|TopVia\d)_', token)
        if via:
            cut = via.group(1)
            index = LAYERS.index(cut)
            layers.update([cut, LAYERS[index - 1], LAYERS[index + 1]])
    return layers


def main():
    start_file, final_file, change_file, frozen_file = sys.argv[1:]
    start_text = open(start_file).read()
    final_text = open(final_file).read()
    misses = []

    # cells: the base layers
    start_cells = components(start_text)
    final_cells = components(final_text)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in start_cells if name in final_cells and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in start_cells if name in final_cells and start_cells[name][1] != final_cells[name][1])
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        if names:
            misses.append(f'cells {label}: {len(names)} ({", ".join(names[:5])})')

    # the change order's listing
    causes = {}
    allowed = set()
    branch_taps = {}
    for line in open(change_file):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'pin':
            pin, old, new = fields[1:4]
            if old != '-':
                causes.setdefault(old, set()).add('pin left')
            if new != '-':
                causes.setdefault(new, set()).add('pin joined')
        elif fields[0] == 'cut':
            causes.setdefault(fields[1], set()).add('cut')
            allowed.update(fields[4].split(',') if len(fields) > 4 and fields[4] else [])
        elif fields[0] == 'wire':
            causes.setdefault(fields[1], set()).add('new wire')
            allowed.update(fields[3].split(','))
            branch_taps[fields[1]] = fields[4] if len(fields) > 4 else '-'

    # nets: pins and wires
    start_nets = nets(start_text, 'NETS')
    final_nets = nets(final_text, 'NETS')
    rows = []
    changed_layers = set()
    for name in sorted(set(start_nets) | set(final_nets)):
        before_pins, before_paths = start_nets.get(name, ((), set()))
        after_pins, after_paths = final_nets.get(name, ((), set()))
        lost = before_paths - after_paths
        gained = after_paths - before_paths
        if not lost and not gained and before_pins == after_pins:
            continue
        layers = set()
        for path in lost | gained:
            layers |= path_layers(path)
        changed_layers |= layers
        key = name.replace('\\', '')
        cause = causes.get(name) or causes.get(key)
        if not cause:
            misses.append(f'net {name}: wires or pins changed with no cause in the listing')
            cause = {'untraced'}
        if lost and 'cut' not in cause:
            misses.append(f'net {name}: lost {len(lost)} wires of release 1.1 without a cut')
        if gained and 'new wire' not in cause:
            misses.append(f'net {name}: gained {len(gained)} wires without a new wire in the listing')
        kind = 'new net' if name not in start_nets else ('branch' if 'new wire' in cause else 'cut')
        if 'cut' in cause and 'new wire' in cause:
            kind = 'cut and branch'
        rows.append((name, kind, len(lost), len(gained), ','.join(l for l in LAYERS if l in layers),
                     branch_taps.get(name, '-')))

    # special nets (supplies) stay
    if nets(start_text, 'SPECIALNETS') != nets(final_text, 'SPECIALNETS'):
        misses.append('special nets changed')
    outside = changed_layers - allowed
    if outside:
        misses.append(f'layers changed outside the listing: {sorted(outside)}')
    kept = [layer for layer in LAYERS if layer not in changed_layers]

    print(f'mo_record: {len(start_cells)} cells; added {len(added)}, removed {len(removed)}, '
          f'moved {len(moved)}, resized {len(resized)}')
    print(f'mo_record: {len(rows)} nets rewired')
    print(f'{"net":44} {"cause":15} {"cut":>4} {"new":>4}  layers / branch start')
    for name, kind, lost, gained, layers, tap in rows:
        print(f'{name:44} {kind:15} {lost:4} {gained:4}  {layers} {tap if tap != "-" else ""}'.rstrip())
    print('mo_record: masks changed: ' + ', '.join(l for l in LAYERS if l in changed_layers))
    print('mo_record: masks kept: ' + ', '.join(kept))
    for miss in misses:
        print('MISS: ' + miss)

    with open(frozen_file, 'w') as stream:
        stream.write('# generated by scripts/mo_record.py from the records of the change order (make eco12-frozen);\n'
                     '# do not edit\n'
                     '# Release 1.2 is a metal-only change on the final 1.1 database that make rebuilds from this\n'
                     '# repository: no cell changes, and every wire and via layer that the change leaves alone\n'
                     '# stays as it is.\n'
                     '[frozen]\n'
                     f'start = "{start_file}"\n'
                     'keep = ["base_layers", "pins", "pin_order", "outline"]\n'
                     f'layers = [{", ".join(chr(34) + layer + chr(34) for layer in kept)}]\n'
                     'except = []\n'
                     'reason = "release 1.2 changes only the wire and via layers of its listing, through spare cells '
                     'placed in release 1.1"\n')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
