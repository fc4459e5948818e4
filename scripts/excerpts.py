import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

MAX_KINDS = ('setup', 'output_setup', 'recovery')
MIN_KINDS = ('hold', 'output_hold', 'removal')
VERDICTS = ('PASS', 'OPEN', 'PARTIAL', 'FAIL', 'ERROR')
PATH_COUNT = 5

ROW = re.compile(r'^\s*((?:-?\d+(?:\.\d+)?\s+)+)(\S.*?)\s*$')
PIN = re.compile(r'^([\^v]) (\S+) \((.+)\)$')
EDGE = re.compile(r'^clock \S+ \((?:rise|fall) edge\)$')
SLACK = re.compile(r'^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$')
# an absolute path: a slash at the start of a word, then a name
ABSOLUTE = re.compile(r'(?:^|(?<=[\s(\[=:,\'"`]))/(?=[\w.])[^\s,;:()\'"`]*')


class Missing(Exception):
    pass


def tool_names():
    # the four tools' names stay in tools/: the run records take them from the make include
    text = read_text('tools/tools.mk')
    names = re.findall(r'^(?:SYNTHESIS|ROUTER|SIMULATOR|EQUIVALENCE) := (\S+)$', text, re.M)
    if len(names) != 4:
        raise Missing('tools/tools.mk: the four tools are not all named')
    return names


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def project_roots():
    # the project's folder and the folders that its links lead to, such as build/, longest first
    roots = {os.path.realpath(Path.cwd()): '', os.path.abspath(Path.cwd()): ''}
    for entry in Path.cwd().iterdir():
        if entry.is_symlink() and entry.is_dir():
            roots[os.path.realpath(entry)] = entry.name
    return sorted(roots.items(), key=lambda root: -len(root[0]))


def relative(line, roots):
    # a path inside the project is written relative to it; any other absolute path stays and is
    # found by machine_paths
    def rewrite(match):
        path = match.group(0)
        for root, name in roots:
            if path == root or path.startswith(root + '/'):
                rest = path[len(root):].lstrip('/')
                return '/'.join(part for part in (name, rest) if part) or '.'
        return path
    return ABSOLUTE.sub(rewrite, line)


def machine_paths(text):
    return ABSOLUTE.findall(text)


def check_paths(paths):
    # the committed excerpts must hold no absolute path of this machine
    found = 0
    for path in paths:
        try:
            lines = Path(path).read_text(errors='replace').splitlines()
        except OSError as error:
            print(f'excerpts: {path}: {error}', file=sys.stderr)
            return 1
        for number, line in enumerate(lines, 1):
            for match in machine_paths(line):
                print(f'excerpts: {path}:{number}: an absolute path {match}', file=sys.stderr)
                found += 1
    if not paths:
        print('excerpts: no excerpt to check', file=sys.stderr)
        return 1
    if found:
        print(f'excerpts: {found} absolute paths in {len(paths)} files', file=sys.stderr)
        return 1
    print(f'excerpts: {len(paths)} files, no absolute path')
    return 0


def read_text(path):
    if not Path(path).is_file():
        raise Missing(f'{shown(path)} is missing')
    text = Path(path).read_text(errors='replace')
    if not text.strip():
        raise Missing(f'{shown(path)} is empty')
    return text


