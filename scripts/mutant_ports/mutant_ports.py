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
START_WRAPPER = 'scripts/mutant_ports/start_tb.sv'
START_TOP = 'rxe_start_tb'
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


def load_mutants(path, reference):
    with open(path, 'rb') as channel:
        mutants = tomllib.load(channel).get('mutant', [])
    if not mutants:
        sys.exit(f'{path} lists no mutant')
    names = [mutant['name'] for mutant in mutants]
    if len(set(names)) != len(names) or reference in names:
        sys.exit(f'{path}: mutant names must differ from each other and from {reference}')
    return mutants


def listed_survivors(path, design, reference):
    """The mutants of a list of single edits that are listed as survivors, each edit made on the design's
    file of that name."""
    with open(path) as channel:
        entries = [entry for entry in json.load(channel) if 'survives' in entry]
    if not entries:
        sys.exit(f'{path} lists no survivor')
    mutants = []
    for entry in entries:
        files = [source for source in design['files'] if os.path.basename(source) == entry['file']]
        if len(files) != 1:
            sys.exit(f'{path}: {entry["name"]}: {entry["file"]} is not one source of the design')
        if entry['name'] == reference:
            sys.exit(f'{path}: no mutant may be named {reference}')
        mutants.append({'name': entry['name'], 'change': entry['change'],
                        'edit': [{'file': files[0], 'find': entry['find'], 'replace': entry['replace']}]})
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


def write_copy(folder, design, edits, wrappers, options):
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
        for option in options:
            out.write(option + '\n')
        for name in DEFINES:
            out.write(f'+define+{name}\n')
        for path in kit_models(design['files']):
            out.write(os.path.abspath(path) + '\n')
        for path in design['files'] + design['bench']['files'] + wrappers:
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


def start_states(log):
    """The start record of a run: register name and value, in the order written."""
    with open(log) as channel:
        return [tuple(line.split()[1:3]) for line in channel if line.startswith('START ')]


def start_difference(reference, copy):
    """None when both runs started every recorded register from the same value, else a line on those that did not."""
    expected = start_states(reference)
    seen = start_states(copy)
    if not expected or [name for name, _ in expected] != [name for name, _ in seen]:
        return f'the start records hold {len(expected)} and {len(seen)} registers, not the same ones'
    changed = [f'{name} {value} -> {other}' for (name, value), (_, other) in zip(expected, seen) if value != other]
    if changed:
        return f'{len(changed)} of {len(expected)} registers start apart: {", ".join(changed[:4])}'
    return None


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
        if seen is None:
            return f'the record stops before "{expected}", the run having ended early'
        if previous is None or expected is None or not expected.startswith('P ') or not seen.startswith('P ') \
                or len(expected.split()) != 4 or len(seen.split()) != 4:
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


def build(hook, work, design, name, edits, wrappers, top, options, threads):
    """The copy's bench, built with THREADS threads. Returns the simulation folder, or an error."""
    folder = os.path.join(work, name)
    try:
        files = write_copy(folder, design, edits, wrappers, options)
    except ValueError as error:
        return None, f'{name}: {error}'
    simulation = os.path.join(folder, 'sim')
    with open(os.path.join(folder, 'build.out'), 'w') as out:
        status = subprocess.run([hook, 'build', simulation, files, top], stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, RTLSIM_THREADS=str(threads))).returncode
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


