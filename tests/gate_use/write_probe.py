#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

FLOP_TYPES = {'$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
              '$dffsr', '$dffsre'}
GATE_CELL = 'ICGx1_ASAP7_75t_R'
MACRO_PREFIX = 'fakeram'
CLOCK_PORTS = ('clk', 'pclk')
ELEMENT = re.compile(r'[A-Za-z_][A-Za-z0-9_]*(\[[0-9:]+\]|\.[A-Za-z_][A-Za-z0-9_]*)*')
SELECT = re.compile(r'(\[[0-9:]+\]|\.[A-Za-z_][A-Za-z0-9_]*)$')


def fail(message):
    sys.exit('write_probe: ' + message)


def elaborate(files, defines, folder):
    netlist = os.path.join(folder, 'lae.json')
    read = ['read_slang', '--top', 'lae', '--no-implicit-memories', '--ignore-assertions']
    read += ['-D' + define for define in defines] + files
    script = '; '.join([' '.join(read), 'hierarchy -top lae', 'write_json ' + netlist])
    subprocess.run(['yosys', '-q', '-l', os.path.join(folder, 'yosys.log'), '-p', script], check=True,
                   stdout=subprocess.DEVNULL)
    with open(netlist) as handle:
        return json.load(handle)['modules']['lae']


class Netlist:

    def __init__(self, module):
        self.cells = module['cells']
        self.netnames = module['netnames']
        self.ports = {}
        for name, port in module['ports'].items():
            for bit in port['bits']:
                self.ports[bit] = name
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell.get('port_directions', {}).get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, index)

    # the clock port or the gate cell that drives a bit, through the buffers that flattening leaves
    def clock_source(self, bit):
        while bit not in self.ports:
            if bit not in self.drivers:
                return None
            name, index = self.drivers[bit]
            cell = self.cells[name]
            if cell['type'] == GATE_CELL:
                return name
            if cell['type'] != '$buf':
                return None
            bit = cell['connections']['A'][index]
        return self.ports[bit]

    # the location of the logic that drives a gate's enable
    def enable_source(self, gate):
        bit = self.cells[gate]['connections']['ENA'][0]
        while bit in self.drivers:
            cell = self.cells[self.drivers[bit][0]]
            if cell['type'] != '$buf':
                return cell['attributes'].get('src', '')
            bit = cell['connections']['A'][self.drivers[bit][1]]
        return ''


def number(value):
    return int(value, 2) if isinstance(value, str) else value


def in_order(elements):
    return sorted(elements, key=lambda e: [int(p) if p.isdigit() else p for p in re.split(r'([0-9]+)', e[0])])


def variable_of(netlist, element):
    name = element
    while name not in netlist.netnames:
        shorter = SELECT.sub('', name)
        if shorter == name:
            fail('no variable holds the register ' + element)
        name = shorter
    return name


# instance name, file and line of every clock gate's enable connection in the RTL
def enable_connections(files):
    connections = collections.defaultdict(list)
    for path in files:
        with open(path) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            match = re.match(r'\s*lae_clock_gate\s+(\w+)\s*\(', line)
            if not match:
                continue
            for offset in range(1, 6):
                connection = re.match(r'\s*\.enable\s*\((.*)\),?\s*$', lines[index + offset])
                if connection:
                    connections[match.group(1)].append((path, index + offset + 1, connection.group(1).strip()))
                    break
    return connections


def enable_location(netlist, connections, cell, gate):
    leaf = gate.split('.')[-1]
    candidates = connections.get(leaf, [])
    source = netlist.enable_source(cell)
    if len(candidates) > 1 and source:
        path, line = source.split(':')[0], int(source.split(':')[1].split('.')[0])
        candidates = [c for c in candidates if c[0] == path and c[1] == line] or \
                     [c for c in candidates if c[0] == path]
    if len(candidates) != 1:
        fail('the enable connection of %s is not found in the RTL' % gate)
    path, line, text = candidates[0]
    return '%s:%d' % (path, line), text


