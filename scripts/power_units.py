"""Power of one sign-off power run grouped by unit, as a reStructuredText table.

usage: power_units.py INSTANCES.tsv REPORT.json NETLIST.v OUT.rst [--cells LIST.tsv] [LIBERTY ...]
       power_units.py --states OUT.rst STATE=RUN_FOLDER ...

The figures are the sign-off's own per-instance power (INSTANCES.tsv); this script only groups
them. Each instance goes to one row:

1. tie cells and spare cells: tie and spare cells
2. fill, decap and antenna diode cells: fill and diodes
3. buffers and inverters on a clock net, from the clock ports and from each clock gate's output to
   the register and SRAM clock pins: clock tree (the clock gates stay with their unit)
4. buffers, inverters and delay cells that the layout's repair steps inserted, found by the names
   that OpenROAD's repair commands give them: repair buffers
5. a cell whose instance name holds a unit's name: that unit (SRAMs in the memory's SRAM row)
6. any other cell: the unit of the registers, clock gates, SRAM pins or output ports that its
   output cone reaches, traced forward through the netlist to the first of them; a cone that
   reaches more than one unit is shared. Scan and test pins (scan data, scan and test enables)
   count only for a cone that reaches nothing else.

A second table splits the repair buffers by the unit that their cones reach, by rule 6. The
script fails on a line of the power listing that it cannot read, on an instance that the
netlist and the listing do not both hold, and when its total differs from the report's
power_mw or its internal, switching and leakage totals from the report's.

With --states, the two parts of a continuous state's period (STATE_compression_fft and
STATE_compression, consecutive windows of one run) give one more row, over the period: their
energies and lengths added up. Parts of other runs or corners, or windows that do not meet,
fail.
"""

import json
import math
import os
import re
import sys

UNITS = [
    ('input', r'u_in'),
    ('window', r'u_window'),
    ('lane 0', r'gen_lane\[0\]'),
    ('lane 1', r'gen_lane\[1\]'),
    ('lane 2', r'gen_lane\[2\]'),
    ('lane 3', r'gen_lane\[3\]'),
    ('lane sum (combine)', r'u_combine'),
    ('MAC sequencer', r'u_mac_seq'),
    ('coefficient memory', r'u_coef_mem'),
    ('coefficient bank', r'u_coef_bank'),
    ('corner-turn writer', r'u_ct_wr'),
    ('corner-turn memory', r'u_ct_mem'),
    ('FFT sequencer', r'u_fft_seq'),
    ('butterfly', r'u_bfly'),
    ('output', r'u_out'),
    ('register port', r'u_cfg_port'),
    ('registers', r'u_regs'),
    ('reset synchronizers', r'u_(core|cfg)_reset_sync'),
]
UNIT_PATTERN = re.compile(r'^(?:' + '|'.join(f'(?P<u{index}>{pattern})' for index, (_, pattern)
                                              in enumerate(UNITS)) + r')[./]')
