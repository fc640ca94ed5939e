#!/usr/bin/env python3

import argparse
import os
import random
import re
import statistics
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import groups as power_groups  # noqa: E402

FREE_LEAVES = 16        # cone inputs up to which the hold condition is decided by truth table
SAMPLES = 4096          # random input patterns tried on a larger cone

# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.X | re.S)

CONSTANT = 'constant'


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            sys.exit(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        found.append((kind, value))
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.instances = {}            # name to (cell, {pin: [bit nets]})
        self.widths = {}               # bus name to its bit indices, most significant first
        self.aliases = {}              # net to the net it is assigned from


def constant_bits(text):
    size = text.replace(' ', '').partition("'")[0]
    return [CONSTANT] * (int(size) if size else 32)


class Reader:
    def __init__(self, stream, netlist):
        self.stream = stream
        self.index = 0
        self.netlist = netlist

    def peek(self, offset=0):
        spot = self.index + offset
        return self.stream[spot] if spot < len(self.stream) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            sys.exit(f'{self.netlist.path}: {value!r} expected, found {text!r}')
        self.index += 1
        return text

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def bits(self):
        """The bit nets of one expression: a name, a bit or part select, a constant or a
        concatenation."""
        kind, text = self.peek()
        if text == '{':
            self.take('{')
            if self.peek()[0] == 'number' and self.peek(1)[1] == '{':
                count = int(self.take())
                inner = self.bits()
                self.take('}')
                return inner * count
            found = self.bits()
            while self.peek()[1] == ',':
                self.take(',')
                found += self.bits()
            self.take('}')
            return found
        if kind == 'constant':
            return constant_bits(self.take())
        if kind == 'number':
            self.take()
            return [CONSTANT]
        name = self.take()
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        if name in self.netlist.widths:
            return [f'{name}[{index}]' for index in self.netlist.widths[name]]
        return [name]

    def declaration(self):
        self.take()
        while self.peek()[1] in ('wire', 'reg', 'logic', 'signed'):
            self.take()
        indices = None
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take())
            self.take(':')
            low = int(self.take())
            self.take(']')
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
        while True:
            name = self.take()
            if indices is not None:
                self.netlist.widths[name] = indices
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def instance(self, cell):
        if self.peek()[1] == '#':
            self.take('#')
            self.take('(')
            depth = 1
            while depth:
                text = self.take()
                depth += {'(': 1, ')': -1}.get(text, 0)
        name = self.take()
        self.take('(')
        pins = {}
        while self.peek()[1] != ')':
            if self.peek()[1] == ',':
                self.take(',')
                continue
            if self.peek()[1] != '.':
                sys.exit(f'{self.netlist.path}: {name} is connected by order, only named pins are read')
            self.take('.')
            pin = self.take()
            self.take('(')
            pins[pin] = self.bits() if self.peek()[1] != ')' else []
            self.take(')')
        self.take(')')
        self.take(';')
        if name in self.netlist.instances:
            sys.exit(f'{self.netlist.path}: instance {name} twice')
        self.netlist.instances[name] = (cell, pins)

    def module(self):
        self.take('module')
        self.netlist.design = self.take()
        self.skip_to(';')
        while True:
            kind, text = self.peek()
            if text == 'endmodule':
                self.take()
                return
            if text in ('input', 'output', 'inout', 'wire', 'reg', 'tri'):
                self.declaration()
            elif text == 'assign':
                self.take()
                left = self.bits()
                self.take('=')
                right = self.bits()
                self.take(';')
                if len(left) != len(right):
                    sys.exit(f'{self.netlist.path}: assign of {len(right)} bits to {len(left)}')
                for target, source in zip(left, right):
                    self.netlist.aliases[target] = source
            elif kind == 'name':
                self.instance(self.take())
            else:
                sys.exit(f'{self.netlist.path}: unexpected {text!r} in module {self.netlist.design}')


def read_netlist(path):
    if not os.path.exists(path):
        sys.exit(f'missing netlist {path}')
    with open(path) as channel:
        stream = tokens(channel.read(), path)
    modules = sum(1 for kind, text in stream if kind == 'name' and text == 'module')
    if modules != 1:
        sys.exit(f'{path}: {modules} modules, a flat netlist of one module is expected')
    netlist = Netlist(path)
    reader = Reader(stream, netlist)
    while reader.peek()[1] != 'module':
        reader.take()
    reader.module()
    return netlist


