#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import sys
from collections import defaultdict

# GROUPS
# Instance-name patterns of each level, first match wins, and * and ? are the only
# wildcards. A pattern that starts with "cell:" matches the cell instead of the name.
# Tool-named cells (buffers, repair and hold cells, synthesized logic) match nothing and
# take the group of the registers that their outputs reach, see attribute().
CLUSTER_GROUPS = [
    ('word store', ['g_flow[*].u_buffer.word_*', 'g_flow[*].u_buffer.g_word[*].*']),
    ('head words', ['g_flow[*].u_buffer.head_data_q*', 'g_flow[*].u_buffer.head_bytes_q*',
                    'g_flow[*].u_buffer.head_last_q*', 'g_flow[*].u_buffer.u_head_gate.*']),
    ('segment contexts and tags', ['g_flow[*].u_buffer.context_q*', 'g_flow[*].u_buffer.tag_q*',
                                   'g_flow[*].u_buffer.g_segment[*].*']),
    ('other flow-buffer logic', ['g_flow[*].u_buffer.*']),
    ('SRAMs', ['cell:RM_IHPSG13_*']),
    ('lanes', ['g_lane[*].u_lane.*']),
    ('class map path', ['u_classifier.*']),
    ('verdict registers', ['u_verdict_builder.*']),
    ('BIST controller', ['u_bist.*', 'access_open_q*']),
    ('clock tree', ['clkbuf_*', 'capture_lag_*', '*.u_ring_clock_mux.*']),
    ('ring node', ['u_ring_node.*']),
    ('access register', ['access_*', 'u_access_gate.*']),
    ('input and output registers', ['in_*_q*', 'mbist_en_q*', 'cred_valid*', 'cred_flow*', 'busy*',
                                    'mbist_done*', 'mbist_fail*']),
    ('spare cells', ['spare_*']),
]

TOP_GROUPS = [
    ('clusters', ['cell:rxe_cluster']),
    ('ingress', ['u_ingress?.*']),
    ('dispatch', ['u_dispatch.*']),
    ('reorder and verdict store', ['u_reorder.*']),
    ('egress', ['u_egress.*']),
    ('clock tree', ['clkbuf_*', 'eco_clkbuf_*', 'u_cluster?_clock_delay*', '*.u_ring_clock_mux.*']),
    ('ring head and tail', ['u_ring_head.*', 'u_ring_tail.*']),
    ('boundary registers', ['g_boundary[*].u_boundary.*']),
    ('clock control and gates', ['u_clock_control.*']),
    ('BIST sequencer', ['u_bist_sequencer.*']),
    ('spare cells', ['spare_*']),
]

GROUPS = {'rxe_cluster': CLUSTER_GROUPS, 'rxe_top': TOP_GROUPS}
CLOCK_TREE = 'clock tree'
SHARED = 'shared logic'
OTHER = 'other'
PARTS = ('clock', 'sequential', 'combinational', 'macro')
PORT = '<port>'
HOW = ('by name', 'on clock nets', 'by their loads', 'by their drivers', 'as shared logic', 'reaching no group',
       'unnamed registers', 'without signal pins', 'unnamed, without a layout')


def glob_regex(pattern):
    return re.compile(re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.') + '$')


def compile_groups(table):
    compiled = []
    for group, patterns in table:
        for pattern in patterns:
            field = 'cell' if pattern.startswith('cell:') else 'name'
            compiled.append((group, field, glob_regex(pattern.removeprefix('cell:'))))
    return compiled


def match_group(compiled, name, cell):
    for group, field, regex in compiled:
        if regex.match(cell if field == 'cell' else name):
            return group
    return None


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}          # pin or bus name to input, output, inout
        self.functions = {}           # output pin to its Boolean function
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.data_pins = set()        # pins of the flop's next state outside scan
        self.next_state = ''
        self.test_next_state = None

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split('[')[0])


