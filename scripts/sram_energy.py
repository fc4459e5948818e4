"""The project's own estimate of each SRAM's power in the operating states, as a reStructuredText table.

usage: sram_energy.py --liberty LIB [LIB ...] --period-ns NS --instances N --out OUT.rst
                      STATE=COUNTS.log[+COUNTS.log ...] ...

Each COUNTS.log is the output of a run with tests/cases/power/sram_counter.sv bound into the
SRAM macros: one SRAM_COUNT line for each macro, with the clock edges in a window by the state
of the enable pins {A_MEN, A_WEN, A_REN}. Logs joined by '+' are consecutive windows, taken
together (their energies and lengths add up). The energy of a clock edge is the kit's
internal_power of A_CLK under the when-condition that the pin states meet (rise_power for a
rising edge, fall_power for a falling one); leakage is the cell's cell_leakage_power over the
window. Only the clock pin's energy and leakage are counted: address, data and enable pin
toggles are not, and the figure is an estimate, not the sign-off's.

The script fails on a Liberty that it cannot read in full (units, the cell, A_CLK's conditions,
a table that is not a scalar, a pin state that no condition or more than one meets), on a log
without a count for each of N SRAMs, on a count line that it cannot read, and on a window whose
rising clock edges differ from its length over the clock period by more than one.
"""

import argparse
import math
import re
import sys

STATE_PINS = ('A_MEN', 'A_WEN', 'A_REN')
STATES = {
    'frame': 'one frame (sign-off workload, whole run)',
    'continuous_40': 'continuous, 40 taps, three frames',
    'continuous_40_compression_fft': 'continuous, 40 taps, part 1: compression and FFT',
    'continuous_40_compression': 'continuous, 40 taps, part 2: compression only',
    'continuous_40_period': 'continuous, 40 taps, one period over its two parts',
    'continuous_1': 'continuous, 1 tap, three frames',
    'continuous_1_compression_fft': 'continuous, 1 tap, part 1: compression and FFT',
    'continuous_1_compression': 'continuous, 1 tap, part 2: compression only',
    'continuous_1_period': 'continuous, 1 tap, one period over its two parts',
    'idle': 'idle',
    'reset': 'reset held',
}
UNITS = [('coefficient SRAMs', '.u_coef_mem.'), ('corner-turn SRAMs', '.u_ct_mem.')]
COUNT_LINE = re.compile(r'^SRAM_COUNT cell=(\S+) instance=(\S+) from_ns=(\S+) to_ns=(\S+) '
                        r'rise=(\S+) fall=(\S+) unknown=(\S+)$')


def fail(message):
    sys.exit(f'sram_energy: {message}')


