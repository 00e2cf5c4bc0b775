#!/usr/bin/env python3
# Scan chain tracing for the shift simulation

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
# Compare this many bits at each chain's output, every one of which has passed the whole chain
COMPARED_BITS = 128

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'SN', 'CON', 'H', 'L', 'rd_out'}
FLAVORS = ('R', 'L', 'SL')
# Physical cells have no model in the kit, so they get empty ones
PHYSICAL_CELLS = ('TAPCELL', 'TAPCELL_WITH_FILLER', 'FILLER', 'FILLERxp5', 'DECAPx1', 'DECAPx2', 'DECAPx2b',
                  'DECAPx4', 'DECAPx6', 'DECAPx10')


class TraceError(Exception):
    pass


def clean_net(text):
    # Escaped names end at white space; bit selects keep their brackets
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return re.sub(r'\s+', '', text)


def read_netlist(path):
    """Read a flat gate-level netlist: instances, their pins and the assigns."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    if 'module' not in text:
        raise TraceError(f'{path}: no module')
    instances = {}
    aliases = {}
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'endmodule', 'supply0', 'supply1'}
    for statement in _split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith('assign'):
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, flags=re.S)
            if match is None:
                raise TraceError(f'cannot read: {statement[:80]}')
            aliases[clean_net(match.group(1))] = clean_net(match.group(2))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if match is None or match.group(1) in keywords:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', body):
            pins[pin] = clean_net(net) if net.strip() else None
        instances[name.lstrip('\\')] = (master, pins)
    if not instances:
        raise TraceError(f'{path}: no instances')
    return instances, aliases


def _split_statements(text):
    # Split on ';', except inside escaped names, which end at white space
    statement = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == '\\':
            end = index
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[index:end])
            index = end
            continue
        if character == ';':
            yield ''.join(statement)
            statement = []
        else:
            statement.append(character)
        index += 1
    if statement:
        yield ''.join(statement)


def base_pin(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def trace_chains(instances, aliases):
    """Walk each chain back from scan_out[k] to scan_in[k], counting flops and inversions."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and base_pin(pin) in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
    chains = []
    for chain in range(CHAINS):
        net = f'scan_out[{chain}]'
        start = f'scan_in[{chain}]'
        flops = []
        inversions = 0
        buffers = 0
        seen = set()
        while net != start:
            if net in seen:
                raise TraceError(f'chain {chain}: loop at net {net}')
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                raise TraceError(f'chain {chain}: net {net} has no driver and is not {start}')
            name, master, pin = drivers[net]
            pins = instances[name][1]
            if master.startswith(('BUF', 'HB')) and pin == 'Y':
                buffers += 1
                net = pins.get('A')
            elif master.startswith(('INV', 'CKINV')) and pin == 'Y':
                inversions += 1
                net = pins.get('A')
            elif master.startswith('SDF') and pin == 'QN':
                inversions += 1
                flops.append(name)
                net = pins.get('SI')
            else:
                raise TraceError(f'chain {chain}: {name} ({master}, pin {pin}) in the path of the chain')
            if net is None:
                raise TraceError(f'chain {chain}: {name} has an open input')
        flops.reverse()
        chains.append({'chain': chain, 'flops': flops, 'inversions': inversions, 'buffers': buffers})
    return chains


def write_chain_table(chains, path):
    """Write the chain lengths and polarities for the testbench."""
    longest = max(len(chain['flops']) for chain in chains)
    lengths = ', '.join(str(len(chain['flops'])) for chain in chains)
    inverts = ', '.join(str(chain['inversions'] % 2) for chain in chains)
    Path(path).write_text(
        f'localparam int CHAINS = {CHAINS};\n'
        f'localparam int CYCLES = {longest + COMPARED_BITS};\n'
        f'localparam int COMPARED_BITS = {COMPARED_BITS};\n'
        f'localparam int LENGTH [CHAINS] = \'{{{lengths}}};\n'
        f'localparam bit INVERTS [CHAINS] = \'{{{inverts}}};\n')


def write_cell_models(source_dir, path):
    """Copy the kit's RVT cell models once for each threshold flavor."""
    out = []
    sources = sorted(Path(source_dir).glob('asap7sc7p5t_*_RVT_*.v'))
    if not sources:
        raise TraceError(f'no cell models in {source_dir}')
    for flavor in FLAVORS:
        for source in sources:
            # The kit's files guard their primitives with `ifdef, so repeated copies define them once.
            for block in re.split(r'(?m)^(?=module )', source.read_text()):
                block = re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavor}', block)
                # Delay each flop's output by 10 ps, so that a flop whose clock comes through more
                # zero-delay buffers still samples the old value of its neighbour.
                if re.match(r'module\s+(DFF|SDF)', block):
                    block = re.sub(r'buf \((QN?),', r'buf #(0.01) (\1,', block)
                out.append(block)
        for cell in PHYSICAL_CELLS:
            out.append(f'\nmodule {cell}_ASAP7_75t_{flavor};\nendmodule\n')
    Path(path).write_text(''.join(out))


def main():
    parser = argparse.ArgumentParser(description='trace the scan chains and write the shift testbench')
    sub = parser.add_subparsers(dest='command', required=True)
    trace = sub.add_parser('trace', help='trace the chains of a netlist and write their table')
    trace.add_argument('netlist')
    trace.add_argument('table', help='SystemVerilog include with the lengths and polarities')
    models = sub.add_parser('models', help='write run-time cell models for every threshold flavor')
    models.add_argument('source_dir')
    models.add_argument('output')
    options = parser.parse_args()

    try:
        if options.command == 'models':
            write_cell_models(options.source_dir, options.output)
            print(f'cell models: written to {options.output}')
            return 0
        print(f'scan_shift: tracing the chains of {options.netlist}')
        instances, aliases = read_netlist(options.netlist)
        chains = trace_chains(instances, aliases)
    except (OSError, TraceError) as error:
        print(f'scan_shift: FAIL, {error}')
        return 1

    # Every scan flop must sit on exactly one chain
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith('SDF')}
    chained = [flop for chain in chains for flop in chain['flops']]
    print(f'scan_shift: {"chain":>5} {"flops":>6} {"inversions":>10} {"buffers":>8} {"output":>9}')
    for chain in chains:
        polarity = 'inverted' if chain['inversions'] % 2 else 'true'
        print(f'scan_shift: {chain["chain"]:5d} {len(chain["flops"]):6d} {chain["inversions"]:10d} '
              f'{chain["buffers"]:8d} {polarity:>9}')
    failed = False
    if len(chained) != len(set(chained)):
        print('scan_shift: FAIL, a flop sits on more than one chain')
        failed = True
    missing = scan_flops - set(chained)
    if missing:
        print(f'scan_shift: FAIL, {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}')
        failed = True
    if any(not chain['flops'] for chain in chains):
        print('scan_shift: FAIL, a chain without flops')
        failed = True
    if failed:
        return 1
    write_chain_table(chains, options.table)
    print(f'scan_shift: {len(chained)} scan flops on {CHAINS} chains, table {options.table}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