HEADER = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NAMES = re.compile(r'[A-Za-z_]\w*')


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f'missing Liberty {path}')
        with open(path) as channel:
            text = re.sub(r'/\*.*?\*/', '', channel.read(), flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            bare = re.sub(r'"[^"]*"', '""', line)
            opens, closes = bare.count('{'), bare.count('}')
            header = HEADER.match(line)
            attribute = ATTRIBUTE.match(line)
            if header and opens:
                kind, argument = header.group(1), header.group(2).strip().strip('"')
                stack.append((kind, argument))
                opens -= 1
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell is not None and kind in ('ff', 'latch', 'statetable'):
                    cell.sequential = True
                elif cell is not None and kind == 'memory':
                    cell.macro = True
            elif attribute and cell is not None and stack:
                read_attribute(cell, stack, attribute.group(1), attribute.group(2).strip())
            stack.extend([('', '')] * opens)
            for _ in range(closes):
                if not stack:
                    sys.exit(f'{path}: unbalanced braces')
                kind, _ = stack.pop()
                if kind == 'cell' and len(stack) == 1:
                    cell = None
        if stack:
            sys.exit(f'{path}: unbalanced braces')
    for cell in cells.values():
        state = cell.test_next_state if cell.test_next_state is not None else cell.next_state
        cell.data_pins = set(NAMES.findall(state))
    return cells


def read_attribute(cell, stack, key, value):
    in_test = any(kind == 'test_cell' for kind, _ in stack)
    kind, argument = stack[-1]
    if key == 'is_macro_cell' and value == 'true':
        cell.macro = True
    elif key == 'clock_gating_integrated_cell':
        cell.clock_gate = True
    elif in_test:
        if kind == 'ff' and key == 'next_state':
            cell.test_next_state = value
    elif kind in ('pin', 'bus') and key == 'direction':
        cell.directions[argument] = value
    elif kind == 'pin' and key == 'function':
        cell.functions[argument] = value
    elif kind == 'pin' and key == 'clock' and value == 'true':
        cell.clock_pins.add(argument)
    elif kind == 'ff' and key == 'next_state':
        cell.next_state = value
    elif kind == 'ff' and key == 'clocked_on' or kind == 'latch' and key == 'enable':
        cell.clock_pins.update(NAMES.findall(value))
    elif kind == 'latch' and key == 'data_in':
        cell.next_state = value


def signoff_libraries(folder):
    path = os.path.join(folder, 'power', 'power.tcl')
    if not os.path.exists(path):
        return []
    with open(path) as channel:
        match = re.search(r'set ::so::libs \[list ([^\]]*)\]', channel.read())
    return re.findall(r'"([^"]+)"', match.group(1)) if match else []


# SIGN-OFF FOLDER
def signoff_folder(path):
    """A sign-off folder, or the power/instances.tsv inside one."""
    if os.path.isfile(path):
        return os.path.dirname(os.path.dirname(os.path.abspath(path)))
    return path


def read_instances(folder):
    path = os.path.join(folder, 'power', 'instances.tsv')
    if not os.path.exists(path):
        sys.exit(f'missing {path}')
    rows = {}
    columns = defaultdict(float)
    with open(path) as channel:
        header = channel.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            sys.exit(f'{path}: columns {header}, {expected} expected')
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'{path}:{number}: {len(fields)} fields')
            name, cell = fields[0], fields[1]
            values = [float(field) for field in fields[2:]]
            if name in rows:
                sys.exit(f'{path}:{number}: instance {name} listed twice')
            rows[name] = (cell, *values)
            for key, value in zip(expected[2:], values):
                columns[key] += value
    return rows, columns


def read_report(folder):
    path = os.path.join(folder, 'report.json')
    if not os.path.exists(path):
        sys.exit(f'missing {path}')
    with open(path) as channel:
        report = json.load(channel)
    return report.get('top'), report.get('figures', {})


# LAYOUT
class Layout:
    def __init__(self):
        self.design = None
        self.cells = {}               # instance to cell
        self.nets = {}                # net to [(instance or None for a port, pin)]
        self.clock_nets = set()


def read_def(path):
    layout = Layout()
    section = None
    net = None
    connecting = False
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith('DESIGN '):
                layout.design = stripped.split()[1]
            elif stripped.startswith(('COMPONENTS ', 'NETS ', 'PINS ', 'SPECIALNETS ')):
                section = stripped.split()[0]
                continue
            elif stripped.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS' and stripped.startswith('- '):
                fields = stripped.split()
                layout.cells[fields[1].replace('\\', '')] = fields[2]
            elif section == 'NETS':
                if stripped.startswith('- '):
                    net = stripped.split()[1].replace('\\', '')
                    layout.nets[net] = []
                    connecting = True
                    body = stripped[2 + len(stripped.split()[1]):]
                else:
                    body = stripped
                if net is None:
                    continue
                if connecting:
                    head, plus, _ = body.partition('+')
                    for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                        if instance == 'PIN':
                            layout.nets[net].append((None, pin.replace('\\', '')))
                        else:
                            layout.nets[net].append((instance.replace('\\', ''), pin.replace('\\', '')))
                    if plus or head.rstrip().endswith(';'):
                        connecting = False
                if re.search(r'\+\s*USE\s+CLOCK\b', body):
                    layout.clock_nets.add(net)
                if stripped.endswith(';'):
                    net = None
    if layout.design is None or not layout.nets:
        sys.exit(f'{path}: no design or no nets')
    return layout


