#!/usr/bin/env python3
"""Power breakdown of one database by group, unit and origin of each cell.

Reads the sign-off command's per-instance power table (power/instances.tsv
of its output folder) and its report.json, the cell lists that
power_cells.tcl writes for each stage database in build order, and the
slow-corner setup slack of each cell that power_slack.tcl writes. Writes
reStructuredText tables for the runs record.

Usage: power_breakdown.py --signoff DIR --stages NAME=FILE ... --slack FILE
       --out FILE [--title TEXT]
The stage names are the project's: scan (synthesis with scan flops, the
start), placed, stitched, cts, routed, eco_1, final (release 1.0), and
later releases after them.
"""
import argparse
import collections
import csv
import json
import re
import sys

CLOCK_NAME = re.compile(r'^(clkbuf|clkload|delaybuf|clock_split|clkinv)')
SEQUENTIAL = re.compile(r'^sg13g2_(sdf|df|dl[hl]|sed)')
GATE = re.compile(r'^sg13g2_s?lgcp')
PHYSICAL = re.compile(r'^sg13g2_(fill|decap|antenna)|TAP|tap')
DRIVE = re.compile(r'_(\d+)$')

# Stage in which a cell first appears or takes its final master, by the
# name of the stage database that shows the change first
STAGE_ORIGIN = {
    'placed': 'placement repair',
    'stitched': 'placement repair',
    'cts': "clock tree stage's repair",
    'routed': 'route stage (antenna, fill)',
    'eco_1': '1.0 ECO',
    'final': '1.0 ECO',
}


def leaf(name):
    return name.split('/')[-1]


def group_of(name, cell):
    if cell.startswith('RM_'):
        return 'SRAMs'
    if PHYSICAL.search(cell):
        return 'physical'
    if GATE.match(cell):
        return 'clock network'
    if SEQUENTIAL.match(cell):
        return 'registers'
    if CLOCK_NAME.match(name) or CLOCK_NAME.match(leaf(name)):
        return 'clock network'
    return 'combinational'


def unit_of(name):
    if CLOCK_NAME.match(name):
        return '(top, clock tree)'
    parts = name.split('/')
    return parts[0] if len(parts) > 1 else '(top)'


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'{path}: unparsed line {line!r}')
            cells[fields[0].replace('\\', '')] = fields[1]
    if not cells:
        sys.exit(f'{path}: no cells')
    return cells


