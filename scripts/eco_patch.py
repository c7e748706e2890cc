#!/usr/bin/env python3
"""Patch points of a functional ECO, from the released and the resynthesized netlists.

Both netlists are cut at their state elements (flops, clock gates, SRAMs) and ports. Every input pin of a state
element and every output port is an endpoint. Its function of the cut points is compared by structure, then by
simulation of every pattern of its cut points, or for wide cones by random simulation and a proof by ABC's
equivalence checker on a miter that Yosys writes. An endpoint that is new, or whose function differs, is a patch point. Its fan-in cone is
taken from the new netlist down to the cut points, and down to any net that a gate of the released netlist already
computes with the same structure, which is reused. The result is an OpenROAD script of the cells, nets and pin
connections that the ECO stage applies to the released database.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

STATE_CELL = re.compile(r'^(DFF|SDF|ICG|fakeram|fakeregfile)')


class Netlist:
    def __init__(self, path):
        data = json.loads(path.read_text())
        tops = [name for name, module in data['modules'].items()
                if module.get('attributes', {}).get('top') or not module.get('attributes', {}).get('blackbox')]
        tops = [name for name in tops if data['modules'][name].get('cells')]
        if len(tops) != 1:
            raise ValueError(f'{path}: expected one top module, found {tops}')
        module = data['modules'][tops[0]]
        self.directions = {name: module_data.get('port_directions', {}) for name, module_data in
                           data['modules'].items()}
        for name, module_data in data['modules'].items():
            if not self.directions[name]:
                self.directions[name] = {port: info['direction'] for port, info in
                                         module_data.get('ports', {}).items()}
        self.ports = {name: (info['direction'], info['bits']) for name, info in module['ports'].items()}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            directions = cell.get('port_directions') or self.directions.get(kind, {})
            pins = {}
            for bus, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f'{bus}[{index}]'
                    pins[pin] = bit
                    if directions.get(bus) == 'output':
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
            directions = {pin: directions.get(pin.split('[')[0]) for pin in pins}
            self.cells[name] = (kind, pins, directions)
        self.port_bit = {}
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f'{name}[{index}]'
                if direction == 'input':
                    self.driver[bit] = ('port', label)
                self.port_bit[label] = (direction, bit)

    def is_state(self, name):
        return bool(STATE_CELL.match(self.cells[name][0]))

    def leaf(self, bit):
        """The cut point that drives a bit, or None for a combinational gate."""
        if bit in ('0', '1', 'x', 'z'):
            return ('const', bit)
        source = self.driver.get(bit)
        if source is None:
            return ('undriven', str(bit))
        if source[0] == 'port':
            return ('port', source[1])
        name, pin = source
        if self.is_state(name):
            return ('state', f'{name}/{pin}')
        return None

    def endpoints(self):
        points = {}
        for name, (kind, pins, directions) in self.cells.items():
            if self.is_state(name):
                for pin, bit in pins.items():
                    if directions.get(pin) != 'output':
                        points[f'{name}/{pin}'] = bit
        for label, (direction, bit) in self.port_bit.items():
            if direction == 'output':
                points[label] = bit
        return points

    def cone(self, bit, stop=lambda bit: False):
        """Combinational cells in the fan-in of a bit, in order from the cut points."""
        order = []
        seen = set()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if self.leaf(current) is not None or stop(current):
                continue
            name, _ = self.driver[current]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            kind, pins, directions = self.cells[name]
            for pin, input_bit in pins.items():
                if directions.get(pin) != 'output':
                    stack.append((input_bit, False))
        return order

    def signature(self, bit, memo):
        """A structural hash of the logic that drives a bit: cell types and pins down to the cut points."""
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = hash(leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            kind, pins, directions = self.cells[name]
            inputs = sorted((pin, input_bit) for pin, input_bit in pins.items() if directions.get(pin) != 'output')
            missing = [input_bit for _, input_bit in inputs if input_bit not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = hash((kind, out_pin, tuple((pin, memo[input_bit]) for pin, input_bit in inputs)))
            stack.pop()
        return memo[bit]


def yosys_json(netlist, libs, work, tag):
    out = work / f'{tag}.json'
    script = work / f'{tag}_json.ys'
    lines = [f'read_liberty -lib -overwrite {lib}' for lib in libs]
    lines += [f'read_verilog {netlist}', 'hierarchy -auto-top', f'write_json {out}']
    script.write_text('\n'.join(lines) + '\n')
    run_yosys(script, work / f'{tag}_json.log')
    return out


def run_yosys(script, log):
    result = subprocess.run(['yosys', '-q', '-l', str(log), '-s', str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'yosys {script} failed: {result.stderr[-2000:]}')


def cut_body(netlist, prefix, ends, names):
    """The gates and output assignments of a combinational copy: inputs are the cut points, outputs the endpoints,
    under port names shared by both netlists."""
    endpoints = netlist.endpoints()
    cells = []
    seen = set()
    for label in ends:
        for name in netlist.cone(endpoints[label]):
            if name not in seen:
                seen.add(name)
                cells.append(name)
    wire = {}

    def net(bit):
        leaf = netlist.leaf(bit)
        if leaf is not None:
            if leaf[0] == 'const':
                return "1'b1" if leaf[1] == '1' else "1'b0"
            if leaf[0] == 'undriven':
                return "1'bx"
            key = ('leaf',) + leaf
            if key not in names:
                names[key] = f'p{len(names)}'
            return names[key]
        if bit not in wire:
            wire[bit] = f'{prefix}{len(wire)}'
        return wire[bit]

    body = []
    for index, name in enumerate(cells):
        kind, pins, directions = netlist.cells[name]
        connections = ', '.join(f'.{pin}({net(bit)})' for pin, bit in sorted(pins.items()))
        body.append(f'  {kind} {prefix}c{index} ({connections});')
    for label in ends:
        body.append(f'  assign {names[("end", label)]} = {net(endpoints[label])};')
    return [f'  wire {name};' for name in wire.values()] + body


def liberty_functions(libs):
    """{cell: {output pin: Python expression}} from the Liberty function strings."""
    functions = {}
    cell = pin = None
    for lib in libs:
        for line in lib.read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                text = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', text))
                functions.setdefault(cell, {})[pin] = compile(text, f'{cell}/{pin}', 'eval')
    return functions


def evaluate(netlist, functions, bit, values, mask, memo):
    """The value of a bit over bit-parallel patterns, from values of its cut points."""
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] == 'const':
                memo[current] = mask if leaf[1] == '1' else 0
            else:
                memo[current] = values[leaf]
            stack.pop()
            continue
        name, out_pin = netlist.driver[current]
        kind, pins, directions = netlist.cells[name]
        inputs = {pin: input_bit for pin, input_bit in pins.items() if directions.get(pin) != 'output'}
        missing = [input_bit for input_bit in inputs.values() if input_bit not in memo]
        if missing:
            stack.extend(missing)
            continue
        scope = {pin: memo[input_bit] for pin, input_bit in inputs.items()}
        scope.update(MASK=mask, ZERO=0)
        try:
            memo[current] = eval(functions[kind][out_pin], {}, scope) & mask
        except KeyError:
            raise ValueError(f'no Liberty function for {kind}/{out_pin}')
        stack.pop()
    return memo[bit]


def cut_points(netlist, bit):
    leaves = set()
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] != 'const':
                leaves.add(leaf)
            continue
        name, _ = netlist.driver[current]
        kind, pins, directions = netlist.cells[name]
        stack.extend(input_bit for pin, input_bit in pins.items() if directions.get(pin) != 'output')
    return leaves


EXHAUSTIVE_LEAVES = 22
RANDOM_PATTERNS = 1 << 18
CEC_SECONDS = 120


def exhaustive_patterns(count):
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for index in range(count):
        width = 1 << index
        block = ((1 << width) - 1) << width
        span = 2 * width
        while span < size:
            block |= block << span
            span *= 2
        patterns.append(block & mask)
    return patterns, mask


def prove(old, new, labels, libs, work):
    """{endpoint: True, False or None}: each endpoint's two cones XORed into one output of a miter, which Yosys
    writes as AIGER and ABC's combinational equivalence checker proves output by output. None is undecided."""
    folder = work / 'miters'
    folder.mkdir(exist_ok=True)
    source = folder / 'miter.v'
    inputs = {}
    bodies = []
    for index, label in enumerate(labels):
        names = {('end', label): f'a{index}'}
        body = cut_body(old, f'r{index}_', [label], names)
        names[('end', label)] = f'b{index}'
        body += cut_body(new, f'q{index}_', [label], names)
        for key, value in names.items():
            if key[0] == 'leaf':
                inputs[key] = value
        bodies.append([f'  wire a{index}, b{index};'] + body + [f'  assign d{index} = a{index} ^ b{index};'])
    # the leaves of all cones share one port each
    ports = sorted(set(inputs.values()), key=lambda port: int(port[1:]))
    outputs = [f'd{index}' for index in range(len(labels))]
    with source.open('w') as handle:
        handle.write(f'module miter ({", ".join(ports + outputs)});\n')
        handle.write(''.join(f'  input {port};\n' for port in ports))
        handle.write(''.join(f'  output {port};\n' for port in outputs))
        for body in bodies:
            handle.write('\n'.join(body) + '\n')
        handle.write('endmodule\n')
    script = folder / 'miter.ys'
    lines = [f'read_liberty -ignore_miss_func -overwrite {lib}' for lib in libs]
    lines += [f'read_verilog {source}', 'hierarchy -top miter', 'flatten', 'techmap', 'opt -fast', 'aigmap',
              f'write_aiger -zinit -map {folder}/miter.map {folder}/miter.aig']
    script.write_text('\n'.join(lines) + '\n')
    run_yosys(script, folder / 'miter.log')

    # output order of the AIGER file
    order = {}
    for line in (folder / 'miter.map').read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'output':
            order[int(fields[1])] = fields[3]
    commands = []
    for position in sorted(order):
        commands.append(f'read_aiger {folder}/miter.aig; cone -O {position}; &get; &cec -m -T {CEC_SECONDS}')
    result = subprocess.run(['yosys-abc', '-c', '; '.join(commands)], capture_output=True, text=True)
    (folder / 'cec.log').write_text(result.stdout + result.stderr)
    verdicts = re.findall(r'Networks are (equivalent|NOT EQUIVALENT|UNDECIDED|undecided)', result.stdout)
    if len(verdicts) != len(order):
        raise RuntimeError(f'{folder / "cec.log"}: {len(verdicts)} verdicts for {len(order)} miter outputs')
    results = {}
    for (position, name), verdict in zip(sorted(order.items()), verdicts):
        label = labels[int(name.lstrip('d'))]
        results[label] = {'equivalent': True, 'NOT EQUIVALENT': False}.get(verdict)
    missing = [label for label in labels if label not in results]
    if missing:
        raise RuntimeError(f'no verdict for {missing[:5]}')
    return results