def liberty_tree(text, path):
    """Groups of a Liberty file as (name, arguments, attributes, groups)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]:!&|]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){};:,]|\S', text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else 'the end'
            fail(f'{path}: expected "{token}", found "{found}" (token {position})')
        position += 1

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while True:
            if position >= len(tokens):
                fail(f'{path}: a group is not closed')
            if tokens[position] == '}':
                position += 1
                return attributes, groups
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                fail(f'{path}: ends after "{name}"')
            if tokens[position] == ':':
                # a simple attribute's value is one token; the kit leaves out some semicolons
                position += 1
                if position >= len(tokens) or tokens[position] in (';', '{', '}', '(', ')'):
                    fail(f'{path}: attribute "{name}" has no value')
                attributes[name] = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
            elif tokens[position] == '(':
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                expect(')')
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    sub_attributes, sub_groups = group_body()
                    groups.append((name, arguments, sub_attributes, sub_groups))
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                fail(f'{path}: cannot read "{name} {tokens[position]}"')

    libraries = []
    while position < len(tokens):
        name = tokens[position]
        position += 1
        expect('(')
        arguments = []
        while position < len(tokens) and tokens[position] != ')':
            arguments.append(tokens[position].strip('"'))
            position += 1
        expect(')')
        expect('{')
        attributes, groups = group_body()
        libraries.append((name, arguments, attributes, groups))
    if len(libraries) != 1 or libraries[0][0] != 'library':
        fail(f'{path}: not one library group')
    return libraries[0]


def unit_value(text, units, path, what):
    match = re.fullmatch(r'"?\s*([\d.]+)\s*([a-zA-Z]+)\s*"?', text or '')
    if not match or match.group(2) not in units:
        fail(f'{path}: cannot read {what} "{text}"')
    return float(match.group(1)) * units[match.group(2)]


def scalar(group, path, cell, what):
    name, arguments, attributes, _ = group
    if arguments != ['scalar'] or 'values' not in attributes:
        fail(f'{path}: {cell} A_CLK {what} is not a scalar table')
    values = attributes['values']
    if len(values) != 1:
        fail(f'{path}: {cell} A_CLK {what} has {len(values)} values')
    try:
        return float(values[0])
    except ValueError:
        fail(f'{path}: {cell} A_CLK {what} value "{values[0]}" is not a number')


def condition(text, path, cell):
    expression = text.strip().strip('"')
    tokens = re.findall(r'\w+|[!&|()]|\S', expression)
    python = []
    for token in tokens:
        if token in STATE_PINS:
            python.append(token)
        elif token in ('!', '&', '|', '(', ')'):
            python.append({'!': ' not ', '&': ' and ', '|': ' or '}.get(token, token))
        else:
            fail(f'{path}: {cell} A_CLK condition "{expression}" holds "{token}"')
    code = ''.join(python).strip()
    try:
        compiled = compile(code, path, 'eval')
        for state in range(8):
            eval(compiled, {'__builtins__': {}}, state_values(state))
    except SyntaxError:
        fail(f'{path}: {cell} A_CLK condition "{expression}" cannot be read')
    return expression, compiled


def state_values(state):
    return {pin: bool(state >> (2 - index) & 1) for index, pin in enumerate(STATE_PINS)}


def read_liberty(path):
    """The energy of each clock edge by pin state (J) and the leakage (W) of each cell."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f'{path}: {error}')
    _, arguments, attributes, groups = liberty_tree(text, path)
    capacitance = attributes.get('capacitive_load_unit')
    if not capacitance or len(capacitance) != 2:
        fail(f'{path}: no capacitive_load_unit')
    farads = float(capacitance[0]) * {'ff': 1e-15, 'pf': 1e-12}.get(capacitance[1].lower(), math.nan)
    volts = unit_value(attributes.get('voltage_unit'), {'V': 1.0, 'mV': 1e-3}, path, 'voltage_unit')
    leakage_watts = unit_value(attributes.get('leakage_power_unit'),
                               {'W': 1.0, 'mW': 1e-3, 'uW': 1e-6, 'nW': 1e-9, 'pW': 1e-12}, path,
                               'leakage_power_unit')
    energy_joules = farads * volts * volts
    if not math.isfinite(energy_joules):
        fail(f'{path}: cannot read capacitive_load_unit {capacitance}')
    cells = {}
    for name, cell_arguments, cell_attributes, cell_groups in groups:
        if name != 'cell':
            continue
        cell = cell_arguments[0]
        if any(group[0] == 'leakage_power' for group in cell_groups):
            fail(f'{path}: {cell} has leakage_power groups by state, which this script does not read')
        if 'cell_leakage_power' not in cell_attributes:
            fail(f'{path}: {cell} has no cell_leakage_power')
        leakage = float(cell_attributes['cell_leakage_power']) * leakage_watts
        clock_pins = [group for group in cell_groups if group[0] == 'pin' and group[1] == ['A_CLK']]
        if len(clock_pins) != 1:
            fail(f'{path}: {cell} has {len(clock_pins)} A_CLK pins')
        powers = [group for group in clock_pins[0][3] if group[0] == 'internal_power']
        if not powers:
            fail(f'{path}: {cell} A_CLK has no internal_power')
        rules = []
        for _, _, power_attributes, power_groups in powers:
            if 'when' not in power_attributes:
                fail(f'{path}: {cell} A_CLK has an internal_power without a when-condition')
            expression, compiled = condition(power_attributes['when'], path, cell)
            tables = {group[0]: group for group in power_groups}
            if set(tables) != {'rise_power', 'fall_power'}:
                fail(f'{path}: {cell} A_CLK "{expression}" has {sorted(tables)}, not rise_power and fall_power')
            rules.append((expression, compiled, scalar(tables['rise_power'], path, cell, 'rise_power'),
                          scalar(tables['fall_power'], path, cell, 'fall_power')))
        rise = []
        fall = []
        for state in range(8):
            met = [rule for rule in rules if eval(rule[1], {'__builtins__': {}}, state_values(state))]
            if len(met) != 1:
                fail(f'{path}: {cell} A_CLK state {describe(state)} meets {len(met)} conditions, not one')
            rise.append(met[0][2] * energy_joules)
            fall.append(met[0][3] * energy_joules)
        cells[cell] = {'rise': rise, 'fall': fall, 'leakage': leakage, 'library': arguments[0]}
    if not cells:
        fail(f'{path}: no cell')
    return cells