def clock_network(layout, wiring, library):
    """The nets marked as clock in the layout, and the nets that those reach through cells
    other than registers and macros, as the timer propagates clocks."""
    clocks = set(layout.clock_nets)
    waiting = list(clocks)
    while waiting:
        net = waiting.pop()
        for instance, pin in wiring.loads.get(net, []):
            if instance is None:
                continue
            cell = library.get(layout.cells[instance])
            if cell is None or cell.macro or (cell.sequential and not cell.clock_gate):
                continue
            if cell.clock_gate and pin not in cell.clock_pins:
                continue
            for output in wiring.outputs.get(instance, []):
                if output not in clocks:
                    clocks.add(output)
                    waiting.append(output)
    return clocks


class Connectivity:
    """Drivers and loads of each net, by the Liberty directions of the cells' pins."""

    def __init__(self, layout, library):
        self.outputs = defaultdict(list)      # instance to its output nets
        self.inputs = defaultdict(list)       # instance to its input nets
        self.loads = defaultdict(list)        # net to [(instance or None, pin)]
        self.drivers = defaultdict(list)
        self.unknown = set()
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if instance is None:
                    # A top-level input port drives its net, and an output port loads it.
                    self.drivers[net].append((None, pin))
                    self.loads[net].append((None, pin))
                    continue
                cell = library.get(layout.cells.get(instance, ''))
                way = cell.direction(pin) if cell else None
                if way is None:
                    self.unknown.add(layout.cells.get(instance, '?'))
                    continue
                if way in ('output', 'inout'):
                    self.outputs[instance].append(net)
                    self.drivers[net].append((instance, pin))
                if way in ('input', 'inout'):
                    self.inputs[instance].append(net)
                    self.loads[net].append((instance, pin))


