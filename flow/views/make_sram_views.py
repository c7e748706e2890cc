#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ('fakeram_256x128', 'fakeregfile_64x64')
CORNERS = ('ss', 'tt', 'ff')
REFERENCE_CELL = 'DFFHQNx1_ASAP7_75t_L'
REFERENCE_LIBRARY = 'asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib'
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


# liberty reader and writer
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def group(self, kind, name=None):
        for item in self.groups(kind):
            if name is None or (item.args and item.args[0] == name):
                return item
        raise KeyError(f'{self.kind} ({", ".join(self.args)}) has no {kind} ({name or ""})')

    def attributes(self, name):
        return [item for item in self.items if isinstance(item, Attribute) and item.name == name]

    def attribute(self, name):
        found = self.attributes(name)
        if not found:
            raise KeyError(f'{self.kind} ({", ".join(self.args)}) has no {name}')
        return found[0]


class Attribute:
    def __init__(self, name, value, complex_form):
        self.name = name
        self.value = value
        self.complex_form = complex_form
        self.estimate = False


def parse_args(stream, position):
    args = []
    current = []
    while stream[position] != ')':
        if stream[position] == ',':
            args.append(' '.join(current))
            current = []
        else:
            current.append(stream[position])
        position += 1
    if current or args:
        args.append(' '.join(current))
    return args, position + 1


def parse_body(stream, position, group):
    while stream[position] != '}':
        name = stream[position]
        follow = stream[position + 1]
        if follow == ':':
            group.items.append(Attribute(name, stream[position + 2], False))
            position += 3
            if stream[position] == ';':
                position += 1
        elif follow == '(':
            args, position = parse_args(stream, position + 2)
            if stream[position] == '{':
                child = Group(name, args)
                position = parse_body(stream, position + 1, child)
                group.items.append(child)
            else:
                # the kit's SRAM views leave out the semicolon after values (...)
                if stream[position] == ';':
                    position += 1
                group.items.append(Attribute(name, args, True))
        else:
            raise ValueError(f'unexpected {follow!r} after {name!r} in {group.kind} ({", ".join(group.args)})')
    return position + 1


def read_liberty(path):
    opener = gzip.open if path.suffix == '.gz' else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    stream = TOKEN.findall(text)
    if stream[:2] != ['library', '(']:
        raise ValueError(f'{path}: no library group')
    args, position = parse_args(stream, 2)
    library = Group('library', args)
    end = parse_body(stream, position + 1, library)
    if end != len(stream):
        raise ValueError(f'{path}: text after the library group')
    return library


def numbers(attribute):
    return [float(field) for arg in attribute.value for field in arg.strip('"').split(',')]


def write_liberty(group, out, depth=0):
    indent = '  ' * depth
    out.write(f'{indent}{group.kind} ({", ".join(group.args)}) {{\n')
    for item in group.items:
        if isinstance(item, Group):
            write_liberty(item, out, depth + 1)
            continue
        note = ' /* estimate */' if item.estimate else ''
        if not item.complex_form:
            out.write(f'{indent}  {item.name} : {item.value} ;{note}\n')
        elif item.name == 'values' and len(item.value) > 1:
            rows = f', \\\n{indent}    '.join(item.value)
            out.write(f'{indent}  values ( \\\n{indent}    {rows} \\\n{indent}  ) ;{note}\n')
        else:
            out.write(f'{indent}  {item.name} ({", ".join(item.value)}) ;{note}\n')
    out.write(f'{indent}}}\n')


# reference cell figures
def arc_tables(cell, pin, timing_types, kinds):
    tables = []
    for timing in cell.group('pin', pin).groups('timing'):
        if timing.attribute('timing_type').value in timing_types:
            for kind in kinds:
                for table in timing.groups(kind):
                    tables.append(table)
    if not tables:
        raise KeyError(f'{cell.args[0]}/{pin} has no {"/".join(kinds)} table')
    return tables


