#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'scripts/power_ratios.py'


def power_ratios(arguments):
    run = subprocess.run([sys.executable, str(SCRIPT)] + arguments, capture_output=True, text=True, timeout=7200)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', type=Path, default=ROOT / 'design.json')
    options, forwarded = parser.parse_known_args()
    work = Path(os.environ.get('WORK_DIR', ROOT / 'build/checks/power'))
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(options.design.read_text())

    # a bench without its idle run
    without_idle = dict(design)
    without_idle['bench'] = dict(design['bench'])
    without_idle['bench']['plusargs'] = [entry for entry in design['bench']['plusargs'] if '+test=idle' not in entry.split()]
    (work / 'without_idle.json').write_text(json.dumps(without_idle))
    empty_views = work / 'no_views'
    empty_views.mkdir(exist_ok=True)

    base = forwarded + ['--design', str(options.design), '--work', str(work / 'run')]
    cases = [
        ('bench_run_missing', ['--design', str(work / 'without_idle.json')],
         r'FAIL power_ratios: \S+ has 0 bench runs with \+test=idle'),
        ('netlist_missing', ['--netlist', str(work / 'no_netlist.v')],
         r'FAIL power_ratios: \S+no_netlist.v does not exist'),
        ('sram_views_missing', ['--views', str(empty_views)],
         r'FAIL power_ratios: \S+fakeram_256x128_tt.lib does not exist'),
    ]
    failed = 0
    for name, arguments, expected in cases:
        code, log = power_ratios(base + arguments)
        if code != 0 and re.search(expected, log):
            print(f'PASS power_ratios {name}')
        else:
            print(f'FAIL power_ratios {name}: exit {code}, expected a non-zero exit and {expected}')
            print(log[-1500:])
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
