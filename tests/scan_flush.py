#!/usr/bin/env python3
# =============================================================================
# scan_flush.py    Scan chains of a gate-level netlist, traced
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', re.M)
SLICE = re.compile(r'^(\S+)\[(\d+):(\d+)\]$')
STATEMENT = re.compile(r'^(module|input|output|inout|wire)\b|^[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
ALIAS = re.compile(r'^assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)$')

SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^(DFF|DHL|DLL)')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINVDC)')


def net_name(text):
    return text.strip().lstrip('\\').strip()


# A bus pin is split into one pin per bit, bit 0 last in a concatenation
def pin_bits(pin, net):
    if net.startswith('{'):
        bits = [net_name(bit) for bit in net[1:-1].split(',')]
        return {f'{pin}[{index}]': bit for index, bit in enumerate(reversed(bits))}
    whole = SLICE.match(net_name(net))
    if whole:
        base, msb, lsb = whole.group(1), int(whole.group(2)), int(whole.group(3))
        step = 1 if msb >= lsb else -1
        return {f'{pin}[{index}]': f'{base}[{bit}]'
                for index, bit in enumerate(range(lsb, msb + step, step))}
    return {pin: net_name(net)}


class Netlist:
    def __init__(self, path, level):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r'^module\s+%s\s*\(' % re.escape(level), text, re.M)
        if not header:
            raise ValueError(f'{path}: no module {level}')
        body = text[header.start():text.index('endmodule', header.start())]
        # A port whose net has another name is joined to it by an assign of
        # one net to another, which the chain follows like a wire
        self.aliases = {}
        for statement in body.split(';'):
            statement = statement.strip()
            alias = ALIAS.match(statement)
            if alias:
                self.aliases.setdefault(net_name(alias.group(2)), []).append(net_name(alias.group(1)))
            elif statement and not STATEMENT.match(statement):
                raise ValueError(f'{path}: statement not read: {statement[:60]}')
        self.text = text
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            self.ports[name] = (direction, width)
        self.instances = {}
        self.loads = {}
        self.physical = 0
        for master, name, pins in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            if not pins.strip():
                self.physical += 1
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                connections.update(pin_bits(pin, net))
            if not connections:
                raise ValueError(f'{path}: cannot read the pins of {name}')
            name = net_name(name)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.blocks = {}

    def masters(self, pattern):
        return [name for name, (master, _) in self.instances.items() if pattern.match(master)]

    # Next stage from a net, through buffers and inverters only
    def next_stage(self, net, chain):
        frontier = [(net, 0)]
        seen = set()
        found = []
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f'scan_out[{chain}]':
                found.append((None, None, inversions))
            for alias in self.aliases.get(current, []):
                frontier.append((alias, inversions))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                block_input = re.fullmatch(r'scan_in\[(\d+)\]', pin)
                if SCAN_FLOP.match(master) and pin == 'SI':
                    found.append((name, None, inversions))
                elif master in self.blocks and block_input:
                    found.append((name, int(block_input.group(1)), inversions))
                elif pin == 'A' and 'Y' in pins and BUFFER.match(master):
                    frontier.append((pins['Y'], inversions))
                elif pin == 'A' and 'Y' in pins and INVERTER.match(master):
                    frontier.append((pins['Y'], inversions + 1))
        return found

    # A block instance adds the length and inversions of its own chain
    def trace(self, chain, limit):
        flops = []
        on_chain = set()
        length = 0
        inversions = 0
        net = f'scan_in[{chain}]'
        while True:
            found = self.next_stage(net, chain)
            if len(found) != 1:
                where = flops[-1] if flops else f'scan_in[{chain}]'
                problem = 'ends' if not found else f'branches to {len(found)} stages'
                return flops, length, inversions, f'chain {chain} {problem} after {where}'
            stage, block_chain, path_inversions = found[0]
            inversions += path_inversions
            if stage is None:
                return flops, length, inversions, None
            if stage in on_chain and block_chain is None:
                return flops, length, inversions, f'chain {chain} loops at {stage}'
            if length > limit:
                return flops, length, inversions, f'chain {chain} passes {limit} flops'
            master, pins = self.instances[stage]
            if block_chain is not None:
                block_length, block_inversions, problem = self.blocks[master][block_chain]
                if problem:
                    return flops, length, inversions, f'chain {chain} in {stage}: {problem}'
                length += block_length
                inversions += block_inversions
                net = pins.get(f'scan_out[{block_chain}]')
                continue
            flops.append(stage)
            on_chain.add(stage)
            length += 1
            if 'QN' in pins:
                net = pins['QN']
                inversions += 1
            elif 'Q' in pins:
                net = pins['Q']
            else:
                return flops, length, inversions, f'chain {chain}: {stage} has no output'