def table_ratio(corner_tables, typical_tables):
    logs = []
    for corner_table, typical_table in zip(corner_tables, typical_tables, strict=True):
        for index in ('index_1', 'index_2'):
            if corner_table.attributes(index) and numbers(corner_table.attribute(index)) != numbers(typical_table.attribute(index)):
                raise ValueError(f'{corner_table.kind}: {index} differs between corners')
        for corner_value, typical_value in zip(numbers(corner_table.attribute('values')), numbers(typical_table.attribute('values')), strict=True):
            logs.append(math.log(corner_value / typical_value))
    return math.exp(sum(logs) / len(logs))


def internal_energy(cell):
    total = 0.0
    for pin in cell.groups('pin'):
        for power in pin.groups('internal_power'):
            for table in power.groups('rise_power') + power.groups('fall_power'):
                total += sum(numbers(table.attribute('values')))
    return total


def leakage(cell):
    return sum(float(power.attribute('value').value) for power in cell.groups('leakage_power'))


# Every SS and FF figure is the kit's typical figure times a ratio of DFFHQNx1_ASAP7_75t_L (LVT) at that corner
# to the same cell at TT, because the kit gives the SRAMs no other corner.
#   delay and min_period: geometric mean over every entry of the CLK to QN cell_rise and cell_fall tables
#   transition: the same over rise_transition and fall_transition
#   setup and hold: the delay ratio, because the flop's own constraints are a few ps and change sign across
#   its tables. Hold is never scaled below its typical figure, since a shorter hold at FF would be optimistic
#   at a corner that signs hold off.
#   internal power: ratio of the sums over every internal_power table of the cell
#   leakage: ratio of the sums of its leakage_power values
def corner_factors(reference, typical):
    cell = reference.group('cell', REFERENCE_CELL)
    typical_cell = typical.group('cell', REFERENCE_CELL)
    delay_kinds = ('cell_rise', 'cell_fall')
    transition_kinds = ('rise_transition', 'fall_transition')
    delay = table_ratio(arc_tables(cell, 'QN', ('rising_edge',), delay_kinds),
                        arc_tables(typical_cell, 'QN', ('rising_edge',), delay_kinds))
    return {
        'delay': delay,
        'transition': table_ratio(arc_tables(cell, 'QN', ('rising_edge',), transition_kinds),
                                  arc_tables(typical_cell, 'QN', ('rising_edge',), transition_kinds)),
        'setup': delay,
        'hold': max(delay, 1.0),
        'power': internal_energy(cell) / internal_energy(typical_cell),
        'leakage': leakage(cell) / leakage(typical_cell),
    }


def conditions(reference):
    name = reference.attribute('default_operating_conditions').value
    group = reference.group('operating_conditions', name)
    return {
        'name': name,
        'process': group.attribute('process').value,
        'temperature': group.attribute('temperature').value,
        'voltage': group.attribute('voltage').value,
    }


# sram scaling
def scale(attribute, factor):
    if attribute.complex_form:
        attribute.value = ['"' + ', '.join(f'{value * factor:.5g}' for value in numbers(Attribute('', [arg], True))) + '"'
                           for arg in attribute.value]
    else:
        attribute.value = f'{float(attribute.value) * factor:.5g}'
    attribute.estimate = True


def scale_tables(group, kinds, factor):
    for kind in kinds:
        for table in group.groups(kind):
            scale(table.attribute('values'), factor)


def scale_pin(pin, factors):
    for attribute in pin.attributes('min_period'):
        scale(attribute, factors['delay'])
    for timing in pin.groups('timing'):
        timing_type = timing.attribute('timing_type').value
        if timing_type in ('rising_edge', 'falling_edge'):
            scale_tables(timing, ('cell_rise', 'cell_fall'), factors['delay'])
            scale_tables(timing, ('rise_transition', 'fall_transition'), factors['transition'])
        elif timing_type.startswith('setup_'):
            scale_tables(timing, ('rise_constraint', 'fall_constraint'), factors['setup'])
        elif timing_type.startswith('hold_'):
            scale_tables(timing, ('rise_constraint', 'fall_constraint'), factors['hold'])
        else:
            raise ValueError(f'pin {pin.args[0]}: no scaling rule for timing_type {timing_type}')
    for power in pin.groups('internal_power'):
        scale_tables(power, ('rise_power', 'fall_power'), factors['power'])