# GRAPH
class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}                    # net to (instance, pin)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)     # instance to {pin: net}
        self.outputs = defaultdict(dict)
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in library})
        if missing:
            sys.exit(f'{netlist.path}: cells without a Liberty view: {missing}')
        for name, (cell_name, pins) in netlist.instances.items():
            cell = library[cell_name]
            for pin, bits in pins.items():
                way = cell.direction(pin)
                if way is None:
                    sys.exit(f'{netlist.path}: {cell_name} has no pin {pin}')
                for offset, bit in enumerate(bits):
                    net = self.resolve(bit)
                    if net == CONSTANT:
                        continue
                    label = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - offset}]'
                    if way in ('output', 'inout'):
                        if net in self.driver:
                            sys.exit(f'{netlist.path}: net {net} has two drivers')
                        self.driver[net] = (name, label)
                        self.outputs[name][label] = net
                    if way in ('input', 'inout'):
                        self.loads[net].append((name, label))
                        self.inputs[name][label] = net

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cell(self, name):
        return self.library[self.netlist.instances[name][0]]

    def combinational(self, name):
        cell = self.cell(name)
        return not (cell.sequential or cell.macro or cell.clock_gate)


def flops(graph):
    for name, (cell_name, _) in graph.netlist.instances.items():
        cell = graph.library[cell_name]
        if cell.sequential and not cell.clock_gate and not cell.macro and cell.data_pins:
            yield name, cell


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def function_evaluator(text):
    """A Liberty function as a Python function of {pin: truth table} and the table mask."""
    items = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        items.append(('name', name) if name else ('constant', constant) if constant else ('symbol', symbol))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else (None, None)

    def advance():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        kind, value = advance()
        if value in ('!', '~'):
            operand = primary()
            node = lambda env, mask: mask & ~operand(env, mask)
        elif value == '(':
            node = disjunction()
            advance()
        elif kind == 'constant':
            node = (lambda env, mask: mask) if value == '1' else (lambda env, mask: 0)
        elif kind == 'name':
            node = lambda env, mask, pin=value: env[pin]
        else:
            raise ValueError(f'cannot read function {text!r}')
        while peek()[1] == "'":
            advance()
            inner = node
            node = lambda env, mask, inner=inner: mask & ~inner(env, mask)
        return node

    def conjunction():
        node = primary()
        while peek()[1] in ('*', '&') or peek()[0] in ('name', 'constant') or peek()[1] in ('(', '!'):
            if peek()[1] in ('*', '&'):
                advance()
            right = primary()
            node = lambda env, mask, left=node, right=right: left(env, mask) & right(env, mask)
        return node

    def exclusive():
        node = conjunction()
        while peek()[1] == '^':
            advance()
            right = conjunction()
            node = lambda env, mask, left=node, right=right: left(env, mask) ^ right(env, mask)
        return node

    def disjunction():
        node = exclusive()
        while peek()[1] in ('+', '|'):
            advance()
            right = exclusive()
            node = lambda env, mask, left=node, right=right: left(env, mask) | right(env, mask)
        return node

    evaluator = disjunction()
    if peek()[0] is not None:
        raise ValueError(f'cannot read function {text!r}')
    return evaluator


# HOLDING LOOPS
# Buffers and inverters count for nothing in a loop's length, so that a routed netlist, with
# the buffers and inverter pairs of repair, is measured like the synthesized one.
def buffer_cell(graph, instance):
    cell = graph.cell(instance)
    inputs = graph.inputs[instance]
    outputs = graph.outputs[instance]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell.functions.get(next(iter(outputs)), '')
    return re.sub(r'[\s()!~]', '', function) == next(iter(inputs))


def cone_levels(graph, data_net, depth, stop):
    """Nets ahead of the data input, each with the fewest counted cells from it, up to depth.
    Yields (net, level, driver or None) where the driver is looked past, in level order."""
    level = {data_net: 0}
    queue = deque([data_net])
    done = set()
    while queue:
        net = queue.popleft()
        if net in done:
            continue
        done.add(net)
        driver = graph.driver.get(net)
        if stop(net) or driver is None or not graph.combinational(driver[0]):
            yield net, level[net], None
            continue
        step = 0 if buffer_cell(graph, driver[0]) else 1
        if level[net] + step > depth:
            yield net, level[net], None
            continue
        yield net, level[net], driver[0]
        for source in graph.inputs[driver[0]].values():
            if source not in level or level[source] > level[net] + step:
                level[source] = level[net] + step
                if step == 0:
                    queue.appendleft(source)
                else:
                    queue.append(source)