def origin(name, stages, group):
    """Origin and whether the cell was added or resized, from the stage lists."""
    if group == 'clock network':
        return 'clock buffers and gates', ''
    if group in ('registers', 'SRAMs', 'physical'):
        return group, ''
    names = [stage for stage, _ in stages]
    lists = [cells for _, cells in stages]
    final = lists[-1][name]
    first = next(i for i, cells in enumerate(lists) if name in cells)
    if leaf(name).startswith('hold'):
        kind = 'hold repair'
    elif first > 0:
        kind = STAGE_ORIGIN.get(names[first], f'{names[first]} ECO')
    else:
        kind = None
    # The last stage that changed the master
    changed = None
    for i in range(first + 1, len(lists)):
        if name in lists[i] and name in lists[i - 1] and lists[i][name] != lists[i - 1][name]:
            changed = i
    if first == 0 and changed is None:
        return 'kept from synthesis', ''
    if first == 0:
        return STAGE_ORIGIN.get(names[changed], f'{names[changed]} ECO'), 'resized'
    if changed is not None:
        return kind, 'added, resized by ' + STAGE_ORIGIN.get(names[changed], names[changed])
    return kind, 'added'


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    out = [title, '', rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append('  '.join(str(c).ljust(w) for c, w in zip(row, widths)))
    out += [rule, '']
    return out


def mw(watts):
    return f'{watts * 1e3:.3f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--stages', nargs='+', required=True)
    parser.add_argument('--slack', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--title', default='Power breakdown')
    parser.add_argument('--margin', type=float, default=0.3)
    args = parser.parse_args()

    report = json.load(open(f'{args.signoff}/report.json'))
    figures = report['figures']
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw'):
        if key not in figures:
            sys.exit(f'{args.signoff}/report.json: no {key}')
    stages = []
    for entry in args.stages:
        stage, path = entry.split('=', 1)
        stages.append((stage, read_cells(path)))
    slack = {}
    with open(args.slack) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                sys.exit(f'{args.slack}: unparsed line {line!r}')
            slack[fields[0].replace('\\', '')] = float(fields[1])

    power = []
    with open(f'{args.signoff}/power/instances.tsv') as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            power.append(row)
    if not power:
        sys.exit('no instances in the power table')
    final_cells = stages[-1][1]
    missing = [row['instance'] for row in power if row['instance'] not in final_cells]
    if missing:
        sys.exit(f'{len(missing)} instances of the power table are not in the last stage, e.g. {missing[:3]}')

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_origin = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    drives = collections.defaultdict(lambda: collections.Counter())
    slack_ok = collections.Counter()
    slack_total = collections.Counter()
    upsized = collections.Counter()
    start = stages[0][1]
    total = 0.0
    for row in power:
        name, cell = row['instance'], row['cell']
        internal, switching, leakage = (float(row[k]) for k in ('internal_w', 'switching_w', 'leakage_w'))
        group = group_of(name, cell)
        total += internal + switching + leakage
        g = by_group[group]
        g[0] += 1
        g[1] += internal
        g[2] += switching
        g[3] += leakage
        by_unit[unit_of(name)][group] += internal + switching + leakage
        where, how = origin(name, stages, group)
        key = (where, how)
        o = by_origin[key]
        o[0] += 1
        o[1] += internal
        o[2] += switching
        o[3] += leakage
        if how:
            match = DRIVE.search(cell)
            drives[where][match.group(1) if match else cell] += 1
            slack_total[where] += 1
            if slack.get(name, float('inf')) > args.margin:
                slack_ok[where] += 1
            if how == 'resized' and name in start:
                upsized[(where, start[name], cell)] += 1

    lines = [args.title, '~' * len(args.title), '',
             f'Generated by eco/scripts/power_breakdown.py from the sign-off power table of {args.signoff}.',
             '', f'Total of the table: {total * 1e3:.3f} mW; report: power_mw {figures["power_mw"]:.3f}, '
             f'clock {figures["clock_power_mw"]:.3f}, sequential {figures["sequential_power_mw"]:.3f}, '
             f'combinational {figures["combinational_power_mw"]:.3f}, macro {figures["macro_power_mw"]:.3f} mW.', '']
    rows = []
    for group in ('clock network', 'registers', 'combinational', 'SRAMs', 'physical'):
        g = by_group.get(group, [0, 0.0, 0.0, 0.0])
        rows.append([group, g[0], mw(g[1]), mw(g[2]), mw(g[3]), mw(g[1] + g[2] + g[3]),
                     f'{100 * (g[1] + g[2] + g[3]) / total:.1f}'])
    lines += table('By group (mW; internal, switching, leakage)',
                   ['group', 'cells', 'internal', 'switching', 'leakage', 'total', '%'], rows)
    groups = ('clock network', 'registers', 'combinational', 'SRAMs')
    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        rows.append([unit] + [mw(by_unit[unit][g]) for g in groups] + [mw(sum(by_unit[unit].values()))])
    lines += table('By unit (mW)', ['unit'] + list(groups) + ['total'], rows)
    rows = []
    for key in sorted(by_origin, key=lambda k: -sum(by_origin[k][1:4])):
        o = by_origin[key]
        rows.append([key[0], key[1] or '-', o[0], mw(o[1]), mw(o[2]), mw(o[3]), mw(o[1] + o[2] + o[3])])
    lines += table('By origin of the cell (mW)', ['origin', 'how', 'cells', 'internal', 'switching', 'leakage', 'total'], rows)
    rows = []
    for where in sorted(drives):
        strengths = ', '.join(f'{k}: {v}' for k, v in sorted(drives[where].items(), key=lambda kv: (len(kv[0]), kv[0])))
        rows.append([where, slack_total[where], slack_ok[where], strengths])
    lines += table(f'Cells that repair added or resized: drive strengths, and how many have setup slack above '
                   f'{args.margin} ns at the slow corner', ['origin', 'cells', f'slack > {args.margin}', 'drive: cells'], rows)
    rows = [[where, old, new, n] for (where, old, new), n in sorted(upsized.items(), key=lambda kv: -kv[1])[:25]]
    lines += table('Most frequent resizes of synthesized cells (first 25)', ['by', 'from', 'to', 'cells'], rows)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'Wrote {args.out}: {len(power)} instances, {total * 1e3:.3f} mW')


if __name__ == '__main__':
    main()
