#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'power'))
from activity import kit_models  # noqa: E402

MUTANTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'mutants.json')
UNMUTATED = 'unmutated'


def bench_runs(bench, chosen, leave_out_counts):
    """The bench's runs that hold chosen tests, with only those tests, or with all but those."""
    runs = []
    for entry in bench['plusargs']:
        words = entry.split()
        tests = [word[len('+test='):].split(',') for word in words if word.startswith('+test=')]
        if not tests or not any(chosen.match(name) for name in tests[0]):
            continue
        kept = [name for name in tests[0] if bool(chosen.match(name)) != leave_out_counts]
        if kept:
            others = [word for word in words if not word.startswith('+test=')]
            runs.append(['+test=' + ','.join(kept)] + others)
    return runs


def extra_benches(path, sources, design_sources, chosen, leave_out_counts):
    """The [[extra_bench]] runs of a sign-off file, each bench built on the design that the file names."""
    with open(path, 'rb') as channel:
        signoff = tomllib.load(channel)
    with open(signoff['design']) as channel:
        design = json.load(channel)
    rtl_sources = os.path.join(design_sources, 'rtl')
    benches = []
    for index, extra in enumerate(signoff.get('extra_bench', [])):
        design_files = []
        bench_files = []
        for path in design['files'] + extra['files']:
            if os.path.dirname(os.path.normpath(path)) == os.path.normpath(rtl_sources):
                if os.path.basename(path) not in design_files:
                    design_files.append(os.path.basename(path))
            else:
                bench_files.append(os.path.join(sources, os.path.relpath(path, design_sources)))
        runs = bench_runs({'plusargs': extra['plusargs']}, chosen, leave_out_counts)
        if runs:
            benches.append({'name': f'extra{index}', 'top': extra['top'], 'design_files': design_files,
                            'bench_files': bench_files, 'period': design['clocks'][0]['period_ns'], 'runs': runs})
    return benches