def loop_path(graph, data_net, own, depth):
    """The cells of a shortest path from one of the flop's own outputs to its data net
    through combinational cells, at most depth cells long without buffers, or None."""
    parent = {data_net: None}
    best = {data_net: 0}
    for net, level, driver in cone_levels(graph, data_net, depth, lambda net: net in own):
        if net in own:
            path = []
            step = net
            while parent[step] is not None:
                cell, step = parent[step]
                path.append(cell)
            return path
        if driver is None:
            continue
        length = level + (0 if buffer_cell(graph, driver) else 1)
        for source in graph.inputs[driver].values():
            if source not in best or length < best[source]:
                best[source] = length
                parent[source] = (driver, net)
    return None


def can_hold(graph, data_net, own_net, depth):
    """Whether the data input can equal the flop's own output for some value of the cone's
    other inputs, with the cone cut at the given depth and its inputs taken as free. None
    when the cone has too many inputs to decide."""
    def stop(net):
        driver = graph.driver.get(net)
        return net == own_net or driver is None or driver[1] not in graph.cell(driver[0]).functions

    cone = {}
    leaves = []
    for net, _, driver in cone_levels(graph, data_net, depth, stop):
        cone[net] = driver
        if driver is None and net != own_net:
            leaves.append(net)

    # Every input pattern on a small cone, random ones on a larger cone, which can then
    # show a hold but never rule one out.
    tables = {}
    exhaustive = len(leaves) <= FREE_LEAVES
    if exhaustive:
        size = 1 << len(leaves)
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            tables[leaf] = pattern
    else:
        size = SAMPLES
        chance = random.Random(len(leaves))
        for leaf in leaves:
            tables[leaf] = chance.getrandbits(size)
    mask = (1 << size) - 1

    known = {}

    def value(net, own_value):
        if net == own_net:
            return own_value
        if cone[net] is None:
            return tables[net]
        if (net, own_value) in known:
            return known[(net, own_value)]
        instance = cone[net]
        cell = graph.cell(instance)
        pin = graph.driver[net][1]
        env = {name: value(source, own_value) for name, source in graph.inputs[instance].items()}
        for name in re.findall(r'[A-Za-z_]\w*', cell.functions[pin]):
            env.setdefault(name, 0)
        known[(net, own_value)] = evaluator_of(cell, pin)(env, mask)
        return known[(net, own_value)]

    low = value(data_net, 0)
    high = value(data_net, mask)
    if mask & ~low & high:
        return True
    return False if exhaustive else None


EVALUATORS = {}


def evaluator_of(cell, pin):
    key = (cell.name, pin)
    if key not in EVALUATORS:
        EVALUATORS[key] = function_evaluator(cell.functions[pin])
    return EVALUATORS[key]


def clock_gate_of(graph, flop, cell):
    """The clock gate ahead of the flop's clock pin, through buffers and inverters, or None."""
    pins = [pin for pin in cell.clock_pins if pin in graph.inputs[flop]]
    if not pins:
        return None
    net = graph.inputs[flop][pins[0]]
    for _ in range(64):
        driver = graph.driver.get(net)
        if driver is None:
            return None
        if graph.cell(driver[0]).clock_gate:
            return driver[0]
        if not buffer_cell(graph, driver[0]):
            return None
        net = next(iter(graph.inputs[driver[0]].values()))
    return None


def analyse(path, library, depth):
    netlist = read_netlist(path)
    graph = Graph(netlist, library)
    compiled = power_groups.compile_groups(power_groups.GROUPS.get(netlist.design, []))
    found = {'design': netlist.design, 'flops': {}, 'loop_cells': Counter(), 'depths': Counter(),
             'undecided': 0, 'feedback': 0, 'cells': Counter(cell for cell, _ in netlist.instances.values())}
    for name, cell in flops(graph):
        group = power_groups.match_group(compiled, name, cell.name) or power_groups.OTHER
        own = set(graph.outputs[name].values())
        record = {'group': group, 'cell': cell.name, 'path': None, 'holds': False,
                  'gate': clock_gate_of(graph, name, cell)}
        for pin in sorted(cell.data_pins):
            data_net = graph.inputs[name].get(pin)
            if data_net is None:
                continue
            path = loop_path(graph, data_net, own, depth)
            if path is None:
                continue
            record['path'] = path
            found['feedback'] += 1
            holds = True
            for own_net in own:
                decided = can_hold(graph, data_net, own_net, depth)
                if decided is None:
                    found['undecided'] += 1
                holds = decided is not False
                if holds:
                    break
            record['holds'] = holds
            if holds:
                found['depths'][sum(not buffer_cell(graph, step) for step in path)] += 1
                found['loop_cells'].update(graph.netlist.instances[step][0] for step in path)
            break
        found['flops'][name] = record
    return found


