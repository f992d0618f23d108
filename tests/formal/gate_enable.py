#!/usr/bin/env python3
"""Turns every clock gate of a flattened Yosys JSON netlist into an enable on the registers behind it.

usage: gate_enable.py SOURCE DEST

The gates are txf_clock_gate instances kept as black boxes. A register clocked by a gate's
gclk takes the gate's clk and has the gate's en as its enable, which is what the integrated
clock gate does at each rising edge: its latch holds en through the high phase. A memory's
write port on gclk likewise takes clk, with en ANDed into its write enables. Fails when a
gate's test_en is not tied low, when gclk reaches anything but a register's clock or a
memory's write clock, or when no gate is found.
"""
import json
import sys

ENABLED = {'$dff': '$dffe', '$adff': '$adffe'}


def main():
    source, dest = sys.argv[1:3]
    design = json.load(open(source))
    design['modules'].pop('txf_clock_gate', None)
    tops = [name for name, module in design['modules'].items() if 'top' in module.get('attributes', {})]
    if len(tops) != 1:
        sys.exit(f'{source}: expected one flattened top, found {tops}')
    cells = design['modules'][tops[0]]['cells']

    gates = {name: cell for name, cell in cells.items() if cell['type'] == 'txf_clock_gate'}
    if not gates:
        sys.exit(f'{source}: no clock gate')
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell['connections'].values()
                       for bit in bits if isinstance(bit, int))
    added = {}
    for name, gate in gates.items():
        conn = gate['connections']
        if conn['test_en'] != ['0']:
            sys.exit(f'{name}: test_en is not tied low')
        gclk = conn['gclk'][0]
        moved = 0
        for cell_name, cell in cells.items():
            if cell_name == name:
                continue
            for port, bits in list(cell['connections'].items()):
                if gclk not in bits:
                    continue
                if cell['type'] == '$mem_v2' and port == 'WR_CLK':
                    width = len(cell['connections']['WR_EN']) // len(bits)
                    for index, bit in enumerate(bits):
                        if bit != gclk:
                            continue
                        bits[index] = conn['clk'][0]
                        enables = cell['connections']['WR_EN']
                        for k in range(index * width, (index + 1) * width):
                            added[f'$gate_enable${next_bit}'] = {
                                'hide_name': 1, 'type': '$and',
                                'parameters': {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': '1', 'B_WIDTH': '1',
                                               'Y_WIDTH': '1'},
                                'attributes': {}, 'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
                                'connections': {'A': [enables[k]], 'B': conn['en'], 'Y': [next_bit]}}
                            enables[k] = next_bit
                            next_bit += 1
                    moved += 1
                    continue
                if port != 'CLK' or cell['type'] not in ENABLED:
                    sys.exit(f'{name}: gated clock reaches {cell["type"]} {cell_name} at {port}')
                cell['type'] = ENABLED[cell['type']]
                cell['parameters']['EN_POLARITY'] = '1'
                cell['port_directions']['EN'] = 'input'
                cell['connections']['EN'] = conn['en']
                cell['connections']['CLK'] = conn['clk']
                moved += 1
        print(f'{name}: {moved} registers and memory write ports take the enable')
        del cells[name]
    cells.update(added)

    json.dump(design, open(dest, 'w'), indent=1)


main()
