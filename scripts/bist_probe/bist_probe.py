#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'power'))
from activity import kit_models  # noqa: E402

WRAPPER = 'scripts/bist_probe/bist_probe_tb.sv'
WRAPPER_TOP = 'rxe_bist_probe_tb'

# Tests of the bench run under the probe. A test that no run of the bench lists takes the seed
# of the run that lists the BIST test.
HOLD_TESTS = ['mbist_under_load', 'mbist_pulse']
STATUS_TEST = 'status_fail'
STOP_TEST = 'mbist_pulse'
STOP_RELEASE_EDGES = 4
SEED_TEST = 'mbist'


def run_seed(bench, name):
    for entry in bench['plusargs']:
        words = entry.split()
        tests = [word[len('+test='):].split(',') for word in words if word.startswith('+test=')]
        seeds = [word for word in words if word.startswith('+seed=')]
        if tests and name in tests[0]:
            return seeds
    return None


def field(text, pattern):
    match = re.search(pattern, text, re.M)
    return [int(value) for value in match.groups()] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: WORK FILE_LIST TOP PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--fail-lag', type=int, default=1, help='ring cycles by which MBIST_FAIL trails its synchronizer')
    parser.add_argument('--only', choices=['hold', 'status'], help='one of the two checks')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    bench = design['bench']
    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, 'files.f')
    with open(files, 'w') as out:
        for path in kit_models(design['files']) + design['files'] + bench['files'] + [WRAPPER]:
            out.write(os.path.abspath(path) + '\n')
    period = design['clocks'][0]['period_ns']
    default_seed = run_seed(bench, SEED_TEST)
    if default_seed is None:
        sys.exit(f'no testbench run lists the {SEED_TEST} test')

    cases = []
    if arguments.only in (None, 'hold'):
        cases += [(name, []) for name in HOLD_TESTS]
    if arguments.only in (None, 'status'):
        cases.append((STATUS_TEST, ['+stuck_cluster=1', f'+fail_lag={arguments.fail_lag}']))

    failed = []
    for name, extra in cases:
        seed = run_seed(bench, name) or default_seed
        plusargs = [f'+test={name}'] + seed + extra + [f'+period_ns={period}']
        folder = os.path.join(arguments.work, name)
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, 'run.log')
        with open(log, 'w') as out:
            status = subprocess.run([arguments.sim, os.path.join(arguments.work, 'sim'), files, WRAPPER_TOP] + plusargs,
                                    stdout=out, stderr=subprocess.STDOUT).returncode
        with open(log) as channel:
            text = channel.read()

        # RESULTS
        passed = status == 0 and re.search(r'^BENCH PASS$', text, re.M) and not re.search(r'^BENCH FAIL', text, re.M)
        held = field(text, r'^PROBE held (\d+) cycles, TREADY high in (\d+) of them, (\d+) beats accepted$')
        times = field(text, r'^PROBE mbist_en fell at cycle (-?\d+), macros last held at (-?\d+), TREADY first high at (-?\d+)$')
        lag = field(text, r'^PROBE stuck cluster (-?\d+), fail lag (\d+) ring cycles over (\d+) rises$')
        if held is None or times is None or lag is None:
            failed.append(name)
            print(f'{name}: no probe summary in {log} (status {status})')
            continue
        for line in re.findall(r'^(ERROR .*|PROBE ready while held: .*)$', text, re.M)[:12]:
            print(f'{name}: {line}')
        print(f'{name}: {" ".join(plusargs)}: {"BENCH PASS" if passed else "BENCH FAIL"}')
        if name in HOLD_TESTS:
            print(f'{name}: macros held by BIST for {held[0]} cycles, TREADY high in {held[1]} of them, '
                  f'{held[2]} beats accepted; mbist_en fell at cycle {times[0]}, macros last held at {times[1]}, '
                  f'TREADY first high at {times[2]}')
            if not passed or held[0] == 0 or held[1] != 0 or held[2] != 0:
                failed.append(name)

            # A stopped pass releases every macro by edge F+4, F being the first edge that
            # samples mbist_en low.
            if name == STOP_TEST and not 0 <= times[1] - times[0] <= STOP_RELEASE_EDGES:
                print(f'{name}: macros held {times[1] - times[0]} edges after mbist_en fell, '
                      f'at most {STOP_RELEASE_EDGES} allowed')
                failed.append(name)
        else:
            for line in re.findall(r'^(node \d+: STATUS read .*|failing pass: .*)$', text, re.M):
                print(f'{name}: {line}')
            print(f'{name}: MBIST_FAIL trailed its synchronizer by {lag[1]} ring cycles at {lag[2]} rises')
            if not passed or lag[0] < 0 or (lag[1] > 0 and lag[2] == 0):
                failed.append(name)

    failed = sorted(set(failed))
    ok = not failed
    print(f'bist_probe: {len(cases)} runs, {"failed: " + " ".join(failed) if failed else "all passed"}: '
          f'{"PASS" if ok else "FAIL"}')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
