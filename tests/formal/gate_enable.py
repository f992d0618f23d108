#!/usr/bin/env python3
"""Turns every clock gate of a flattened Yosys JSON netlist into an enable on the registers behind it.

usage: gate_enable.py SOURCE DEST

The gates are txf_clock_gate instances kept as black boxes. A register clocked by a gate's
gclk takes the gate's clk and has the gate's en as its enable, which is what the integrated
clock gate does at each rising edge: its latch holds en through the high phase. Fails when
a gate's test_en is not tied low, when gclk reaches anything but a register's clock, or when
no gate is found.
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
                if port != 'CLK' or cell['type'] not in ENABLED:
                    sys.exit(f'{name}: gated clock reaches {cell["type"]} {cell_name} at {port}')
                cell['type'] = ENABLED[cell['type']]
                cell['parameters']['EN_POLARITY'] = '1'
                cell['port_directions']['EN'] = 'input'
                cell['connections']['EN'] = conn['en']
                cell['connections']['CLK'] = conn['clk']
                moved += 1
        print(f'{name}: {moved} registers take the enable')
        del cells[name]

    json.dump(design, open(dest, 'w'), indent=1)


main()
