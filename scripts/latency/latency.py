#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'power'))
from activity import kit_models  # noqa: E402

WRAPPER = 'scripts/latency/latency_tb.sv'
WRAPPER_TOP = 'rxe_latency_tb'


def field(text, pattern):
    match = re.search(pattern, text, re.M)
    return [int(value) for value in match.groups()] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: WORK FILE_LIST TOP PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--run', action='append', required=True, help='a run of the testbench, by its test name')
    parser.add_argument('--limit', type=int, help='cycles allowed, LATENCY_CYCLES of the model when left out')
    parser.add_argument('--probe', choices=['head', 'write'], default='head')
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

    measured = 0
    worst = 0
    limit = arguments.limit
    failed = []
    for name in arguments.run:
        # A run that names more tests than this one runs it alone, with the same seed.
        runs = [entry.split() for entry in bench['plusargs']
                if any(word.startswith('+test=') and name in word[6:].split(',') for word in entry.split())]
        if len(runs) != 1:
            sys.exit(f'{name}: no single testbench run with +test={name}')
        plusargs = [f'+test={name}' if word.startswith('+test=') else word for word in runs[0]]
        plusargs += [f'+period_ns={period}', f'+latency_probe={arguments.probe}']
        if limit is not None:
            plusargs.append(f'+latency_limit={limit}')

        folder = os.path.join(arguments.work, arguments.probe, name)
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, 'run.log')
        with open(log, 'w') as out:
            status = subprocess.run([arguments.sim, os.path.join(arguments.work, 'sim'), files, WRAPPER_TOP] + plusargs,
                                    stdout=out, stderr=subprocess.STDOUT).returncode
        with open(log) as channel:
            text = channel.read()

        # RUN CHECKS
        # Every verdict and every release must be tied to a last-byte event, or the
        # figures would leave segments out without saying so.
        counts = field(text, r'^LATENCY measured (\d+) waited (\d+) worst (-?\d+) over (\d+)$')
        loose = field(text, r'^LATENCY unmatched verdicts (\d+) releases (\d+), missing TVALID (\d+), '
                            r'events without a verdict (\d+)$')
        run_limit = field(text, r'^LATENCY probe \w+, limit (\d+)$')
        if status != 0 or not re.search(r'^BENCH PASS$', text, re.M) or counts is None or loose is None:
            sys.exit(f'{name}: the testbench run failed (status {status}), see {log}')
        limit = run_limit[0]
        for line in re.findall(r'^LATENCY MISS (.*)$', text, re.M):
            print(f'{name}: miss, {line}')
        spread = re.findall(r'^LATENCY histogram (\d+) cycles: (\d+)$', text, re.M)
        if spread:
            print(f'{name}: cycles (segments) ' + ', '.join(f'{cycles} ({count})' for cycles, count in spread))
        print(f'{name}: {counts[0]} measured, {counts[1]} held behind an older verdict or TREADY, worst {counts[2]}')
        if any(loose):
            failed.append(name)
            print(f'{name}: {loose[0]} verdicts and {loose[1]} releases without a last-byte event, '
                  f'{loose[2]} releases without TVALID, {loose[3]} events without a verdict')
        measured += counts[0]
        worst = max(worst, counts[2])

    passed = not failed and measured > 0 and worst <= limit
    print(f'latency: {measured} segments measured, worst {worst} cycles, limit {limit}: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