# ATTRIBUTION
def reach(start, step, fixed):
    """Groups met from each cell in one direction. fixed gives a cell's own group, or None to
    look past it, and step its neighbours in that direction. Combinational logic has no loop,
    but a loop is cut where found so that the walk ends."""
    memo = {}
    for root in start:
        if root in memo:
            continue
        stack = [(root, iter(step(root)))]
        found = {root: set()}
        while stack:
            node, neighbours = stack[-1]
            advanced = False
            for neighbour in neighbours:
                group = fixed(neighbour)
                if group is not None:
                    found[node].add(group)
                elif neighbour in memo:
                    found[node] |= memo[neighbour]
                elif neighbour not in found:
                    found[neighbour] = set()
                    stack.append((neighbour, iter(step(neighbour))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            memo[node] = found.pop(node)
            if stack:
                found[stack[-1][0]] |= memo[node]
    return memo


def attribute(rows, layout, wiring, library, compiled):
    """Group of every instance in rows. Named cells take their pattern's group. A tool-named
    cell that drives clock nets alone belongs to the clock tree. Any other takes the one group
    that its outputs reach, else the one group that drives it, else shared logic when several
    meet and other when none does."""
    groups = {}
    how = defaultdict(int)
    for name, row in rows.items():
        group = match_group(compiled, name, row[0])
        if group is not None:
            groups[name] = group
            how['by name'] += 1
    if layout is None:
        for name in rows:
            if name not in groups:
                groups[name] = OTHER
                how['unnamed, without a layout'] += 1
        return groups, how

    open_cells = [name for name in rows if name not in groups]

    def sequential(name):
        cell = library.get(rows[name][0]) if name in rows else None
        return cell is not None and (cell.sequential or cell.macro)

    for name in open_cells:
        nets = wiring.outputs.get(name, [])
        if not nets and not wiring.inputs.get(name):
            groups[name] = OTHER
            how['without signal pins'] += 1
        elif nets and all(net in layout.clock_nets for net in nets) and not sequential(name):
            groups[name] = CLOCK_TREE
            how['on clock nets'] += 1
        elif sequential(name):
            groups[name] = OTHER
            how['unnamed registers'] += 1
    open_cells = [name for name in open_cells if name not in groups]

    # Macros pass no group on, so the logic around them goes with the registers on its
    # other side.
    def fixed(name):
        if name is None:
            return PORT
        if name not in rows:
            return OTHER
        cell = library.get(rows[name][0])
        if cell is not None and cell.macro:
            return PORT
        return groups.get(name)

    def forward(name):
        for net in wiring.outputs.get(name, []):
            for load, _ in wiring.loads[net]:
                yield load

    def backward(name):
        for net in wiring.inputs.get(name, []):
            for driver, _ in wiring.drivers[net]:
                yield driver

    ahead = reach(open_cells, forward, fixed)
    behind = reach(open_cells, backward, fixed)
    for name in open_cells:
        met = ahead[name] - {PORT, OTHER}
        source = 'by their loads'
        if not met:
            met = behind[name] - {PORT, OTHER}
            source = 'by their drivers'
        if len(met) == 1:
            groups[name] = met.pop()
            how[source] += 1
        elif met:
            groups[name] = SHARED
            how['as shared logic'] += 1
        else:
            groups[name] = OTHER
            how['reaching no group'] += 1
    return groups, how


def part_of(name, cell_name, library, layout, wiring_outputs):
    cell = library.get(cell_name)
    if cell is None:
        return 'combinational'
    if cell.macro:
        return 'macro'
    if cell.clock_gate:
        return 'clock'
    if layout is not None:
        nets = wiring_outputs.get(name, [])
        if nets and not cell.sequential and all(net in layout.clock_nets for net in nets):
            return 'clock'
    if cell.sequential:
        return 'sequential'
    return 'combinational'


# OUTPUT
class Copy:
    """Standard output, copied to a file that opens with a line naming its maker."""

    def __init__(self, path, source):
        self.screen = sys.stdout
        self.file = open(path, 'w')
        self.file.write(f'Generated by {source}.\n\n')

    def write(self, text):
        self.screen.write(text)
        self.file.write(text)

    def flush(self):
        self.screen.flush()
        self.file.flush()


def copy_output(path, arguments):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        sys.stdout = Copy(path, shlex.join(['scripts/power/' + os.path.basename(sys.argv[0])] + arguments))


# TABLE
class Table:
    def __init__(self, order):
        self.order = list(order)
        self.power = defaultdict(lambda: defaultdict(float))
        self.count = defaultdict(int)

    def add(self, group, part, watts):
        if group not in self.order:
            self.order.append(group)
        self.power[group][part] += watts
        if watts > 0.0:
            self.count[group] += 1

    def total(self, group=None, part=None):
        groups = [group] if group else self.order
        parts = [part] if part else PARTS
        return sum(self.power[one][kind] for one in groups for kind in parts)


def build_table(folder, libraries, use_layout):
    rows, columns = read_instances(folder)
    design, figures = read_report(folder)
    library = read_liberty(libraries or signoff_libraries(folder))
    if not library:
        sys.exit('no Liberty: give --liberty or a power/power.tcl that lists them')
    unknown = sorted({row[0] for row in rows.values() if row[0] not in library and row[4] != 0.0})
    if unknown:
        sys.exit(f'cells with power and without a Liberty view: {unknown}')
    layout = None
    definition = os.path.join(folder, 'layout', 'final.def')
    if use_layout:
        if not os.path.exists(definition):
            sys.exit(f'missing {definition}: give --no-layout to group by names alone')
        layout = read_def(definition)
        design = design or layout.design
        missing = [name for name in rows if name not in layout.cells]
        if missing:
            sys.exit(f'{len(missing)} instances of the power table are not in {definition}, '
                     f'such as {missing[0]}')
    if design not in GROUPS:
        sys.exit(f'no groups for the design {design}')
    compiled = compile_groups(GROUPS[design])
    wiring = Connectivity(layout, library) if layout else None
    if wiring and wiring.unknown:
        sys.exit(f'no pin directions in the Liberty views for {sorted(wiring.unknown)}')
    if wiring:
        layout.clock_nets = clock_network(layout, wiring, library)
    groups, how = attribute(rows, layout, wiring, library, compiled)
    outputs = wiring.outputs if wiring else {}

    table = Table([group for group, _ in GROUPS[design]] + [SHARED, OTHER])
    for name, row in rows.items():
        table.add(groups[name], part_of(name, row[0], library, layout, outputs), row[4])
    checked = sum(columns[key] for key in ('internal_w', 'switching_w', 'leakage_w'))
    return {'design': design, 'rows': rows, 'groups': groups, 'how': how, 'table': table,
            'columns': columns, 'figures': figures, 'checked': checked, 'layout': layout,
            'library': library, 'outputs': outputs}


def check_sums(result, label, cluster_power=None):
    """The table against its own instances.tsv and against sign-off's report. A top's report
    may count its clusters as macros at the power of the cluster's own run, which the table
    does not hold: with the cluster's figure given, that sum is taken too, exactly."""
    table = result['table']
    failed = False
    listed = result['columns']['total_w']
    grouped = table.total()
    if abs(grouped - listed) > 1e-9 * max(1.0, abs(listed)) + 1e-12:
        print(f'FAIL {label}: the groups add up to {grouped * 1e3:.6f} mW and instances.tsv to '
              f'{listed * 1e3:.6f} mW')
        failed = True
    parts = result['checked']
    if abs(parts - listed) > 1e-6 * max(1e-3, abs(listed)):
        print(f'FAIL {label}: total_w adds up to {listed * 1e3:.6f} mW, its parts to {parts * 1e3:.6f} mW')
        failed = True
    signed = result['figures'].get('power_mw')
    if signed is None:
        print(f'FAIL {label}: report.json has no power_mw')
        failed = True
    else:
        difference = grouped * 1e3 - signed
        print(f'{label}: groups {grouped * 1e3:.4f} mW, sign-off power_mw {signed:.4f} mW, '
              f'difference {difference:+.6f} mW')
        clusters = sum(1 for row in result['rows'].values() if row[0] == 'rxe_cluster')
        if abs(difference) > 1e-3 and cluster_power is not None and clusters:
            with_clusters = grouped * 1e3 + clusters * cluster_power
            print(f'{label}: groups and {clusters} clusters at {cluster_power:.4f} mW {with_clusters:.4f} mW, '
                  f'sign-off power_mw {signed:.4f} mW, difference {with_clusters - signed:+.6f} mW')
            difference = with_clusters - signed
        if abs(difference) > 1e-3:
            print(f'FAIL {label}: the table is not the run that sign-off reported')
            failed = True
    for part in PARTS:
        figure = result['figures'].get(f'{part}_power_mw')
        if figure is not None:
            print(f'{label}: {part} {table.total(part=part) * 1e3:.4f} mW here, '
                  f'{figure:.4f} mW in sign-off\'s split')
    return failed


def format_table(headers, lines, rst):
    filled = [headers] + [row for row in lines if row is not None]
    widths = [max(len(str(row[index])) for row in filled) for index in range(len(headers))]
    aligned = lambda row: '  '.join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                                    for index, cell in enumerate(row)).rstrip()
    if not rst:
        rule = '  '.join('-' * width for width in widths)
        body = [aligned(headers), rule]
        for row in lines:
            body.append(rule if row is None else aligned(row))
        return '\n'.join(body)
    rule = '  '.join('=' * width for width in widths)
    body = [rule, aligned(headers), rule]
    for row in lines:
        body.append(rule.replace('=', '-') if row is None else aligned(row))
    body.append(rule)
    return '\n'.join(body)


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def print_groups(result, rst, cluster_power):
    table = result['table']
    headers = ['group', 'cells', 'clock', 'sequential', 'combinational', 'macro', 'total']
    lines = []
    for group in table.order:
        if group not in table.power and group not in (OTHER, SHARED):
            lines.append([group, 0] + ['0.000'] * 5)
            continue
        lines.append([group, table.count[group]] + [milliwatts(table.total(group, part)) for part in PARTS]
                     + [milliwatts(table.total(group))])
    lines.append(None)
    lines.append(['total', sum(table.count.values())] + [milliwatts(table.total(part=part)) for part in PARTS]
                 + [milliwatts(table.total())])
    print(f'Full-load power of {result["design"]} by group, in mW')
    print()
    print(format_table(headers, lines, rst))
    print()
    print('cells: instances with power above zero. Instances grouped ' +
          ', '.join(f'{result["how"][how]} {how}' for how in HOW if result['how'][how]))
    if cluster_power is not None:
        clusters = sum(1 for row in result['rows'].values() if row[0] == 'rxe_cluster')
        own = table.total() * 1e3
        print(f'The cluster instances carry no power in this table. With {clusters} clusters at '
              f'{cluster_power:.3f} mW each the product draws {own:.3f} + {clusters} x {cluster_power:.3f} = '
              f'{own + clusters * cluster_power:.2f} mW.')


def print_compare(before, after, rst, cluster_powers=(None, None)):
    order = list(before['table'].order)
    order += [group for group in after['table'].order if group not in order]
    headers = ['group', 'before', 'after', 'delta', 'clock', 'sequential', 'combinational', 'macro']
    lines = []
    for group in order:
        old = before['table'].total(group) if group in before['table'].power else 0.0
        new = after['table'].total(group) if group in after['table'].power else 0.0
        deltas = [after['table'].total(group, part) - before['table'].total(group, part) for part in PARTS]
        lines.append([group, milliwatts(old), milliwatts(new), f'{(new - old) * 1e3:+.3f}']
                     + [f'{delta * 1e3:+.3f}' for delta in deltas])
    lines.append(None)
    old, new = before['table'].total(), after['table'].total()
    lines.append(['total', milliwatts(old), milliwatts(new), f'{(new - old) * 1e3:+.3f}']
                 + [f'{(after["table"].total(part=part) - before["table"].total(part=part)) * 1e3:+.3f}'
                    for part in PARTS])
    print(f'Full-load power of {before["design"]} by group, before and after, in mW '
          '(the parts are deltas)')
    print()
    print(format_table(headers, lines, rst))
    if any(power is not None for power in cluster_powers):
        print()
        sums = []
        for label, result, power in zip(('before', 'after'), (before, after), cluster_powers):
            clusters = sum(1 for row in result['rows'].values() if row[0] == 'rxe_cluster')
            own = result['table'].total() * 1e3
            if power is not None:
                sums.append(f'{label} {own:.3f} + {clusters} x {power:.3f} = {own + clusters * power:.2f} mW')
        print('The cluster instances carry no power in this table. With the clusters at their own runs\' '
              'figures the product draws ' + ', '.join(sums) + '.')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff', nargs='?', help='sign-off folder, or its power/instances.tsv')
    parser.add_argument('--compare', nargs=2, metavar=('BEFORE', 'AFTER'))
    parser.add_argument('--liberty', action='append', default=[],
                        help='Liberty views, by default those that sign-off read')
    parser.add_argument('--no-layout', action='store_true', help='group by instance names alone')
    parser.add_argument('--rst', action='store_true', help='print reStructuredText tables')
    parser.add_argument('--cluster-report', help='the cluster\'s report.json, to add the clusters at the top')
    parser.add_argument('--cluster-reports', nargs=2, metavar=('BEFORE', 'AFTER'),
                        help='with --compare at the top: each side\'s cluster report.json')
    parser.add_argument('--list', help='write each instance\'s group and part to this file')
    parser.add_argument('--out', help='write what is printed to this file too')
    arguments = parser.parse_args()
    copy_output(arguments.out, sys.argv[1:])
    if bool(arguments.signoff) == bool(arguments.compare):
        parser.error('give a sign-off folder or --compare BEFORE AFTER')

    if arguments.compare:
        results = [build_table(signoff_folder(path), arguments.liberty, not arguments.no_layout)
                   for path in arguments.compare]
        if results[0]['design'] != results[1]['design']:
            sys.exit(f'cannot compare {results[0]["design"]} with {results[1]["design"]}')
        cluster_powers = [None, None]
        for index, path in enumerate(arguments.cluster_reports or []):
            with open(path) as channel:
                cluster_powers[index] = json.load(channel)['figures']['power_mw']
        failed = any([check_sums(result, label, power)
                      for result, label, power in zip(results, ('before', 'after'), cluster_powers)])
        print()
        print_compare(*results, arguments.rst, cluster_powers)
        return 1 if failed else 0

    result = build_table(signoff_folder(arguments.signoff), arguments.liberty, not arguments.no_layout)
    cluster_power = None
    if arguments.cluster_report:
        with open(arguments.cluster_report) as channel:
            cluster_power = json.load(channel)['figures']['power_mw']
    failed = check_sums(result, result['design'])
    print()
    print_groups(result, arguments.rst, cluster_power)
    if arguments.list:
        with open(arguments.list, 'w') as channel:
            channel.write(f'# Generated by scripts/power/groups.py from {arguments.signoff}.\n')
            channel.write('instance\tcell\tgroup\tpart\ttotal_w\n')
            for name, row in sorted(result['rows'].items()):
                part = part_of(name, row[0], result['library'], result['layout'], result['outputs'])
                channel.write(f'{name}\t{row[0]}\t{result["groups"][name]}\t{part}\t{row[4]}\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
