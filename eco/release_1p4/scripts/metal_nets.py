#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_nets.py   Nets of the base netlist found by their logic function
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ---------------------------------------------------------------------------
# Netlist and cell functions
# ---------------------------------------------------------------------------


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    header, body = text.split(');', 1)
    ports = set(re.findall(r'[\w\[\]]+', header.split('(', 1)[1]))
    cells = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, text_pins = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)', text_pins):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        cells[name.lstrip('\\')] = (master, pins)
    return ports, cells


class Simulation:
    """Bit-parallel values of every net, with flop outputs and inputs free"""

    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.functions = functions
        self.random = random.Random(seed)
        self.driver = {}
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ('L_HI', 'L_LO') or (master.startswith('RM_') and 'DOUT' in pin):
                    self.driver[net] = (name, pin)

    def set(self, net, value):
        self.values[net] = value & MASK

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            if master.endswith('tiehi'):
                self.values[current] = MASK
            elif master.endswith('tielo'):
                self.values[current] = 0
            function = self.functions.get(master, {}).get(pin)
            if current in self.values:
                stack.pop()
                continue
            if function is None or function == 'IQ' or master.startswith('RM_'):
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            key = (master, pin)
            if key not in self.compiled:
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                names = sorted(set(re.findall(r'[A-Z][A-Z0-9_]*', function)), key=len, reverse=True)
                self.compiled[key] = (compile(expression.strip(), master, 'eval'), names)
            code, names = self.compiled[key]
            missing = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {n: self.values.get(pins.get(n), 0) for n in names}
            self.values[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.values[net]


# ---------------------------------------------------------------------------
# Functions of the APB register file
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    simulation = Simulation(cells, read_functions(args.liberty), seed=7)
    draw = random.Random(3)

    # Word addresses drawn mostly from the registers and the channel window
    words = []
    for _ in range(WIDTH):
        pick = draw.random()
        if pick < 0.5:
            words.append(draw.randrange(8))
        elif pick < 0.8:
            words.append(0x40 + draw.randrange(64))
        else:
            words.append(draw.randrange(1024))

    def pattern(test):
        bits = 0
        for index, word in enumerate(words):
            if test(word):
                bits |= 1 << index
        return bits

    for bit in range(10):
        simulation.set(f'paddr[{bit + 2}]', pattern(lambda word, bit=bit: (word >> bit) & 1))
    for port in ('scan_en', 'test_mode'):
        simulation.set(port, 0)

    def flop_output(name):
        return simulation.value(cells[name][1]['Q'])

    psel = simulation.value('psel')
    penable = simulation.value('penable')
    pwrite = simulation.value('pwrite')
    pready = flop_output('pready_reg')
    low = pattern(lambda word: word <= 7)
    channel = pattern(lambda word: word >> 6 == 1 and not (word >> 2) & 1)
    mapped = low | channel
    capture = psel & ~(penable & pready) & MASK
    read_capture = capture & ~pwrite & mapped & MASK
    decode = {index: pattern(lambda word, index=index: word == index) for index in range(8)}

    # Name, function, and whether the net may be the input port itself
    wanted = {
        'id_select_n':       ~decode[0] & MASK,
        'lock_status':       decode[3],
        'flags':             decode[4],
        'mbist_status':      decode[6],
        'capture_n':         ~capture & MASK,
        'read_capture_n':    ~read_capture & MASK,
        'write_flags':       psel & penable & pready & pwrite & decode[4],
        'enable_ready_n':    ~(penable & pready) & MASK,
        'psel':              psel,
        'pwrite':            pwrite,
        'pwdata16':          simulation.value('pwdata[16]'),
    }

    signatures = {}
    for net in simulation.driver:
        signatures.setdefault(simulation.value(net), []).append(net)

    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/metal_nets.py from %s\n' % args.netlist)
        for name, function in wanted.items():
            nets = sorted(net for net in signatures.get(function, []) if net not in ports)
            if not nets:
                sys.exit(f'metal_nets: no net computes {name}')
            out.write('dict set functions %-16s {%s}\n' % (name, ' '.join(nets)))
            print(f'{name:16s} {" ".join(nets)}')


if __name__ == '__main__':
    main()
