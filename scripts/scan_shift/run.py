#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from chains import CHAINS, Netlist, NetlistError, trace_chains

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'scripts/reset_xcheck'))
from cell_models import write_cell_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / 'scan_shift_tb.sv'
SAMPLE = re.compile(r'^shift (\d+) ([01xz]{16}) ([01xzXZ]{16})$', re.M)
EXTRA_BITS = 64
SEED = 20251225


def write_netlist(database, work):
    netlist = work / f'{database.stem}.v'
    script = work / 'write_netlist.tcl'
    script.write_text(f'read_db {database}\nwrite_verilog {netlist}\n')
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', '1', str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f'openroad could not write {netlist}: {result.stdout[-400:]}{result.stderr[-400:]}')
    return netlist


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation of the stitched twinspot_dof netlist')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--netlist', type=Path, help='stitched gate-level netlist')
    source.add_argument('--odb', type=Path, help='database whose netlist is written first')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/twinspot_dof/scan_shift')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for the simulation')
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    try:
        netlist = write_netlist(args.odb.resolve(), work) if args.odb else args.netlist.resolve()
        chains, problems = trace_chains(Netlist(netlist))
    except (OSError, RuntimeError, NetlistError) as error:
        print(f'scan_shift: FAIL netlist: {error}')
        return 1
    for problem in problems[:40]:
        print(f'FAIL {problem}')
    if len(problems) > 40:
        print(f'FAIL and {len(problems) - 40} more problems')
    for chain, traced in enumerate(chains):
        if traced:
            flops, inversions, clocks = traced
            print(f'chain {chain:2d}  {len(flops):4d} flops  {inversions:4d} inversions  {" ".join(clocks)}')
    complete = [traced for traced in chains if traced]
    if problems or len(complete) != CHAINS:
        print(f'scan_shift: FAIL {netlist.name}, {len(problems)} problems in the chains')
        return 1

    # pattern, longer than the longest chain by EXTRA_BITS
    longest = max(len(flops) for flops, _, _ in complete)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(SEED)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = work / 'pattern.mem'
    pattern_file.write_text(''.join(''.join(str(word[chain]) for chain in reversed(range(CHAINS))) + '\n'
                                    for word in pattern))

    # build and run
    try:
        cells = write_cell_models(work / 'cells')
    except (OSError, RuntimeError) as error:
        print(f'scan_shift: FAIL cell models: {error}')
        return 1
    macros = sorted((ROOT / 'macros').glob('*.v'))
    image = work / f'{netlist.stem}.vvp'
    try:
        build = subprocess.run(['iverilog', '-g2012', '-s', 'scan_shift_tb', '-o', str(image), str(BENCH),
                                str(netlist), *map(str, macros + cells)], capture_output=True, text=True)
    except OSError as error:
        print(f'scan_shift: FAIL iverilog: {error}')
        return 1
    messages = [line for line in build.stderr.splitlines() if 'ifnone with an edge-sensitive path' not in line]
    (work / f'{netlist.stem}.build.log').write_text(build.stderr)
    if build.returncode != 0 or len(macros) != 2 or any('error' in line.lower() for line in messages):
        print('\n'.join(messages[:30]))
        print(f'scan_shift: FAIL build of {netlist.name} (iverilog exit {build.returncode})')
        return 1
    try:
        simulation = subprocess.run(['vvp', '-n', str(image), f'+cycles={cycles}', f'+pattern={pattern_file}'],
                                    capture_output=True, text=True, timeout=args.timeout, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f'scan_shift: FAIL simulation: {error}')
        return 1
    log = work / f'{netlist.stem}.log'
    log.write_text(simulation.stdout + simulation.stderr)
    samples = SAMPLE.findall(simulation.stdout)
    if simulation.returncode != 0 or len(samples) != cycles or 'scan_shift: done' not in simulation.stdout:
        print(f'scan_shift: FAIL simulation (vvp exit {simulation.returncode}, {len(samples)} of {cycles} cycles, '
              f'log {log})')
        return 1

    # compare, scan_out[n] in cycle k against scan_in[n] of cycle k - length, inverted for an odd count
    outputs = [sample[2][::-1] for sample in samples]
    failures = 0
    for chain, (flops, inversions, _) in enumerate(complete):
        length = len(flops)
        expected = [str(word[chain] ^ (inversions & 1)) for word in pattern]
        wrong = [k for k in range(length, cycles) if outputs[k][chain] != expected[k - length]]
        if wrong:
            failures += 1
            seen = ''.join(outputs[k][chain] for k in range(cycles))
            shifts = [delay for delay in range(cycles - EXTRA_BITS) for parity in (0, 1)
                      if all(seen[k] == str(pattern[k - delay][chain] ^ parity) for k in range(delay, cycles))]
            found = f', it matches a delay of {shifts[0]}' if shifts else ''
            print(f'FAIL chain {chain}: {len(wrong)} of {cycles - length} bits wrong, first in cycle {wrong[0]} '
                  f'(got {outputs[wrong[0]][chain]}, expected {expected[wrong[0] - length]}) for {length} flops '
                  f'and {inversions} inversions{found}')
    if failures:
        print(f'scan_shift: FAIL {netlist.name}, {failures} of {CHAINS} chains')
        return 1
    print(f'scan_shift: PASS {netlist.name}, {CHAINS} chains, {sum(len(flops) for flops, _, _ in complete)} flops, '
          f'longest {longest}, {cycles} shift cycles')
    return 0


if __name__ == '__main__':
    sys.exit(main())