def describe(state):
    return ' '.join(f'{pin}={int(value)}' for pin, value in state_values(state).items())


def read_counts(path, instances):
    windows = {}
    try:
        with open(path) as stream:
            lines = [line.rstrip('\n') for line in stream if line.startswith('SRAM_COUNT')]
    except OSError as error:
        fail(f'{path}: {error}')
    for line in lines:
        match = COUNT_LINE.match(line)
        if not match:
            fail(f'{path}: cannot read "{line[:100]}"')
        cell, instance = match.group(1), match.group(2)
        try:
            start, end = float(match.group(3)), float(match.group(4))
            rise = [int(value) for value in match.group(5).split(',')]
            fall = [int(value) for value in match.group(6).split(',')]
            unknown = int(match.group(7))
        except ValueError:
            fail(f'{path}: a count that is not a number in "{line[:100]}"')
        if len(rise) != 8 or len(fall) != 8:
            fail(f'{path}: {instance} has {len(rise)} and {len(fall)} counts, not 8 and 8')
        if unknown:
            fail(f'{path}: {instance} has {unknown} clock edges with unknown enable pins')
        instance = re.sub(r'^.*?\.dut\.', '', instance)
        instance = re.sub(r'\.u_power_counter$', '', instance)
        if instance in windows:
            fail(f'{path}: {instance} counted twice')
        windows[instance] = {'cell': cell, 'from': start, 'to': end, 'rise': rise, 'fall': fall}
    if len(windows) != instances:
        fail(f'{path}: counts for {len(windows)} SRAMs, not {instances}')
    bounds = {(window['from'], window['to']) for window in windows.values()}
    if len(bounds) != 1:
        fail(f'{path}: the SRAMs were counted over different windows {sorted(bounds)}')
    return windows


def unit_of(instance):
    for unit, part in UNITS:
        if part in f'.{instance}.':
            return unit
    fail(f'SRAM {instance} belongs to no unit')


def estimate(paths, cells, instances, period_ns):
    """Energy (J) and length (s) of each SRAM over the windows of paths, with its accesses."""
    totals = {}
    length_ns = 0.0
    windows = []
    for path in paths:
        counts = read_counts(path, instances)
        start, end = next(iter(counts.values()))['from'], next(iter(counts.values()))['to']
        if windows and abs(windows[-1][1] - start) > 0.001:
            fail(f'{path}: the window starts at {start} ns, not at the end of the one before ({windows[-1][1]} ns)')
        windows.append((start, end))
        if end <= start:
            fail(f'{path}: an empty window, {start} to {end} ns')
        length_ns += end - start
        for instance, window in counts.items():
            if window['cell'] not in cells:
                fail(f'{path}: no Liberty for {window["cell"]}')
            edges = sum(window['rise'])
            expected = (end - start) / period_ns
            if abs(edges - expected) > 1.0:
                fail(f'{path}: {instance} has {edges} rising clock edges in {end - start:.3f} ns, '
                     f'not about {expected:.1f}')
            cell = cells[window['cell']]
            energy = math.fsum(count * value for count, value in zip(window['rise'], cell['rise'])) + \
                math.fsum(count * value for count, value in zip(window['fall'], cell['fall']))
            reads = window['rise'][0b101]
            writes = window['rise'][0b110] + window['rise'][0b111]
            entry = totals.setdefault(instance, {'cell': window['cell'], 'energy': 0.0, 'reads': 0, 'writes': 0,
                                                 'edges': 0, 'leakage': cell['leakage']})
            if entry['cell'] != window['cell']:
                fail(f'{path}: {instance} is {window["cell"]} here and {entry["cell"]} before')
            entry['energy'] += energy
            entry['reads'] += reads
            entry['writes'] += writes
            entry['edges'] += edges
        if set(counts) != set(totals):
            fail(f'{path}: other SRAMs than in the window before')
    return totals, length_ns, windows


