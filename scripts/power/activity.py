#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

WRAPPER = 'scripts/power/activity_tb.sv'
WRAPPER_TOP = 'rxe_activity_tb'
DEFINES = ['FUNCTIONAL']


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


def packages(sources):
    """Design files that hold packages and no module, which the testbench may import."""
    found = []
    for source in sources:
        with open(source) as channel:
            text = re.sub(r'//[^\n]*', '', channel.read())
        if re.search(r'^\s*package\b', text, re.M) and not re.search(r'^\s*module\b', text, re.M):
            found.append(source)
    return found


def run(hook, work, files, plusargs, log):
    status = subprocess.run([hook, work, WRAPPER_TOP, files] + plusargs).returncode
    output = os.path.join(work, 'sim.log')
    if not os.path.exists(output):
        return status, ''
    shutil.copy(output, log)
    with open(log) as channel:
        return status, channel.read()


def figure(text, name):
    match = re.search(rf'^FIGURE {name} (\S+)', text, re.M)
    return float(match.group(1)) if match else None


def dump_summary(path):
    """Bits dumped, bits unknown at the dump's start, and the time of its last step in ps."""
    widths = {}
    unknown = 0
    scale = None
    with open(path) as channel:
        for line in channel:
            if line.startswith('$timescale'):
                unit = re.search(r'(\d+)\s*(fs|ps|ns)', line)
                scale = int(unit.group(1)) * {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3}[unit.group(2)]
            elif line.startswith('$var'):
                fields = line.split()
                widths[fields[3]] = int(fields[2])
            elif line.startswith('$dumpvars'):
                break
        for line in channel:
            if line.startswith('$end'):
                break
            if line[0] == 'b':
                value, code = line[1:].split()
                if value[0] in 'xXzZ':
                    value = value[0] * (widths[code] - len(value)) + value
                unknown += sum(value.count(symbol) for symbol in 'xXzZ')
            elif line[0] in 'xXzZ':
                unknown += 1
    with open(path, 'rb') as channel:
        channel.seek(0, os.SEEK_END)
        channel.seek(max(0, channel.tell() - 65536))
        steps = re.findall(rb'^#(\d+)', channel.read(), re.M)
    if scale is None or not widths or not steps:
        sys.exit(f'{path}: no timescale, variables or time steps')
    return sum(widths.values()), unknown, int(steps[-1]) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator hook: WORK TOP FILE_LIST PLUSARGS')
    parser.add_argument('--design', default='designs/rxe_top.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--netlist', action='append', required=True, help="the top's netlist, then the cluster's")
    parser.add_argument('--state', action='append', required=True, help='a run of the testbench, by its test name')
    parser.add_argument('--plusargs', action='append', default=[], metavar='STATE=ARGS',
                        help='plusargs added to the run of one state')
    arguments = parser.parse_args()

    with open(arguments.design) as channel:
        design = json.load(channel)
    bench = design['bench']
    extra = {}
    for entry in arguments.plusargs:
        state, _, words = entry.partition('=')
        extra[state] = words.split()

    os.makedirs(arguments.work, exist_ok=True)
    files = os.path.join(arguments.work, 'files.f')
    sources = (kit_models(arguments.netlist) + packages(design['files']) + arguments.netlist
               + bench['files'] + [WRAPPER])
    with open(files, 'w') as out:
        for name in DEFINES:
            out.write(f'+define+{name}\n')
        for path in sources:
            out.write(os.path.abspath(path) + '\n')
    build = os.path.join(arguments.work, 'sim')
    period = design['clocks'][0]['period_ns']

    for state in arguments.state:
        runs = [entry.split() for entry in bench['plusargs'] if f'+test={state}' in entry.split()]
        if len(runs) != 1:
            sys.exit(f'{state}: no single testbench run with +test={state}')
        plusargs = runs[0] + extra.get(state, []) + [f'+period_ns={period}']
        folder = os.path.join(arguments.work, state)
        os.makedirs(folder, exist_ok=True)

        # WHOLE RUN
        # The netlists from reset through the table load and the state's traffic to the
        # testbench's verdict, which must pass and prints the state's window.
        status, text = run(arguments.sim, build, files, plusargs, os.path.join(folder, 'run.log'))
        if status != 0 or not re.search(r'^BENCH PASS$', text, re.M) or re.search(r'^BENCH FAIL', text, re.M):
            sys.exit(f'{state}: the netlist run failed (status {status}), see {folder}/run.log')
        from_ns = figure(text, f'{state}_from_ns')
        to_ns = figure(text, f'{state}_to_ns')
        if from_ns is None or to_ns is None or to_ns <= from_ns:
            sys.exit(f'{state}: no window printed as FIGURE {state}_from_ns and {state}_to_ns')

        # WINDOW
        # The same run with the same seeds, dumped over the window and stopped at its end.
        dump = os.path.abspath(os.path.join(folder, 'activity.vcd'))
        if os.path.exists(dump):
            os.remove(dump)
        window = [f'+activity_from_ns={from_ns}', f'+activity_to_ns={to_ns}', f'+activity_file={dump}']
        status, text = run(arguments.sim, build, files, plusargs + window, os.path.join(folder, 'dump.log'))
        if status != 0 or not re.search(r'^ACTIVITY to ', text, re.M) or not os.path.exists(dump):
            sys.exit(f'{state}: the dump run failed (status {status}), see {folder}/dump.log')
        bits, unknown, last_ps = dump_summary(dump)
        if abs(last_ps / 1e3 - to_ns) > 0.01:
            sys.exit(f'{state}: the dump ends at {last_ps / 1e3:.1f} ns, the window at {to_ns:.1f} ns')

        cycles = (to_ns - from_ns) / period
        with open(os.path.join(folder, 'window.txt'), 'w') as out:
            out.write(f'{from_ns} {to_ns} {cycles:.0f} {bits} {unknown}\n')
        print(f'activity: {state} from {from_ns:.1f} to {to_ns:.1f} ns ({cycles:.0f} cycles), '
              f'{bits} net bits dumped, {unknown} unknown at the start ({" ".join(plusargs)})')


if __name__ == '__main__':
    main()
