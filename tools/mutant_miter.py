#!/usr/bin/env python3
# ============================================================================
# mutant_miter.py : cut a flat netlist for the mutant miter
# ============================================================================

import argparse
import json
import re
import sys

GATE_CELL = 'ICGx1_ASAP7_75t_R'
MACRO_PREFIX = 'fakeram'


def fail(message):
    sys.exit(f'mutant_miter: {message}')


def sanitize(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name.lstrip('\\'))


def binary(value, width=32):
    return format(value, f'0{width}b')


class Netlist:
    def __init__(self, path, top, name):
        data = json.load(open(path))
        if top not in data['modules']:
            fail(f'no module {top} in {path}')
        self.module = data['modules'][top]
        self.name = name
        self.data = {'creator': data.get('creator', ''), 'modules': {name: self.module}}
        self.cells = self.module['cells']
        self.ports = self.module['ports']
        bits = [bit for net in self.module['netnames'].values() for bit in net['bits'] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.added = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, inputs, width=1):
        output = [self.new_bit() for _ in range(width)]
        self.added += 1
        connections = dict(inputs)
        connections['Y'] = output
        parameters = {'Y_WIDTH': binary(width)}
        directions = {'Y': 'output'}
        for port in inputs:
            parameters[f'{port}_SIGNED'] = binary(0)
            parameters[f'{port}_WIDTH'] = binary(len(inputs[port]))
            directions[port] = 'input'
        self.cells[f'$mutant_miter${self.added}'] = {
            'hide_name': 1, 'type': kind, 'parameters': parameters, 'attributes': {},
            'port_directions': directions, 'connections': connections}
        return output

    def port_bit(self, name):
        if name not in self.ports or len(self.ports[name]['bits']) != 1:
            fail(f'{self.name} has no one-bit port {name}')
        return self.ports[name]['bits'][0]

    def public_names(self):
        names = {}
        for name, net in sorted(self.module['netnames'].items()):
            if net.get('hide_name'):
                continue
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append(f'{name}_{index}')
        return names


# ----------------------------------------------------------------------------
# Clock gates become enables
# ----------------------------------------------------------------------------
def clock_root(netlist, gates, bit):
    enables = []
    while bit in gates:
        clock, enable, scan = gates[bit]
        enables.append((enable, scan))
        bit = clock
    return bit, enables


def enable_bit(netlist, enables):
    result = None
    for enable, scan in enables:
        term = netlist.add_cell('$or', {'A': [enable], 'B': [scan]})[0]
        result = term if result is None else netlist.add_cell('$and', {'A': [result], 'B': [term]})[0]
    return result


def cut(netlist, clock_port, free_clocks, cut_names, boxes, verbose):
    clock = netlist.port_bit(clock_port)
    free = {netlist.port_bit(port) for port in free_clocks if port in netlist.ports}
    names = netlist.public_names()
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell['type'] == GATE_CELL:
            connections = cell['connections']
            gates[connections['GCLK'][0]] = (connections['CLK'][0], connections['ENA'][0], connections['SE'][0])
            del netlist.cells[name]

    counts = {'gated': 0, 'cut': 0, 'boxes': 0}
    for name, cell in list(netlist.cells.items()):
        kind = cell['type']
        connections = cell['connections']

        # Macros and boxed partitions: outputs in, inputs out
        if kind.startswith(MACRO_PREFIX) or kind in boxes:
            root, enables = clock_root(netlist, gates, connections['clk'][0])
            if root != clock:
                fail(f'{name} is not on {clock_port}')
            if enables and not kind.startswith(MACRO_PREFIX):
                fail(f'{name} has a gated clock')
            label = ('m_' if kind.startswith(MACRO_PREFIX) else 'b_') + sanitize(name)
            for port, bits in connections.items():
                if port == 'clk':
                    continue
                if cell['port_directions'][port] == 'output':
                    netlist.ports[f'{label}_{port}'] = {'direction': 'input', 'bits': bits}
                    continue
                if port == 'ce_in' and enables:
                    bits = netlist.add_cell('$and', {'A': bits, 'B': [enable_bit(netlist, enables)]})
                netlist.ports[f'{label}_{port}'] = {'direction': 'output', 'bits': bits}
            del netlist.cells[name]
            counts['boxes'] += 1
            continue

        if 'CLK' not in connections:
            continue
        if kind not in ('$dff', '$dffe'):
            fail(f'clocked cell {name} of type {kind} is not handled')
        root, enables = clock_root(netlist, gates, connections['CLK'][0])

        # Registers of a free clock domain, and those named, become inputs
        named = [n for bit in connections['Q'] for n in names.get(bit, [])]
        if root in free or any(n.startswith(prefix) for n in named for prefix in cut_names):
            for bit in connections['Q']:
                label = 'cut_' + sanitize(names.get(bit, [f'bit{bit}'])[0])
                netlist.ports[label] = {'direction': 'input', 'bits': [bit]}
            del netlist.cells[name]
            counts['cut'] += 1
            continue
        if root != clock:
            fail(f'register {name} is on neither {clock_port} nor a free clock')

        # Gated registers: an enable on the root clock
        if enables:
            enable = enable_bit(netlist, enables)
            if kind == '$dffe':
                if cell['parameters'].get('EN_POLARITY', '1').lstrip('0') != '1':
                    enable = netlist.add_cell('$and', {'A': [enable], 'B': netlist.add_cell('$not', {'A': connections['EN']})})[0]
                else:
                    enable = netlist.add_cell('$and', {'A': [enable], 'B': connections['EN']})[0]
            cell['type'] = '$dffe'
            cell['parameters']['EN_POLARITY'] = binary(1)
            cell['port_directions']['EN'] = 'input'
            connections['EN'] = [enable]
            counts['gated'] += 1
        connections['CLK'] = [clock]

    # No gated clock may remain in use
    used = {bit for cell in netlist.cells.values() for bits in cell['connections'].values() for bit in bits}
    used |= {bit for port in netlist.ports.values() if port['direction'] == 'output' for bit in port['bits']}
    left = used & set(gates)
    if left:
        fail(f'{len(left)} gated clock bits still have loads')
    if verbose:
        print(f'{netlist.name}: {counts["gated"]} gated registers, {counts["cut"]} cut, {counts["boxes"]} macros and boxes')


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
def width(port):
    return len(port['bits'])


