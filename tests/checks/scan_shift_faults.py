#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / 'scripts/scan_shift/run.py'
sys.path.insert(0, str(ROOT / 'scripts/scan_shift'))
from chains import Netlist, trace_chains  # noqa: E402

CHAIN = 3

# fault and the line that the check must print for it
CASES = [
    ('si_moved', rf'FAIL chain {CHAIN} reaches 2 scan inputs or outputs after \d+ flops'),
    ('gate_closed', rf'FAIL chain {CHAIN}: \d+ of \d+ bits wrong'),
]


def cell_span(text, cell):
    start = text.find('\\' + cell + ' ')
    if start < 0:
        start = text.find(' ' + cell + ' ') + 1
    if start <= 0:
        raise RuntimeError(f'cell {cell} not found')
    return start, text.index(');', start)


def reconnect(text, cell, pin, net):
    start, end = cell_span(text, cell)
    body, count = re.subn(rf'\.{pin}\(\s*(\\\S+ |[^\s()]+)\s*\)', f'.{pin}({net})', text[start:end])
    if count != 1:
        raise RuntimeError(f'{cell} has {count} {pin} connections')
    return text[:start] + body + text[end:]


def escaped(net):
    return net + ' ' if net.startswith('\\') else net


# flop k + 1 of the chain takes its scan input from flop k - 1, so that flop k is left out and flop k - 1
# drives two scan inputs.
def si_moved(text, netlist, flops):
    middle = len(flops) // 2
    source = netlist.pin(flops[middle - 1], 'QN')
    return reconnect(text, flops[middle + 1], 'SI', escaped(source))


# one flop is clocked through a clock gate whose test enable is tied low, so that it holds in shift mode
# while its connections still trace to core_clk.
def gate_closed(text, netlist, flops):
    text = reconnect(text, flops[len(flops) // 2], 'CLK', 'scan_fault_clock')
    header = text.index(');', text.index('module twinspot_dof')) + 2
    tail = text.rindex('endmodule')
    gate = ('  ICGx1_ASAP7_75t_R scan_fault_gate (.CLK(core_clk), .ENA(1\'b0), .SE(1\'b0), '
            '.GCLK(scan_fault_clock));\n')
    return text[:header] + '\n  wire scan_fault_clock;' + text[header:tail] + gate + text[tail:]


def run_check(netlist, work):
    result = subprocess.run([sys.executable, str(CHECK), '--netlist', str(netlist), '--work', str(work)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description='the scan shift check on netlists with one broken chain')
    parser.add_argument('--netlist', type=Path, default=ROOT / 'build/twinspot_dof/3_place.v')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/twinspot_dof/scan_shift_faults')
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = args.netlist.read_text()
    netlist = Netlist(args.netlist)
    chains, problems = trace_chains(netlist)
    if problems or chains[CHAIN] is None:
        print('\n'.join(problems[:20]))
        print(f'scan_shift_faults: FAIL chain {CHAIN} of {args.netlist} does not trace')
        return 1
    flops = chains[CHAIN][0]

    failures = 0
    for fault, expected in CASES:
        faulty = work / f'{fault}.v'
        faulty.write_text(globals()[fault](text, netlist, flops))
        code, output = run_check(faulty, work / fault)
        found = re.search(expected, output)
        if code == 0 or found is None:
            print(output)
            print(f'FAIL {fault}: exit {code}, expected line {expected!r} {"found" if found else "missing"}')
            failures += 1
        else:
            print(f'pass {fault}: {found.group(0)}')

    print(f'scan_shift_faults: {"FAIL" if failures else "PASS"}, {failures} of {len(CASES)} faults not detected')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
