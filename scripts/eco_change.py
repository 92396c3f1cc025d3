#!/usr/bin/env python3
"""Derive a functional change of a routed block from a synthesis of the
changed RTL, and write the block's netlist with the change made.

The registers to change are those whose next state the equivalence
checker's comparison of the two syntheses names as different, those whose fan-in reaches a register that the layout
does not have, and the new registers and clock gates. Each one takes its
fan-in cone from the new netlist, cut at registers, clock gates, SRAMs and
ports, which the layout has under the same names. Gates of the layout that
then drive nothing are swept. New flip-flops become scan flip-flops and go
into the chains beside the registers named by --stitch-beside.
"""

import argparse
import collections
import glob
import os
import re
import sys

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fakeram')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)')


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def bare(name):
    return name[1:] if name.startswith('\\') else name


def escaped(name, ports=()):
    bit = re.fullmatch(r'(\w+)\[(\d+)\]', name)
    if name in ports and bit:
        return name
    return '\\' + name + ' ' if re.search(r'[^\w]', name) else name


class Netlist:
    def __init__(self, path, directions):
        self.text = open(path).read()
        self.directions = directions
        self.cells = collections.OrderedDict()
        self.spans = {}
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', self.text, re.M):
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                continue
            if master not in directions:
                sys.exit(f'eco_change: {path}: no LEF view of {master}')
            pins = collections.OrderedDict()
            for connection in CONNECTION.finditer(body):
                pin, net = connection.group(1), connection.group(2).strip()
                if net.startswith('{'):
                    bits = [bare(part.strip()) for part in net.strip('{} ').split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                else:
                    pins[pin] = bare(net)
            self.cells[bare(name)] = [master, pins]
            self.spans[bare(name)] = match.span()
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        return self.directions[master].get(pin, 'INPUT')

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--layout', required=True, help="the routed block's netlist")
    parser.add_argument('--golden', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--differing', required=True, help='registers whose next state differs, one a line')
    parser.add_argument('--chains', required=True, help="the routed block's scan chains")
    parser.add_argument('--keep-nets', required=True, help='nets whose wiring on the frozen layers must stay')
    parser.add_argument('--kept', required=True, help='written: gates that drive nothing and are kept')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--scan-twin', required=True, help='pairs of flip-flop and scan flip-flop cells, as in the settings')
    parser.add_argument('--clock-beside', required=True, help='clock gate whose clock and scan enable the new clock gates take')
    parser.add_argument('--stitch-beside', required=True, help='register name prefix beside which new flops join the chains')
    parser.add_argument('--prefix', required=True, help='name prefix of new gates and nets')
    parser.add_argument('--out', required=True, help='the changed netlist')
    parser.add_argument('--out-chains', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    directions = lef_directions(lefs)
    layout = Netlist(args.layout, directions)
    golden = Netlist(args.golden, directions)
    twins = dict(zip(args.scan_twin.split()[0::2], args.scan_twin.split()[1::2]))
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    # registers to change
    differing = set()
    for line in open(args.differing):
        name = line.strip()
        if not name or name.startswith('#'):
            continue
        if name not in layout.cells or name not in golden.cells:
            sys.exit(f'eco_change: differing register {name} is not in both netlists')
        differing.add(name)
    new_registers = [name for name in golden.cells if golden.sequential(name) and name not in layout.cells]
    for name in layout.cells:
        if layout.sequential(name) and name not in golden.cells and not name.startswith('spare_'):
            sys.exit(f'eco_change: the change removes register {name}, which this derivation does not handle')

    # cones in the golden netlist, cut at registers, clock gates, SRAMs and ports
    cone_cells = {}
    reaches_new = {}

    def cone(net):
        if net in reaches_new:
            return reaches_new[net]
        reaches_new[net] = False
        if net not in golden.driver:
            if net not in golden.ports and not re.fullmatch(r"\d+'b[01]", net):
                sys.exit(f'eco_change: golden net {net} has no driver')
            return False
        name, pin = golden.driver[net]
        if golden.sequential(name):
            reaches_new[net] = name in new_registers
            return reaches_new[net]
        master, pins = golden.cells[name]
        result = False
        for input_pin, input_net in pins.items():
            if golden.direction(master, input_pin) != 'OUTPUT':
                result |= cone(input_net)
        reaches_new[net] = result
        return result

    endpoints = []
    for name, (master, pins) in golden.cells.items():
        if not golden.sequential(name) or master.startswith('fakeram'):
            continue
        for pin, net in pins.items():
            if golden.direction(master, pin) == 'OUTPUT' or pin in ('CLK', 'SE'):
                continue
            if name in new_registers or name in differing or cone(net):
                endpoints.append((name, pin, net))
    for name, (master, pins) in golden.cells.items():
        if master.startswith('fakeram'):
            for pin, net in pins.items():
                if golden.direction(master, pin) != 'OUTPUT' and cone(net):
                    sys.exit(f'eco_change: SRAM pin {name}/{pin} reads a new register, which this derivation does not handle')
    changed = sorted({name for name, _, _ in endpoints if name not in new_registers})
    say(f'registers with another next state: {len(changed)}')
    for name in changed:
        say(f'  {name}' + (' (differs between the syntheses)' if name in differing else ' (reads a new register)'))
    say(f'new registers and clock gates: {len(new_registers)}')
    for name in new_registers:
        say(f'  {name} ({golden.cells[name][0]})')

    # nets of the layout that stand for golden nets
    beside = layout.cells.get(args.clock_beside)
    if beside is None:
        sys.exit(f'eco_change: no clock gate {args.clock_beside} in the layout')
    clock_net = beside[1]['CLK']
    scan_enable_net = beside[1]['SE']
    prefix = args.prefix
    new_cells = collections.OrderedDict()
    new_nets = set()

    def new_net(golden_net):
        net = f'{prefix}_{re.sub(r"[^A-Za-z0-9_]", "_", golden_net)}'
        new_nets.add(net)
        return net

    mapped = {}
    reused = {}

    # a gate of the layout with the same function of the same nets is used
    # instead of a copy
    def gate_key(master, inputs):
        function = re.sub(r'x[0-9p]+(f)?$', '', re.sub(r'_ASAP7_75t_[A-Z]+$', '', master))
        groups = collections.defaultdict(list)
        for pin, net in inputs.items():
            groups[re.sub(r'[0-9]+$', '', pin)].append(net)
        return (function, tuple(sorted(tuple(sorted(group)) for group in groups.values())))

    gates_by_key = {}

    def layout_gates():
        if not gates_by_key:
            for name, (master, pins) in layout.cells.items():
                if layout.sequential(name) or name.startswith('spare_') or master.startswith(('TIE', 'BUF', 'HB')):
                    continue
                outputs = [n for p, n in pins.items() if layout.direction(master, p) == 'OUTPUT']
                if len(outputs) != 1:
                    continue
                inputs = {p: n for p, n in pins.items() if layout.direction(master, p) != 'OUTPUT'}
                gates_by_key.setdefault(gate_key(master, inputs), outputs[0])
        return gates_by_key

    # an input port whose net feeds the layout's input buffer is read after
    # that buffer, as every cell of the layout reads it
    def after_input_buffer(net):
        for name, pin in layout.loads.get(net, []):
            master, pins = layout.cells[name]
            if master.startswith('BUF') and name.startswith('input'):
                return pins['Y']
        return net

    def layout_net(net, sink_master=None, sink_pin=None):
        if net in golden.ports:
            if net == 'clk' and sink_master and sink_master.startswith('ICG'):
                return clock_net
            if net == 'scan_en':
                return scan_enable_net
            return after_input_buffer(net)
        if re.fullmatch(r"\d+'b[01]", net):
            sys.exit(f'eco_change: constant {net} in a cone; the synthesis ties constants with cells')
        if net in mapped:
            return mapped[net]
        name, pin = golden.driver[net]
        if golden.sequential(name) and name not in new_registers:
            if name not in layout.cells:
                sys.exit(f'eco_change: {name} is not in the layout')
            layout_pins = layout.cells[name][1]
            if pin not in layout_pins:
                sys.exit(f'eco_change: {name} has no pin {pin} in the layout')
            mapped[net] = layout_pins[pin]
            return mapped[net]
        if not golden.sequential(name):
            master, pins = golden.cells[name]
            inputs = {p: layout_net(n, master, p) for p, n in pins.items() if golden.direction(master, p) != 'OUTPUT'}
            outputs = [p for p in pins if golden.direction(master, p) == 'OUTPUT']
            if len(outputs) == 1:
                existing = layout_gates().get(gate_key(master, inputs))
                if existing:
                    mapped[net] = existing
                    reused[existing] = name
                    return existing
        mapped[net] = new_net(net)
        if not golden.sequential(name):
            cell = f'{prefix}_{re.sub(r"[^A-Za-z0-9_]", "_", name)}'
            new_cells[cell] = [master, collections.OrderedDict()]
            for pin_name, pin_net in pins.items():
                if golden.direction(master, pin_name) == 'OUTPUT':
                    new_cells[cell][1][pin_name] = mapped[net] if pin_name == pin else new_net(pin_net)
                else:
                    new_cells[cell][1][pin_name] = layout_net(pin_net, master, pin_name)
        return mapped[net]

    # new registers and clock gates keep their synthesized names
    new_flops = []
    for name in new_registers:
        master, pins = golden.cells[name]
        base, flavor = re.match(r'^(.*?)(_ASAP7_75t_[A-Z]+)$', master).groups()
        connections = collections.OrderedDict()
        for pin, net in pins.items():
            if golden.direction(master, pin) == 'OUTPUT':
                connections[pin] = layout_net(net)
            else:
                connections[pin] = None
        if base in twins:
            master = twins[base] + flavor
            new_flops.append(name)
            connections['SE'] = scan_enable_net
            connections['SI'] = None
        new_cells[name] = [master, connections]
    for name in new_registers:
        golden_master, pins = golden.cells[name]
        for pin, net in pins.items():
            if golden.direction(golden_master, pin) != 'OUTPUT':
                new_cells[name][1][pin] = layout_net(net, golden_master, pin)

    # changed registers take their new data input, and the old one is swept
    reconnect = {}
    for name, pin, net in endpoints:
        if name in new_registers:
            continue
        if pin not in layout.cells[name][1]:
            sys.exit(f'eco_change: {name} has no pin {pin} in the layout')
        reconnect[(name, pin)] = layout_net(net, golden.cells[name][0], pin)

    # a gate on a net with wiring on the frozen layers stays, even if it then
    # drives nothing, because taking its pin off the net would cut that wiring
    keep_nets = set(open(args.keep_nets).read().split())
    kept = set()
    removed = set()
    released = collections.Counter()
    for (name, pin), net in reconnect.items():
        old = layout.cells[name][1][pin]
        if old in keep_nets:
            sys.exit(f'eco_change: {name}/{pin} leaves net {old}, which has wiring on the frozen layers')
        layout.cells[name][1][pin] = net
        released[old] += 1
    pending = list(released)
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if layout.direction(master, pin) != 'OUTPUT':
                load_count[net] = load_count.get(net, 0) + 1
    for (name, pin), net in reconnect.items():
        load_count[net] = load_count.get(net, 0) + 1
    for net, count in released.items():
        load_count[net] -= count
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or layout.ports.get(net) == 'output' or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if name in removed or layout.sequential(name) or name.startswith('spare_') or name in new_cells:
            continue
        master, pins = layout.cells[name]
        if any(n in keep_nets for p, n in pins.items()):
            kept.add(name)
            continue
        outputs = [n for p, n in pins.items() if layout.direction(master, p) == 'OUTPUT']
        if any(load_count.get(n, 0) > 0 or layout.ports.get(n) == 'output' for n in outputs):
            continue
        removed.add(name)
        for pin, input_net in pins.items():
            if layout.direction(master, pin) != 'OUTPUT':
                load_count[input_net] -= 1
                pending.append(input_net)

    # scan stitching: the new flops in bit order, split into segments of an
    # even count so that no chain changes its parity, each placed in a link
    # of a different clk chain between two registers beside the stitch point
    chains = collections.OrderedDict()
    for line in open(args.chains):
        chain, clock, name = line.rstrip('\n').split('\t')
        chains.setdefault(int(chain), (clock, []))[1].append(name)

    def bit_order(name):
        numbers = [int(n) for n in re.findall(r'\[(\d+)\]', name)]
        return (re.sub(r'\[\d+\]', '', name), numbers)

    new_flops.sort(key=bit_order)
    links = []
    for chain, (clock, members) in chains.items():
        if clock != 'clk':
            continue
        for position in range(len(members) - 1):
            if members[position].startswith(args.stitch_beside) and members[position + 1].startswith(args.stitch_beside):
                links.append((chain, position))
                break
    if not links:
        sys.exit(f'eco_change: no clk chain links two registers named {args.stitch_beside}*')
    segments = min(len(links), max(1, len(new_flops) // 16))
    size = (len(new_flops) // segments) & ~1
    pieces = [new_flops[i * size:(i + 1) * size] for i in range(segments - 1)] + [new_flops[(segments - 1) * size:]]
    if any(len(piece) % 2 for piece in pieces):
        sys.exit('eco_change: a segment of odd length would turn a chain around')
    say(f'scan: {len(new_flops)} new flops in {segments} segments')
    stitched = []
    for (chain, position), piece in zip(links, pieces):
        members = chains[chain][1]
        before, after = members[position], members[position + 1]
        head_net = layout.cells[after][1]['SI']
        for index, name in enumerate(piece):
            new_cells[name][1]['SI'] = head_net if index == 0 else new_cells[piece[index - 1]][1]['QN']
            new_cells[name][1]['SE'] = layout.cells[before][1]['SE']
        layout.cells[after][1]['SI'] = new_cells[piece[-1]][1]['QN']
        stitched.append(after)
        members[position + 1:position + 1] = piece
        say(f'  chain {chain}: {len(piece)} flops between {before} and {after}, {len(members)} flops now')
    counts = [len(members) for chain, (clock, members) in chains.items() if clock == 'clk']
    say(f'scan: clk chains of {min(counts)} to {max(counts)} flops, {100.0 * (max(counts) - min(counts)) / min(counts):.1f}% apart')
    with open(args.out_chains, 'w') as out:
        for chain, (clock, members) in chains.items():
            for name in members:
                out.write(f'{chain}\t{clock}\t{name}\n')

    # new nets must be driven once, and no new name may exist already
    for name in new_cells:
        if name in layout.cells:
            sys.exit(f'eco_change: new cell {name} exists in the layout')
    drivers = collections.Counter()
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if net is None:
                sys.exit(f'eco_change: {name}/{pin} is left open')
            if layout.direction(master, pin) == 'OUTPUT':
                drivers[net] += 1
    for net in new_nets:
        if drivers[net] != 1:
            sys.exit(f'eco_change: new net {net} has {drivers[net]} drivers')

    # the changed netlist, written as the layout's with cells edited in place
    edited = set(name for name, _ in reconnect) | set(stitched)

    def cell_text(name, master, pins):
        body = ',\n    '.join(f'.{pin}({escaped(net, layout.ports)})' for pin, net in pins.items())
        return f' {master} {escaped(name)} ({body});'

    pieces_of_text = []
    cursor = 0
    for name in sorted(set(removed) | edited, key=lambda n: layout.spans[n][0]):
        start, end = layout.spans[name]
        pieces_of_text.append(layout.text[cursor:start])
        if name not in removed:
            master, pins = layout.cells[name]
            pieces_of_text.append('\n' + cell_text(name, master, pins))
        cursor = end
    tail = layout.text[cursor:]
    closing = tail.rindex('endmodule')
    pieces_of_text.append(tail[:closing])
    pieces_of_text.append(''.join(f' wire {escaped(net)};\n' for net in sorted(new_nets)))
    pieces_of_text.append(''.join(cell_text(name, master, pins) + '\n' for name, (master, pins) in new_cells.items()))
    pieces_of_text.append(tail[closing:])
    with open(args.out, 'w') as out:
        out.write(''.join(pieces_of_text))

    # summary
    added = collections.Counter(re.sub(r'_ASAP7_75t_[A-Z]+$', '', master) for master, _ in new_cells.values())
    gone = collections.Counter(re.sub(r'_ASAP7_75t_[A-Z]+$', '', layout.cells[name][0]) for name in removed)
    say(f'cells added: {len(new_cells)} ({", ".join(f"{k} {v}" for k, v in sorted(added.items()))})')
    say(f'cells removed: {len(removed)} ({", ".join(f"{k} {v}" for k, v in sorted(gone.items()))})')
    say(f'gates of the layout used by the change: {len(reused)}')
    say(f'gates that drive nothing and stay, on nets with wiring on the frozen layers: {len(kept)}')
    with open(args.kept, 'w') as out:
        out.write(''.join(f'{name}\n' for name in sorted(kept)))
    say(f'new nets: {len(new_nets)}; register inputs reconnected: {len(reconnect)}')
    say(f'new clock gates take the clock of {clock_net} and the scan enable of {scan_enable_net}, as {args.clock_beside} does')
    say('new flops take the scan enable of the register before their segment')
    with open(args.summary, 'w') as out:
        out.write('\n'.join(lines) + '\n')
        out.write('removed:\n' + ''.join(f'  {name} {layout.cells[name][0]}\n' for name in sorted(removed)))


if __name__ == '__main__':
    main()
