#!/usr/bin/env python3

import argparse
import os
import re
import sys

IDLE_LIMIT = 0.15        # idle over full-load standard-cell power
ONE_BUSY_LIMIT = 0.35    # one cluster busy over full-load power, cells and SRAMs
ANNOTATED_LIMIT = 0.95   # pins of each level with activity from the simulation

NUMBER = r'(-?[0-9.]+(?:e[-+]?\d+)?)'
LINE = re.compile(rf'^power: (\S+) corner (\S+) cells {NUMBER} {NUMBER} {NUMBER} {NUMBER} '
                  rf'sram {NUMBER} {NUMBER} {NUMBER} {NUMBER} pins (\d+) annotated (\d+)$', re.M)
ESTIMATE = '*'


def read_log(path, corner):
    if not os.path.exists(path):
        sys.exit(f'missing power run {path}')
    with open(path) as channel:
        text = channel.read()
    parts = {}
    for match in LINE.finditer(text):
        if match.group(2) != corner:
            sys.exit(f'{path}: corner {match.group(2)}, {corner} expected')
        parts[match.group(1)] = {
            'cells': float(match.group(6)),
            'sram': float(match.group(10)),
            'pins': int(match.group(11)),
            'annotated': int(match.group(12)),
        }
    if 'rxe_top' not in parts or len(parts) != 5:
        sys.exit(f'{path}: power lines for {sorted(parts)}, the top and four clusters expected')
    return parts


def read_window(folder):
    path = os.path.join(folder, 'window.txt')
    if not os.path.exists(path):
        sys.exit(f'missing window {path}')
    with open(path) as channel:
        from_ns, to_ns, cycles, bits, unknown = channel.read().split()
    return float(from_ns), float(to_ns), int(cycles), int(bits), int(unknown)


def total(parts, kind):
    return sum(part[kind] for part in parts.values())


def level_share(parts, level):
    chosen = [part for name, part in parts.items() if (name == 'rxe_top') == (level == 'rxe_top')]
    pins = sum(part['pins'] for part in chosen)
    annotated = sum(part['annotated'] for part in chosen)
    return annotated, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True)
    parser.add_argument('--full', required=True)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--one-busy', required=True)
    parser.add_argument('--corners', nargs='+', required=True, help='the corner of the limits first')
    arguments = parser.parse_args()

    states = [arguments.full, arguments.one_busy, arguments.idle]
    power = {(state, corner): read_log(os.path.join(arguments.work, state, f'{corner}.log'), corner)
             for state in states for corner in arguments.corners}
    failed = 0

    print('Power by load state, from simulation of the routed netlists with their parasitics, in mW')
    print()
    for state in states:
        from_ns, to_ns, cycles, bits, unknown = read_window(os.path.join(arguments.work, state))
        print(f'{state}: window {from_ns:.1f} to {to_ns:.1f} ns ({cycles} cycles), '
              f'{unknown} of {bits} net bits unknown at its start')
    print()

    # POWER BY INSTANCE
    for corner in arguments.corners:
        print(f'{"corner":<7} {"state":<10} {"instance":<11} {"cells":>9} {"SRAMs" + ESTIMATE:>10} '
              f'{"total" + ESTIMATE:>10} {"annotated pins":>22}')
        for state in states:
            parts = power[(state, corner)]
            for name, part in parts.items():
                share = part['annotated'] / part['pins'] if part['pins'] else 0.0
                print(f'{corner:<7} {state:<10} {name:<11} {part["cells"] * 1e3:9.3f} {part["sram"] * 1e3:10.3f} '
                      f'{(part["cells"] + part["sram"]) * 1e3:10.3f} {part["annotated"]:>8} of {part["pins"]:<7} '
                      f'{100 * share:5.1f}%')
            cells = total(parts, 'cells')
            sram = total(parts, 'sram')
            print(f'{corner:<7} {state:<10} {"all":<11} {cells * 1e3:9.3f} {sram * 1e3:10.3f} {(cells + sram) * 1e3:10.3f}')
        print()

    # ANNOTATION
    for state in states:
        for corner in arguments.corners:
            for level in ('rxe_top', 'rxe_cluster'):
                annotated, pins = level_share(power[(state, corner)], level)
                share = annotated / pins if pins else 0.0
                verdict = 'PASS' if share >= ANNOTATED_LIMIT else 'FAIL'
                failed += verdict == 'FAIL'
                print(f'annotated pins, {state}, {corner}, {level}: {100 * share:.2f}% ({annotated} of {pins}), '
                      f'limit {100 * ANNOTATED_LIMIT:.0f}%: {verdict}')
    print()

    # LOAD-STATE LIMITS
    print(f'{ESTIMATE} rests on the SRAMs\' Liberty alone (their internal power), so it is an estimate')
    print()
    for index, corner in enumerate(arguments.corners):
        full = power[(arguments.full, corner)]
        idle = power[(arguments.idle, corner)]
        busy = power[(arguments.one_busy, corner)]
        idle_cells = total(idle, 'cells')
        full_cells = total(full, 'cells')
        busy_all = total(busy, 'cells') + total(busy, 'sram')
        full_all = total(full, 'cells') + total(full, 'sram')
        figures = (
            ('idle cells over full-load cells', idle_cells, full_cells, IDLE_LIMIT, ''),
            ('one busy over full load, cells and SRAMs', busy_all, full_all, ONE_BUSY_LIMIT, ESTIMATE),
        )
        for label, part, whole, limit, mark in figures:
            ratio = part / whole
            text = (f'{label}, {corner}: {100 * ratio:.1f}%{mark} ({part * 1e3:.2f} of {whole * 1e3:.2f} mW), '
                    f'limit {100 * limit:.0f}%')
            if index == 0:
                verdict = 'PASS' if ratio <= limit else 'FAIL'
                failed += verdict == 'FAIL'
                print(f'{text}: {verdict}')
            else:
                print(f'{text}, for the record')
    print('power-states: ' + ('FAIL' if failed else 'PASS'))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
