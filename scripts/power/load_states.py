#!/usr/bin/env python3

import argparse
import os
import re
import sys

IDLE_LIMIT = 0.15        # idle over full-load standard-cell power
ONE_BUSY_LIMIT = 0.35    # one cluster busy over full-load power, cells and SRAMs

LINE = re.compile(r'^power: (\S+) cells (\S+) sram (\S+) total (\S+) nets (\d+) of (\d+) '
                  r'outputs by instance (\d+) parasitics (.*)$', re.M)


def read_log(path):
    if not os.path.exists(path):
        sys.exit(f'missing power run {path}')
    with open(path) as channel:
        found = {}
        for match in LINE.finditer(channel.read()):
            found[match.group(1)] = {
                'cells': float(match.group(2)),
                'sram': float(match.group(3)),
                'nets': int(match.group(5)),
                'listed': int(match.group(6)),
                'parasitics': match.group(8),
            }
    return found


def state_power(work, state, clusters):
    cluster_runs = read_log(os.path.join(work, state, 'cluster.log'))
    top_runs = read_log(os.path.join(work, state, 'top.log'))
    if 'rxe_top' not in top_runs:
        sys.exit(f'{state}: no power line for the top')
    # The top's macro group holds the clusters' abstracts, which are counted from their
    # own runs instead, so only the top's cells are taken from it.
    parts = {'rxe_top': {**top_runs['rxe_top'], 'sram': 0.0}}
    for name in clusters:
        if name not in cluster_runs:
            sys.exit(f'{state}: no power line for {name}')
        parts[name] = cluster_runs[name]
    cells = sum(part['cells'] for part in parts.values())
    sram = sum(part['sram'] for part in parts.values())
    return {'cells': cells, 'sram': sram, 'total': cells + sram, 'parts': parts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--one-busy', required=True)
    parser.add_argument('--clusters', nargs='+', required=True)
    arguments = parser.parse_args()

    states = [arguments.full, arguments.one_busy, arguments.idle]
    power = {state: state_power(arguments.work, state, arguments.clusters) for state in states}

    print('Power by load state at the typical corner, in mW')
    print()
    print(f'{"state":<10} {"instance":<12} {"cells":>9} {"SRAMs":>9} {"total":>9}  nets annotated   parasitics')
    for state in states:
        for name, part in power[state]['parts'].items():
            print(f'{state:<10} {name:<12} {part["cells"] * 1e3:9.3f} {part["sram"] * 1e3:9.3f} '
                  f'{(part["cells"] + part["sram"]) * 1e3:9.3f}  {part["nets"]:>6} of {part["listed"]:<6} {part["parasitics"]}')
        figures = power[state]
        print(f'{state:<10} {"all":<12} {figures["cells"] * 1e3:9.3f} {figures["sram"] * 1e3:9.3f} {figures["total"] * 1e3:9.3f}')
        print()

    notes = []
    if any('estimated' in part['parasitics'] for state in states for part in power[state]['parts'].values()):
        notes.append('parasitics estimated from placement for some instances')
    notes.append('SRAM power from the kit Liberty alone')
    print('estimate: ' + ', '.join(notes))
    print()

    full = power[arguments.full]
    idle_ratio = power[arguments.idle]['cells'] / full['cells']
    busy_ratio = power[arguments.one_busy]['total'] / full['total']
    failed = 0
    for label, ratio, limit in (('idle cells over full-load cells', idle_ratio, IDLE_LIMIT),
                                ('one busy over full load, cells and SRAMs', busy_ratio, ONE_BUSY_LIMIT)):
        verdict = 'PASS' if ratio <= limit else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'{label}: {100 * ratio:.1f}%, limit {100 * limit:.0f}%: {verdict}')
    print('power-states: ' + ('FAIL' if failed else 'PASS'))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