def group_counts(found, order):
    counts = {group: Counter() for group in order}
    for record in found['flops'].values():
        counts.setdefault(record['group'], Counter())
        entry = counts[record['group']]
        entry['flops'] += 1
        entry['feedback'] += record['path'] is not None
        entry['holding'] += record['holds']
        entry['gated'] += record['gate'] is not None
        entry['holding ungated'] += record['holds'] and record['gate'] is None
    return counts


# SAVING
def parse_rate(text, activity):
    source, _, divisor = text.rpartition('/')
    if not source:
        source, divisor = text, '1'
    try:
        return float(source) / float(divisor), text
    except ValueError:
        pass
    if source not in activity:
        sys.exit(f'rate {text}: no pin {source} in the activity')
    return activity[source] / float(divisor), f'{text} (duty {activity[source]:.5f})'


def read_activity(path):
    duty = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                duty[match.group(1).replace('\\', '')] = float(match.group(3))
    if not duty:
        sys.exit(f'{path}: no activity')
    return duty


def saving(before, after, folder, rates, gate_closed, gate_open, library):
    """Expected saving of each gated group from the earlier release's per-instance power. A
    group's gated flops in the later netlist stand for its holding flops in the earlier one,
    which must be as many."""
    rows, _ = power_groups.read_instances(folder)
    layout = power_groups.read_def(os.path.join(folder, 'layout', 'final.def'))
    wiring = power_groups.Connectivity(layout, library)
    measures = defaultdict(lambda: {'flops': [], 'gates': set(), 'gated': 0})
    for record in after['flops'].values():
        if record['gate'] is not None:
            measures[record['group']]['gates'].add(record['gate'])
            measures[record['group']]['gated'] += 1
    for name, record in before['flops'].items():
        if record['group'] in measures and record['holds']:
            if name not in rows:
                sys.exit(f'{name} is not in the power table of {folder}')
            measures[record['group']]['flops'].append(name)
    for group, entry in measures.items():
        if len(entry['flops']) != entry['gated']:
            sys.exit(f'{group}: {entry["gated"]} gated flops against {len(entry["flops"])} holding ones before')

    clock_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in rows and pin in library[rows[instance][0]].clock_pins:
                clock_net[instance] = net

    def share(instance):
        net = clock_net.get(instance)
        drivers = wiring.drivers.get(net, [])
        if not drivers or drivers[0][0] is None:
            return 0.0, 0.0, None
        driver = drivers[0][0]
        loads = len(wiring.loads[net])
        return rows[driver][4] / loads, rows[driver][2] / loads, driver

    lines = []
    totals = [0.0] * 5
    order = [group for group, _ in power_groups.GROUPS.get(after['design'], [])] + [power_groups.OTHER]
    for measure, entry in sorted(measures.items(), key=lambda item: order.index(item[0])):
        if measure not in rates:
            sys.exit(f'no rate given for the measure {measure}')
        rate, told = rates[measure]
        internal = sum(rows[name][1] for name in entry['flops'])
        shares = [share(name) for name in entry['flops']]
        leaves = sum(value for value, _, _ in shares)
        switching = sum(value for _, value, _ in shares)
        buffers = {driver for _, _, driver in shares if driver}
        pin_share = leaves / len(entry['flops'])
        gates = len(entry['gates'])
        gate_cost = gates * (gate_closed[0] + rate * (gate_open - gate_closed[1]) + pin_share)
        saved = (internal + leaves) * (1.0 - rate) - gate_cost
        least = (internal + switching) * (1.0 - rate) - gate_cost
        figures = (internal, leaves, gate_cost, saved, least)
        totals = [total + value for total, value in zip(totals, figures)]
        lines.append((measure, len(entry['flops']), gates, told, rate, internal, leaves, len(buffers),
                      gate_cost, saved, switching, least))

    left = defaultdict(lambda: [0, 0.0, 0.0])
    for name, record in after['flops'].items():
        if record['holds'] and record['gate'] is None:
            if name not in rows:
                sys.exit(f'{name} holds without a gate and is not in the power table of {folder}')
            entry = left[record['group']]
            entry[0] += 1
            entry[1] += rows[name][1]
            entry[2] += share(name)[0]
    return lines, totals, sorted(left.items(), key=lambda item: order.index(item[0]))