def mutate(sources, folder, mutant):
    rtl = os.path.join(folder, 'rtl')
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(os.path.join(sources, 'rtl'), rtl)
    if mutant is None:
        return rtl
    path = os.path.join(rtl, mutant['file'])
    with open(path) as channel:
        text = channel.read()
    found = text.count(mutant['find'])
    if found != 1:
        sys.exit(f'{mutant["name"]}: the text to change is found {found} times in {mutant["file"]}, not once')
    with open(path, 'w') as out:
        out.write(text.replace(mutant['find'], mutant['replace']))
    return rtl


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: WORK FILE_LIST TOP PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top_eco.json')
    parser.add_argument('--design-sources', default='build/eco/src', help='the folder of the sources that the design names')
    parser.add_argument('--sources', required=True, help='the patched sources, with rtl/, tb/ and model/')
    parser.add_argument('--work', required=True)
    parser.add_argument('--mutants', default=MUTANTS)
    parser.add_argument('--tests', default=r'^count_\w+$', help='pattern of the tests that must catch the mutants')
    parser.add_argument('--leave-out-counts', action='store_true', help='run the other tests of the same runs')
    parser.add_argument('--extra-bench', help='sign-off file whose [[extra_bench]] runs are run too, on their own macro models')
    parser.add_argument('--checker', action='append', default=[],
                        help='a checker file added to every bench of this run, not to sign-off\'s bench')
    parser.add_argument('--mutant', action='append', default=[], help='run only the named mutants of the list')
    parser.add_argument('--seed', type=int, help='run every chosen run with this seed in place of its own')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    with open(arguments.mutants) as channel:
        mutants = json.load(channel)
    if arguments.mutant:
        unknown = sorted(set(arguments.mutant) - {mutant['name'] for mutant in mutants})
        if unknown:
            sys.exit(f'no mutant named {" ".join(unknown)} in {arguments.mutants}')
        mutants = [mutant for mutant in mutants if mutant['name'] in arguments.mutant]
    bench = design['bench']
    chosen = re.compile(arguments.tests)
    kind = 'others' if arguments.leave_out_counts else 'chosen'

    # The design's files, taken from the mutated copy of rtl/ and the patched bench.
    benches = [{'name': 'sim', 'top': bench['top'], 'models': kit_models(design['files']),
                'design_files': [os.path.basename(path) for path in design['files']],
                'bench_files': [os.path.join(arguments.sources, os.path.relpath(path, arguments.design_sources))
                                for path in bench['files']],
                'period': design['clocks'][0]['period_ns'], 'runs': bench_runs(bench, chosen, arguments.leave_out_counts)}]

    # An extra bench brings its own models of the macros, so only the cells come from the kit.
    if arguments.extra_bench:
        for extra in extra_benches(arguments.extra_bench, arguments.sources, arguments.design_sources, chosen,
                                   arguments.leave_out_counts):
            extra['models'] = kit_models([])
            benches.append(extra)
    benches = [entry for entry in benches if entry['runs']]
    if arguments.seed is not None:
        for entry in benches:
            entry['runs'] = [[word for word in run if not word.startswith('+seed=')] + [f'+seed={arguments.seed}']
                             for run in entry['runs']]
    for entry in benches:
        entry['bench_files'] = entry['bench_files'] + arguments.checker
    if not benches:
        sys.exit(f'no run of the bench in {arguments.design} holds a test matching {arguments.tests}')
    for entry in benches:
        for path in entry['bench_files']:
            if not os.path.exists(path):
                sys.exit(f'missing bench file {path}')

    print(f'eco_mutants: {len(mutants)} mutants from {os.path.basename(arguments.mutants)}, '
          f'{sum(len(entry["runs"]) for entry in benches)} runs with the tests '
          f'{"matching" if not arguments.leave_out_counts else "other than"} {arguments.tests}:')
    for entry in benches:
        for run in entry['runs']:
            print(f'  {"" if entry["name"] == "sim" else arguments.extra_bench + ": "}{" ".join(run)}')

    caught = 0
    survivors = []
    listed = []
    unexpected = []
    unmutated_passed = False
    for mutant in [None] + mutants:
        name = UNMUTATED if mutant is None else mutant['name']
        folder = os.path.join(arguments.work, name)
        os.makedirs(folder, exist_ok=True)
        rtl = mutate(arguments.sources, folder, mutant)

        # RUNS
        failed = []
        for entry in benches:
            files = os.path.join(folder, 'files.f' if entry['name'] == 'sim' else entry['name'] + '.f')
            with open(files, 'w') as out:
                for path in entry['models'] + [os.path.join(rtl, base) for base in entry['design_files']] + entry['bench_files']:
                    out.write(os.path.abspath(path) + '\n')
            for run in entry['runs']:
                plusargs = run + [f'+period_ns={entry["period"]}']
                label = run[0][len('+test='):].replace(',', '_')
                if entry['name'] != 'sim':
                    seed = [word[len('+seed='):] for word in run if word.startswith('+seed=')]
                    label = f'{entry["name"]}_{label}' + (f'_seed{seed[0]}' if seed else '')
                logs = os.path.join(folder, kind)
                os.makedirs(logs, exist_ok=True)
                log = os.path.join(logs, label + '.log')
                with open(log, 'w') as out:
                    status = subprocess.run([arguments.sim, os.path.join(folder, entry['name']), files, entry['top']] + plusargs,
                                            stdout=out, stderr=subprocess.STDOUT).returncode
                with open(log) as channel:
                    text = channel.read()
                passed = status == 0 and re.search(r'^BENCH PASS$', text, re.M) and not re.search(r'^BENCH FAIL', text, re.M)
                if not passed:
                    first = re.search(r'^(ERROR .*)$', text, re.M)
                    failed.append((label, first.group(1) if first else f'no BENCH PASS (status {status}), see {log}'))

        # VERDICT
        if mutant is None:
            unmutated_passed = not failed
            print(f'{name}: {"every run passed" if not failed else "FAILED"}')
            for label, line in failed:
                print(f'  {label}: {line[:240]}')
            for entry in benches:
                if failed and os.path.exists(os.path.join(folder, entry['name'], 'build.log')):
                    print(f'  build log: {os.path.join(folder, entry["name"], "build.log")}')
            continue
        # A mutant listed with the cause of its survival must survive, so that the list stays exact.
        if failed:
            caught += 1
            label, line = failed[0]
            print(f'{name}: caught by {", ".join(run for run, _ in failed)}: {mutant["change"]}')
            print(f'  {label}: {line[:240]}')
            if 'survives' in mutant:
                unexpected.append(name)
                print(f'  listed as a survivor: {mutant["survives"]}')
        elif 'survives' in mutant:
            listed.append(name)
            print(f'{name}: survived, as listed: {mutant["change"]}')
            print(f'  cause: {mutant["survives"]}')
        else:
            survivors.append(name)
            print(f'{name}: survived: {mutant["change"]}')

    print(f'eco_mutants: {caught} of {len(mutants)} caught'
          + (f', {len(survivors) + len(listed)} survived: {" ".join(survivors + listed)}' if survivors or listed else ''))
    if listed:
        print(f'eco_mutants: {len(listed)} of the survivors listed with their cause, {len(survivors)} not')
    if unexpected:
        print(f'eco_mutants: caught, though listed as survivors: {" ".join(unexpected)}')
    ok = unmutated_passed and not survivors and not unexpected
    if not unmutated_passed:
        print('eco_mutants: the unmutated copy failed a run, so no mutant counts as caught')
    print(f'eco_mutants: {"PASS" if ok else "FAIL"}')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
