#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatten  # noqa: E402

WRAPPER = 'scripts/power/activity_tb.sv'
WRAPPER_TOP = 'rxe_activity_tb'
SCOPE = 'rxe_activity_tb/bench/dut'
CLUSTERS = ['u_cluster0', 'u_cluster1', 'u_cluster2', 'u_cluster3']


def kit_models(sources):
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    models = [os.path.join(kit, 'sg13g2_stdcell', 'verilog', 'sg13g2_stdcell.v'),
              os.path.join(kit, 'sg13g2_stdcell', 'verilog', 'sg13g2_udp.v')]
    macros = set()
    for source in sources:
        with open(source) as channel:
            macros.update(re.findall(r'\bRM_IHPSG13_\w+', channel.read()))
    macros = sorted(name for name in macros if not name.startswith('RM_IHPSG13_1P_core'))
    models += [os.path.join(kit, 'sg13g2_sram', 'verilog', name + '.v') for name in macros]
    if macros:
        models.append(os.path.join(kit, 'sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'))
    for model in models:
        if not os.path.exists(model):
            sys.exit(f'missing model {model}')
    return models


def run(hook, work, files, plusargs, log):
    command = [hook, work, files, WRAPPER_TOP] + plusargs
    with open(log, 'w') as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as channel:
        return status, channel.read()


def figure(text, name):
    match = re.search(rf'^FIGURE {name} (\S+)', text, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: WORK FILE_LIST TOP PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--state', action='append', required=True, help='a run of the testbench, by its test name')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    bench = design['bench']
    sources = design['files'] + bench['files']
    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, 'files.f')
    with open(files, 'w') as out:
        for path in kit_models(design['files']) + sources + [WRAPPER]:
            out.write(os.path.abspath(path) + '\n')
    build = os.path.join(arguments.work, 'sim')
    period = design['clocks'][0]['period_ns']

    for state in arguments.state:
        runs = [entry.split() for entry in bench['plusargs'] if f'+test={state}' in entry.split()]
        if len(runs) != 1:
            sys.exit(f'{state}: no single testbench run with +test={state}')
        plusargs = runs[0] + [f'+period_ns={period}']
        folder = os.path.join(arguments.work, state)
        os.makedirs(folder, exist_ok=True)

        # FIRST PASS
        # The whole run, which must pass and prints the window of its load state.
        status, text = run(arguments.sim, build, files, plusargs, os.path.join(folder, 'run.log'))
        if status != 0 or not re.search(r'^BENCH PASS$', text, re.M) or re.search(r'^BENCH FAIL', text, re.M):
            sys.exit(f'{state}: the testbench run failed (status {status}), see {folder}/run.log')
        from_ns = figure(text, f'{state}_from_ns')
        to_ns = figure(text, f'{state}_to_ns')
        if from_ns is None or to_ns is None or to_ns <= from_ns:
            sys.exit(f'{state}: no window printed as FIGURE {state}_from_ns and {state}_to_ns')

        # SECOND PASS
        # The same run with the same seed, dumped over the window and stopped at its end.
        saif = os.path.join(folder, 'activity.saif')
        window = [f'+activity_from_ns={from_ns}', f'+activity_to_ns={to_ns}', f'+activity_file={saif}']
        status, text = run(arguments.sim, build, files, plusargs + window, os.path.join(folder, 'dump.log'))
        if status != 0 or not os.path.exists(saif):
            sys.exit(f'{state}: the activity run failed (status {status}), see {folder}/dump.log')

        tables = {name: os.path.join(folder, name + '.tsv') for name in CLUSTERS}
        own = os.path.join(folder, 'rxe_top.tsv')
        flatten.split(saif, SCOPE, from_ns, to_ns, tables, own)
        with open(os.path.join(folder, 'window.txt'), 'w') as out:
            out.write(f'{from_ns} {to_ns}\n')
        print(f'activity: {state} from {from_ns:.1f} to {to_ns:.1f} ns ({" ".join(plusargs)})')


if __name__ == '__main__':
    main()