def complete(name, futures, whole=True):
    """Logs by run once all have ended, and a line for each run that left no port record, or
    unless WHOLE, no record at all: a copy's run that stopped early is compared as far as it went."""
    logs = {}
    errors = []
    for key, (log, future) in futures.items():
        status = future.result()
        names, edges, _ = summary(log)
        if names is None or whole and not edges:
            errors.append(f'{name}: {key}: no port record (exit {status}), see {log}')
        logs[key] = log
    return logs, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: build WORK FILE_LIST TOP, run WORK START PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    mutant_lists = parser.add_mutually_exclusive_group(required=True)
    mutant_lists.add_argument('--mutants', help='TOML file of mutants written as edits of the RTL')
    mutant_lists.add_argument('--listed-survivors',
                              help='JSON list of single-edit mutants, of which those listed as survivors')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=3, help='builds and runs at a time')
    parser.add_argument('--against', help='design whose unedited RTL is the reference, in place of the unmutated copy')
    parser.add_argument('--start-record', action='store_true',
                        help='record the holding registers at time zero and require the same start in every copy')
    parser.add_argument('--list-runs', action='store_true', help='print the edges and port changes of every reference run')
    parser.add_argument('--keep-modules', action='store_true',
                        help='build every module instance as a scope of its own (no inlining)')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    reference_design = design
    reference = REFERENCE
    if arguments.against:
        with open(arguments.against) as channel:
            reference_design = json.load(channel)
        reference = 'reference'
    if arguments.mutants:
        mutants = load_mutants(arguments.mutants, reference)
    else:
        mutants = listed_survivors(arguments.listed_survivors, design, reference)
    period = design['clocks'][0]['period_ns']
    runs = [f'{entry} +period_ns={period}' for entry in design['bench']['plusargs']]
    top_source = next(path for path in design['files'] if os.path.basename(path) == design['top'] + '.sv')
    outputs = output_ports(top_source, design['top'])
    os.makedirs(arguments.work, exist_ok=True)

    # REFERENCE DESIGN
    # The reference runs its own bench, which must be the same text as the compared design's.
    if arguments.against:
        reference_source = next(path for path in reference_design['files']
                                if os.path.basename(path) == reference_design['top'] + '.sv')
        problems = []
        if reference_design['top'] != design['top'] or output_ports(reference_source, design['top']) != outputs:
            problems.append(f'{arguments.against} has other outputs than {arguments.design}')
        if reference_design['clocks'][0]['period_ns'] != period:
            problems.append(f'{arguments.against} has another clock period')
        benches = [[open(path).read() for path in entry['bench']['files']] for entry in (reference_design, design)]
        if reference_design['bench']['top'] != design['bench']['top'] or benches[0] != benches[1]:
            problems.append(f'the benches of {arguments.against} and {arguments.design} differ')
        if problems:
            print('\n'.join(problems))
            print('mutant_ports: the designs cannot be compared: FAIL')
            return 1
        print(f'{reference}: {arguments.against}, against {arguments.design} and its edited copies')

    # BUILDS
    wrappers, top = ([WRAPPER, START_WRAPPER], START_TOP) if arguments.start_record else ([WRAPPER], WRAPPER_TOP)

    # A random start value is drawn from the scope that holds the register after inlining and
    # from its name there. Inlining depends on the size of each module, so two designs that
    # differ in one module can start the same register apart unless no module is inlined.
    options = ['-fno-inline'] if arguments.keep_modules else []
    copies = [(reference, reference_design, [])] + [(mutant['name'], design, mutant.get('edit', [])) for mutant in mutants]

    # The copies build side by side, each with its share of the jobs, since the compiler
    # takes most of a build's time.
    build_threads = max(1, arguments.jobs // len(copies))

    def build_copy(copy):
        name, source, edits = copy
        return build(arguments.sim, arguments.work, source, name, edits, wrappers, top, options, build_threads)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        built = dict(zip([name for name, _, _ in copies], pool.map(build_copy, copies)))
    if built[reference][0] is None:
        print(built[reference][1])
        print(f'mutant_ports: the {"reference" if arguments.against else "unmutated copy"} was not built: FAIL')
        return 1

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {name: simulate(arguments.sim, arguments.work, name, simulation, runs, pool)
                   for name, (simulation, _) in built.items() if simulation}

        # REFERENCE COPY
        references, errors = complete(reference, pending[reference])
        names = summary(next(iter(references.values())))[0]
        for key, log in references.items():
            run_names, _, verdict = summary(log)
            if verdict != 'BENCH PASS':
                errors.append(f'{reference}: {key}: the bench does not pass on the {reference} copy, see {log}')
            if run_names != names:
                errors.append(f'{reference}: {key}: the record names other ports')
            if arguments.start_record and not start_states(log):
                errors.append(f'{reference}: {key}: no start record, see {log}')
        recorded = [name for name, _ in names or []]
        if sorted(recorded) != sorted(outputs):
            errors.append(f'the record holds {" ".join(recorded)}, the outputs of {design["top"]} are {" ".join(outputs)}')
        first = next(samples(next(iter(references.values()))), '').split()
        width = sum(size for _, size in names or [])
        if len(first) != 4 or len(first[3]) != (width + 3) // 4:
            errors.append(f'the samples are not {width} bits wide, the sum of the recorded ports')
        if errors:
            pool.shutdown(cancel_futures=True)
            print('\n'.join(errors))
            print(f'mutant_ports: the {reference} copy gave no complete record: FAIL')
            return 1
        edges = sum(summary(log)[1] for log in references.values())
        print(f'{reference}: {len(references)} runs ({len(runs)} bench runs from {len(STARTS)} start states), '
              f'{len(names)} output ports, {edges} edges recorded, every run passes')
        if arguments.list_runs:
            for key, log in references.items():
                changes = sum(1 for line in samples(log) if line.startswith('P '))
                print(f'  {key}: {summary(log)[1]} edges, {changes} samples written, the first and each change')
        if arguments.start_record:
            print(f'{reference}: {len(start_states(next(iter(references.values()))))} holding registers '
                  f'in the start record of every run')

        # MUTATED COPIES
        failed = []
        for mutant in mutants:
            name = mutant['name']
            print(f'{name}: {mutant.get("drawn", mutant.get("change", ""))}')
            simulation, error = built[name]
            if simulation is None:
                print(error)
                print(f'{name}: ERROR, not compared')
                failed.append(name)
                continue
            logs, errors = complete(name, pending[name], whole=False)
            if errors:
                print('\n'.join(errors))
                print(f'{name}: ERROR, not compared')
                failed.append(name)
                continue
            differing = []
            starting = []
            verdicts = {}
            for key, log in logs.items():
                verdict = summary(log)[2] or 'no verdict'
                verdicts[verdict] = verdicts.get(verdict, 0) + 1
                if arguments.start_record:
                    difference = start_difference(references[key], log)
                    if difference:
                        starting.append(key)
                        if len(starting) <= 6:
                            print(f'{name}: start difference in {key}: {difference}')
                difference = first_difference(names, references[key], log)
                if difference:
                    differing.append(key)
                    if len(differing) <= 6:
                        print(f'{name}: port difference in {key}: {difference}')
            bench = ', '.join(f'{verdict} in {count}' for verdict, count in sorted(verdicts.items()))
            if starting:
                failed.append(name)
                print(f'{name}: start difference in {len(starting)} of {len(logs)} runs')
            elif arguments.start_record:
                print(f'{name}: same start record as the {reference} copy in all {len(logs)} runs')
            if differing:
                if name not in failed:
                    failed.append(name)
                print(f'{name}: port difference in {len(differing)} of {len(logs)} runs (bench: {bench})')
            else:
                print(f'{name}: same ports in all {len(logs)} runs (bench: {bench})')

    print(f'mutant_ports: {len(mutants)} mutants, {len(mutants) - len(failed)} with the same ports'
          f'{" and start record" if arguments.start_record else ""}'
          f'{", differing or not compared: " + " ".join(failed) if failed else ""}: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
