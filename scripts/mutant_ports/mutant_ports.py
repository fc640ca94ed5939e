#!/usr/bin/env python3

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'power'))
from activity import kit_models  # noqa: E402

WRAPPER = 'scripts/mutant_ports/ports_tb.sv'
WRAPPER_TOP = 'rxe_ports_tb'
DEFINES = ['FUNCTIONAL']
REFERENCE = 'unmutated'

# Start states of every run: the two constant ones and one random, each the same for the
# unmutated and the mutated copy.
STARTS = ['zeros', 'ones', 'random:1']


def output_ports(path, top):
    """Names of the top's outputs, from its module header."""
    with open(path) as channel:
        text = re.sub(r'//[^\n]*', '', channel.read())
    header = re.search(rf'\bmodule\s+{top}\b.*?\((.*?)\);', text, re.S)
    if not header:
        sys.exit(f'no module {top} in {path}')
    return re.findall(r'\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)*(\w+)', header.group(1))


def load_mutants(path):
    with open(path, 'rb') as channel:
        mutants = tomllib.load(channel).get('mutant', [])
    if not mutants:
        sys.exit(f'{path} lists no mutant')
    names = [mutant['name'] for mutant in mutants]
    if len(set(names)) != len(names) or REFERENCE in names:
        sys.exit(f'{path}: mutant names must differ from each other and from {REFERENCE}')
    return mutants


def mutated_sources(sources, edits):
    """Text of every source with the edits applied; an edit whose text does not occur exactly once stops the run."""
    texts = {}
    for source in sources:
        with open(source) as channel:
            texts[source] = channel.read()
    for edit in edits:
        if edit['file'] not in texts:
            raise ValueError(f'{edit["file"]} is not a source of the design')
        count = texts[edit['file']].count(edit['find'])
        if count != 1:
            first = edit['find'].strip().splitlines()[0] if edit['find'].strip() else '(empty)'
            raise ValueError(f'{edit["file"]}: the text "{first}" occurs {count} times, not once')
        texts[edit['file']] = texts[edit['file']].replace(edit['find'], edit['replace'])
    return texts


def write_copy(folder, design, edits):
    """A copy of the design's RTL with the edits, and the file list of the port bench over it."""
    sources = design['files'] + [path for path in design['bench']['files'] if path.startswith('rtl/')]
    texts = mutated_sources(list(dict.fromkeys(sources)), edits)
    copies = {}
    for source, text in texts.items():
        copy = os.path.join(folder, 'rtl', os.path.basename(source))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        if not os.path.exists(copy) or open(copy).read() != text:
            with open(copy, 'w') as out:
                out.write(text)
        copies[source] = os.path.abspath(copy)
    files = os.path.join(folder, 'files.f')
    with open(files, 'w') as out:
        for name in DEFINES:
            out.write(f'+define+{name}\n')
        for path in kit_models(design['files']):
            out.write(os.path.abspath(path) + '\n')
        for path in design['files'] + design['bench']['files'] + [WRAPPER]:
            out.write(copies.get(path, os.path.abspath(path)) + '\n')
    return files


def run_name(plusargs, start):
    words = [word.lstrip('+').replace('=', '-').replace(',', '-') for word in plusargs.split()]
    return '_'.join(words + [start.replace(':', '-')])


def run_one(hook, simulation, start, plusargs, log):
    with open(log, 'w') as out:
        status = subprocess.run([hook, 'run', simulation, start] + plusargs, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    return status


def summary(log):
    """Port names and widths, edges recorded and the bench's verdict."""
    names = None
    edges = None
    verdict = None
    with open(log) as channel:
        for line in channel:
            if line.startswith('P '):
                continue
            match = re.match(r'^PORTS (\d+) edges$', line)
            if match:
                edges = int(match.group(1))
            elif line.startswith('PORTS '):
                names = [(field.split(':')[0], int(field.split(':')[1])) for field in line.split()[1:]]
            elif line.strip() in ('BENCH PASS', 'BENCH FAIL'):
                verdict = line.strip()
    return names, edges, verdict


def samples(log):
    with open(log) as channel:
        for line in channel:
            if line.startswith('P ') or line.startswith('PORTS ') and line.rstrip().endswith(' edges'):
                yield line.rstrip('\n')


def decode(names, value):
    """Each port's value from one sample's hex, the first name being the most significant."""
    bits = int(value, 16)
    width = sum(size for _, size in names)
    fields = {}
    for name, size in names:
        width -= size
        fields[name] = (bits >> width) & ((1 << size) - 1)
    return fields


def first_difference(names, reference, mutated):
    """None when both logs hold the same samples, else a line on the first sample that differs."""
    previous = None
    for expected, seen in itertools.zip_longest(samples(reference), samples(mutated)):
        if expected == seen:
            previous = expected
            continue
        if previous is None or expected is None or seen is None or not expected.startswith('P ') \
                or not seen.startswith('P '):
            return f'the records part at "{expected}" against "{seen}"'
        _, edge_expected, time_expected, value_expected = expected.split()
        _, edge_seen, time_seen, value_seen = seen.split()
        edge, time = edge_expected, time_expected

        # A sample written in one copy alone is a change there from the last common value.
        if int(edge_seen) < int(edge_expected):
            edge, time, value_expected = edge_seen, time_seen, previous.split()[3]
        elif int(edge_expected) < int(edge_seen):
            value_seen = previous.split()[3]
        ports_expected = decode(names, value_expected)
        ports_seen = decode(names, value_seen)
        changed = [f'{name} {ports_expected[name]:x} -> {ports_seen[name]:x}' for name, _ in names
                   if ports_expected[name] != ports_seen[name]]
        return f'edge {edge} ({time} ns): {", ".join(changed)}'
    return None


def build(hook, work, design, name, edits):
    """The copy's bench, built with one thread. Returns the simulation folder, or an error."""
    folder = os.path.join(work, name)
    try:
        files = write_copy(folder, design, edits)
    except ValueError as error:
        return None, f'{name}: {error}'
    simulation = os.path.join(folder, 'sim')
    with open(os.path.join(folder, 'build.out'), 'w') as out:
        status = subprocess.run([hook, 'build', simulation, files, WRAPPER_TOP], stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, RTLSIM_THREADS='1')).returncode
    if status != 0:
        return None, f'{name}: the build failed, see {simulation}/build.log'
    return simulation, None


