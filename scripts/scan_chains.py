#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py   Trace scan chains through a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$', re.S)
PIN      = re.compile(r'\.(\w+)\s*\(\s*([^(){},]*?)\s*\)')
ASSIGN   = re.compile(r'^\s*assign\s+(\S+(?: \S+)?)\s*=\s*(\S+(?: \S+)?)\s*$', re.S)

SCAN_FLOP   = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$')
LOCKUP      = re.compile(r'^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$')
BUFFER      = re.compile(r'^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$')
INVERTER    = re.compile(r'^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$')


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return text


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(');') + 2:]

    # Loads of each net on the scan path: (kind, instance, output net)
    loads = {}
    scan_flops = []
    for statement in body.split(';'):
        match = ASSIGN.match(statement)
        if match:
            target, source = net_name(match.group(1)), net_name(match.group(2))
            loads.setdefault(source, []).append(('wire', target, target))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if not (SCAN_FLOP.match(cell) or LOCKUP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)):
            continue
        nets = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
            if 'SI' in nets:
                loads.setdefault(nets['SI'], []).append(('flop', name, nets.get('QN')))
        elif LOCKUP.match(cell):
            loads.setdefault(nets.get('D'), []).append(('lockup', name, nets.get('Q')))
        elif BUFFER.match(cell):
            loads.setdefault(nets.get('A'), []).append(('buffer', name, nets.get('Y')))
        else:
            loads.setdefault(nets.get('A'), []).append(('inverter', name, nets.get('Y')))
    return loads, scan_flops


# ============================================================================
# Chains
# ============================================================================

# Walks buffers and inverters from a net to the next scan element. Functional
# loads of a flop's output are passed over, since only SI, a lockup latch or
# the scan output continues the chain.
def next_element(loads, net, scan_out):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(('port', current, None, inversions))
        for kind, name, output in loads.get(current, []):
            if kind in ('flop', 'lockup'):
                found.append((kind, name, output, inversions))
            elif kind == 'inverter':
                frontier.append((output, inversions + 1))
            else:
                frontier.append((output, inversions))
    return found


def trace_chain(loads, index, scan_in_port, scan_out_port):
    start = f'{scan_in_port}[{index}]'
    end = f'{scan_out_port}[{index}]'
    flops, lockups, inversions = [], 0, 0
    net = start
    while True:
        found = next_element(loads, net, end)
        if len(found) != 1:
            where = flops[-1] if flops else start
            if not found:
                return flops, lockups, inversions, f'ends after {where}'
            return flops, lockups, inversions, f'forks after {where} into {len(found)} elements'
        kind, name, output, path_inversions = found[0]
        inversions += path_inversions
        if kind == 'port':
            return flops, lockups, inversions, None
        if kind == 'flop':
            if name in flops:
                return flops, lockups, inversions, f'loops back to {name}'
            flops.append(name)
            inversions += 1
        else:
            lockups += 1
        net = output


def main():
    parser = argparse.ArgumentParser(description='Trace scan chains of a netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--plusargs', help='file for the testbench plusargs')
    options = parser.parse_args()

    loads, scan_flops = read_netlist(options.netlist)
    total = len(scan_flops)
    if total < options.chains:
        print(f'scan_chains: {total} scan flops in {options.netlist}')
        return 1

    # A broken chain is simulated at the length the stitching gives it, so
    # that the shift itself shows the fault.
    status = 0
    stitched = set()
    plusargs = []
    print(f'{"chain":<6} {"flops":>6} {"lockups":>8} {"inversions":>11}  trace')
    for index in range(options.chains):
        flops, lockups, inversions, fault = trace_chain(loads, index, options.scan_in, options.scan_out)
        stitched.update(flops)
        if fault:
            status = 1
            length = total // options.chains + (1 if index < total % options.chains else 0)
            inversions = length
            trace = f'broken, {fault}'
        else:
            length = len(flops)
            trace = 'complete'
        print(f'{index:<6} {length:>6} {lockups:>8} {inversions:>11}  {trace}')
        plusargs += [f'+scan_length_{index}={length}', f'+scan_invert_{index}={inversions % 2}']

    unstitched = total - len(stitched)
    print(f'scan flops: {total}, on no chain: {unstitched}')
    if unstitched:
        status = 1

    if options.plusargs:
        with open(options.plusargs, 'w') as stream:
            stream.write('\n'.join(plusargs) + '\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