def pins(library, macro):
    cell = library.group('cell', macro)
    return {(pin.kind, pin.args[0], pin.attribute('direction').value) for pin in cell.groups() if pin.kind in ('pin', 'bus')}


def sram_view(kit_view, macro, corner, factors, operating):
    library = read_liberty(kit_view)
    library.args = [f'{macro}_{corner}']
    library.attribute('comment').value = f'"SRAM, {corner.upper()} figures estimated from the typical view"'
    library.attribute('nom_voltage').value = operating['voltage']
    library.attribute('nom_temperature').value = operating['temperature']
    group = library.group('operating_conditions')
    group.args = [operating['name']]
    for key in ('process', 'temperature', 'voltage'):
        group.attribute(key).value = operating[key]
    library.attribute('default_operating_conditions').value = operating['name']
    cell = library.group('cell', macro)
    for pin in cell.groups():
        if pin.kind in ('pin', 'bus'):
            scale_pin(pin, factors)
    for attribute in cell.attributes('cell_leakage_power'):
        scale(attribute, factors['leakage'])
    for power in cell.groups('leakage_power'):
        scale(power.attribute('value'), factors['leakage'])
    return library


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--platform', type=Path, default=Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7')
    parser.add_argument('--out', type=Path, default=Path('build/views'))
    options = parser.parse_args()
    lib_dir = options.platform / 'lib/NLDM'
    lef_dir = options.platform / 'lef'
    options.out.mkdir(parents=True, exist_ok=True)

    references = {corner: read_liberty(lib_dir / REFERENCE_LIBRARY.format(corner=corner.upper())) for corner in CORNERS}
    factors = {corner: corner_factors(references[corner], references['tt']) for corner in CORNERS}

    # plausibility of the derived ratios
    if not (1.1 < factors['ss']['delay'] < 3.0 and 0.3 < factors['ff']['delay'] < 0.95):
        sys.exit(f'implausible delay ratios: ss {factors["ss"]["delay"]:.3f}, ff {factors["ff"]["delay"]:.3f}')
    if any(abs(value - 1.0) > 1e-9 for value in factors['tt'].values()):
        sys.exit('typical ratios differ from 1')

    for macro in MACROS:
        kit_view = lib_dir / f'{macro}.lib'
        kit_pins = pins(read_liberty(kit_view), macro)
        if macro.startswith('fakeregfile'):
            clocks = {name for kind, name, _ in kit_pins if name in ('rclk', 'wclk')}
            if clocks != {'rclk', 'wclk'}:
                sys.exit(f'{kit_view}: expected clock pins rclk and wclk, found {sorted(clocks)}')

        for corner in CORNERS:
            operating = conditions(references[corner])
            library = sram_view(kit_view, macro, corner, factors[corner], operating)
            path = options.out / f'{macro}_{corner}.lib'
            ratio = factors[corner]
            with open(path, 'w') as out:
                out.write(f'/* generated by flow/views/make_sram_views.py from the kit\'s {kit_view.name} */\n')
                out.write(f'/* Every timing and power figure in this file is an estimate. The kit gives only a typical view, and\n'
                          f'   each figure is its typical figure times the ratio of {REFERENCE_CELL} at\n'
                          f'   {operating["voltage"]} V, {operating["temperature"]} C to the same cell at TT:\n'
                          f'   delay and min_period x{ratio["delay"]:.4f}, transition x{ratio["transition"]:.4f},\n'
                          f'   setup x{ratio["setup"]:.4f}, hold x{ratio["hold"]:.4f}, internal power x{ratio["power"]:.4f},\n'
                          f'   leakage x{ratio["leakage"]:.4f} */\n')
                write_liberty(library, out)
            if pins(read_liberty(path), macro) != kit_pins:
                sys.exit(f'{path}: pins differ from {kit_view}')
            print(f'{path} ' + ' '.join(f'{key} {value:.4f}' for key, value in ratio.items()))

        shutil.copyfile(lef_dir / f'{macro}.lef', options.out / f'{macro}.lef')
        print(options.out / f'{macro}.lef')


if __name__ == '__main__':
    main()
