#!/usr/bin/env python3
"""Excerpt of a make signoff log for a run record: sign-off's verdict lines and the figure
lines of the project's checks, with every line printed while a check reads a bad input
marked, and the number of bad inputs refused."""
import argparse
import re

VERDICT = re.compile(r'^(PASS|FAIL|N/A|ERROR)  +\w+ |^SIGNOFF ')
FIGURE = re.compile(r'^(scan_shift|four_state|mbist_netlist) rxe|^target: (cluster utilization|outline aspect|'
                    r'widest channel|keep-out share|flat (setup|hold) slack|port register skew|capture lag)|'
                    r'cells over full-load cells, typ|busy over full load, cells and SRAMs, typ|'
                    r'^views: \d+ files|^views: pin tables|^scan_chains .* chain \d+:')
COMMAND = re.compile(r'(tclsh|laypnr|python3|FLOW_DIR=|INPUT_ODB=|^\s*(rm|mkdir|sed|cp) )')
BAD_COMMAND = re.compile(r'/bad|cases/|_bad|-bad')
# A figure line whose text before its first figure was printed already belongs to a bad input,
# since each check prints the release's figures before it reads its bad inputs.
REPEATED = re.compile(r'^target: (flat|port register|capture lag)')

parser = argparse.ArgumentParser()
parser.add_argument('log')
parser.add_argument('--title', required=True)
parser.add_argument('--low-power', action='store_true',
                    help='also the figure lines of release 4.0\'s own checks (capture, port records, mutants, '
                         'latency, unloaded cells, densities, power by group)')
args = parser.parse_args()
if args.low_power:
    FIGURE = re.compile(FIGURE.pattern + r'|^capture rxe_cluster:|^capture-survivors:|^survivor \w+: refused|'
                        r'^latency: \d+ segments|^low_power: same|^reference: \d+ runs|^eco_mutants: \d+ of|'
                        r'^eco_mutants: \d+ of the survivors|^mutant_ports: \d+ mutants|'
                        r'^target: unloaded buffers|^region |^(before|after): groups|^pin_order: .* pins$')

lines = open(args.log, errors='replace').read().split('\n')
verdicts, figures, seen = [], [], set()
bad = False
keys = set()


def refused_next(index):
    """A failing line of a check that runs its bad input with its commands silenced: the
    check's refusal follows within a few lines, before any failed target."""
    for later in lines[index + 1:index + 9]:
        if later.startswith('failed:'):
            return False
        if 'as it must' in later:
            return True
    return False


for index, line in enumerate(lines):
    if COMMAND.search(line) and not line.startswith(('target:', 'views:', 'scan_')):
        bad = bool(BAD_COMMAND.search(line))
    if VERDICT.match(line):
        verdicts.append(line)
        continue
    if not verdicts or not FIGURE.search(line):
        continue
    key = re.split(r' -?\d+\.\d+', line)[0]
    marked = bad or (REPEATED.search(line) is not None and key in keys)
    if args.low_power and line.startswith('capture rxe_cluster:'):
        # The first is the release's netlist; the later ones are its stuck-enable copies and
        # survivor controls, which the refused count and the survivor lines stand for.
        if 'capture rxe_cluster:' in keys:
            continue
        keys.add('capture rxe_cluster:')
    if args.low_power and line.startswith('survivor '):
        marked = True
    if args.low_power and ('FAIL' in line or re.search(r'survived|, [1-9]\d* not$', line)) and refused_next(index):
        marked = True
    keys.add(key)
    if line in seen:
        continue
    seen.add(line)
    figures.append(('[bad input] ' if marked else '') + line)

refused = sum(1 for line in lines if 'as it must' in line)
print(args.title)
print()
print('Lines that begin with [bad input] are printed by a check while it reads a damaged copy of')
print('its input (a netlist, parasitics, constraints or a description) that it must refuse. Their')
print('figures belong to that copy, not to the release. A bad input\'s lines that equal a line of')
print('the release are left out.')
print()
print('\n'.join(verdicts))
print()
print('project checks (lines of the same run)')
print('\n'.join(figures))
print(f'bad inputs refused: {refused}')