def compare(old, new, libs, work):
    """Endpoints of the new netlist that are new or changed, each shared endpoint judged by structure, then by
    simulation over every input pattern of its cut points, then by random simulation and a proof."""
    import random

    functions = liberty_functions(libs)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    shared = sorted(set(old_ends) & set(new_ends))
    old_memo = {}
    new_memo = {}
    verdicts = {}
    pending = []
    for label in shared:
        if old.signature(old_ends[label], old_memo) == new.signature(new_ends[label], new_memo):
            verdicts[label] = 'structure'
        else:
            pending.append(label)

    undecided = []
    generator = random.Random(1)
    for label in pending:
        leaves = sorted(cut_points(old, old_ends[label]) | cut_points(new, new_ends[label]))
        if len(leaves) <= EXHAUSTIVE_LEAVES:
            patterns, mask = exhaustive_patterns(len(leaves))
            how = 'exhaustive'
        else:
            mask = (1 << RANDOM_PATTERNS) - 1
            patterns = [generator.getrandbits(RANDOM_PATTERNS) for _ in leaves]
            how = 'random'
        values = dict(zip(leaves, patterns))
        same = evaluate(old, functions, old_ends[label], values, mask, {}) == \
            evaluate(new, functions, new_ends[label], values, mask, {})
        if not same:
            verdicts[label] = 'different'
        elif how == 'exhaustive':
            verdicts[label] = 'exhaustive'
        else:
            undecided.append(label)

    if undecided:
        results = prove(old, new, undecided, libs, work)
        for label in undecided:
            verdicts[label] = {True: 'cec', False: 'different', None: 'undecided'}[results[label]]

    counts = {}
    for verdict in verdicts.values():
        counts[verdict] = counts.get(verdict, 0) + 1
    with (work / 'endpoints.txt').open('w') as handle:
        for label in shared:
            handle.write(f'{verdicts[label]} {label}\n')
    changed = sorted(label for label, verdict in verdicts.items() if verdict == 'different')
    still = sorted(label for label, verdict in verdicts.items() if verdict == 'undecided')
    return counts, changed, still, sorted(set(new_ends) - set(old_ends)), sorted(set(old_ends) - set(new_ends))


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--released', type=Path, required=True, help='the released synthesized netlist')
    parser.add_argument('--patched', type=Path, required=True, help='the synthesized netlist of the patched RTL')
    parser.add_argument('--libs', nargs='+', type=Path, required=True, help='standard-cell Liberty files')
    parser.add_argument('--macro-libs', nargs='*', type=Path, default=[], help='SRAM Liberty files')
    parser.add_argument('--prefix', default='eco1', help='prefix of new cell and net names')
    parser.add_argument('--work', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True, help='OpenROAD script of the patch')
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    libs = [lib.resolve() for lib in args.libs]
    macro_libs = [lib.resolve() for lib in args.macro_libs]

    try:
        old = Netlist(yosys_json(args.released.resolve(), libs + macro_libs, work, 'released'))
        new = Netlist(yosys_json(args.patched.resolve(), libs + macro_libs, work, 'patched'))
        counts, changed, undecided, added, removed = compare(old, new, libs, work)
    except (OSError, ValueError, RuntimeError) as error:
        print(f'eco_patch: FAIL {error}')
        return 1
    total = sum(counts.values())
    proven = total - counts.get('different', 0) - counts.get('undecided', 0)
    print(f'eco_patch: {total} shared endpoints compared: ' +
          ', '.join(f'{count} {verdict}' for verdict, count in sorted(counts.items())) +
          f'; {len(added)} new, {len(removed)} gone')
    if undecided:
        print(f'eco_patch: FAIL {len(undecided)} endpoints equal under random patterns but not proved: ' +
              ' '.join(undecided[:20]))
        return 1
    if removed:
        print('eco_patch: FAIL endpoints of the released netlist that the patched one lacks: ' + ' '.join(removed[:20]))
        return 1
    patch_points = changed + added

    # nets of the released netlist by structure, for reuse
    old_memo = {}
    reusable = {}
    for bit, (name, pin) in old.driver.items():
        if name == 'port' or old.is_state(name):
            continue
        reusable.setdefault(old.signature(bit, old_memo), (name, pin))
    new_memo = {}

    def reused(bit):
        if new.leaf(bit) is not None:
            return False
        return new.signature(bit, new_memo) in reusable

    # cells of the patch, in order from the cut points
    cells = []
    seen = set()
    new_endpoints = new.endpoints()
    for label in patch_points:
        for name in new.cone(new_endpoints[label], stop=reused):
            if name not in seen:
                seen.add(name)
                cells.append(name)
    new_flops = sorted({label.split('/')[0] for label in added if '/' in label})

    # A new flop joins the clock and scan chain of a released flop of its unit on the same clock, preferably one
    # that its own next state reads.
    def neighbour(name):
        kind, pins, directions = new.cells[name]
        unit = name.split('.')[0]
        clock = new.leaf(pins['CLK'])
        read = {leaf[1].split('/')[0] for leaf in cut_points(new, pins['D']) if leaf[0] == 'state'}
        candidates = sorted(other for other, (other_kind, other_pins, _) in old.cells.items()
                            if other.split('.')[0] == unit and other_kind.startswith('DFF')
                            and old.leaf(other_pins['CLK']) == clock)
        if not candidates:
            raise ValueError(f'no released flop of {unit} shares the clock of {name}')
        preferred = [other for other in candidates if other in read]
        return (preferred or candidates)[0]

    # the script
    net_names = {}

    def net_ref(bit):
        leaf = new.leaf(bit)
        if leaf is not None:
            kind, value = leaf
            if kind == 'const':
                return f'const {value}'
            if kind == 'undriven':
                raise ValueError(f'an undriven net {value} feeds the patch')
            if kind == 'port':
                return f'port {tcl_word(value)}'
            instance, pin = value.rsplit('/', 1)
            if instance in new_flops:
                return f'new {tcl_word(args.prefix + "_" + instance.split(".")[-1] + "_" + pin)}'
            return f'pin {tcl_word(instance)} {pin}'
        if bit in reusable_bits:
            name, pin = reusable_bits[bit]
            return f'pin {tcl_word(name)} {pin}'
        if bit not in net_names:
            net_names[bit] = f'{args.prefix}_net_{len(net_names)}'
        return f'new {net_names[bit]}'

    reusable_bits = {}
    for bit in list(new.driver):
        if new.leaf(bit) is None and bit not in reusable_bits and reused(bit):
            reusable_bits[bit] = reusable[new.signature(bit, new_memo)]

    lines = [f'# generated by scripts/eco_patch.py from {args.released} and {args.patched}',
             f'# {total} shared endpoints compared, {proven} proved equal, {len(changed)} changed, {len(added)} new',
             '']
    lines.append('# patch points')
    for label in patch_points:
        lines.append(f'#   {label}')
    lines.append('')
    lines.append('# new flops, with the scan twin of their synthesized cell')
    for name in new_flops:
        kind, pins, directions = new.cells[name]
        connections = ' '.join(f'{pin} [list {net_ref(bit)}]' for pin, bit in sorted(pins.items())
                               if directions.get(pin) != 'output')
        outputs = ' '.join(f'{pin} {tcl_word(args.prefix + "_" + name.split(".")[-1] + "_" + pin)}'
                           for pin, bit in sorted(pins.items()) if directions.get(pin) == 'output')
        lines.append(f'eco_flop {tcl_word(name)} {kind} {{{outputs}}} [dict create {connections}] '
                     f'{tcl_word(neighbour(name))}')
    lines.append('')
    lines.append('# gates of the patch cones')
    for name in cells:
        kind, pins, directions = new.cells[name]
        instance = f'{args.prefix}_{name.split(".", 1)[1] if "." in name else name}'
        unit = name.split('.')[0] + '.' if '.' in name else ''
        connections = ' '.join(f'{pin} [list {net_ref(bit)}]' for pin, bit in sorted(pins.items()))
        lines.append(f'eco_gate {tcl_word(unit + instance)} {kind} [dict create {connections}]')
    lines.append('')
    lines.append('# endpoints moved to the patch')
    for label in changed:
        bit = new_endpoints[label]
        if '/' in label:
            instance, pin = label.rsplit('/', 1)
            lines.append(f'eco_endpoint {tcl_word(instance)} {pin} [list {net_ref(bit)}]')
        else:
            lines.append(f'eco_output {tcl_word(label)} [list {net_ref(bit)}]')
    try:
        args.out.write_text('\n'.join(lines) + '\n')
    except OSError as error:
        print(f'eco_patch: FAIL {error}')
        return 1
    summary = work / 'patch_points.txt'
    summary.write_text(''.join(f'{label}\n' for label in patch_points))
    print(f'eco_patch: {len(patch_points)} patch points, {len(new_flops)} new flops, {len(cells)} gates, '
          f'{len(reusable_bits)} released nets reusable, script {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
