import re
from collections import defaultdict

CHAINS = 16
CHAIN_CLOCKS = {chain: 'core_clk' for chain in range(15)} | {15: 'cfg_clk'}
SYNCHRONIZER = re.compile(r'(^|\.)u_sync\.')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


def cell_kind(master):
    base = re.sub(r'_ASAP7_75t_(L|R|SL)$', '', master)
    if base.startswith('SDFH'):
        return 'scan'
    if base.startswith(('SDFL', 'DFFL', 'DLL', 'DHL')):
        return 'other_sequential'
    if base.startswith('DFF'):
        return 'flop'
    if base.startswith(('BUF', 'HB')):
        return 'buffer'
    if base.startswith(('INV', 'CKINV')):
        return 'inverter'
    if base.startswith('ICG'):
        return 'gate'
    return 'logic'


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith('/')]
        self._parse(tokens)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    # statements of the one flat module
    def _parse(self, tokens):
        position = 0
        modules = 0

        def statement():
            nonlocal position
            end = position
            depth = 0
            while end < len(tokens) and (tokens[end] != ';' or depth):
                depth += {'(': 1, ')': -1}.get(tokens[end], 0)
                end += 1
            if end == len(tokens):
                raise NetlistError(f'statement without end: {" ".join(tokens[position:position + 8])}')
            body = tokens[position:end]
            position = end + 1
            return body

        while position < len(tokens):
            token = tokens[position]
            if token == 'module':
                modules += 1
                if modules > 1:
                    raise NetlistError('more than one module: the netlist must be flat')
                statement()
            elif token == 'endmodule':
                position += 1
            elif token in ('input', 'output', 'inout'):
                body = statement()
                width = 1
                names = body[1:]
                if names and names[0] == '[':
                    close = names.index(']')
                    msb, lsb = int(names[1]), int(names[3])
                    width = abs(msb - lsb) + 1
                    names = names[close + 1:]
                for name in names:
                    if name != ',':
                        self.ports[name] = (token, width)
            elif token in ('wire', 'supply0', 'supply1'):
                statement()
            elif token == 'assign':
                body = statement()
                equal = body.index('=')
                left, right = self._net(body[1:equal]), self._net(body[equal + 1:])
                if left is None or right is None:
                    continue
                self._join(left, right)
            else:
                body = statement()
                if len(body) < 3 or body[2] != '(':
                    raise NetlistError(f'unparsed statement: {" ".join(body[:8])}')
                master, name = body[0], body[1]
                pins = {}
                index = 3
                while index < len(body) - 1:
                    if body[index] == ',':
                        index += 1
                        continue
                    if body[index] != '.' or body[index + 2] != '(':
                        raise NetlistError(f'unparsed connection in {name}: {" ".join(body[index:index + 6])}')
                    pin = body[index + 1]
                    depth = 1
                    end = index + 3
                    while depth:
                        depth += {'(': 1, ')': -1}.get(body[end], 0)
                        end += 1
                    pins[pin] = self._net(body[index + 3:end - 1])
                    index = end
                self.cells[name] = (master, pins)
        if modules != 1:
            raise NetlistError('no module found')

    # a single net, or None for a constant, a concatenation or an open pin
    @staticmethod
    def _net(tokens):
        if len(tokens) == 1 and not tokens[0][0].isdigit():
            return tokens[0].rstrip()
        if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']' and tokens[2].isdigit():
            return f'{tokens[0]}[{tokens[2]}]'
        return None

    def _join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[right] = left

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def kind(self, cell):
        return cell_kind(self.cells[cell][0])

    def pin(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        return None if net is None else self.net(net)

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width == 1 else [f'{name}[{bit}]' for bit in range(width)]

    # the scan inputs and output ports that a net reaches through buffers and inverters
    def scan_loads(self, net, outputs):
        found = []
        stack = [(self.net(net), 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(('port', net, inversions))
            for cell, pin in self.loads[net]:
                kind = self.kind(cell)
                if kind == 'scan' and pin == 'SI':
                    found.append(('flop', cell, inversions))
                elif kind in ('buffer', 'inverter') and pin == 'A':
                    output = self.pin(cell, 'Y')
                    if output is not None:
                        stack.append((output, inversions + (kind == 'inverter')))
        return found

    # the port at the root of a clock or enable net, through buffers, inverters and clock gates
    def root(self, net):
        inversions = 0
        seen = set()
        while True:
            net = self.net(net)
            if net in seen:
                raise NetlistError(f'loop at {net}')
            seen.add(net)
            if net in self.ports:
                return net, inversions
            drivers = self.drivers[net]
            if len(drivers) != 1:
                raise NetlistError(f'net {net} has {len(drivers)} drivers')
            cell, pin = drivers[0]
            kind = self.kind(cell)
            if kind in ('buffer', 'inverter'):
                inversions += kind == 'inverter'
                net = self.pin(cell, 'A')
            elif kind == 'gate':
                net = self.pin(cell, 'CLK')
            else:
                raise NetlistError(f'net {net} comes from {cell} ({self.cells[cell][0]})')
            if net is None:
                raise NetlistError(f'{cell} has an open input')


# chains from scan_in[n] to scan_out[n], each as (flops, inversions, clocks), and the problems found
def trace_chains(netlist):
    problems = []
    for port in ('scan_in', 'scan_out', 'scan_en', 'core_clk', 'cfg_clk'):
        if port not in netlist.ports:
            raise NetlistError(f'port {port} is missing')
    outputs = set(netlist.net(bit) for bit in netlist.port_bits('scan_out'))
    scan_out_bits = {netlist.net(f'scan_out[{chain}]'): chain for chain in range(CHAINS)}
    scan_flops = {cell for cell in netlist.cells if netlist.kind(cell) == 'scan'}

    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        clocks = set()
        net = f'scan_in[{chain}]'
        ended = False
        while not ended:
            found = netlist.scan_loads(net, outputs)
            if len(found) != 1:
                names = ', '.join(name for _, name, _ in found[:4]) or 'nothing'
                problems.append(f'chain {chain} reaches {len(found)} scan inputs or outputs after {len(flops)} flops '
                                f'({net} drives {names})')
                break
            what, name, hops = found[0]
            inversions += hops
            if what == 'port':
                if scan_out_bits.get(name) != chain:
                    problems.append(f'chain {chain} ends on {name}')
                ended = True
                break
            if name in on_chain:
                problems.append(f'chain {chain} reaches {name}, already on chain {on_chain[name]}')
                break
            on_chain[name] = chain
            flops.append(name)
            inversions += 1
            clock, clock_inversions = netlist.root(netlist.pin(name, 'CLK'))
            if clock_inversions % 2:
                problems.append(f'chain {chain} flop {name} is clocked by an inverted {clock}')
            clocks.add(clock)
            enable, enable_inversions = netlist.root(netlist.pin(name, 'SE'))
            if enable != 'scan_en' or enable_inversions % 2:
                problems.append(f'chain {chain} flop {name} has its scan enable from {enable}')
            net = netlist.pin(name, 'QN')
            if net is None:
                problems.append(f'chain {chain} flop {name} has an open QN')
                break
        if ended and not flops:
            problems.append(f'chain {chain} holds no flops')
        if clocks and clocks != {CHAIN_CLOCKS[chain]}:
            problems.append(f'chain {chain} is clocked by {" and ".join(sorted(clocks))}, '
                            f'expected {CHAIN_CLOCKS[chain]}')
        chains.append((flops, inversions, sorted(clocks)) if ended else None)

    # every flop but the synchronizers is on a chain
    for cell in sorted(scan_flops - set(on_chain)):
        problems.append(f'scan flop {cell} is on no chain')
    for cell in sorted(netlist.cells):
        kind = netlist.kind(cell)
        if kind == 'flop' and not SYNCHRONIZER.search(cell):
            problems.append(f'flop {cell} ({netlist.cells[cell][0]}) has no scan input')
        elif kind == 'other_sequential':
            problems.append(f'{cell} is a {netlist.cells[cell][0]}, not a rising-edge scan flop')
    return chains, problems