MACRO_ROWS = {'coefficient memory': 'coefficient SRAMs (2)', 'corner-turn memory': 'corner-turn SRAMs (4)'}
PORT_UNITS = [(r's_axis_', 'input'), (r'm_axis_', 'output'), (r'cfg_', 'register port')]
REPAIR_NAME = re.compile(r'^(u_window/)?(rebuffer|hold|fanout|load_slew|max_cap|split|wire)\d+$')
TEST_PINS = {'SCD', 'SCE', 'TE'}
SHARED = 'shared'
CLOCK_TREE = 'clock tree'
REPAIR = 'repair buffers'
TIE_SPARE = 'tie and spare cells'
OTHER = 'fill and diodes'
KINDS = ['internal_w', 'switching_w', 'leakage_w', 'total_w']
REPORT_KINDS = ['internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'power_mw']
RELATIVE_TOLERANCE = 1e-12


def fail(message):
    sys.exit(f'power_units: {message}')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            depth = 1
            position = match.end()
            start = position
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if direction:
                    pins[re.sub(r'\[.*', '', pin.group(1))] = direction.group(1)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|memory)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            cells[match.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def read_instances(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell'] + KINDS:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path} line {number} has {len(fields)} fields, not 6: {line.strip()[:80]}')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f'{path} line {number} has a figure that is not a number: {line.strip()[:80]}')
            if not all(math.isfinite(value) for value in values):
                fail(f'{path} line {number} has a figure that is not finite')
            if abs(math.fsum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                fail(f'{path} line {number}: the total is not the sum of internal, switching and leakage')
            if fields[0] in instances:
                fail(f'{path} line {number}: instance {fields[0]} listed twice')
            instances[fields[0]] = (fields[1], values)
    if not instances:
        fail(f'{path} lists no instance')
    return instances


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule', text, re.S)
    if not match:
        fail(f'{path}: no module')
    ports = {}
    cells = {}
    for statement in match.group(3).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r'^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
        if declaration:
            if declaration.group(1) in ('input', 'output'):
                for name in declaration.group(5).split(','):
                    name = name.strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f'{name}[{bit}]'] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        instance = re.match(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            fail(f'{path}: a statement that is neither a declaration nor an instance: {statement[:80]}')
        name = instance.group(2)
        if name.startswith('\\'):
            name = name[1:]
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|(?:[^()\s]*))\s*\)', instance.group(3)):
            value = pin.group(2).strip()
            if value.startswith('{'):
                nets = [net.strip() for net in value[1:-1].split(',')]
            elif value:
                nets = [value]
            else:
                nets = []
            connections[pin.group(1)] = [net[1:] if net.startswith('\\') else net for net in nets
                                         if net and not re.match(r"^\d*'[bhd]", net)]
        cells[name] = (instance.group(1), connections)
    return ports, cells


def unit_of_name(name):
    match = UNIT_PATTERN.match(name)
    if not match:
        return None
    for index, (unit, _) in enumerate(UNITS):
        if match.group(f'u{index}'):
            return unit
    return None


def port_unit(net):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, net):
            return unit
    return SHARED


STATE_NAMES = {
    'frame': 'one frame (sign-off workload)',
    'frame_configure': 'one frame: configuration',
    'frame_compression': 'one frame: pulse compression',
    'frame_fft': 'one frame: FFT',
    'frame_tail': 'one frame: after the last spectrum',
    'continuous_40': 'continuous, 40 taps',
    'continuous_40_compression_fft': 'continuous, 40 taps: FFT running',
    'continuous_40_compression': 'continuous, 40 taps: FFT done',
    'continuous_1': 'continuous, 1 tap',
    'continuous_1_compression_fft': 'continuous, 1 tap: FFT running',
    'continuous_1_compression': 'continuous, 1 tap: FFT done',
    'idle': 'idle',
    'reset': 'reset held',
    'continuous_40_fast': 'continuous, 40 taps, fast corner',
    'frame_fast': 'one frame, fast corner',
}