def collect(netlist, files):
    connections = enable_connections([f for f in files if os.path.basename(f).startswith('lae')])
    gate_cells = sorted(name for name, cell in netlist.cells.items() if cell['type'] == GATE_CELL)

    memory_cells = set()
    for name, cell in netlist.cells.items():
        if cell['type'].startswith(MACRO_PREFIX):
            memory_cells.add(netlist.clock_source(cell['connections']['clk'][0]))

    # register bits by clock source and variable
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, cell in netlist.cells.items():
        if cell['type'] in ('$dlatch', '$adlatch', '$dlatchsr'):
            fail('latch %s in the RTL' % name)
        if cell['type'] in ('$mem_v2', '$memwr_v2'):
            if cell['type'] == '$memwr_v2' or number(cell['parameters']['WR_PORTS']) != 0:
                fail('memory %s with a write port in the RTL' % name)
        if cell['type'] not in FLOP_TYPES:
            continue
        if number(cell['parameters']['CLK_POLARITY']) != 1:
            fail('register %s on the falling edge' % name)
        if not name.startswith('$driver$') or not ELEMENT.fullmatch(name[len('$driver$'):]):
            fail('register %s has no name that the probe can reach' % name)
        element = name[len('$driver$'):]
        source = netlist.clock_source(cell['connections']['CLK'][0])
        if source not in gate_cells and source not in CLOCK_PORTS:
            fail('register %s has its clock from neither a clock gate nor a clock port' % element)
        if source in memory_cells:
            fail('register %s behind a memory clock gate' % element)
        groups[source][variable_of(netlist, element)].append((element, len(cell['connections']['Q'])))

    gates = []
    for cell in gate_cells:
        if cell in memory_cells:
            continue
        if cell not in groups:
            fail('clock gate %s drives no register' % cell)
        gate = cell.rsplit('.', 1)[0]
        location, text = enable_location(netlist, connections, cell, gate)
        clock = netlist.clock_source(netlist.cells[cell]['connections']['CLK'][0])
        if clock not in CLOCK_PORTS:
            fail('clock gate %s has its clock from %s, not from a clock port' % (gate, clock))
        gates.append({
            'name': gate,
            'clock': clock,
            'enable_location': location,
            'enable': text,
            'flops': sum(width for elements in groups[cell].values() for _, width in elements),
            'registers': [{'variable': variable, 'elements': in_order(elements)}
                          for variable, elements in sorted(groups[cell].items())],
        })

    ungated = []
    for clock in CLOCK_PORTS:
        for variable, elements in sorted(groups[clock].items()):
            ungated.append({'name': variable, 'clock': clock, 'flops': sum(width for _, width in elements),
                            'elements': in_order(elements)})

    memory_gates = sorted(cell.rsplit('.', 1)[0] for cell in memory_cells if cell in gate_cells)
    return gates, ungated, memory_gates


def concatenation(elements):
    return '{' + ', '.join(element for element, _ in elements) + '}'


def write_probe(path, header, gates, ungated):
    lines = ['// ' + header, '', 'module lae_gate_use (', '  input logic clk,', '  input logic pclk', ');', '']

    lines.append('  // register clock gates')
    counters = []
    for index, gate in enumerate(gates):
        elements = [e for register in gate['registers'] for e in register['elements']]
        counters.append(elements)
        lines += [
            '  lae_gate_use_counter #(.KIND("GATE"), .NAME("%s"), .CLOCK("%s"), .FLOPS(%d)) u_gate_%d (' % (
                gate['name'], gate['clock'], gate['flops'], index),
            '    .clock  (%s),' % gate['clock'],
            '    .enable (%s.enable),' % gate['name'],
            '    .state  (%s)' % concatenation(elements),
            '  );', '']

    lines.append('  // registers on a clock port')
    for index, group in enumerate(ungated):
        counters.append(group['elements'])
        lines += [
            '  lae_gate_use_counter #(.KIND("UNGATED"), .NAME("%s"), .CLOCK("%s"), .FLOPS(%d)) u_ungated_%d (' % (
                group['name'], group['clock'], group['flops'], index),
            '    .clock  (%s),' % group['clock'],
            "    .enable (1'b1),",
            '    .state  (%s)' % concatenation(group['elements']),
            '  );', '']

    lines += ['  longint cycles = 0;', '  longint pclk_cycles = 0;', '',
              '  always @(posedge clk) cycles++;', '  always @(posedge pclk) pclk_cycles++;', '']

    # the widths that the simulator gives the registers, against those that elaboration found
    lines += ['  final begin', '    longint flops_found;', '', '    flops_found = 0;']
    for elements in counters:
        lines.append('    flops_found += $bits(%s);' % concatenation(elements))
    lines += ['    $display("GATE_USE cycles %0d pclk_cycles %0d flops_found %0d", cycles, pclk_cycles, flops_found);',
              '  end', '', 'endmodule', '',
              'bind lae lae_gate_use u_gate_use (', '  .clk  (clk),', '  .pclk (pclk)', ');']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='list the registers behind every clock gate of lae '
                                                 'and write the probe that counts their use')
    parser.add_argument('--define', action='append', default=[])
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(elaborate(args.files, args.define, args.out))
    gates, ungated, memory_gates = collect(netlist, args.files)

    gated_flops = sum(gate['flops'] for gate in gates)
    ungated_flops = sum(group['flops'] for group in ungated)
    header = 'written by tests/gate_use/write_probe.py from the RTL of lae, defines: %s' % (
        ' '.join(args.define) or 'none')
    listing = {
        'written_by': header,
        'defines': args.define,
        'flops': gated_flops + ungated_flops,
        'gated_flops': gated_flops,
        'ungated_flops': ungated_flops,
        'gates': gates,
        'ungated': ungated,
        'memory_gates': memory_gates,
    }
    with open(os.path.join(args.out, 'registers.json'), 'w') as handle:
        json.dump(listing, handle, indent=1)
    write_probe(os.path.join(args.out, 'lae_gate_use.sv'), header, gates, ungated)

    print('%d register clock gates with %d flops, %d ungated groups with %d flops, %d memory clock gates' % (
        len(gates), gated_flops, len(ungated), ungated_flops, len(memory_gates)))


if __name__ == '__main__':
    main()
