#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / 'scripts/reset_xcheck/run.py'

# flop whose reset is removed, its domain's synchronized reset, and the line that the check must print
CASES = [
    ('u_regs.write_response$', 'cfg_reset_n', r'FAIL unknown axi_bvalid = \S+ at [\d.]+ ns'),
    ('u_output.pix_out_valid$', 'core_reset_n', r'FAIL unknown pix_out_valid = \S+ at [\d.]+ ns'),
]


# the flop holds its own value while the domain is in reset, as it would without a reset term.
def remove_reset(text, flop, reset):
    start = text.find('\\' + flop)
    if start < 0 or text.find('\\' + flop, start + 1) >= 0:
        raise RuntimeError(f'expected one flop named {flop}*')
    end = text.index(');', start)
    cell = text[start:end]
    data = re.search(r'\.D\(\s*(\\\S+ |[^\s()]+)\s*\)', cell)
    output = re.search(r'\.QN\(\s*(\\\S+ |[^\s()]+)\s*\)', cell)
    if data is None or output is None:
        raise RuntimeError(f'{flop} has no D or QN connection')
    cell = cell[:data.start()] + '.D(reset_fault_d)' + cell[data.end():]
    header = text.index(');', text.index('module twinspot_dof')) + 2
    tail = text.rindex('endmodule')
    return (text[:header] + '\n  wire reset_fault_d;' + text[header:start] + cell + text[end:tail] +
            f'  assign reset_fault_d = {reset} ? {data.group(1)} : ~{output.group(1)};\n' + text[tail:])


def run_check(netlist, work):
    result = subprocess.run([sys.executable, str(CHECK), '--netlist', str(netlist), '--work', str(work)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description='the reset check on netlists with one reset removed')
    parser.add_argument('--netlist', type=Path, default=ROOT / 'build/twinspot_dof/1_synth.v')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/twinspot_dof/reset_xcheck_faults')
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = args.netlist.read_text()

    failures = 0
    code, output = run_check(args.netlist, work / 'intact')
    if code != 0:
        print(output)
        print(f'FAIL intact netlist {args.netlist} fails the check')
        failures += 1
    else:
        print(f'pass intact netlist passes')

    for flop, reset, expected in CASES:
        name = re.sub(r'\W+', '_', flop).strip('_')
        faulty = work / f'{name}.v'
        faulty.write_text(remove_reset(text, flop, reset))
        code, output = run_check(faulty, work / name)
        found = re.search(expected, output)
        if code == 0 or found is None:
            print(output)
            print(f'FAIL {flop} without reset: exit {code}, expected line {expected!r} '
                  f'{"found" if found else "missing"}')
            failures += 1
        else:
            print(f'pass {flop} without reset: {found.group(0)}')

    print(f'reset_xcheck_faults: {"FAIL" if failures else "PASS"}, {failures} of {len(CASES) + 1} cases wrong')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