def states(out_path, entries):
    lines = ['.. generated by scripts/power_units.py --states (make power-tables) from the sign-off\'s',
             '   power runs; do not edit', '',
             '.. list-table:: Power by state (sign-off power check, final netlist, extracted parasitics)',
             '   :header-rows: 1', '',
             '   * - State', '     - Run', '     - Window (ns)', '     - Cycles', '     - Corner',
             '     - One instance (mW)', '     - Two instances (mW)', '     - Energy in the window (nJ)']
    continuous = []
    parts = {}
    for entry in entries:
        key, _, folder = entry.partition('=')
        if not folder:
            fail(f'{entry} is not STATE=RUN_FOLDER')
        with open(os.path.join(folder, 'report.json')) as stream:
            report = json.load(stream)
        check = report.get('checks', {}).get('power', {})
        if check.get('status') != 'pass':
            fail(f'{folder}: the power check did not pass ({check.get("status")})')
        figures = report['figures']
        items = {item['name']: item['text'] for item in check.get('items', [])}
        total = re.search(r'on the run (\S+), mode (\S+), corner (\S+)', items.get('total', ''))
        period = re.search(r'runs clk at ([\d.]+) ns', items.get('period/clk', ''))
        if not total or not period:
            fail(f'{folder}: the power check does not name its run, corner and clock period')
        window = None
        for note in check.get('notes', []):
            counted = re.search(r'counted from (\S+) to (\S+) ns of the run', note)
            if counted:
                window = (float(counted.group(1)), float(counted.group(2)))
        with open(os.path.join(folder, 'activity', 'run.log')) as stream:
            log = stream.read().splitlines()
        verdicts = [line for line in log if line.startswith('BENCH ')]
        if not verdicts or verdicts[-1] != 'BENCH PASS' or any(line.startswith('BENCH FAIL') for line in verdicts):
            fail(f'{folder}: the run on the final netlist did not end BENCH PASS')

        # the note rounds the window to six digits: take the FIGURE time that it rounds
        times = [float(line.split()[2]) for line in log if re.match(r'FIGURE \S+_ns [\d.]+$', line)]

        def exact(value):
            close = [time for time in times if abs(time - value) <= 5e-6 * abs(value)]
            return min(close, key=lambda time: abs(time - value)) if close else value

        start, end = (exact(window[0]), exact(window[1])) if window else (0.0, figures['workload_ns'])
        span = f'{start:,.0f} to {end:,.0f}'
        cycles = round(figures['workload_ns'] / float(period.group(1)))
        power = figures['power_mw']
        lines += [f'   * - {STATE_NAMES.get(key, key)}', f'     - ``{total.group(1)}``', f'     - {span}',
                  f'     - {cycles:,}', f'     - {total.group(3)}', f'     - {power:.2f}', f'     - {2 * power:.2f}',
                  f'     - {figures["workload_energy_nj"]:,.0f}']
        if re.match(r'continuous_\d+$', key):
            continuous.append((power, STATE_NAMES.get(key, key)))
        if re.match(r'continuous_\d+_compression(_fft)?$', key):
            parts[key] = (total.group(1), total.group(3), start, end, figures['workload_ns'], cycles,
                          figures['workload_energy_nj'])

    # a period over its two parts: the energies and lengths of the two windows added up
    periods = []
    for key in sorted(parts):
        match = re.match(r'(continuous_\d+)_compression_fft$', key)
        if not match or f'{match.group(1)}_compression' not in parts:
            continue
        first, second = parts[key], parts[f'{match.group(1)}_compression']
        if first[:2] != second[:2] or abs(first[3] - second[2]) > 0.001:
            fail(f'{match.group(1)}: the two parts of the period are not one run and corner or not consecutive '
                 f'({first[3]} and {second[2]} ns)')
        energy = first[6] + second[6]
        power = energy / (first[4] + second[4]) * 1000
        base = STATE_NAMES.get(match.group(1), match.group(1))
        name = base + ', over the two parts of a period'
        periods.append((power, base))
        lines += [f'   * - {name}', f'     - ``{first[0]}``', f'     - {first[2]:,.0f} to {second[3]:,.0f}, two windows',
                  f'     - {first[5] + second[5]:,}', f'     - {first[1]}', f'     - {power:.2f}',
                  f'     - {2 * power:.2f}', f'     - {energy:,.0f}']
    if continuous:
        power, name = max(continuous)
        lines += ['', f'The largest continuous state is {name}: {power:.2f} mW for one instance and '
                  f'{2 * power:.2f} mW for two.']
    if periods:
        power, name = max(periods)
        lines += ['', f'The largest continuous state over the two parts of a period is {name}: {power:.2f} mW '
                  f'for one instance and {2 * power:.2f} mW for two.']
    with open(out_path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f'power_units: {len(entries)} states; wrote {out_path}')


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == '--states':
        states(sys.argv[2], sys.argv[3:])
        return
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    instances_path, report_path, netlist_path, out_path = sys.argv[1:5]
    liberty_paths = sys.argv[5:]
    cells_path = None
    if liberty_paths[:1] == ['--cells']:
        if len(liberty_paths) < 2:
            sys.exit(__doc__)
        cells_path = liberty_paths[1]
        liberty_paths = liberty_paths[2:]
    if not liberty_paths:
        kit = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref')
        liberty_paths = [os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib'),
                         os.path.join(kit, 'sg13g2_sram', 'lib', 'RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib'),
                         os.path.join(kit, 'sg13g2_sram', 'lib', 'RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib')]
    library = read_liberty(liberty_paths)
    instances = read_instances(instances_path)
    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get('figures', {})
    for key in REPORT_KINDS:
        if not isinstance(figures.get(key), (int, float)):
            fail(f'{report_path} has no figure {key}')
    ports, cells = read_netlist(netlist_path)

    # the listing and the netlist hold the same instances of the same cells
    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells))
    if missing or extra:
        fail(f'{len(missing)} netlist instances not in the power listing (first {missing[:3]}), '
             f'{len(extra)} listed instances not in the netlist (first {extra[:3]})')
    for name, (master, _) in cells.items():
        if instances[name][0] != master:
            fail(f'{name} is {master} in the netlist and {instances[name][0]} in the power listing')
        if master not in library:
            fail(f'no Liberty cell {master}')

    # drivers and loads of each net
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        pins = library[master]['pins']
        for pin, nets in connections.items():
            direction = pins.get(pin)
            if direction is None:
                fail(f'{master} has no pin {pin} in Liberty ({name})')
            for net in nets:
                if direction == 'output':
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))

    def kind(name):
        master = cells[name][0]
        if re.match(r'sg13g2_tie(lo|hi)$', master) or name.startswith('spare_'):
            return 'tie'
        if re.match(r'sg13g2_(fill|decap|antenna)', master):
            return 'other'
        if re.match(r'sg13g2_(buf|inv|dlygate)', master):
            return 'buffer'
        if master.startswith('sg13g2_slgcp'):
            return 'gate'
        if library[master]['sequential']:
            return 'sequential'
        return 'logic'

    kinds = {name: kind(name) for name in cells}

    # clock network: buffers and inverters from the clock ports and the clock gates' outputs
    clock_cells = set()
    frontier = [net for net in ('clk', 'cfg_clk')]
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for load, pin in loads.get(net, []):
            if kinds[load] == 'buffer' or (kinds[load] == 'gate' and pin == 'CLK'):
                if kinds[load] == 'buffer':
                    clock_cells.add(load)
                for output_pin, nets in cells[load][1].items():
                    if library[cells[load][0]]['pins'].get(output_pin) == 'output':
                        for output in nets:
                            if output not in seen_nets:
                                seen_nets.add(output)
                                frontier.append(output)

    # forward cone of each cell: units of the first registers, gates, SRAM pins or ports
    unit_names = [unit for unit, _ in UNITS] + [SHARED]
    unit_bit = {unit: 1 << index for index, unit in enumerate(unit_names)}
    endpoint_unit = {}
    for name in cells:
        if kinds[name] in ('sequential', 'gate'):
            unit = unit_of_name(name)
            endpoint_unit[name] = unit_bit[unit] if unit else unit_bit[SHARED]
    cone = {}
    loops = 0

    def output_nets(name):
        master, connections = cells[name]
        return [net for pin, nets in connections.items() if library[master]['pins'].get(pin) == 'output'
                for net in nets]

    def reach(start):
        nonlocal loops
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in cone:
                continue
            successors = [(load, pin) for net in output_nets(name) for load, pin in loads.get(net, [])]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for load, _ in successors:
                    if load not in endpoint_unit and load not in cone and kinds[load] != 'other':
                        if load in active:
                            loops += 1
                            continue
                        stack.append((load, False))
                continue
            functional = 0
            test = 0
            for net in output_nets(name):
                if ports.get(net) == 'output':
                    functional |= unit_bit[port_unit(net)]
            for load, pin in successors:
                if load in endpoint_unit:
                    if pin in TEST_PINS:
                        test |= endpoint_unit[load]
                    else:
                        functional |= endpoint_unit[load]
                elif kinds[load] == 'other':
                    continue
                elif load in cone:
                    functional |= cone[load][0]
                    test |= cone[load][1]
            cone[name] = (functional, test)
            active.discard(name)
        return cone[start]

    def reached(name):
        functional, test = reach(name)
        mask = functional or test
        return '+'.join(unit for unit in unit_names if mask & unit_bit[unit]) or 'nothing'

    def traced_unit(name):
        functional, test = reach(name)
        mask = functional or test
        if mask == 0 or mask & unit_bit[SHARED] or mask & (mask - 1):
            return SHARED
        return unit_names[mask.bit_length() - 1]

    # rows
    rows = {}
    repair_rows = {}

    placed_in = {}

    def add(table, row, name):
        if table is rows:
            placed_in[name] = row
        entry = table.setdefault(row, {'cells': 0, 'values': [[] for _ in KINDS]})
        entry['cells'] += 1
        for index, value in enumerate(instances[name][1]):
            entry['values'][index].append(value)

    traced = 0
    for name in cells:
        category = kinds[name]
        if category == 'tie':
            add(rows, TIE_SPARE, name)
        elif category == 'other':
            add(rows, OTHER, name)
        elif name in clock_cells:
            add(rows, CLOCK_TREE, name)
        elif category == 'buffer' and REPAIR_NAME.match(name):
            add(rows, REPAIR, name)
            add(repair_rows, traced_unit(name), name)
        elif unit_of_name(name):
            unit = unit_of_name(name)
            if cells[name][0].startswith('RM_') and unit in MACRO_ROWS:
                add(rows, MACRO_ROWS[unit], name)
            else:
                add(rows, unit, name)
        else:
            traced += 1
            add(rows, traced_unit(name), name)

    # totals against the report
    def total(entry, index):
        return math.fsum(entry['values'][index])

    grand = [math.fsum(value for entry in rows.values() for value in entry['values'][index])
             for index in range(len(KINDS))]
    for index, key in enumerate(REPORT_KINDS):
        listed = grand[index] * 1e3
        if abs(listed - figures[key]) > RELATIVE_TOLERANCE * max(abs(figures[key]), 1e-9):
            fail(f'the rows add up to {listed!r} mW of {KINDS[index]}, the report gives {key} {figures[key]!r}')
    if sum(entry['cells'] for entry in rows.values()) != len(instances):
        fail('an instance is in no row')

    order = []
    for unit, _ in UNITS:
        order.append(unit)
        for key, macro_row in MACRO_ROWS.items():
            if key == unit:
                order.append(macro_row)
    order += [SHARED, CLOCK_TREE, REPAIR, TIE_SPARE, OTHER]

    power_mw = figures['power_mw']

    def table(title, table_rows, with_share):
        lines = [f'.. list-table:: {title}', '   :header-rows: 1', '',
                 '   * - Unit', '     - Cells', '     - Internal (mW)', '     - Switching (mW)',
                 '     - Leakage (uW)', '     - Total (mW)']
        if with_share:
            lines.append('     - Share')
        for row in order + ['total']:
            if row == 'total':
                entry = {'cells': sum(item['cells'] for item in table_rows.values()),
                         'values': [[value for item in table_rows.values() for value in item['values'][index]]
                                    for index in range(len(KINDS))]}
            elif row in table_rows:
                entry = table_rows[row]
            else:
                continue
            values = [total(entry, index) for index in range(len(KINDS))]
            lines += [f'   * - {row}', f'     - {entry["cells"]:,}', f'     - {values[0] * 1e3:.3f}',
                      f'     - {values[1] * 1e3:.3f}', f'     - {values[2] * 1e6:.2f}', f'     - {values[3] * 1e3:.3f}']
            if with_share:
                lines.append(f'     - {100.0 * values[3] * 1e3 / power_mw:.1f}%')
        return lines

    run = report.get('name', '')
    lines = [f'.. generated by scripts/power_units.py (make power-units) from the sign-off\'s power',
             f'   listing of run {run} and the final netlist; do not edit', '']
    lines += table(f'Power by unit, {power_mw:.2f} mW on the sign-off\'s workload (estimate)', rows, True)
    lines += ['']
    lines += table('Repair buffers by the unit that their output cone reaches (estimate)', repair_rows, False)
    lines += ['', f'{traced:,} cells without a unit\'s name were traced to their unit; '
              f'{len(clock_cells):,} buffers and inverters form the clock tree.', '']
    with open(out_path, 'w') as stream:
        stream.write('\n'.join(lines))
    if cells_path:
        with open(cells_path, 'w') as stream:
            for name in cells:
                repair = ''
                if placed_in[name] in (REPAIR, SHARED) or name not in endpoint_unit and not unit_of_name(name) \
                        and placed_in[name] not in (CLOCK_TREE, TIE_SPARE, OTHER):
                    repair = f'\t{traced_unit(name)}\t{reached(name)}'
                stream.write(f'{name}\t{cells[name][0]}\t{placed_in[name]}{repair}\n')
    print(f'power_units: {len(instances)} instances, {power_mw:.4f} mW, rows add up to {grand[3] * 1e3:.4f} mW; '
          f'{traced} cells traced, {loops} loops cut; wrote {out_path}')


if __name__ == '__main__':
    main()