def table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--instances', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('states', nargs='+', metavar='STATE=COUNTS[+COUNTS]')
    arguments = parser.parse_args()

    cells = {}
    libraries = []
    for path in arguments.liberty:
        for cell, data in read_liberty(path).items():
            cells[cell] = data
            libraries.append(data['library'])

    summary = []
    details = []
    for item in arguments.states:
        if '=' not in item:
            fail(f'"{item}" is not STATE=COUNTS')
        state, logs = item.split('=', 1)
        if state not in STATES:
            fail(f'unknown state "{state}"')
        totals, length_ns, windows = estimate(logs.split('+'), cells, arguments.instances, arguments.period_ns)
        seconds = length_ns * 1e-9
        unit_power = {unit: 0.0 for unit, _ in UNITS}
        rows = []
        for instance in sorted(totals):
            entry = totals[instance]
            internal_w = entry['energy'] / seconds
            power_w = internal_w + entry['leakage']
            unit_power[unit_of(instance)] += power_w
            rows.append([f'``{instance}``', entry['cell'].replace('RM_IHPSG13_1P_', '').replace('_c2_bm_bist', ''),
                         f'{entry["reads"]:,}', f'{entry["writes"]:,}', f'{entry["energy"] * 1e9:,.1f}',
                         f'{entry["leakage"] * 1e6:.2f}', f'{power_w * 1e3:.3f}'])
        total = sum(unit_power.values())
        rows.append(['all six', '', f'{sum(entry["reads"] for entry in totals.values()):,}',
                     f'{sum(entry["writes"] for entry in totals.values()):,}',
                     f'{math.fsum(entry["energy"] for entry in totals.values()) * 1e9:,.1f}',
                     f'{math.fsum(entry["leakage"] for entry in totals.values()) * 1e6:.2f}', f'{total * 1e3:.3f}'])
        span = ' and '.join(f'{start:,.3f} to {end:,.3f}' for start, end in windows)
        summary.append([STATES[state], span, f'{round(length_ns / arguments.period_ns):,}'] +
                       [f'{unit_power[unit] * 1e3:.3f}' for unit, _ in UNITS] + [f'{total * 1e3:.3f}'])
        details.append(table(f'{STATES[state]}: each SRAM (own estimate)',
                             ['SRAM', 'Macro', 'Reads', 'Writes', 'Clock pin energy (nJ)', 'Leakage (uW)',
                              'Power (mW)'], rows))

    text = ['.. generated by scripts/sram_energy.py (make power-sram-estimate) from the SRAM counts of the',
            '   state runs and the kit\'s Liberty; do not edit', '',
            f'The project\'s own estimate, not the sign-off\'s: clock pin energy by pin state and leakage '
            f'from {", ".join(sorted(set(libraries)))}, clock {arguments.period_ns} ns.', '',
            table('SRAM power by state (own estimate, mW)',
                  ['State', 'Window (ns)', 'Cycles'] + [unit for unit, _ in UNITS] + ['All SRAMs'], summary)]
    text.extend(details)
    with open(arguments.out, 'w') as stream:
        stream.write('\n'.join(text))
    print(f'sram_energy: {arguments.out}')
    for row in summary:
        print('  ' + ' | '.join(row))


if __name__ == '__main__':
    main()
