#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_cell_models

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / 'reset_xcheck_tb.sv'
SUMMARY = re.compile(r'^reset_xcheck: (\d+) samples, (\d+) unknown, (\d+) errors, (\d+) output beats', re.M)
MIN_SAMPLES = 10000


def main():
    parser = argparse.ArgumentParser(description='four-state reset check of twinspot_dof in Icarus Verilog')
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument('--netlist', type=Path, help='gate-level netlist of twinspot_dof')
    target.add_argument('--rtl', action='store_true', help='the RTL of rtl/*.sv')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/twinspot_dof/reset_xcheck')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for the simulation')
    args = parser.parse_args()

    work = args.work.resolve()
    name = 'rtl' if args.rtl else args.netlist.stem
    log = work / f'{name}.log'
    try:
        cells = write_cell_models(work / 'cells')
    except (OSError, RuntimeError) as error:
        print(f'reset_xcheck: FAIL cell models: {error}')
        return 1

    # design sources
    macros = sorted((ROOT / 'macros').glob('*.v'))
    if args.rtl:
        design = sorted((ROOT / 'rtl').glob('*.sv'))
        flags = ['-gsupported-assertions']
    else:
        design = [args.netlist.resolve()]
        flags = []
    missing = [str(path) for path in design + macros if not path.exists()]
    if not design or len(macros) != 2 or missing:
        print(f'reset_xcheck: FAIL sources missing: {" ".join(missing) or "rtl or macros"}')
        return 1

    # build
    image = work / f'{name}.vvp'
    command = ['iverilog', '-g2012', *flags, '-s', 'reset_xcheck_tb', '-o', str(image), str(BENCH),
               *map(str, design + macros + cells)]
    try:
        build = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f'reset_xcheck: FAIL iverilog: {error}')
        return 1
    messages = [line for line in build.stderr.splitlines() if 'ifnone with an edge-sensitive path' not in line]
    (work / f'{name}.build.log').write_text(build.stderr)
    if build.returncode != 0 or any('error' in line.lower() for line in messages):
        print('\n'.join(messages[:30]))
        print(f'reset_xcheck: FAIL build of {name} (iverilog exit {build.returncode})')
        return 1

    # run
    try:
        simulation = subprocess.run(['vvp', '-n', str(image)], capture_output=True, text=True,
                                    timeout=args.timeout, cwd=work)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f'reset_xcheck: FAIL simulation of {name}: {error}')
        return 1
    log.write_text(simulation.stdout + simulation.stderr)
    for line in simulation.stdout.splitlines():
        if line.startswith('FAIL') or line.startswith('reset_xcheck'):
            print(line)
    summary = SUMMARY.search(simulation.stdout)
    if simulation.returncode != 0 or summary is None:
        print(f'reset_xcheck: FAIL {name} (vvp exit {simulation.returncode}, log {log})')
        return 1
    samples, unknowns, errors, beats = map(int, summary.groups())
    passed = 'reset_xcheck: PASS' in simulation.stdout
    if not passed or unknowns or errors or samples < MIN_SAMPLES:
        print(f'reset_xcheck: FAIL {name}, {samples} samples, {unknowns} unknown, {errors} errors')
        return 1
    print(f'reset_xcheck: PASS {name}, {samples} samples of known outputs, {beats} output beats')
    return 0


if __name__ == '__main__':
    sys.exit(main())
