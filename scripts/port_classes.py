#!/usr/bin/env python3
"""Worst port slack of each port class of the integration notes' port budgets, from the view
check's own timing of the block (check_views.tcl, step flat: flat_slow.tcl and flat_fast.tcl,
one entry a port with its setup and hold slack in the block at that corner).

    port_classes.py --run RUN --commit COMMIT FLAT_SLOW FLAT_FAST > OUT

Every signal port must fall in exactly one class; a class in which no port is timed, a file that
cannot be read or parsed, or a port entry of another form fails (exit 1)."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# class, direction, name patterns, what the budget is
CLASSES = [
    ('stream inputs', 'input', ['s_axis_tdata[*]', 's_axis_tvalid', 'm_axis_tready'], 'clk, input 3.9 ns'),
    ('stream outputs', 'output', ['s_axis_tready', 'm_axis_tdata[*]', 'm_axis_tvalid', 'm_axis_tlast', 'm_axis_tuser[*]'],
     'clk, output 5.1 ns'),
    ('register-port inputs', 'input', ['cfg_req', 'cfg_we', 'cfg_addr[*]', 'cfg_wdata[*]'], 'cfg_clk, input 9.0 ns'),
    ('register-port outputs', 'output', ['cfg_ack', 'cfg_rdata[*]'], 'cfg_clk, output 9.0 ns'),
    ('resets', 'input', ['rst_n', 'cfg_rst_n'], 'input 3.9 ns of its clock, set_max_delay of one period'),
    ('test inputs', 'input', ['scan_en', 'scan_mode', 'scan_in[*]'], 'clk, input 3.9 ns'),
    ('test outputs', 'output', ['scan_out[*]'], 'clk, output 5.1 ns'),
]
CLOCK_PORTS = {'clk', 'cfg_clk'}


class Failed(Exception):
    pass


def tcl_words(text, where):
    """The words of a Tcl list, braces kept as nesting."""
    words, index = [], 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == '{':
            depth, start = 1, index + 1
            index += 1
            while index < len(text) and depth:
                depth += {'{': 1, '}': -1}.get(text[index], 0)
                index += 1
            if depth:
                raise Failed(f'{where}: unbalanced braces')
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                if text[index] in '{}':
                    raise Failed(f'{where}: a brace inside a word at {index}')
                index += 1
            words.append(text[start:index])


def read_flat(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failed(f'cannot read {path}: {error}')
    top = tcl_words(text, path)
    if len(top) != 4 or top[0] != 'clocks' or top[2] != 'ports':
        raise Failed(f'{path}: not a view check result (clocks ... ports ...)')
    clocks = {}
    words = tcl_words(top[1], path)
    for name, entry in zip(words[0::2], words[1::2]):
        fields = tcl_words(entry, path)
        if len(fields) != 4:
            raise Failed(f'{path}: clock {name}: {entry!r} is not source, mean, early and late')
        clocks[name] = float(fields[1])
    ports = {}
    words = tcl_words(top[3], path)
    if len(words) % 2:
        raise Failed(f'{path}: an odd number of words in the ports')
    for name, entry in zip(words[0::2], words[1::2]):
        fields = tcl_words(entry, path)
        if len(fields) != 5 or fields[0] not in ('input', 'output'):
            raise Failed(f'{path}: port {name}: {entry!r} is not direction, setup, hold, bound and capacitance')
        slacks = []
        for value in fields[1:3]:
            if value == '':
                slacks.append(None)
            elif re.fullmatch(r'-?\d+(\.\d+)?', value):
                slacks.append(float(value))
            else:
                raise Failed(f'{path}: port {name}: slack {value!r} is no number')
        ports[name] = (fields[0], slacks[0], slacks[1], fields[3] == '1')
    if not ports or set(clocks) != CLOCK_PORTS:
        raise Failed(f'{path}: {len(ports)} ports, clocks {sorted(clocks)}')
    return clocks, ports


def classify(ports, path):
    owner = {}
    for name, (direction, *_rest) in ports.items():
        if name in CLOCK_PORTS:
            continue
        found = [title for title, want, patterns, _budget in CLASSES
                 if any(fnmatch.fnmatchcase(name, pattern.replace('[*]', '[[]*[]]')) for pattern in patterns)]
        if len(found) != 1:
            raise Failed(f'{path}: port {name} is in {len(found)} classes')
        title = found[0]
        want = next(entry[1] for entry in CLASSES if entry[0] == title)
        if direction != want:
            raise Failed(f'{path}: port {name} of {title} is an {direction}')
        owner[name] = title
    return owner


def worst(names, ports, index):
    timed = [(ports[name][index], name) for name in names if ports[name][index] is not None]
    if not timed:
        return None, 0
    return min(timed, key=lambda item: (item[0], item[1])), len(timed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--run', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('flat_slow')
    parser.add_argument('flat_fast')
    options = parser.parse_args()
    try:
        corners = {}
        for corner, path in (('slow', options.flat_slow), ('fast', options.flat_fast)):
            clocks, ports = read_flat(path)
            corners[corner] = (clocks, ports, classify(ports, path))
        if set(corners['slow'][1]) != set(corners['fast'][1]):
            raise Failed('the two corners time other ports')
        lines = [f'# generated by `make port-classes` (scripts/port_classes.py) from '
                 f'{options.flat_slow}, {options.flat_fast}',
                 f'# run {options.run}, commit {options.commit}',
                 '# the view check\'s timing of the block at each corner, with the port budgets counted from the '
                 'register nearest the mean clock arrival',
                 '# class (budget): worst slack (ns) and its port, setup and hold at slow and fast; ports timed']
        for corner in ('slow', 'fast'):
            clocks = corners[corner][0]
            lines.append(f'clock mean at the port registers, {corner}: clk {clocks["clk"]:.3f} ns, '
                         f'cfg_clk {clocks["cfg_clk"]:.3f} ns')
        for title, _direction, _patterns, budget in CLASSES:
            row = []
            for corner, index, check in (('slow', 1, 'setup'), ('fast', 2, 'hold'), ('slow', 2, 'hold'),
                                         ('fast', 1, 'setup')):
                _clocks, ports, owner = corners[corner]
                names = sorted(name for name, found in owner.items() if found == title)
                found, _timed = worst(names, ports, index)
                if found is None:
                    if check == 'hold' and all(ports[name][3] for name in names):
                        row.append(f'{check} {corner} none (set_false_path -hold; set_max_delay bounds them)')
                        continue
                    raise Failed(f'{title}: no port timed for {check} at {corner}')
                slack, name = found
                bound = ' (set_max_delay)' if ports[name][3] else ''
                row.append(f'{check} {corner} {slack:+.3f} {name}{bound}')
            _clocks, ports, owner = corners['slow']
            names = sorted(name for name, found in owner.items() if found == title)
            untimed = [name for name in names if ports[name][1] is None and ports[name][2] is None]
            lines.append(f'{title} ({budget}): ' + '; '.join(row) +
                         f'; {len(names) - len(untimed)} of {len(names)} ports timed' +
                         (f', not timed: {" ".join(untimed)}' if untimed else ''))
    except Failed as problem:
        print(f'port_classes: {problem}', file=sys.stderr)
        return 1
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