# REPORT
def print_netlist(label, path, found, order, depth, library, names):
    counts = group_counts(found, order)
    print(f'Holding registers of {found["design"]} in {path} ({label}), loops from Q to D through '
          f'at most {depth} combinational cells other than buffers and inverters')
    print()
    keys = ('flops', 'feedback', 'holding', 'gated', 'holding ungated')
    lines = [[group] + [entry[key] for key in keys] for group, entry in counts.items() if entry['flops']]
    lines.append(None)
    lines.append(['total'] + [sum(entry[key] for entry in counts.values()) for key in keys])
    headers = ['group', 'flops', 'feedback', 'holding', 'clock-gated', 'holding, not gated']
    print(power_groups.format_table(headers, lines, False))
    print()
    print('feedback: a path from Q to D. holding: D can equal Q for some value of the loop\'s other '
          'inputs, taken as free where the loop is cut.')
    print('loop length of holding flops, in cells: ' +
          ', '.join(f'{length}: {count}' for length, count in sorted(found['depths'].items())))
    print('cells on holding loops: ' +
          ', '.join(f'{cell} {count}' for cell, count in found['loop_cells'].most_common()))
    if found['undecided']:
        print(f'{found["undecided"]} loops have over {FREE_LEAVES} inputs and showed no hold in {SAMPLES} '
              'random patterns. They count as holding.')
    gates = sum(count for cell, count in found['cells'].items() if library[cell].clock_gate)
    print(f'clock gate cells in the netlist: {gates}')
    if names:
        for name, record in found['flops'].items():
            if record['holds']:
                print(f'holding: {name} through {", ".join(record["path"])}')
    print()


def print_comparison(first, last, order):
    first_counts = group_counts(first[2], order)
    last_counts = group_counts(last[2], order)
    lines = []
    for group in order:
        before, after = first_counts.get(group, Counter()), last_counts.get(group, Counter())
        if before['flops'] or after['flops']:
            lines.append([group, before['holding'], after['holding'], after['gated'],
                          before['holding'] - after['holding']])
    lines.append(None)
    lines.append(['total'] + [sum(line[index] for line in lines[:-1]) for index in range(1, 5)])
    headers = ['group', f'holding {first[0]}', f'holding {last[0]}', f'gated {last[0]}', 'drop']
    print(f'Holding flops by group, {first[0]} against {last[0]}')
    print()
    print(power_groups.format_table(headers, lines, False))
    print()


def microwatts(value):
    return f'{value * 1e6:.1f}'


