#!/usr/bin/env python3
import argparse
import json
import sys


def read_log(path):
    counts = {}
    totals = None
    passed = False
    with open(path, errors='replace') as handle:
        for line in handle:
            words = line.split()
            if len(words) == 14 and words[0] in ('GATE', 'UNGATED'):
                fields = dict(zip(words[2::2], words[3::2]))
                record = {key: int(value) for key, value in fields.items() if key != 'clock'}
                record['clock'] = fields['clock']
                counts[(words[0], words[1], fields['clock'])] = record
            elif len(words) == 7 and words[0] == 'GATE_USE':
                totals = {key: int(value) for key, value in zip(words[1::2], words[2::2])}
            elif line.startswith('BENCH PASS'):
                passed = True
    return counts, totals, passed


def percent(part, whole):
    return '%.2f' % (100.0 * part / whole) if whole else '-'


TEXT_COLUMNS = ('gate', 'register', 'clock', 'enable', 'expression', 'figure')


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if name in TEXT_COLUMNS else str(cell).rjust(width)
                 for name, cell, width in zip(header, row, widths)]
        lines.append('  '.join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description='clock gate use of lae on the workload run')
    parser.add_argument('--registers', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--status', type=int, required=True)
    parser.add_argument('--product', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    with open(args.registers) as handle:
        registers = json.load(handle)
    counts, totals, passed = read_log(args.log)
    failures = []

    if args.status != 0 or not passed:
        failures.append('FAIL the workload run failed (exit status %d), see %s' % (args.status, args.log))
    if totals is None:
        failures.append('FAIL the probe gave no totals, see %s' % args.log)
        totals = {'cycles': 0, 'pclk_cycles': 0, 'flops_found': 0}
    elif totals['flops_found'] != registers['flops']:
        failures.append('FAIL the probe reaches %d register bits, elaboration found %d'
                        % (totals['flops_found'], registers['flops']))

    gates = []
    for gate in registers['gates']:
        record = counts.get(('GATE', gate['name'], gate['clock']))
        if record is None:
            failures.append('FAIL gate %s missing from the report' % gate['name'])
            continue
        if record['loads'] > record['enabled'] or record['closed_loads'] != 0:
            failures.append('FAIL gate %s enabled %d loads %d closed_loads %d'
                            % (gate['name'], record['enabled'], record['loads'], record['closed_loads']))
        record.update(name=gate['name'], enable=gate['enable'], location=gate['enable_location'],
                      wasted=gate['flops'] * max(record['enabled'] - record['loads'], 0))
        gates.append(record)

    groups = []
    for group in registers['ungated']:
        record = counts.get(('UNGATED', group['name'], group['clock']))
        if record is None:
            failures.append('FAIL ungated group %s missing from the report' % group['name'])
            continue
        record.update(name=group['name'], wasted=group['flops'] * (record['cycles'] - record['loads']))
        groups.append(record)

    gates.sort(key=lambda g: (-g['wasted'], g['name']))
    groups.sort(key=lambda g: (-g['wasted'], g['name']))
    clocked = sum(g['flops'] * g['enabled'] for g in gates) + sum(g['flops'] * g['cycles'] for g in groups)
    needed = sum(g['flops'] * g['loads'] for g in gates + groups)

    defines = ' '.join(registers['defines']) or 'none'
    lines = ['Clock gate use of %s on the workload run, defines: %s' % (args.product, defines),
             'written by tests/gate_use/report.py from %s and %s' % (args.log, args.registers), '',
             'Register clock gates, by wasted flop-cycles (flops x (enabled - load cycles))', '']
    lines += table(['gate', 'clock', 'flops', 'enabled', 'loads', 'efficiency %', 'enabled %', 'share %',
                    'wasted flop-cycles'],
                   [[g['name'], g['clock'], g['flops'], g['enabled'], g['loads'], percent(g['loads'], g['enabled']),
                     percent(g['enabled'], g['cycles']), percent(g['flops'] * g['enabled'], clocked), g['wasted']]
                    for g in gates])
    lines += ['', 'Ungated registers, by variable, by wasted flop-cycles (bits x (cycles - change cycles))', '']
    lines += table(['register', 'clock', 'bits', 'cycles', 'changes', 'change %', 'share %', 'wasted flop-cycles'],
                   [[g['name'], g['clock'], g['flops'], g['cycles'], g['loads'], percent(g['loads'], g['cycles']),
                     percent(g['flops'] * g['cycles'], clocked), g['wasted']] for g in groups])
    lines += ['', 'Memory clock gates', '']
    lines += ['  ' + name for name in registers['memory_gates']]
    lines += ['', 'Totals', '']
    lines += table(['figure', 'value'], [
        ['register bits', registers['flops']],
        ['gated bits', registers['gated_flops']],
        ['ungated bits', registers['ungated_flops']],
        ['register clock gates', len(registers['gates'])],
        ['ungated groups', len(registers['ungated'])],
        ['clk cycles', totals['cycles']],
        ['pclk cycles', totals['pclk_cycles']],
        ['clocked flop-cycles', clocked],
        ['clocked flop-cycles in load cycles only', needed],
        ['lower bound against now %', percent(needed, clocked)],
    ])
    lines += [''] + (failures or ['PASS'])
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    summary = ['Clock gate use of %s: the 30 gates with the most wasted flop-cycles' % args.product,
               'written by tests/gate_use/report.py from %s and %s' % (args.log, args.registers), '']
    summary += table(['gate', 'flops', 'efficiency %', 'enabled %', 'wasted flop-cycles', 'enable', 'expression'],
                     [[g['name'], g['flops'], percent(g['loads'], g['enabled']), percent(g['enabled'], g['cycles']),
                       g['wasted'], g['location'], g['enable']] for g in gates[:30]])
    summary += ['', 'The 20 largest ungated registers', '']
    largest = sorted(groups, key=lambda g: (-g['flops'], g['name']))[:20]
    summary += table(['register', 'clock', 'bits', 'change %'],
                     [[g['name'], g['clock'], g['flops'], percent(g['loads'], g['cycles'])] for g in largest])
    with open(args.summary, 'w') as handle:
        handle.write('\n'.join(summary) + '\n')

    print('gate use: %d gates, %d ungated groups, %d register bits (%d gated), %d clk cycles' % (
        len(gates), len(groups), registers['flops'], registers['gated_flops'], totals['cycles']))
    print('gate use: clocked flop-cycles %d, in load cycles only %d (%s%%)' % (
        clocked, needed, percent(needed, clocked)))
    for failure in failures:
        print(failure)
    if failures:
        print('gate use: FAIL, see %s' % args.report)
        sys.exit(1)
    print('gate use: pass, see %s' % args.report)


if __name__ == '__main__':
    main()