def needed_line(text, pattern, path, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Missing(f'{shown(path)}: no {what} line')
    return found[-1]


def made_after(path, report):
    # own checks read the run's parasitics, so they must be newer than its report
    if Path(path).stat().st_mtime < report.path.stat().st_mtime:
        raise Missing(f'{shown(path)} is older than {shown(report.path)}: it was not made after this run')


def parasitics_of_run(spef, run_dir, where):
    # a check's parasitics must be the ones that this run folder extracted
    spef = Path(spef)
    if spef.parent.name != 'parasitics' or spef.parent.parent.name != run_dir.name \
            or not (run_dir / 'parasitics' / spef.name).is_file():
        raise Missing(f'{where}: parasitics {spef} are not those of the run folder {shown(run_dir)}')


class Report:
    def __init__(self, run_dir):
        self.path = run_dir / 'report.json'
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise Missing(f'{shown(self.path)} cannot be read: {error}')
        for key in ('name', 'verdict', 'checks', 'figures'):
            if key not in self.data:
                raise Missing(f'{shown(self.path)}: no "{key}"')
        if self.data['verdict'] not in VERDICTS:
            raise Missing(f'{shown(self.path)}: unknown verdict {self.data["verdict"]!r}')

    def check(self, name):
        check = self.data['checks'].get(name)
        if not isinstance(check, dict) or 'status' not in check or 'items' not in check:
            raise Missing(f'{shown(self.path)}: no check {name}')
        for item in check['items']:
            if not all(key in item for key in ('name', 'status', 'text')):
                raise Missing(f'{shown(self.path)}: an item of {name} lacks its name, status or text')
        return check

    def item(self, check, name):
        for item in self.check(check)['items']:
            if item['name'] == name:
                return item
        raise Missing(f'{shown(self.path)}: check {check} has no item {name}')

    def items(self, check, names=None):
        chosen = self.check(check)['items']
        if names is not None:
            chosen = [self.item(check, name) for name in names]
        return [f'{check} {item["name"]}: {item["status"]}, {item["text"]}' for item in chosen]

    def notes(self, check):
        return [f'{check} note: {note}' for note in self.check(check).get('notes', [])]

    def figure(self, name):
        if name not in self.data['figures']:
            raise Missing(f'{shown(self.path)}: no figure {name}')
        return self.data['figures'][name]

    def figures(self, names):
        return 'figures: ' + ', '.join(f'{name} {self.figure(name):g}' for name in names)

    def verdict(self):
        statuses = {}
        for name, check in self.data['checks'].items():
            statuses.setdefault(check.get('status', '?'), []).append(name)
        parts = [f'{len(statuses.pop("pass", []))} checks passed']
        parts += [f'{status}: {", ".join(names)}' for status, names in statuses.items()]
        if self.data.get('not_run'):
            parts.append('not run: ' + ', '.join(self.data['not_run']))
        return f'sign-off verdict: SIGNOFF {self.data["verdict"]} {self.data["name"]}; ' + '; '.join(parts)


class Timing:
    def __init__(self, run_dir, report):
        self.folder = run_dir / 'timing'
        if not self.folder.is_dir():
            raise Missing(f'{shown(self.folder)} is missing')
        # the modes in the order of the slack items, the first being the main mode
        self.modes = []
        for item in report.check('slack')['items']:
            parts = item['name'].split('/')
            if len(parts) == 3 and parts[1] not in self.modes:
                self.modes.append(parts[1])
        if not self.modes:
            raise Missing(f'{shown(report.path)}: check slack has no item KIND/MODE/CORNER')
        folders = sorted(entry.name for entry in self.folder.iterdir() if entry.is_dir())
        if folders != sorted(self.modes):
            raise Missing(f'{shown(self.folder)} holds modes {folders}, report.json times {self.modes}')
        self.corners = {}
        for mode in self.modes:
            self.corners[mode] = sorted(entry.name for entry in (self.folder / mode).iterdir() if entry.is_dir())

    def corner(self, mode, role):
        found = [corner for corner in self.corners[mode] if corner.split('_')[0] == role]
        if len(found) != 1:
            raise Missing(f'{shown(self.folder / mode)}: not one {role} corner ({found})')
        return found[0]


def parse_path(block, where, index):
    lines = block.splitlines()
    position = 0

    def described(key):
        nonlocal position
        match = re.match(rf'^{key}: (\S+)(?: \((.+)\))?\s*$', lines[position]) if position < len(lines) else None
        if not match:
            raise Missing(f'{where}: path {index} has no {key} line')
        position += 1
        name, description = match.groups()
        if description is None:
            follow = re.match(r'^\s+\((.+)\)\s*$', lines[position]) if position < len(lines) else None
            if not follow:
                raise Missing(f'{where}: path {index} has no description of its {key.lower()}')
            description = follow.group(1)
            position += 1
        return name, description

    start, start_text = described('Startpoint')
    end, end_text = described('Endpoint')
    group = re.search(r'^Path Group: (.+?)\s*$', block, re.M)
    kind = re.search(r'^Path Type: (max|min)\s*$', block, re.M)
    if not group or not kind:
        raise Missing(f'{where}: path {index} ({start}) has no Path Group or Path Type line')

    data, required, arrival, required_time, slack = [], [], None, None, None
    for line in lines[position:]:
        found = SLACK.match(line)
        if found and required_time is not None:
            slack = found.groups()
            break
        row = ROW.match(line)
        if not row:
            continue
        numbers, text = row.group(1).split(), row.group(2)
        if arrival is None:
            if text == 'data arrival time':
                arrival = numbers[-1]
            else:
                data.append((numbers, text))
        elif required_time is None:
            if text == 'data required time':
                required_time = numbers[-1]
            else:
                required.append((numbers, text))
    if arrival is None or required_time is None or slack is None:
        raise Missing(f'{where}: path {index} ({start} to {end}) is cut short: no data arrival, '
                      f'data required or slack line')

    pins = [(number, PIN.match(text)) for number, (numbers, text) in enumerate(data) if PIN.match(text)]
    if 'input port' in start_text:
        launch = [entry for entry in pins if entry[1].group(2) == start]
    else:
        launch = [entry for entry in pins if entry[1].group(2).startswith(start + '/')] \
            or [entry for entry in pins if entry[1].group(2) == start]
    if not launch:
        raise Missing(f'{where}: path {index} has no line of its startpoint {start}')
    if not pins or not (pins[-1][1].group(2) == end or pins[-1][1].group(2).startswith(end + '/')):
        raise Missing(f'{where}: path {index} does not end at its endpoint {end}')
    launch_at, launch_pin = launch[0]
    arrival_at, arrival_pin = pins[-1]
    between = len([entry for entry in pins if launch_at < entry[0] < arrival_at])

    def pin_text(at, pin):
        return f'{data_time(at):>9} {pin.group(1)} {pin.group(2)} ({pin.group(3)})'

    def data_time(at):
        return data[at][0][-1]

    launch_line = 'launch  ' + pin_text(launch_at, launch_pin)
    external = [numbers for numbers, text in data if text.endswith('input external delay')]
    if external:
        launch_line += f', input external delay {external[0][-2]}'
    text = [f'slack {slack[0]} ({slack[1]}), group {group.group(1)}',
            f'   Startpoint: {start} ({start_text})',
            f'   Endpoint: {end} ({end_text})',
            f'   {launch_line}',
            f'   arrival {pin_text(arrival_at, arrival_pin)}, {between} pin{"" if between == 1 else "s"} '
            f'between']
    capture_pins = [PIN.match(entry[1]) for entry in required if PIN.match(entry[1])]
    edges = [entry for entry in required if EDGE.match(entry[1])]
    if capture_pins:
        pin = capture_pins[-1]
        numbers = [entry[0] for entry in required if entry[1] == pin.group(0)][-1]
        line = f'   capture {numbers[-1]:>9} {pin.group(1)} {pin.group(2)} ({pin.group(3)})'
        if edges:
            line += f', {edges[0][1]} {edges[0][0][-1]}'
        text.append(line)
    adjustments = [f'{entry[1]} {entry[0][-2]}' for entry in required
                   if not PIN.match(entry[1]) and not EDGE.match(entry[1])
                   and entry[1] != 'clock source latency' and len(entry[0]) >= 2]
    text.append(f'   required {required_time}: ' + ', '.join(adjustments))
    asynchronous = any(entry[1] in ('library recovery time', 'library removal time') for entry in required)
    return {'slack': float(slack[0]), 'type': kind.group(1), 'text': text, 'asynchronous': asynchronous}


def parse_paths(path, path_type):
    text = read_text(path)
    blocks = re.split(r'^(?=Startpoint: )', text, flags=re.M)
    if re.search(r'^\[?ERROR', blocks[0], re.M | re.I):
        raise Missing(f'{shown(path)}: the report begins with an error')
    paths = [parse_path(block, shown(path), index) for index, block in enumerate(blocks[1:], 1)]
    if len(paths) < PATH_COUNT:
        raise Missing(f'{shown(path)}: {len(paths)} paths, fewer than {PATH_COUNT}')
    for path_entry in paths:
        if path_entry['type'] != path_type:
            raise Missing(f'{shown(path)}: a path of type {path_entry["type"]}, not {path_type}')
    return sorted(paths, key=lambda entry: entry['slack'])


def timing_excerpt(report, timing, check, mode, role):
    corner = timing.corner(mode, role)
    path = timing.folder / mode / corner / f'{check}.rpt'
    paths = parse_paths(path, 'max' if check == 'setup' else 'min')
    # the report and report.json must agree on the worst slack, or they are not of one run
    figure = report.figure(f'{check}_slack_{mode}_{corner}_ns')
    if abs(paths[0]['slack'] - figure) > 0.00051:
        raise Missing(f'{shown(path)}: worst slack {paths[0]["slack"]} is not the figure '
                      f'{check}_slack_{mode}_{corner}_ns {figure} of report.json')
    kinds = MAX_KINDS if check == 'setup' else MIN_KINDS
    names = [f'{kind}/{mode}/{corner}' for kind in kinds]
    present = [item['name'] for item in report.check('slack')['items']]
    report.item('slack', names[0])
    lines = [report.verdict()] + report.items('slack', [name for name in names if name in present])
    # recovery and removal paths stand in their own items above
    chosen = [entry for entry in paths if not entry['asynchronous']][:PATH_COUNT]
    if not chosen:
        raise Missing(f'{shown(path)}: no {check} check among {len(paths)} paths')
    left = len(paths) - len([entry for entry in paths if not entry['asynchronous']])
    lines.append(f'worst {len(chosen)} {check} checks of {len(paths)} paths in {path.name}, '
                 f'{left} {"recovery" if check == "setup" else "removal"} paths left out')
    for rank, entry in enumerate(chosen, 1):
        lines.append(f'{rank}. ' + entry['text'][0])
        lines += entry['text'][1:]
    return [report.path, path], lines


def clocks_excerpt(report, run_dir, check_dir, corners):
    lines = [report.verdict()] + report.items('clocks')
    lines.append(report.figures(['clock_latency_ns', 'clock_skew_ns', 'port_skew_ns', 'clock_slew_ps']))
    sources = [report.path]
    for corner in corners:
        path = check_dir / f'clock_{corner}.log'
        text = read_text(path)
        made_after(path, report)
        sources.append(path)
        head = needed_line(text, rf'^clock_report: corner {corner}, parasitics .*$', path, 'clock_report header')
        spef = re.search(r'\(([^()]*\.spef)\)', head)
        if not spef:
            raise Missing(f'{shown(path)}: the header names no parasitics')
        parasitics_of_run(spef.group(1), run_dir, shown(path))
        lines.append(head)
        lines.append(needed_line(text, r'^insertion delay: .*$', path, 'insertion delay'))
        lines.append(needed_line(text, r'^skew: .*$', path, 'skew'))
        srams = re.findall(r'^SRAM clock pin \S+: (-?[\d.]+) ns$', text, re.M)
        if not srams:
            raise Missing(f'{shown(path)}: no SRAM clock pin line')
        values = sorted(float(value) for value in srams)
        lines.append(f'SRAM clock pin lines: {len(srams)}, {values[0]:.3f} to {values[-1]:.3f} ns')
        # release 2.0: each SRAM's lead on its capture registers and the highest clock slew
        lines += re.findall(r'^SRAM lead .*$', text, re.M)
        lines += re.findall(r'^clock slew: .*$', text, re.M)
        lines += re.findall(r'^MISS: .*$', text, re.M)
        lines.append(needed_line(text, rf'^clock_report: corner {corner}, \d+ missed$', path, 'clock_report summary'))
    return sources, lines


def drop_excerpt(report, run_dir):
    check = report.check('ir')
    rails = [item['name'].split('/', 1)[1] for item in check['items'] if item['name'].startswith('drop/')]
    if not rails:
        raise Missing(f'{shown(report.path)}: check ir has no drop/RAIL item')
    lines = [report.verdict()] + report.items('ir') + report.notes('ir')
    lines.append(report.figures(['ir_drop_pct', 'ir_drop_mv']))
    # the workload power that feeds the drop analysis
    lines += report.items('power') + report.notes('power')
    lines.append(report.figures(['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
                                 'clock_power_mw', 'macro_power_mw', 'workload_ns']))
    sources = [report.path]
    for rail in rails:
        path = run_dir / 'ir' / f'{rail}.log'
        text = read_text(path)
        sources.append(path)
        needed_line(text, r'^SCRIPT FINISHED\s*$', path, 'SCRIPT FINISHED')
        net = needed_line(text, r'^Net\s*: (\S+)\s*$', path, 'Net')
        if net != rail:
            raise Missing(f'{shown(path)}: reports net {net}, not {rail}')
        lines += [f'{rail}  {line}' for line in re.findall(r'^.*shapes on net.*$', text, re.M)]
        for field in ('Supply voltage', 'Worstcase voltage', 'Average IR drop', 'Worstcase IR drop',
                      'Percentage drop', 'Total power'):
            lines.append(f'{rail}  ' + needed_line(text, rf'^{field}\s*:.*$', path, field))
        # the log and report.json must agree on the worst drop
        worst = float(needed_line(text, r'^Worstcase IR drop\s*:\s*(\S+) V', path, 'Worstcase IR drop')) * 1000
        stated = re.search(r'([\d.]+) mV', report.item('ir', f'drop/{rail}')['text'])
        if not stated or abs(float(stated.group(1)) - worst) > 0.006 * max(worst, 0.001):
            raise Missing(f'{shown(path)}: worst drop {worst:.3f} mV is not that of report.json')
    return sources, lines


def drc_lvs_excerpt(report, run_dir):
    lines = [report.verdict()] + report.items('drc') + report.notes('drc')
    lines.append(report.figures(['drc_violations']))
    sources = [report.path]
    logs = sorted((run_dir / 'drc').glob('*.log'))
    if not logs:
        raise Missing(f'{shown(run_dir / "drc")}: no deck log')
    sources.append(run_dir / 'drc' / '*.log')
    for log in logs:
        text = read_text(log)
        completed = needed_line(text, r'(KLayout DRC run for .* completed in [\d.]+ seconds)', log, 'completed')
        database = log.with_suffix('.lyrdb')
        if not database.is_file():
            raise Missing(f'{shown(database)} is missing')
        try:
            root = ElementTree.parse(database).getroot()
        except ElementTree.ParseError as error:
            raise Missing(f'{shown(database)} cannot be read: {error}')
        items = root.find('items')
        if items is None:
            raise Missing(f'{shown(database)}: no items section')
        markers = len(items.findall('item'))
        rules = len(root.findall('.//category'))
        line = f'drc {log.stem}: {markers} markers of {rules} rules in {database.name}; {completed}'
        errors = re.findall(r'^(Number of DRC errors.*?)\s*$', text, re.M)
        if errors:
            line += f'; {errors[-1]}'
        lines.append(line)
    lines += report.items('lvs') + report.notes('lvs')
    extract = run_dir / 'lvs' / 'extract.log'
    text = read_text(extract)
    needed_line(text, r'^SCRIPT FINISHED\s*$', extract, 'SCRIPT FINISHED')
    warnings = re.findall(r'^Total of (\d+) warnings', text, re.M)
    lines.append(f'lvs extract.log: SCRIPT FINISHED, {warnings[-1] if warnings else 0} warnings')
    sources.append(extract)
    return sources, lines


def electrical_excerpt(report, timing):
    lines = [report.verdict()] + report.items('electrical') + report.notes('electrical')
    for mode in timing.modes:
        for corner in [timing.corner(mode, role) for role in ('slow', 'typ', 'fast')]:
            for kind in ('slew', 'capacitance', 'fanout'):
                path = timing.folder / mode / corner / f'max_{kind}.rpt'
                text = read_text(path)
                header = re.search(r'^Pin\s+Limit\s+(\S+)\s+Slack\s*$', text, re.M)
                rows = re.findall(r'^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$', text, re.M)
                if not text.startswith(f'max {kind}') or not header or not rows:
                    raise Missing(f'{shown(path)}: no max {kind} table with a row')
                pin, limit, value, slack, met = rows[0]
                line = f'{mode} {corner} max_{kind}: {pin} limit {limit} {header.group(1).lower()} {value} ' \
                       f'slack {slack} ({met})'
                if len(rows) > 1:
                    line += f', worst of {len(rows)} rows'
                lines.append(line)
    return [report.path, timing.folder / '*' / '*' / 'max_*.rpt'], lines


def utilization_excerpt(report, run_dir, check_dir, layout_dir, start_layout_dir, final_stage):
    lines = [report.verdict()] + report.items('placement') + report.items('size') + report.notes('size')
    lines.append(report.figures(['die_width_um', 'die_height_um', 'core_width_um', 'core_height_um',
                                 'placed_cells', 'synth_cells', 'cell_area_um2', 'utilisation_pct']))
    start = check_dir / 'utilization_start.log'
    final = check_dir / 'utilization_final.log'
    notes = check_dir / 'window_netlist.txt'
    for path in (start, final, notes):
        read_text(path)
        made_after(path, report)
    text = read_text(start)
    lines.append(needed_line(text, r'^utilization: start .*$', start, 'starting utilization'))
    lines.append(needed_line(text, r'^window: .* in the scan-inserted netlist$', start, 'window netlist'))
    lines += re.findall(r'^MISS: .*$', text, re.M)
    lines.append(needed_line(text, r'^utilization: stage start, \d+ missed$', start, 'start summary'))
    names = read_text(notes).splitlines()
    area = re.match(r'^window_netlist_area_um2 ([\d.]+)$', names[0])
    if not area:
        raise Missing(f'{shown(notes)}: does not begin with the window\'s area')
    cells = len([name for name in names[1:] if name.startswith('u_window/')])
    if cells == 0:
        raise Missing(f'{shown(notes)}: no u_window/ cell')
    lines.append(f'window cells in the scan-inserted netlist: {cells} of {len(names) - 1} '
                 f'(window_netlist.txt), {area.group(1)} um2')
    text = read_text(final)
    used = needed_line(text, r'^utilization: final .*$', final, 'final utilization')
    lines.append(used)
    lines.append(needed_line(text, r'^window: .* placed .*ratio [\d.]+$', final, 'window area ratio'))
    lines.append(needed_line(text, r'^window read path: slack .*$', final, 'window read path'))
    lines += re.findall(r'^MISS: .*$', text, re.M)
    lines.append(needed_line(text, r'^utilization: stage final, \d+ missed$', final, 'final summary'))
    spef = needed_line(text, r'^read (\S+\.spef)\b', final, 'parasitics')
    parasitics_of_run(spef, run_dir, shown(final))
    # the final layout of the checks must be the layout of the run
    figures = re.match(r'^utilization: final ([\d.]+)% \(cells (\d+) um2, SRAMs (\d+) um2, core (\d+) um2\)$', used)
    if not figures:
        raise Missing(f'{shown(final)}: the final utilization line cannot be read')
    if abs(float(figures.group(1)) - report.figure('utilisation_pct')) > 0.0051 \
            or abs(float(figures.group(2)) - report.figure('cell_area_um2')) > 1 \
            or abs(float(figures.group(4)) - report.figure('core_area_um2')) > 1:
        raise Missing(f'{shown(final)}: utilization, cell or core area differs from report.json; '
                      f'the checks did not measure the layout of this run')
    # the window at each stage, as the layout's stage reports give it: the 1.0 stages, then the
    # final stage of the change order where there is one
    stages = []
    reports = [start_layout_dir / f'{stage}.rpt' for stage in ('3_place', '4_cts', '5_route', '6_final')]
    if final_stage != '6_final':
        reports.append(layout_dir / f'{final_stage}.rpt')
    for path in reports:
        stage = path.stem
        text = read_text(path)
        values = {}
        for name in ('cells', 'window_placed_area_um2', 'window_area_ratio', 'window_read_slack_ns'):
            values[name] = needed_line(text, rf'^{name} (\S+)$', path, name)
        lines.append(f'{stage}.rpt: cells {values["cells"]}, window placed area {values["window_placed_area_um2"]} um2, '
                     f'ratio {values["window_area_ratio"]}, read slack {values["window_read_slack_ns"]} ns '
                     f'(the layout\'s own timing at that stage)')
        stages.append(path)
    # The two counts of the window's placed area differ by rule: the stage reports count every
    # buffer, inverter or delay cell whose loads all lie in the window, the check only those that
    # layout added to the scan-inserted netlist.
    checked = re.search(r'^window: (\d+) um2 placed .* over (\d+) um2 in the netlist', read_text(final), re.M)
    last = read_text(stages[-1])
    staged = re.search(r'^window_placed_area_um2 (\S+)$', last, re.M)
    if not checked or not staged:
        raise Missing(f'{shown(final)} or {shown(stages[-1])}: the window\'s placed area cannot be read')
    placed, netlist, reported = float(checked.group(1)), float(checked.group(2)), float(staged.group(1))
    lines.append(f'note: {stages[-1].name} counts {reported - placed:.1f} um2 more of the window than this check '
                 f'({reported:.1f} against {placed:.0f} um2): it also counts cells of the scan-inserted netlist '
                 f'outside the window whose loads lie in it after layout (on the 1.0 layout two inverters, '
                 f'_37236_ and _37262_, on read-address bits of the sequencer), where this check counts only '
                 f'cells that layout added; the ratio is {placed / netlist:.3f} by this check and '
                 f'{reported / netlist:.3f} by the stage report')
    return [report.path, start, final, notes] + stages, lines


def bench_excerpt(report, run_dir):
    lines = [report.verdict()] + report.items('bench') + report.items('goals')
    names = [name for name in report.data['figures']
             if name.startswith('bench_') and not name.startswith(('bench_min_', 'bench_max_'))]
    if not names:
        raise Missing(f'{shown(report.path)}: no bench_ figure')
    lines.append(report.figures(names))
    runs = [item['name'][4:] for item in report.check('bench')['items'] if item['name'].startswith('run/')]
    if not runs:
        raise Missing(f'{shown(report.path)}: check bench has no run/ item')
    found = 0
    for run in runs:
        path = run_dir / 'bench' / f'run.{run}.log'
        for name, value in re.findall(r'^FIGURE (\S+) (\S+)\s*$', read_text(path), re.M):
            if abs(float(value) - report.figure(f'bench_{name}')) > 1e-9 * max(1.0, abs(float(value))):
                raise Missing(f'{shown(path)}: FIGURE {name} {value} is not bench_{name} of report.json')
            lines.append(f'run.{run}.log: FIGURE {name} {value}')
            found += 1
    if found == 0:
        raise Missing(f'{shown(run_dir / "bench")}: no FIGURE line in any run log')
    return [report.path, run_dir / 'bench' / 'run.*.log'], lines


def path_report_entries(report, timing, run_dir, check_dir, kind, mode, role):
    stem = check_dir / 'paths' / f'{kind}_{mode}_{role}'
    text_path, log_path = stem.with_suffix('.txt'), stem.with_suffix('.log')
    text, log = read_text(text_path), read_text(log_path)
    made_after(text_path, report)
    if kind == 'change':
        summary = needed_line(log, rf'^path_report: change {mode} {role} hold worst -?[\d.]+ ns$', log_path,
                              'path_report summary')
    elif kind == 'port':
        summary = needed_line(log, rf'^path_report: port {mode} {role} (?:setup|hold), \d+ of \d+ timed ports listed, '
                                   rf'worst -?[\d.]+ ns at \S+$', log_path, 'path_report summary')
    else:
        noun = 'endpoints' if kind == 'hold' else 'lockup paths'
        summary = needed_line(log, rf'^path_report: \d+ {noun} in {mode} at {role}$', log_path, 'path_report summary')
    if re.search(r'^(Error|\[ERROR)', log, re.M):
        raise Missing(f'{shown(log_path)}: the report ended in an error')
    title = {'hold': 'worst hold endpoints', 'lockup': 'lockup latch paths',
             'change': 'paths through the nets of the change',
             'port': 'worst (?:setup|hold) path of each port'}[kind]
    head = needed_line(text, rf'^# {title}, mode {mode}, corner {role}, parasitics (\S+)$', text_path, 'header')
    parasitics_of_run(head, run_dir, shown(text_path))
    return text_path, log_path, text, summary


def hold_classes_excerpt(report, timing, run_dir, check_dir, mode, role):
    text_path, log_path, text, summary = path_report_entries(report, timing, run_dir, check_dir, 'hold', mode, role)
    rows = re.findall(r'^\s*\d+\s+-?[\d.]+\s+(\w+)\s+\S+ from \S+ clock -?[\d.]+ data -?[\d.]+ hold -?[\d.]+$',
                      text, re.M)
    expected = int(re.search(r'(\d+)', summary).group(1))
    if len(rows) != expected or expected == 0:
        raise Missing(f'{shown(text_path)}: {len(rows)} endpoint rows, the log says {expected}')
    corner = timing.corner(mode, role)
    present = [item['name'] for item in report.check('slack')['items']]
    names = [f'{kind}/{mode}/{corner}' for kind in MIN_KINDS if f'{kind}/{mode}/{corner}' in present]
    lines = [report.verdict()] + report.items('slack', names)
    lines += ['report: ' + line[2:] for line in text.splitlines() if line.startswith('# ')]
    lines += [line for line in text.splitlines() if line.strip() and not line.startswith('#')]
    classes = {}
    for name in rows:
        classes[name] = classes.get(name, 0) + 1
    lines.append('classes: ' + ', '.join(f'{name} {count}' for name, count in sorted(classes.items())))
    lines.append(summary)
    return [report.path, text_path, log_path], lines


def lockup_excerpt(report, timing, run_dir, check_dir, mode, role):
    text_path, log_path, text, summary = path_report_entries(report, timing, run_dir, check_dir, 'lockup', mode, role)
    body = [line for line in text.splitlines() if line.strip() and not line.startswith('#')]
    entries = [line for line in body if re.match(
        r'^\S+ (into|out) (setup|hold)\s+slack\s+-?[\d.]+ from \S+ \(\S+\) to \S+ \(\S+\)$', line)]
    expected = int(re.search(r'(\d+)', summary).group(1))
    clocks = [line for line in body if re.match(r'^\s+(launch|capture) clock pin \S+ rise -?[\d.]+ fall -?[\d.]+$', line)]
    if len(entries) != expected or expected == 0 or len(clocks) != 2 * expected or len(body) != 3 * expected:
        raise Missing(f'{shown(text_path)}: {len(entries)} lockup paths with {len(clocks)} clock pin lines, '
                      f'the log says {expected}')
    corner = timing.corner(mode, role)
    lines = [report.verdict()] + report.items('slack', [f'setup/{mode}/{corner}', f'hold/{mode}/{corner}'])
    lines += ['report: ' + line[2:] for line in text.splitlines() if line.startswith('# ')]
    lines += body + [summary]
    return [report.path, text_path, log_path], lines


# The worst port paths of one mode at one corner (setup at slow, hold at fast), with the sign-off's
# port slack items and the agreement of one stream output with the sign-off's own slack.
def port_excerpt(report, timing, run_dir, check_dir, mode, role):
    text_path, log_path, text, summary = path_report_entries(report, timing, run_dir, check_dir, 'port', mode, role)
    body = [line for line in text.splitlines() if line.strip() and not line.startswith('#')]
    rows = [line for line in body if re.match(r'^\s*\d+\s+-?[\d.]+\s+\S+\s+(input|output)\s+\S+ clock \S.*$', line)]
    listed = int(re.search(r'(\d+) of \d+ timed ports listed', summary).group(1))
    if len(rows) != len(body) or len(rows) != listed or listed == 0:
        raise Missing(f'{shown(text_path)}: {len(rows)} port rows of {len(body)} lines, the log says {listed}')
    agreement_path = text_path.with_suffix('.agreement')
    agreement = read_text(agreement_path)
    made_after(agreement_path, report)
    agreed = re.findall(rf'^port_agreement: \S+ (?:setup|hold) {mode} {role}: .*: pass$', agreement, re.M)
    probed = re.findall(r'^port_agreement: a report with \S+ 10 ps off fails, as it must$', agreement, re.M)
    if len(agreed) != 1 or len(probed) != 1:
        raise Missing(f'{shown(agreement_path)}: no passed agreement and failed probe')
    corner = timing.corner(mode, role)
    kinds = ('setup', 'output_setup') if role == 'slow' else ('hold', 'output_hold')
    lines = [report.verdict()] + report.items('slack', [f'{kind}/{mode}/{corner}' for kind in kinds])
    lines += ['report: ' + line[2:] for line in text.splitlines() if line.startswith('# ')]
    lines += body + [summary] + agreed + probed
    return [report.path, text_path, log_path, agreement_path], lines


def scan_excerpt(report, check_dir):
    chains = check_dir / 'scan' / 'chains.log'
    simulation = check_dir / 'scan' / 'sim.log'
    text = read_text(chains)
    made_after(chains, report)
    lines = [report.verdict()] + re.findall(r'^scan_chains: chain .*$', text, re.M)
    lines.append(needed_line(text, r'^scan_chains: \d+ of \d+ scan flops in \d+ chains(?: \(\d+ unused spare flops not counted\))?$',
                             chains, 'scan_chains summary'))
    text = read_text(simulation)
    made_after(simulation, report)
    flushed = re.findall(r'^scan_flush: chain .*$', text, re.M)
    if not flushed:
        raise Missing(f'{shown(simulation)}: no scan_flush chain line')
    lines += flushed
    lines.append(needed_line(text, r'^.*scan_flush: \d+ (?:chains passed|of \d+ chains missed).*$', simulation,
                             'scan_flush summary'))
    return [report.path, chains, simulation], lines


def views_excerpt(report, handoff_dir, layout_dir, check_dir, final_stage):
    # the view check of make handoff, the outline check of make check and the TopMetal2 check
    views = handoff_dir / 'check_views.log'
    text = read_text(views)
    lines = [report.verdict()]
    found = re.findall(r'^check_views .*$', text, re.M)
    summaries = [line for line in found if re.match(r'^check_views \S+ \S+: (pass|\d+ misses);', line)]
    if len(summaries) < 7:
        raise Missing(f'{shown(views)}: {len(summaries)} step verdicts, expected 7')
    missed = [line for line in summaries if not re.match(r'^check_views \S+ \S+: pass;', line)]
    if missed:
        raise Missing(f'{shown(views)}: a step missed: {missed[0]}')
    lines += [line for line in found if 'no arc, as the block times no path' not in line]
    floorplan = layout_dir / 'check_floorplan.log'
    text = read_text(floorplan)
    for what in (r'die measured .*', r'core measured .*', r'core aspect .*'):
        lines.append(needed_line(text, r'^pass: ' + what + r'$', floorplan, what.split(' ')[0]))
    lines.append(needed_line(text, r'^check_layout: \d+ checks, 0 missed$', floorplan, 'check_layout summary'))
    placed = layout_dir / 'check_func.log'
    text = read_text(placed)
    lines += [f'{placed.name}: {line}' for line in re.findall(r'^pass: (?:VDD|VSS) pins on TopMetal1$', text, re.M)]
    lines.append(f'{placed.name}: ' + needed_line(text, r'^check_layout: \d+ checks, 0 missed$', placed, 'check_layout summary'))
    checked = [floorplan, placed]
    # the layout check on the final database of the change order, in each mode
    if final_stage != '6_final':
        for mode in ('func', 'shift'):
            path = check_dir / f'check_final_{mode}.log'
            text = read_text(path)
            made_after(path, report)
            lines.append(f'{path.name}: ' + needed_line(text, r'^check_layout: \d+ checks, 0 missed$', path,
                                                         'check_layout summary'))
            checked.append(path)
    metal = check_dir / 'no_top_metal2.log'
    text = read_text(metal)
    made_after(metal, report)
    lines.append(needed_line(text, r'^no_top_metal2: 0 shapes on TopMetal2 .*$', metal, 'no_top_metal2'))
    return [views] + checked + [metal], lines


def sdc_excerpt(report, timing):
    lines = [report.verdict()] + report.items('sdc')
    sources = [report.path]
    for number, mode in enumerate(timing.modes):
        path = timing.folder / mode / timing.corner(mode, 'slow') / 'effective.sdc'
        text = read_text(path)
        sources.append(path)
        clocks = re.findall(r'^(?:create_clock|set_clock_uncertainty) .*$', text, re.M)
        if not clocks:
            raise Missing(f'{shown(path)}: no create_clock line')
        lines += [f'{mode}: {line}' for line in clocks]
        if number:
            continue
        # the port budgets of the main mode, counted by clock, value and side
        delays = re.findall(r'^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\].*?(-min|-max)',
                            text, re.M)
        if not any(entry[0] == 'set_input_delay' for entry in delays) \
                or not any(entry[0] == 'set_output_delay' for entry in delays):
            raise Missing(f'{shown(path)}: no set_input_delay or set_output_delay line')
        counts = {}
        for command, value, clock, side in delays:
            counts.setdefault((command, clock), {}).setdefault((side, value), 0)
            counts[(command, clock)][(side, value)] += 1
        for (command, clock), values in counts.items():
            lines.append(f'{mode}: {command} -clock {clock}: ' + ', '.join(
                f'{side} {value} on {count}' for (side, value), count in sorted(values.items())))
    return sources, lines


def checks_excerpt(report):
    lines = [report.verdict()]
    for name in report.data['checks']:
        check = report.check(name)
        items = check['items']
        passed = [item for item in items if item['status'] == 'pass']
        line = f'{check["status"]:<5} {name}: {len(passed)} of {len(items)} items passed'
        others = [item['name'] for item in items if item['status'] != 'pass']
        if others:
            line += '; not passed: ' + ', '.join(others)
        if not items and check.get('notes'):
            line += f'; {check["notes"][0]}'
        lines.append(line)
    return [report.path], lines


def items_excerpt(report, checks, figures=()):
    lines = [report.verdict()]
    for check in checks:
        lines += report.items(check) + report.notes(check)
    if figures:
        lines.append(report.figures(figures))
    return [report.path], lines


def eco_excerpt(report, layout_dir):
    # the change order: the frozen check with its figures, the equivalence, and the records of
    # its stages
    lines = [report.verdict()] + report.items('frozen') + report.notes('frozen')
    lines.append(report.figures(['cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted']))
    lines += report.items('equiv') + report.notes('equiv') + report.items('rtl') + report.notes('rtl')
    sources = [report.path]
    rounds = sorted(path.name for path in layout_dir.glob('8_round_*.log'))
    if not rounds:
        raise Missing(f'{shown(layout_dir)}: no log of a round')
    for name, pattern in [('7_netlist.log', r'^(?:eco|spares): .*$'),
                          ('clock_report.log', r'^(?:insertion|skew|clock_report).*$')] + \
            [(name, r'^eco: .*$') for name in rounds]:
        path = layout_dir / name
        text = read_text(path)
        found = re.findall(pattern, text, re.M)
        if not found:
            raise Missing(f'{shown(path)}: no line of the change order')
        lines += [f'{name}: {line}' for line in found]
        sources.append(path)
    return sources, lines


def change_excerpt(report, timing, run_dir, check_dir, mode, role):
    # release 1.2: setup and hold of the worst path through each net of the metal-only change
    text_path, log_path, text, summary = path_report_entries(report, timing, run_dir, check_dir, 'change', mode, role)
    body = [line for line in text.splitlines() if line.strip() and not line.startswith('#')]
    rows = [line for line in body if re.match(r'^\S+\s+(setup|hold)\s+(-?[\d.]+ \S+ \S+|no timed path)$', line)]
    worst = [line for line in body if re.match(r'^path_report: change \S+ \S+ (setup|hold) worst -?[\d.]+ ns$', line)]
    if not rows or len(worst) != 2 or len(rows) + len(worst) != len(body):
        raise Missing(f'{shown(text_path)}: {len(rows)} net rows and {len(worst)} worst lines in {len(body)} lines')
    corner = timing.corner(mode, role)
    lines = [report.verdict()] + report.items('slack', [f'setup/{mode}/{corner}', f'hold/{mode}/{corner}'])
    lines += ['report: ' + line[2:] for line in text.splitlines() if line.startswith('# ')]
    lines += body
    return [report.path, text_path, log_path], lines


def metal_fix_excerpt(report, layout_dir):
    # release 1.2: the frozen check with its figures, the equivalence, and the records of the
    # metal-only change
    lines = [report.verdict()] + report.items('frozen') + report.notes('frozen')
    lines.append(report.figures(['cells_added', 'cells_removed', 'cells_resized', 'cells_moved', 'nets_rerouted']))
    lines += report.items('equiv') + report.notes('equiv') + report.items('rtl') + report.notes('rtl')
    sources = [report.path]
    for name, pattern in [('10_change.log', r'^mo: (?!attempt \d+: the branch).*$'),
                          ('11_final.log', r'^mo: .*$'),
                          ('record.txt', r'^(?:mo_record|MISS).*$')]:
        path = layout_dir / name
        text = read_text(path)
        found = re.findall(pattern, text, re.M)
        if not found:
            raise Missing(f'{shown(path)}: no line of the change')
        if name == 'record.txt' and any(line.startswith('MISS') for line in found):
            raise Missing(f'{shown(path)}: the record has a miss')
        lines += [f'{name}: {line}' for line in found]
        sources.append(path)
    return sources, lines


def commit_of(commit):
    if not re.fullmatch(r'[0-9a-f]{7,40}', commit):
        raise Missing(f'COMMIT {commit!r} is not a commit hash')
    try:
        found = subprocess.run(['git', 'rev-parse', '--verify', '--quiet', f'{commit}^{{commit}}'],
                               capture_output=True, text=True)
    except OSError as error:
        raise Missing(f'git cannot be run to look up COMMIT {commit}: {error}')
    if found.returncode != 0:
        raise Missing(f'COMMIT {commit} is not a commit of this repository')
    return commit


def main():
    if sys.argv[1:2] == ['--check-paths']:
        return check_paths(sys.argv[2:])
    parser = argparse.ArgumentParser(description='Short excerpts of a whole sign-off run and of the '
                                                 'project\'s own checks, one text file an item.')
    parser.add_argument('--run', required=True, help='the run\'s name as recorded in runs/, e.g. signoff-8')
    parser.add_argument('--commit', required=True, help='the commit whose checkout was run')
    parser.add_argument('--signoff', required=True, type=Path, help='the sign-off run folder')
    parser.add_argument('--checks', required=True, type=Path, help='the folder of the own checks\' logs')
    parser.add_argument('--path-reports', required=True, help='REPORT:MODE:CORNER entries of make path_reports')
    parser.add_argument('--clock-corners', required=True, help='corners of make clock_report')
    parser.add_argument('--handoff', required=True, type=Path, help='the hand-off folder with check_views.log')
    parser.add_argument('--layout', required=True, type=Path, help='the folder of the final layout')
    parser.add_argument('--start-layout', required=True, type=Path,
                        help='the folder of the 1.0 layout, with its stage reports and check_*.log files')
    parser.add_argument('--final-stage', required=True, help='the final stage, 6_final, 9_final or 11_final')
    parser.add_argument('--out', required=True, type=Path, help='folder of the excerpts')
    options = parser.parse_args()

    problems = []
    try:
        forbidden = tool_names()
    except Missing as problem:
        print(f'excerpts: {problem}', file=sys.stderr)
        return 1
    excerpts = {}
    roots = project_roots()

    def build(name, make, *arguments):
        try:
            sources, lines = make(*arguments)
        except Missing as problem:
            problems.append(f'{name}: {problem}')
            return
        sources = ', '.join(shown(source) for source in sources)
        text = [f'# generated by `make excerpts` (scripts/excerpts.py) from {sources}',
                f'# run {options.run}, commit {options.commit}'] + [relative(line, roots) for line in lines]
        for line in text:
            for word in forbidden:
                if word in line.lower():
                    problems.append(f'{name}: a line names {word}: {line}')
                    return
            if machine_paths(line):
                problems.append(f'{name}: a line holds an absolute path outside the project: {line}')
                return
        excerpts[name] = '\n'.join(text) + '\n'

    if not re.fullmatch(r'[a-z][a-z0-9.-]*', options.run):
        problems.append(f'RUN {options.run!r} is not a run name')
    try:
        commit_of(options.commit)
    except Missing as problem:
        problems.append(str(problem))
    try:
        report = Report(options.signoff)
        timing = Timing(options.signoff, report)
    except Missing as problem:
        problems.append(str(problem))
        report = None
    if report is not None:
        run_dir, check_dir = options.signoff, options.checks
        for mode in timing.modes:
            build(f'setup_{mode}_slow.txt', timing_excerpt, report, timing, 'setup', mode, 'slow')
        for mode in timing.modes:
            build(f'hold_{mode}_fast.txt', timing_excerpt, report, timing, 'hold', mode, 'fast')
        build('clocks.txt', clocks_excerpt, report, run_dir, check_dir, options.clock_corners.split())
        build('drop.txt', drop_excerpt, report, run_dir)
        build('drc_lvs.txt', drc_lvs_excerpt, report, run_dir)
        build('electrical.txt', electrical_excerpt, report, timing)
        build('utilization_window.txt', utilization_excerpt, report, run_dir, check_dir, options.layout,
              options.start_layout, options.final_stage)
        build('bench_figures.txt', bench_excerpt, report, run_dir)
        entries = options.path_reports.split()
        if not entries:
            problems.append('no path report is listed')
        for entry in entries:
            parts = entry.split(':')
            if len(parts) != 3 or parts[0] not in ('hold', 'lockup', 'change', 'port'):
                problems.append(f'path report {entry!r} is not hold:MODE:CORNER, lockup:MODE:CORNER, '
                                f'change:MODE:CORNER or port:MODE:CORNER')
                continue
            kind, mode, role = parts
            if mode not in timing.modes:
                problems.append(f'path report {entry}: mode {mode} is not timed in the run')
                continue
            make = {'hold': hold_classes_excerpt, 'lockup': lockup_excerpt, 'change': change_excerpt,
                    'port': port_excerpt}[kind]
            name = {'hold': f'hold_classes_{mode}_{role}.txt', 'lockup': f'lockup_{mode}_{role}.txt',
                    'change': f'change_{mode}_{role}.txt', 'port': f'port_{mode}_{role}.txt'}[kind]
            build(name, make, report, timing, run_dir, check_dir, mode, role)
        build('scan_flush.txt', scan_excerpt, report, check_dir)
        build('checks.txt', checks_excerpt, report)
        build('coverage_mutants.txt', items_excerpt, report, ['coverage', 'mutants'],
              ['lines_percent', 'branches_percent', 'mutants_percent', 'control_mutants_percent'])
        build('routing.txt', items_excerpt, report, ['routing'],
              ['router_violations', 'wire_length_um', 'vias'] +
              [name for name in report.data['figures'] if re.fullmatch(r'wire_length_\w+_um', name)])
        build('sdc.txt', sdc_excerpt, report, timing)
        build('constrained.txt', items_excerpt, report, ['constrained', 'exceptions'])
        build('views_outline.txt', views_excerpt, report, options.handoff, options.start_layout, check_dir,
              options.final_stage)
        if options.final_stage == '9_final':
            build('eco.txt', eco_excerpt, report, options.layout)
        elif options.final_stage == '11_final':
            build('metal_fix.txt', metal_fix_excerpt, report, options.layout)

    if problems:
        print(f'excerpts: {len(problems)} problem{"" if len(problems) == 1 else "s"}, nothing written',
              file=sys.stderr)
        for problem in problems:
            print(f'  {problem}', file=sys.stderr)
        return 1

    # the folder holds only the excerpts of one run
    options.out.mkdir(parents=True, exist_ok=True)
    for old in options.out.glob('*.txt'):
        if old.name not in excerpts and old.read_text(errors='replace').startswith('# generated by `make excerpts`'):
            old.unlink()
    for name, text in excerpts.items():
        temporary = options.out / f'.{name}.new'
        temporary.write_text(text)
        os.replace(temporary, options.out / name)
        print(f'{shown(options.out / name)}: {text.count(chr(10))} lines')
    return 0


if __name__ == '__main__':
    sys.exit(main())