# Every other input is tied low and the level's outputs are left open
def write_harness(netlist, level, chains, path):
    lines = [
        'module scan_flush_level (',
        '  input  wire              clk,',
        '  input  wire              scan_en,',
        f'  input  wire [{chains - 1}:0]        scan_in,',
        f'  output wire [{chains - 1}:0]        scan_out',
        ');',
        '',
        f'  {level} level (',
    ]
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in ('clk', 'scan_en', 'scan_in', 'scan_out'):
            connections.append(f'    .{name}({name})')
        elif direction == 'input':
            connections.append(f"    .{name}({max(width, 1)}'d0)")
        else:
            connections.append(f'    .{name}()')
    lines.append(',\n'.join(connections))
    lines += ['  );', '', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


# Kit models exist for RVT only, so every other threshold maps onto them
def mapped(text):
    text = re.sub(r'^\s*\w+\s+\S+\s*\(\s*\);\s*\n', '', text, flags=re.M)
    return re.sub(r'\b(?!ICG)(\w+)_ASAP7_75t_(SL|L)\b', r'\1_ASAP7_75t_R', text)


def model_name(master):
    return master if master.startswith('ICG') else re.sub(r'_ASAP7_75t_(SL|L)$', '_ASAP7_75t_R', master)


def logic(expression):
    return expression.replace('!', '~').replace('*', '&').replace('+', '|').strip()


# Flops from their Liberty state function, with the update after the edge
def write_flops(masters, liberty_path, path):
    with open(liberty_path) as handle:
        liberty = handle.read()
    models = []
    for master in sorted(masters):
        start = liberty.find(f'cell ({master})')
        if start < 0:
            raise ValueError(f'{master}: no model in the platform Verilog or {liberty_path}')
        following_cell = re.compile(r'\n\s*cell\s*\(').search(liberty, start + 1)
        cell = liberty[start:following_cell.start() if following_cell else len(liberty)]
        state = re.search(r'\bff\s*\((\w+)\s*,\s*(\w+)\)\s*\{(.*?)\}', cell, re.S)
        if not state or re.search(r'\b(clear|preset)\s*:', state.group(3)):
            raise ValueError(f'{master}: not a plain flop in {liberty_path}')
        clock = re.search(r'clocked_on\s*:\s*"([^"]+)"', state.group(3)).group(1).strip()
        following = re.search(r'next_state\s*:\s*"([^"]+)"', state.group(3)).group(1)
        pins = re.findall(r'\bpin\s*\((\w+)\)\s*\{\s*(.*?)(?=\bpin\s*\(|\bff\s*\()', cell, re.S)
        lines = [f'module {master} ({", ".join(name for name, _ in pins)});']
        for name, body in pins:
            direction = re.search(r'direction\s*:\s*(\w+)', body).group(1)
            lines.append(f'  {direction} {name};')
        lines.append(f'  reg {state.group(1)};')
        lines.append(f'  wire {state.group(2)} = ~{state.group(1)};')
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        lines.append(f'  always @({edge} {clock.lstrip("!")}) {state.group(1)} <= {logic(following)};')
        for name, body in pins:
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body)
            if function:
                lines.append(f'  assign {name} = {logic(function.group(1))};')
        lines.append('endmodule')
        models.append('\n'.join(lines))
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns / 1ps\n\n' + '\n\n'.join(models) + '\n')


