#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BREAK = ROOT / 'tests/checks/break_design.tcl'
CHECK_FLOORPLAN = ROOT / 'scripts/check_floorplan.tcl'
REPORT_PLACEMENT = ROOT / 'scripts/report_placement.tcl'

# checker, fault, line that the broken copy must print and the intact design must not
CASES = [
    (CHECK_FLOORPLAN, 'macro_rotated', r'FAIL macro \S+ orientation R180'),
    (CHECK_FLOORPLAN, 'pin_moved', r'FAIL pin pix_in_data\[0\] on south, expected north'),
    (CHECK_FLOORPLAN, 'pix_out_west', r'FAIL pin pix_out_valid at x [\d.]+, west of the banks'),
    (CHECK_FLOORPLAN, 'cell_in_halo', r'FAIL cell \S+ lies within 2 um of macro'),
    (CHECK_FLOORPLAN, 'short_row', r'FAIL row short_row at .* under 14'),
    (CHECK_FLOORPLAN, 'chain_broken', r'FAIL scan_chain \d+ fans out to 0 scan inputs'),
    (CHECK_FLOORPLAN, 'settings_m9', r'FAIL \S+ routes signals up to M9, above M7'),
    (CHECK_FLOORPLAN, 'settings_outline', r'FAIL \S+ sets core_width 200.0, but the core is 218.862 um'),
    (CHECK_FLOORPLAN, 'regions_missing', r'error: REGIONS \S+ does not exist'),
    (CHECK_FLOORPLAN, 'regions_shifted', r'FAIL region west is .* um in the database and .* um in'),
    (REPORT_PLACEMENT, 'slvt_swapped', r'FAIL slvt_pct [\d.]+ above 32'),
    (REPORT_PLACEMENT, 'gates_opened', r'FAIL gated_flop_pct [\d.]+ below 90'),
    (REPORT_PLACEMENT, 'west_crowded', r'FAIL west_density_pct [\d.]+ above 60'),
    (REPORT_PLACEMENT, 'regions_missing', r'error: REGIONS \S+ does not exist'),
]


def openroad(script, env):
    run = subprocess.run(['openroad', '-no_init', '-threads', '4', '-exit', str(script)],
                         env={**os.environ, **env}, capture_output=True, text=True, timeout=1800)
    return run.returncode, run.stdout + run.stderr


def main():
    for name in ('ODB', 'REGIONS', 'SETTINGS'):
        if not os.environ.get(name):
            sys.exit(f'error: {name} is not set')
    work = Path(os.environ.get('WORK_DIR', ROOT / 'build/checks'))
    work.mkdir(parents=True, exist_ok=True)
    intact = {'ODB': os.environ['ODB'], 'REGIONS': os.environ['REGIONS'], 'SETTINGS': os.environ['SETTINGS']}

    jobs = int(os.environ.get('CHECK_JOBS', '1'))
    if jobs < 1:
        sys.exit(f'error: CHECK_JOBS is {jobs}, below 1')

    baseline = {}
    for checker in (CHECK_FLOORPLAN, REPORT_PLACEMENT):
        baseline[checker] = openroad(checker, intact)[1]

    def run_case(checker, fault, expected):
        """Returns the lines to print and whether the case failed."""
        inputs = dict(intact)
        if fault == 'settings_m9':
            settings = work / 'settings_m9.mk'
            settings.write_text('export MAX_ROUTING_LAYER = M9\n')
            inputs['SETTINGS'] = f'{intact["SETTINGS"]} {settings}'
        elif fault == 'settings_outline':
            settings = work / 'settings_outline.tcl'
            settings.write_text('set core_width 200.0\n')
            inputs['SETTINGS'] = f'{intact["SETTINGS"]} {settings}'
        elif fault == 'regions_missing':
            inputs['REGIONS'] = str(work / 'no_regions.tcl')
        elif fault == 'regions_shifted':
            shifted = work / f'regions_shifted_{checker.stem}.tcl'
            shifted.write_text(f'source {Path(intact["REGIONS"]).resolve()}\n'
                               'dict set regions west [lmap value [dict get $regions west] {expr {$value + 1.0}}]\n')
            inputs['REGIONS'] = str(shifted)
        else:
            code, log = openroad(BREAK, {**intact, 'FAULT': fault, 'OUT_DIR': str(work)})
            if code != 0:
                return [f'FAIL {checker.stem} {fault}: the broken copy was not written', log[-2000:]], True
            inputs['ODB'] = str(work / f'{fault}.odb')
        code, log = openroad(checker, inputs)
        if fault == 'cell_in_halo' and 'cells are not legalized' in log:
            return [f'FAIL {checker.stem} {fault}: keep-outs are judged only on a legalized database, '
                    f'not on {intact["ODB"]}'], True
        if re.search(expected, baseline[checker]):
            return [f'FAIL {checker.stem} {fault}: the intact design already prints {expected}'], True
        if code == 0 or not re.search(expected, log):
            return [f'FAIL {checker.stem} {fault}: exit {code}, expected a non-zero exit and {expected}',
                    log[-2000:]], True
        return [f'PASS {checker.stem} {fault}'], False

    # The cases are independent: each writes its own broken copy. They run JOBS at a time and report in order.
    failed = 0
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for lines, case_failed in pool.map(lambda case: run_case(*case), CASES):
            for line in lines:
                print(line)
            failed += case_failed
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
