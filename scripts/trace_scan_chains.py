#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in to scan_out and write the
flow's chain report. A chain element is a scan flip-flop entered at SCD, or a
plain flip-flop entered through the A1 input of a mux2 that drives its D."""
import argparse
import re
import sys

PASS_THROUGH = re.compile(r'sg13g2_(buf_|dlygate|inv_)')
SCAN_FLOP = re.compile(r'sg13g2_sdfrbpq')
PLAIN_FLOP = re.compile(r'sg13g2_dfrbpq')
MUX = re.compile(r'sg13g2_mux2_')


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)', match.group(3)):
            pins[pin.group(1)] = (pin.group(2) or '').strip().lstrip('\\')
        cells[match.group(2).lstrip('\\')] = (match.group(1), pins)
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net and pin not in ('X', 'Y', 'Q', 'L_HI', 'L_LO'):
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"FAIL scan chains: no cell read from {path}")
    return cells, loads


def next_element(cells, loads, net, chain, step):
    """The chain element that a net feeds, through buffers, or a scan_out port."""
    frontier = [net]
    seen = set()
    found = []
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r'scan_out\[\d+\]', current):
            found.append(('port', current))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == 'SCD':
                found.append(('flop', name))
            elif MUX.match(cell) and pin == 'A1':
                flop = [load for load, load_pin in loads.get(pins.get('X', ''), [])
                        if PLAIN_FLOP.match(cells[load][0]) and load_pin == 'D']
                if flop:
                    found.append(('flop', flop[0]))
            elif PASS_THROUGH.match(cell) and pin == 'A':
                frontier.append(pins.get('X') or pins['Y'])
    if len(found) != 1:
        sys.exit(f"FAIL scan chains: chain {chain} step {step}: {net} feeds {len(found)} chain elements {found[:4]}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    cells, loads = read_netlist(args.netlist)
    lines = []
    in_chain = set()
    for chain in range(args.chains):
        kind, element = next_element(cells, loads, f'scan_in[{chain}]', chain, 0)
        flops = []
        while kind == 'flop':
            if element in in_chain:
                sys.exit(f"FAIL scan chains: {element} is reached twice")
            in_chain.add(element)
            flops.append(element)
            kind, element = next_element(cells, loads, cells[element][1]['Q'], chain, len(flops))
        if element != f'scan_out[{chain}]':
            sys.exit(f"FAIL scan chains: chain {chain} ends on {element}")
        if not flops:
            sys.exit(f"FAIL scan chains: chain {chain} holds no flip-flop")
        lines.append(f"chain {chain:2d}  {len(flops):5d} flops  first {flops[0]}  last {flops[-1]}")
    unchained = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and name not in in_chain]
    if unchained:
        sys.exit(f"FAIL scan chains: {len(unchained)} scan flip-flops on no chain, such as {unchained[0]}")
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f"scan chains: {len(in_chain)} flip-flops on {args.chains} chains")


if __name__ == '__main__':
    main()