def print_saving(arguments, results, library):
    if not (arguments.gate_power and arguments.gate_closed and arguments.gate_open):
        sys.exit('the saving needs --gate-power, --gate-closed and --gate-open')
    activity = read_activity(arguments.activity) if arguments.activity else {}
    rates = {}
    for entry in arguments.rate:
        measure, _, text = entry.partition('=')
        rates[measure] = parse_rate(text, activity)

    # REFERENCE GATES
    reference, _ = power_groups.read_instances(arguments.gate_power)
    closed = [row for name, row in reference.items() if power_groups.glob_regex(arguments.gate_closed).match(name)]
    opened = [row for name, row in reference.items() if power_groups.glob_regex(arguments.gate_open).match(name)]
    if not closed or not opened:
        sys.exit('no reference gates match the patterns')
    gate_closed = (statistics.median(row[4] for row in closed), statistics.median(row[1] for row in closed))
    gate_open = statistics.median(row[1] for row in opened)

    lines, totals, left = saving(results[0][2], results[-1][2], arguments.power, rates, gate_closed,
                                 gate_open, library)
    print(f'Expected saving of each measure from the power of {results[0][0]} in {arguments.power}, in uW')
    print(f'gate: {gate_closed[0] * 1e6:.3f} uW closed ({len(closed)} gates, median total), internal '
          f'{gate_closed[1] * 1e6:.3f} uW closed and {gate_open * 1e6:.3f} uW open ({len(opened)} gates)')
    print()
    table = []
    for measure, count, gates, told, rate, internal, leaves, buffers, cost, saved, switching, least in lines:
        table.append([measure, count, gates, f'{rate:.5f}', microwatts(internal), microwatts(leaves),
                      microwatts(cost), microwatts(saved), microwatts(switching), microwatts(least)])
    table.append(None)
    table.append(['total', sum(line[1] for line in lines), sum(line[2] for line in lines), '',
                  microwatts(totals[0]), microwatts(totals[1]), microwatts(totals[2]), microwatts(totals[3]),
                  microwatts(sum(line[10] for line in lines)), microwatts(totals[4])])
    headers = ['measure', 'flops', 'gates', 'load rate', 'flop internal', 'leaf share', 'gate cost', 'saving',
               'leaf switching', 'least saving']
    print(power_groups.format_table(headers, table, False))
    print()
    print('saving = (flop internal + leaf share) x (1 - load rate) - gates x (closed gate + '
          'load rate x (open - closed internal) + one clock pin\'s leaf share)')
    print('least saving: the same with the leaf buffers\' switching power alone, since a leaf buffer '
          'that keeps other loads keeps its own internal power')
    for measure, count, gates, told, rate, internal, leaves, buffers, cost, saved, switching, least in lines:
        print(f'{measure}: rate {told}; ({microwatts(internal)} + {microwatts(leaves)}) x {1 - rate:.4f} - '
              f'{microwatts(cost)} = {microwatts(saved)} uW, leaf share from {buffers} leaf buffers')
    print()

    print(f'Holding flops left without a gate in {results[-1][0]}, with their power in {results[0][0]}, in uW')
    print()
    table = [[group, count, microwatts(internal), microwatts(leaves)] for group, (count, internal, leaves) in left]
    table.append(None)
    table.append(['total', sum(entry[0] for _, entry in left), microwatts(sum(entry[1] for _, entry in left)),
                  microwatts(sum(entry[2] for _, entry in left))])
    print(power_groups.format_table(['group', 'flops', 'flop internal', 'leaf share'], table, False))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True, metavar='LABEL=PATH',
                        help='synthesized gate netlists, the earlier release first')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--depth', type=int, default=3,
                        help='cells on a loop from Q to D, buffers and inverters left out, at most')
    parser.add_argument('--expect', type=int, help='fail unless the last netlist has this many holding flops')
    parser.add_argument('--names', action='store_true', help='list every holding flop and its loop')
    parser.add_argument('--power', help='sign-off folder of the first netlist\'s release, for the saving')
    parser.add_argument('--activity', help='sign-off activity, for rates given by pin')
    parser.add_argument('--rate', action='append', default=[], metavar='MEASURE=RATE',
                        help='loads per cycle: a number, a fraction, or a pin\'s duty over a divisor')
    parser.add_argument('--gate-power', help='sign-off folder whose power table holds the reference gates')
    parser.add_argument('--gate-closed', help='instance pattern of clock gates that stay closed, in --gate-power')
    parser.add_argument('--gate-open', help='instance pattern of clock gates that stay open, in --gate-power')
    parser.add_argument('--out', help='write what is printed to this file too')
    arguments = parser.parse_args()
    power_groups.copy_output(arguments.out, sys.argv[1:])

    library = power_groups.read_liberty(arguments.liberty)
    results = []
    for entry in arguments.netlist:
        label, _, path = entry.rpartition('=')
        results.append((label or os.path.basename(path), path, analyse(path, library, arguments.depth)))

    order = [group for group, _ in power_groups.GROUPS.get(results[0][2]['design'], [])] + [power_groups.OTHER]
    for label, path, found in results:
        print_netlist(label, path, found, order, arguments.depth, library, arguments.names)
    if len(results) > 1:
        print_comparison(results[0], results[-1], order)
    if arguments.power:
        print_saving(arguments, results, library)

    if arguments.expect is not None:
        holding = sum(record['holds'] for record in results[-1][2]['flops'].values())
        if holding != arguments.expect:
            print(f'FAIL: {holding} holding flops in {results[-1][1]}, {arguments.expect} expected')
            return 1
        print(f'PASS: {holding} holding flops in {results[-1][1]}, as expected')
    return 0


if __name__ == '__main__':
    sys.exit(main())