def declaration(name, port):
    size = width(port)
    return f'logic [{size - 1}:0] {name}' if size > 1 else f'logic {name}'


def miter(gold, gate, clock_port, tied):
    if {n: (p['direction'], width(p)) for n, p in gold.ports.items()} != \
       {n: (p['direction'], width(p)) for n, p in gate.ports.items()}:
        fail('the two netlists differ in their ports')
    inputs = [n for n, p in sorted(gold.ports.items()) if p['direction'] == 'input']
    outputs = [n for n, p in sorted(gold.ports.items()) if p['direction'] == 'output']

    lines = ['module miter (']
    free = [n for n in inputs if n not in tied]
    lines += [f'  input {declaration(n, gold.ports[n])}' + (',' if i + 1 < len(free) else '')
              for i, n in enumerate(free)]
    lines.append(');')
    lines += [f'  {declaration(n, gold.ports[n])};' for n in inputs if n in tied]
    lines += [f'  assign {n} = \'0;' for n in inputs if n in tied]
    for copy in ('gold', 'gate'):
        lines += [f'  {declaration(f"{copy}_{n}", gold.ports[n])};' for n in outputs]
    for copy in ('gold', 'gate'):
        pins = [f'.{n}({n})' for n in inputs] + [f'.{n}({copy}_{n})' for n in outputs]
        lines.append(f'  {copy} u_{copy} (' + ', '.join(pins) + ');')

    # A macro pin counts only where the macro uses it: the address and write
    # enable while enabled, the write data while writing.
    lines.append('  always @* begin')
    for n in outputs:
        match = re.match(r'(m_.*)_(addr_in|we_in|wd_in)$', n)
        if match:
            enable = f'gold_{match.group(1)}_ce_in'
            if match.group(2) == 'wd_in':
                enable += f' && gold_{match.group(1)}_we_in'
            lines.append(f'    if ({enable}) assert (gold_{n} == gate_{n});')
        else:
            lines.append(f'    assert (gold_{n} == gate_{n});')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--free-clock', action='append', default=[])
    parser.add_argument('--tie', action='append', default=[])
    parser.add_argument('--cut', action='append', default=[])
    parser.add_argument('--box', action='append', default=[])
    parser.add_argument('--gold', required=True)
    parser.add_argument('--gate', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    netlists = []
    for name, path in (('gold', args.gold), ('gate', args.gate)):
        netlist = Netlist(path, args.top, name)
        cut(netlist, args.clock, args.free_clock, args.cut, set(args.box), verbose=True)
        json.dump(netlist.data, open(f'{args.out}/{name}_cut.json', 'w'))
        netlists.append(netlist)
    open(f'{args.out}/miter.sv', 'w').write(miter(*netlists, args.clock, set(args.tie)))


if __name__ == '__main__':
    main()