def simulate(hook, work, name, simulation, runs, pool):
    """Every run from every start state, on the pool. Returns the futures of the logs by run."""
    folder = os.path.join(work, name, 'runs')
    os.makedirs(folder, exist_ok=True)
    futures = {}
    for plusargs, start in itertools.product(runs, STARTS):
        key = run_name(plusargs, start)
        log = os.path.join(folder, key + '.log')
        futures[key] = (log, pool.submit(run_one, hook, simulation, start, plusargs.split(), log))
    return futures


def complete(name, futures):
    """Logs by run once all have ended, and a line for each run that left no port record."""
    logs = {}
    errors = []
    for key, (log, future) in futures.items():
        status = future.result()
        names, edges, _ = summary(log)
        if names is None or not edges:
            errors.append(f'{name}: {key}: no port record (exit {status}), see {log}')
        logs[key] = log
    return logs, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: build WORK FILE_LIST TOP, run WORK START PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    parser.add_argument('--mutants', required=True, help='TOML file of mutants written as edits of the RTL')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=3, help='builds and runs at a time')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    mutants = load_mutants(arguments.mutants)
    period = design['clocks'][0]['period_ns']
    runs = [f'{entry} +period_ns={period}' for entry in design['bench']['plusargs']]
    top_source = next(path for path in design['files'] if os.path.basename(path) == design['top'] + '.sv')
    outputs = output_ports(top_source, design['top'])
    os.makedirs(arguments.work, exist_ok=True)

    # BUILDS
    copies = [(REFERENCE, [])] + [(mutant['name'], mutant.get('edit', [])) for mutant in mutants]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        built = dict(zip([name for name, _ in copies],
                         pool.map(lambda copy: build(arguments.sim, arguments.work, design, *copy), copies)))
    if built[REFERENCE][0] is None:
        print(built[REFERENCE][1])
        print('mutant_ports: the unmutated copy was not built: FAIL')
        return 1

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {name: simulate(arguments.sim, arguments.work, name, simulation, runs, pool)
                   for name, (simulation, _) in built.items() if simulation}

        # UNMUTATED COPY
        reference, errors = complete(REFERENCE, pending[REFERENCE])
        names = summary(next(iter(reference.values())))[0]
        for key, log in reference.items():
            run_names, _, verdict = summary(log)
            if verdict != 'BENCH PASS':
                errors.append(f'{REFERENCE}: {key}: the bench does not pass on the unmutated copy, see {log}')
            if run_names != names:
                errors.append(f'{REFERENCE}: {key}: the record names other ports')
        recorded = [name for name, _ in names or []]
        if sorted(recorded) != sorted(outputs):
            errors.append(f'the record holds {" ".join(recorded)}, the outputs of {design["top"]} are {" ".join(outputs)}')
        first = next(samples(next(iter(reference.values()))), '').split()
        width = sum(size for _, size in names or [])
        if len(first) != 4 or len(first[3]) != (width + 3) // 4:
            errors.append(f'the samples are not {width} bits wide, the sum of the recorded ports')
        if errors:
            pool.shutdown(cancel_futures=True)
            print('\n'.join(errors))
            print('mutant_ports: the unmutated copy gave no complete record: FAIL')
            return 1
        edges = sum(summary(log)[1] for log in reference.values())
        print(f'{REFERENCE}: {len(reference)} runs ({len(runs)} bench runs from {len(STARTS)} start states), '
              f'{len(names)} output ports, {edges} edges recorded, every run passes')

        # MUTATED COPIES
        failed = []
        for mutant in mutants:
            name = mutant['name']
            print(f'{name}: {mutant.get("drawn", "")}')
            simulation, error = built[name]
            if simulation is None:
                print(error)
                print(f'{name}: ERROR, not compared')
                failed.append(name)
                continue
            logs, errors = complete(name, pending[name])
            if errors:
                print('\n'.join(errors))
                print(f'{name}: ERROR, not compared')
                failed.append(name)
                continue
            differing = []
            verdicts = {}
            for key, log in logs.items():
                verdict = summary(log)[2] or 'no verdict'
                verdicts[verdict] = verdicts.get(verdict, 0) + 1
                difference = first_difference(names, reference[key], log)
                if difference:
                    differing.append(key)
                    if len(differing) <= 6:
                        print(f'{name}: port difference in {key}: {difference}')
            bench = ', '.join(f'{verdict} in {count}' for verdict, count in sorted(verdicts.items()))
            if differing:
                failed.append(name)
                print(f'{name}: port difference in {len(differing)} of {len(logs)} runs (bench: {bench})')
            else:
                print(f'{name}: same ports in all {len(logs)} runs (bench: {bench})')

    print(f'mutant_ports: {len(mutants)} mutants, {len(mutants) - len(failed)} with the same ports'
          f'{", differing or not compared: " + " ".join(failed) if failed else ""}: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
