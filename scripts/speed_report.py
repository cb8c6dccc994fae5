#!/usr/bin/env python3
"""Setup and hold of a routed layout at a new core period, from the path files of
scripts/speed_paths.tcl (one file a mode and corner).

Gives setup slack by path group and by unit (endpoints under 0, -50 and -100 ps), the worst path
of each unit with its logic depth, cell and wire delay and Vt, the context read-modify-write loop
by its registers, the configuration and output port paths against their budgets, the OCC paths
and the worst hold ends. Fails on a missing file, a file without its closing line, or a path
block that does not parse.
"""
import argparse
import collections
import json
import re
import sys

PIN_LINE = re.compile(r'^\s*(?:(\d+)\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
VALUE_LINE = re.compile(r'^\s*(-?\d+\.\d)\s+(-?\d+\.\d)?\s*(.*)$')
SLACK_LINE = re.compile(r'^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)')


class ParseError(Exception):
    pass


def vt_of(cell):
    if cell.endswith('_SL'):
        return 'SLVT'
    if cell.endswith('_L'):
        return 'LVT'
    if cell.endswith('_R'):
        return 'RVT'
    return 'macro' if cell.startswith('fake') else 'other'


def unit_of(name):
    name = name.lstrip('\\')
    head = re.split(r'[./]', name, maxsplit=1)[0]
    return head if head.startswith('u_') else 'top'


def stem_of(name):
    """Register name without bit indices and without the cell suffix the synthesis adds."""
    name = name.lstrip('\\')
    name = re.sub(r'\$_[A-Z0-9_]+_?$', '', name)
    name = re.sub(r'\[\d+\]', '[]', name)
    return name


def parse_path(lines):
    path = {'start': None, 'end': None, 'group': None, 'type': None}
    for line in lines:
        if line.startswith('Startpoint:'):
            path['start'] = line.split()[1]
            path['start_kind'] = line.split('(', 1)[1].rstrip(')') if '(' in line else ''
        elif line.startswith('Endpoint:'):
            path['end'] = line.split()[1]
            path['end_kind'] = line.split('(', 1)[1].rstrip(')') if '(' in line else ''
        elif line.startswith('Path Group:'):
            path['group'] = line.split(':', 1)[1].strip()
        elif line.startswith('Path Type:'):
            path['type'] = line.split(':', 1)[1].strip()
    if not path['start'] or not path['end']:
        raise ParseError('path without start or end point')
    # Arrival section: from the first clock line to 'data arrival time'.
    rows = []
    arrival_done = False
    required_rows = []
    slack = None
    setup_time = None
    for line in lines:
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
            continue
        if 'data arrival time' in line and not arrival_done:
            arrival_done = True
            continue
        if 'library setup time' in line or 'library hold time' in line:
            setup_time = float(line.split()[0])
        match = PIN_LINE.match(line)
        if match:
            # A driving pin carries its fanout and the cell's delay; a load pin, and an output port,
            # carry the wire's delay.
            row = {'delay': float(match.group(2)), 'time': float(match.group(3)), 'pin': match.group(5),
                   'cell': match.group(6), 'after_net': match.group(1) is None}
            (required_rows if arrival_done else rows).append(row)
    if slack is None:
        raise ParseError(f'no slack for {path["end"]}')
    path['slack'] = slack
    path['setup_time'] = setup_time
    start = path['start'].lstrip('\\')
    # The launch point: the start instance's pin, or the input port.
    launch_index = None
    for index, row in enumerate(rows):
        pin = row['pin'].lstrip('\\')
        if row['cell'] == 'in' and pin == start:
            launch_index = index
            break
        if pin.rsplit('/', 1)[0] == start and row['cell'] not in ('in', 'out'):
            launch_index = index
            break
    if launch_index is None:
        raise ParseError(f'no launch pin for {path["start"]}')
    launch = rows[launch_index]
    path['launch_clock'] = launch['time'] if launch['cell'] != 'in' else 0.0
    data = rows[launch_index + 1:]
    cell_delay = sum(row['delay'] for row in data if not row['after_net'])
    wire_delay = sum(row['delay'] for row in data if row['after_net'])
    cells = [row['cell'] for row in data if not row['after_net'] and row['cell'] not in ('out',)]
    path['cells'] = cells
    path['depth'] = max(0, len(cells) - (0 if launch['cell'] == 'in' else 1))  # cells after the start register
    path['cell_delay'] = round(cell_delay, 1)
    path['wire_delay'] = round(wire_delay, 1)
    path['first_delay'] = data[0]['delay'] if data and launch['cell'] != 'in' else 0.0
    path['vt'] = dict(collections.Counter(vt_of(cell) for cell in cells))
    path['data_delay'] = round(data[-1]['time'] - launch['time'], 1) if data else 0.0
    # Capture clock at the end register: the last pin row of the required section.
    capture = [row for row in required_rows if row['cell'] not in ('in', 'out')]
    path['capture_clock'] = capture[-1]['time'] if capture else None
    return path


def read_file(name):
    sections = collections.defaultdict(list)
    header = None
    current = None
    block = []
    ended = False
    with open(name) as handle:
        for raw in handle:
            line = raw.rstrip('\n')
            if line.startswith('@@ '):
                if block and current:
                    sections[current].append(parse_path(block))
                block = []
                word = line[3:].split()[0]
                if word == 'mode':
                    header = line[3:]
                elif word == 'end':
                    ended = True
                else:
                    current = word
                continue
            if line.startswith('Startpoint:'):
                if block and current:
                    sections[current].append(parse_path(block))
                block = [line]
            elif block:
                block.append(line)
    if not ended:
        raise ParseError(f'{name} has no closing line (the session stopped early)')
    if header is None:
        raise ParseError(f'{name} has no header')
    return header, sections


def category(path):
    start_port = path.get('start_kind', '').startswith('input port')
    end_port = path.get('end_kind', '').startswith('output port')
    return {(False, False): 'reg2reg', (True, False): 'in2reg', (False, True): 'reg2out', (True, True): 'in2out'}[
        (start_port, end_port)]


def describe(path):
    vt = ' '.join(f'{key} {value}' for key, value in sorted(path['vt'].items()))
    return (f"{path['slack']:7.1f}  depth {path['depth']:2d}  cell {path['cell_delay']:6.1f}  wire {path['wire_delay']:5.1f}"
            f"  launch clk {path['launch_clock']:6.1f}  capture clk {path['capture_clock'] if path['capture_clock'] is not None else float('nan'):6.1f}"
            f"  [{vt}]\n           {path['start']} -> {path['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--setup', nargs='+', required=True, help='path files of the slow corner, one a mode')
    parser.add_argument('--hold', nargs='*', default=[], help='path files of the fast corner, one a mode')
    parser.add_argument('--cfg-input-budget', type=float, default=320.0)
    parser.add_argument('--output-budget', type=float, default=355.0)
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--uncertainty', type=float, default=21.0, help='setup uncertainty of core_clk, ps')
    parser.add_argument('--json')
    args = parser.parse_args()

    figures = {'period_ps': args.period, 'modes': {}}
    try:
        files = [(name, *read_file(name)) for name in args.setup]
        holds = [(name, *read_file(name)) for name in args.hold]
    except (OSError, ParseError) as error:
        print(f'speed_report: FAIL: {error}')
        return 1

    print(f'speed_report: setup at the slow corner, core_clk period {args.period:.1f} ps (slack in ps)')
    for name, header, sections in files:
        mode = header.split()[1]
        setup = sections.get('setup', [])
        print(f'\n== {header}')
        print(f'   endpoints reported (slack up to the bound): {len(setup)}')
        by_group = collections.defaultdict(list)
        for path in setup:
            by_group[(path['group'], category(path))].append(path)
        print('   by path group and class:       ends  <0  <-50  <-100   worst     TNS')
        mode_figures = {'groups': {}, 'units': {}}
        for key in sorted(by_group):
            paths = by_group[key]
            negative = [p['slack'] for p in paths if p['slack'] < 0]
            row = (len(paths), len(negative), sum(s < -50 for s in negative), sum(s < -100 for s in negative),
                   min(p['slack'] for p in paths), sum(negative))
            mode_figures['groups'][f'{key[0]} {key[1]}'] = row
            print(f'   {key[0]:<14} {key[1]:<8} {row[0]:9d} {row[1]:5d} {row[2]:5d} {row[3]:6d} {row[4]:7.1f} {row[5]:9.1f}')
        by_unit = collections.defaultdict(list)
        for path in setup:
            by_unit[unit_of(path['end'])].append(path)
        print('   by unit of the endpoint:       ends  <0  <-50  <-100   worst     TNS')
        for unit in sorted(by_unit, key=lambda u: min(p['slack'] for p in by_unit[u])):
            paths = by_unit[unit]
            negative = [p['slack'] for p in paths if p['slack'] < 0]
            row = (len(paths), len(negative), sum(s < -50 for s in negative), sum(s < -100 for s in negative),
                   min(p['slack'] for p in paths), sum(negative))
            mode_figures['units'][unit] = row
            print(f'   {unit:<23} {row[0]:9d} {row[1]:5d} {row[2]:5d} {row[3]:6d} {row[4]:7.1f} {row[5]:9.1f}')
        print('   worst paths of each unit (slack, logic depth, cell and wire delay of the data path, clock at launch and capture, Vt of its cells):')
        for unit in sorted(by_unit, key=lambda u: min(p['slack'] for p in by_unit[u])):
            paths = sorted(by_unit[unit], key=lambda p: p['slack'])
            seen = set()
            shown = 0
            for path in paths:
                key = (stem_of(path['start']), stem_of(path['end']))
                if key in seen:
                    continue
                seen.add(key)
                print(f'   {unit:<14} ' + describe(path))
                shown += 1
                if shown == 3:
                    break
        # Context loop: register to register inside a context unit, by register name.
        loop = collections.defaultdict(list)
        for path in setup:
            if unit_of(path['start']) == unit_of(path['end']) and 'context' in unit_of(path['end']):
                loop[(stem_of(path['start']), stem_of(path['end']))].append(path)
        if loop:
            print('   context unit, worst path of each start/end register pair (first delay = clock to output of the start):')
            for key in sorted(loop, key=lambda k: min(p['slack'] for p in loop[k]))[:16]:
                path = min(loop[key], key=lambda p: p['slack'])
                print(f'   {len(loop[key]):4d} ends  slack {path["slack"]:7.1f}  clk-to-out {path["first_delay"]:5.1f}  '
                      f'cells {path["cell_delay"]:6.1f} wire {path["wire_delay"]:5.1f} setup {path["setup_time"] or 0:5.1f} '
                      f'depth {path["depth"]:2d}\n           {key[0]} -> {key[1]}')
        for section, title in (('context_read', 'context memory read (macro clock to output, then the logic to the read register)'),
                               ('context_write', 'context write-back (result register to the memory pins, with their setup)')):
            paths = sections.get(section, [])
            if mode != 'shift' and not paths:
                print(f'speed_report: FAIL: no {section} paths in {name}')
                return 1
            if paths:
                print(f'   {title}:')
                for path in sorted(paths, key=lambda p: p['slack'])[:4]:
                    print(f'   clk-to-out {path["first_delay"]:5.1f} setup {path["setup_time"] or 0:5.1f} ' + describe(path))
        ports = sections.get('ports', [])
        if mode != 'shift':
            if not ports:
                print(f'speed_report: FAIL: no port paths in {name}')
                return 1
            print('   port paths (path inside the block against the budget left by the outside delay):')
            for path in sorted(ports, key=lambda p: p['slack'])[:24]:
                print(f'   {category(path):<8} ' + describe(path))
            inputs = [p for p in ports if category(p) == 'in2reg']
            outputs = [p for p in ports if category(p) in ('reg2out', 'in2out')]
            mode_figures['cfg_input_worst'] = min((p['slack'] for p in inputs), default=None)
            mode_figures['output_worst'] = min((p['slack'] for p in outputs), default=None)
            print(f'   worst configuration input {mode_figures["cfg_input_worst"]}, worst output {mode_figures["output_worst"]}'
                  f' (budgets inside the block, less the uncertainty: input'
                  f' {args.period - args.cfg_input_budget - args.uncertainty:.0f} ps, output'
                  f' {args.period - args.output_budget - args.uncertainty:.0f} ps)')
        occ = sections.get('occ', [])
        print('   OCC paths (through the OCC cells):')
        for path in sorted(occ, key=lambda p: p['slack'])[:8]:
            print('   ' + describe(path))
        mode_figures['worst'] = min((p['slack'] for p in setup), default=None)
        figures['modes'][mode] = mode_figures
    if holds:
        print('\n== hold at the fast corner (worst ends)')
        for name, header, sections in holds:
            paths = sorted(sections.get('hold', []), key=lambda p: p['slack'])
            mode = header.split()[1]
            figures['modes'].setdefault(mode, {})['hold_worst'] = paths[0]['slack'] if paths else None
            print(f'   {header}: ends under 5 ps: {len(paths)}')
            for path in paths[:5]:
                print('   ' + describe(path))
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == '__main__':
    sys.exit(main())
