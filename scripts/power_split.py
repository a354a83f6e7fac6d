#!/usr/bin/env python3
"""Split a sign-off power run of the tile by the cells' role and threshold."""

import argparse
import collections
import csv
import json
import re
import sys

CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN'}


def fail(message):
    print(f'power split: {message}', file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for master, name, body in CELL.findall(text):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        cells[name.lstrip('\\')] = (master, dict(PIN.findall(body)))
    if not cells:
        fail(f'no cells read from {path}')
    return cells


def threshold(master):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', master)
    if not match:
        fail(f'cell {master} has no threshold suffix')
    return {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}[match.group(1)]


def base(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


def scan_hold_buffers(cells):
    """Hold buffers whose every load, through further buffers, is a scan input."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    memo = {}

    def only_scan(name):
        if name in memo:
            return memo[name]
        memo[name] = False
        net = cells[name][1].get('Y')
        sinks = loads.get(net, [])
        result = bool(sinks)
        for sink, pin in sinks:
            master = cells[sink][0]
            if master.startswith('BUF') or master.startswith('HB'):
                result = result and only_scan(sink)
            else:
                result = result and pin == 'SI'
        memo[name] = result
        return result

    return {name for name in cells
            if name.startswith('hold') and only_scan(name)}


def role(name, master, scan_holds):
    kind = base(master)
    if name.startswith('clkbuf'):
        return 'clock tree buffers'
    if kind.startswith('ICG'):
        return 'clock gates'
    if kind.startswith(('SDF', 'DFF')):
        return f'flip-flops {kind}'
    if name in scan_holds:
        return 'scan hold buffers'
    if name.startswith('hold'):
        return 'functional hold buffers'
    if name.startswith(('input', 'output')):
        return 'port buffers'
    if kind.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return 'taps and fill'
    return 'datapath and control'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help="a sign-off run's output folder")
    parser.add_argument('--label', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    report = json.load(open(f'{args.run}/report.json'))
    figures = report.get('figures', {})
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                'leakage_power_mw', 'workload_ns'):
        if key not in figures:
            fail(f'{args.run}/report.json has no figure {key}')
    cells = read_netlist(f'{args.run}/layout/final.v')
    scan_holds = scan_hold_buffers(cells)

    roles = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with open(f'{args.run}/power/instances.tsv') as table:
        for row in csv.DictReader(table, delimiter='\t'):
            rows += 1
            name, master = row['instance'], row['cell']
            try:
                internal, switching, leak = (float(row[k]) for k in ('internal_w', 'switching_w', 'leakage_w'))
                power = float(row['total_w'])
            except (KeyError, ValueError):
                fail(f'unreadable row {row}')
            if name not in cells and not base(master).startswith(('TAPCELL', 'FILLER', 'DECAP')):
                fail(f'instance {name} of the power table is not in the netlist')
            entry = roles[role(name, master, scan_holds)]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leak
            entry[3] += power
            vt = leakage[threshold(master)]
            vt[0] += 1
            vt[1] += leak
            total += power
    if not rows:
        fail('empty power table')
    if abs(total * 1e3 - figures['power_mw']) > 0.001 * figures['power_mw']:
        fail(f'instances add up to {total * 1e3:.4f} mW, the run says {figures["power_mw"]:.4f}')

    lines = [f'Power split of {args.label}', '',
             f'workload {figures["workload_ns"]:.0f} ns, total {figures["power_mw"]:.3f} mW', '',
             'By group (the sign-off figures)', '']
    for key in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'leakage_power_mw'):
        value = figures[key]
        lines.append(f'{key[:-9]:<34}{value:9.3f} mW {100 * value / figures["power_mw"]:6.1f} %')
    for vt, (count, leak) in sorted(leakage.items()):
        lines.append(f'{"leakage " + vt + f" ({count} cells)":<34}{leak * 1e3:9.4f} mW')
    lines += ['', 'By role', '',
              f'{"role":<34}{"cells":>7}{"dynamic mW":>12}{"leakage mW":>12}{"total mW":>10}{"share":>8}']
    for name, (count, dynamic, leak, power) in sorted(roles.items(), key=lambda item: -item[1][3]):
        if count == 0:
            continue
        lines.append(f'{name:<34}{count:7d}{dynamic * 1e3:12.4f}{leak * 1e3:12.5f}'
                     f'{power * 1e3:10.4f}{100 * power / total:7.1f} %')
    text = '\n'.join(lines) + '\n'
    open(args.out, 'w').write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