def cut_chain(netlist, chain, limit):
    flops, _, _, problem = netlist.trace(chain, limit)
    if problem or not flops:
        raise ValueError(f'cannot cut: {problem or "no flop of its own on the chain"}')
    victim = flops[len(flops) // 2]
    _, pins = netlist.instances[victim]
    statement = re.compile(r'(^\s*\w+\s+\\?%s\s*\((?:(?!\);).)*?\.SI\()[^)]*\)' % re.escape(victim),
                           re.S | re.M)
    netlist.text, count = statement.subn(r"\g<1>1'b0)", netlist.text, count=1)
    if count != 1:
        raise ValueError(f'cannot cut at {victim}')
    netlist.loads[pins['SI']].remove((victim, 'SI'))
    pins['SI'] = "1'b0"
    return victim


# Chains of one netlist, with a line per chain and the flops left out
def trace_all(netlist, name, chains, limit, extra=None):
    failed = False
    on_chains = set()
    results = []
    print(f'{name}')
    print(f'{"chain":<7}{"scan flops":>12}{"own flops":>12}{"inversions":>12}')
    for chain in range(chains):
        flops, length, inversions, problem = netlist.trace(chain, limit)
        on_chains.update(flops)
        print(f'{chain:<7}{length:>12}{len(flops):>12}{inversions:>12}')
        if problem:
            print(f'ERROR {problem}')
            failed = True
        elif length > limit:
            print(f'ERROR chain {chain}: {length} flops exceed {limit}')
            failed = True
        length += 1 if chain == extra else 0
        results.append((length, inversions, problem))

    scan_flops = netlist.masters(SCAN_FLOP)
    left_out = len(set(scan_flops) - on_chains)
    print(f'scan flops of its own    {len(scan_flops)}')
    print(f'scan flops on no chain   {left_out}')
    print(f'flops without scan       {len(netlist.masters(PLAIN_FLOP))}')
    print(f'physical cells left out  {netlist.physical}')
    return results, failed or left_out > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--block', action='append', default=[], metavar='MODULE=NETLIST')
    parser.add_argument('--limit', type=int, default=2500)
    parser.add_argument('--work', required=True)
    parser.add_argument('--cut', type=int, default=None)
    parser.add_argument('--extra', type=int, default=None)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--models', nargs='+', default=[])
    options = parser.parse_args()

    # Hardened blocks first, each with its own chains
    failed = False
    netlists = []
    blocks = {}
    try:
        for entry in options.block:
            module, path = entry.split('=', 1)
            block = Netlist(path, module)
            width = block.ports.get('scan_in', (None, 0))[1]
            results, block_failed = trace_all(block, f'{module} ({path})', width, options.limit)
            blocks[module] = results
            failed = failed or block_failed
            netlists.append(block)
        netlist = Netlist(options.netlist, options.level)
        netlist.blocks = blocks
        netlists.append(netlist)
    except (OSError, ValueError) as error:
        print(f'ERROR {error}')
        return 1
    for port in ('scan_in', 'scan_out'):
        if netlist.ports.get(port, (None, 0))[1] != options.chains:
            print(f'ERROR {options.level} has no {port}[{options.chains - 1}:0]')
            return 1

    # Broken chain for the failure run, cut in the middle of its own flops
    if options.cut is not None:
        try:
            victim = cut_chain(netlist, options.cut, options.limit)
        except ValueError as error:
            print(f'ERROR {error}')
            return 1
        print(f'cut                      chain {options.cut} at {victim}, SI tied low')

    results, level_failed = trace_all(netlist, f'{options.level} ({options.netlist})',
                                      options.chains, options.limit, options.extra)
    failed = failed or level_failed
    if options.extra is not None:
        print(f'expected                 one more flop on chain {options.extra}')

    # Masters without a Verilog model are taken as flops from the Liberty
    defined = set(blocks)
    for path in options.models:
        with open(path) as handle:
            defined.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    used = {model_name(master) for each in netlists for master, _ in each.instances.values()}
    try:
        write_flops(used - defined, options.liberty, f'{options.work}/flops.v')
    except (OSError, ValueError, AttributeError) as error:
        print(f'ERROR {error}')
        return 1
    print(f'flop models from Liberty {" ".join(sorted(used - defined))}')

    write_harness(netlist, options.level, options.chains, f'{options.work}/harness.v')
    with open(f'{options.work}/netlist.v', 'w') as handle:
        for each in netlists:
            handle.write(mapped(each.text))
    with open(f'{options.work}/expected.hex', 'w') as handle:
        for length, inversions, problem in results:
            handle.write(f'{0 if problem else length:04x} {inversions % 2:x}\n')
    return 2 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
