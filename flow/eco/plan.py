"""Functional ECO plan: the new netlist's changed registers and their fan-in cones, mapped
onto the routed start database, with clock, reset, scan and spare connections.

The plan is a Tcl file of plain edit lines for the apply step, and a TSV of what it adds.
"""
import argparse
import collections
import itertools
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
TIE_VALUES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MAX_FANOUT = 8
PASS_CELLS = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")   # single-input cells that repair puts on a path


# NETLISTS
def db_name(token):
    """A netlist identifier as the database names it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("wire", "assign", "reg", "supply0", "supply1"):
                if words[0] == "assign":
                    raise SystemExit(f"plan: assign in {path} is not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"plan: unparsed statement in {path}: {statement[:80]}")
            master, name, pins = match.group(1), db_name(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [part for part in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = db_name(bit)
                elif net.strip():
                    connections[pin] = db_name(net)
            self.cells[name] = connections
            self.masters[name] = master
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise SystemExit(f"plan: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                statement.append(character)
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
                continue
            statement.append(character)

    def declare(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        names = (match.group(3) if match else rest).replace("\n", " ")
        for name in [part.strip() for part in names.split(",") if part.strip()]:
            name = db_name(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_functions(path):
    """Each combinational cell's output functions from Liberty, as Python expressions."""
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"IQ|int_|CLK", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            expression = expression.replace("1", "MASK") if text.strip() == "1" else expression
            functions[cell][pin] = compile(expression, cell, "eval")
    return functions


WORDS = 32         # random patterns for signatures, 64 a word
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def signatures(netlist, functions, seeds, outputs):
    """Random-simulation signature of every net. Registers, macros and ports are inputs,
    each with a value drawn from its name, so that both netlists draw the same values."""
    import random
    values = {}

    def leaf(key):
        return random.Random(key).getrandbits(WIDTH)

    for net, (cell, pin) in netlist.driver.items():
        if cell == "PORT":
            values[net] = leaf("port:" + pin)
    order = []
    state = {}
    for net in list(netlist.driver):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = leaf("none:" + current)
                stack.pop()
                continue
            cell, pin = driver
            master = netlist.masters[cell]
            if master in TIE_VALUES:
                values[current] = MASK if TIE_VALUES[master] else 0
                stack.pop()
                continue
            if master not in functions or pin not in functions[master] or is_boundary(netlist, cell):
                values[current] = leaf(f"cell:{cell}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in netlist.cells[cell].items() if p not in outputs.get(master, ())}
            todo = [n for n in inputs.values() if n not in values]
            if todo:
                stack.extend(todo)
                continue
            v = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(functions[master][pin], {"v": v, "MASK": MASK}) & MASK
            stack.pop()
    return values


def decisive(value):
    """A signature that random patterns can tell apart from others of its kind."""
    ones = bin(value).count("1")
    return WIDTH // 16 <= ones <= WIDTH - WIDTH // 16


def is_register(master):
    return bool(re.match(r"sg13g2_(s?df|dl[hl][rq])", master))


def is_boundary(netlist, cell):
    """Registers, clock gates, macros and tie cells end a cone."""
    master = netlist.masters[cell]
    return (is_register(master) or master in CLOCK_GATES or master in TIE_VALUES
            or not master.startswith("sg13g2_"))


# SUPPORT
def support(netlist, net, memo):
    """The registers, macros, ports and constants a net depends on, through logic."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            memo[current] = frozenset([("NONE", current)])
            stack.pop()
            continue
        cell, pin = driver
        if cell == "PORT":
            memo[current] = frozenset([("PORT", pin)])
            stack.pop()
            continue
        master = netlist.masters[cell]
        if master in TIE_VALUES:
            memo[current] = frozenset([("TIE", TIE_VALUES[master])])
            stack.pop()
            continue
        if is_boundary(netlist, cell):
            memo[current] = frozenset([("CELL", cell, pin)])
            stack.pop()
            continue
        inputs = [n for p, n in netlist.cells[cell].items() if (cell, p) in netlist.loads[n]]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = frozenset()
        for n in inputs:
            result |= memo[n]
        memo[current] = result
        stack.pop()
    return memo[net]


def data_pins(netlist, cell):
    master = netlist.masters[cell]
    if is_register(master):
        return [p for p in ("D",) if p in netlist.cells[cell]]
    if master in CLOCK_GATES:
        return ["GATE"]
    return []


# GEOMETRY
class Places:
    def __init__(self, path):
        self.at = {}
        self.size = {}
        self.master = {}
        self.dont_touch = set()
        with open(path) as table:
            next(table)
            for line in table:
                name, master, x, y, width, height, status, dont_touch = line.rstrip("\n").split("\t")
                x, y, width, height = float(x), float(y), float(width), float(height)
                self.at[name] = (x + width / 2, y + height / 2)
                self.size[name] = (width, height)
                self.master[name] = master
                if dont_touch == "1":
                    self.dont_touch.add(name)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start's RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--places", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the cells' functions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--groups", required=True,
                        help="name=register_pattern=anchor_pattern;... : new registers placed by their anchor cells")
    parser.add_argument("--spares", required=True, help="spare plan: islands and cells, see the apply step")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    start = Netlist(args.start, outputs)
    places = Places(args.places)
    port_at = {}
    with open(args.ports) as table:
        next(table)
        for line in table:
            name, direction, x, y = line.rstrip("\n").split("\t")
            port_at[name] = (float(x), float(y))

    # FUNCTIONAL MATCHING
    # A net of the new netlist whose random-simulation signature equals a net of the start
    # is taken from the start instead of copied; the equivalence check proves the result.
    functions = read_functions(args.liberty)
    new_values = signatures(new, functions, None, outputs)
    start_values = signatures(start, functions, None, outputs)
    start_by_value = {}
    for net, value in start_values.items():
        if decisive(value) and start.driver.get(net, ("PORT",))[0] != "PORT":
            start_by_value.setdefault(value, []).append(net)
    matched = collections.Counter()
    memo_start = {}

    lines = []
    added = []       # (name, master, kind, reason)
    counter = itertools.count()

    # CHANGED AND NEW SINKS
    memo_new, memo_old = {}, {}
    new_cells = {c for c in new.cells if is_boundary(new, c) and c not in start.cells
                 and new.masters[c] not in TIE_VALUES}
    missing = [c for c in start.cells if is_boundary(start, c) and is_register(start.masters[c])
               and c not in new.cells]
    if missing:
        raise SystemExit(f"plan: {len(missing)} registers of the start are not in the new netlist, e.g. {missing[:3]}")
    changed = []
    for cell in sorted(new.cells):
        if cell in new_cells or not is_boundary(new, cell):
            continue
        for pin in data_pins(new, cell):
            net_new = new.cells[cell].get(pin)
            net_old = old.cells.get(cell, {}).get(pin)
            if net_new is None or net_old is None:
                continue
            if support(new, net_new, memo_new) != support(old, net_old, memo_old):
                changed.append((cell, pin))
    for port, direction in new.ports.items():
        if direction == "output" and port in old.ports:
            driver_new = new.driver.get(port)
            if support(new, port, memo_new) != support(old, port, memo_old):
                raise SystemExit(f"plan: output {port} changed, which this plan does not handle")
    print(f"plan: {len(new_cells)} new registers and clock gates, {len(changed)} changed register inputs")
    for cell, pin in changed:
        print(f"plan: changed {cell}/{pin}")

    # NET MAPPING
    # A net of the new netlist becomes a net of the start: a port, an existing register's or
    # macro's output, or the output of a copied cell.
    net_map = {}
    cell_map = {}
    start_load_count = {net: len(loads) for net, loads in start.loads.items()}
    pending_loads = collections.Counter()
    created_nets = set()

    def new_net(name):
        name = name if name not in start.driver and name not in start.loads and name not in created_nets \
            else f"eco_net_{next(counter)}"
        created_nets.add(name)
        lines.append(f"eco_net {{{name}}}")
        return name

    def port_source(port):
        net = port
        loads = start.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "PORT" and start.masters[loads[0][0]].startswith("sg13g2_buf"):
            buffer = loads[0][0]
            return start.cells[buffer]["X"]
        return net

    def map_net(net):
        if net in net_map:
            return net_map[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            cell, pin = new.driver[current]
            if cell == "PORT":
                net_map[current] = port_source(pin)
                stack.pop()
                continue
            master = new.masters[cell]
            if master in TIE_VALUES:
                net_map[current] = ("TIE", master)
                stack.pop()
                continue
            if is_boundary(new, cell):
                if cell in new_cells:
                    net_map[current] = sequential_output(cell, pin)
                else:
                    existing = start.cells[cell].get(pin)
                    if existing is None:
                        existing = new_net(f"{cell}_{pin}")
                        lines.append(f"eco_connect {{{cell}}} {pin} {{{existing}}}")
                    net_map[current] = existing
                stack.pop()
                continue
            # A match must also depend on the same registers, ports and macro pins, so that
            # a function that differs only on a rare decode is not taken for an old one.
            value = new_values.get(current)
            if value is not None and value in start_by_value:
                leaves = support(new, current, memo_new)
                candidates = [n for n in start_by_value[value] if support(start, n, memo_start) == leaves]
                if candidates:
                    net_map[current] = min(candidates, key=lambda n: (len(start.loads.get(n, [])), n))
                    matched["net"] += 1
                    stack.pop()
                    continue
            inputs = {p: n for p, n in new.cells[cell].items() if p not in outputs[master]}
            todo = [n for n in inputs.values() if n not in net_map]
            if todo:
                stack.extend(todo)
                continue
            copy = f"eco_cone_{next(counter)}"
            cell_map[cell] = copy
            lines.append(f"eco_cell {{{copy}}} {master}")
            added.append((copy, master, "cone", f"copy of {cell}"))
            graph[copy] = []
            for p, n in inputs.items():
                connect(copy, p, net_map[n])
            output = new_net(f"eco_net_{copy}")
            out_pin = [p for p in new.cells[cell] if p in outputs[master]][0]
            lines.append(f"eco_connect {{{copy}}} {out_pin} {{{output}}}")
            graph[copy].append(output)
            net_members[output].add(copy)
            net_map[current] = output
            stack.pop()
        return net_map[net]

    graph = {}        # new cell -> nets it connects to (for placement)
    net_members = collections.defaultdict(set)

    # New data loads on a start net hang on a tap buffer of their own beside the net's
    # driver, so that the start's paths see one small pin more and not the new wires.
    taps = {}

    def tapped(net):
        if net not in taps:
            tap = f"eco_tap_{next(counter)}"
            lines.append(f"eco_cell {{{tap}}} sg13g2_buf_4")
            added.append((tap, "sg13g2_buf_4", "tap", f"new loads of {net}"))
            graph[tap] = []
            lines.append(f"eco_connect {{{tap}}} A {{{net}}}")
            pending_loads[net] += 1
            output = new_net(f"eco_net_{tap}")
            lines.append(f"eco_connect {{{tap}}} X {{{output}}}")
            graph[tap].append(output)
            net_members[output].add(tap)
            driver_cell = start.driver[net][0]
            at = port_at.get(net) if driver_cell == "PORT" else places.at.get(driver_cell)
            if at is not None:
                tap_targets[tap] = at
            taps[net] = output
        return taps[net]

    tap_targets = {}

    def connect(cell, pin, net):
        if (not isinstance(net, tuple) and net in start.driver and pin not in ("CLK", "RESET_B", "SCE", "SCD")
                and not (cell in start.cells and pin == "D" and False)):
            net = tapped(net)
        if isinstance(net, tuple) and net[0] == "TIE":
            tie = f"eco_tie_{next(counter)}"
            lines.append(f"eco_cell {{{tie}}} {net[1]}")
            added.append((tie, net[1], "tie", f"constant for {cell}/{pin}"))
            tie_net = new_net(f"eco_net_{tie}")
            tie_pin = "L_HI" if net[1] == "sg13g2_tiehi" else "L_LO"
            lines.append(f"eco_connect {{{tie}}} {tie_pin} {{{tie_net}}}")
            graph[tie] = [tie_net]
            net_members[tie_net].add(tie)
            net = tie_net
        lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
        pending_loads[net] += 1
        graph.setdefault(cell, []).append(net)
        net_members[net].add(cell)

    sequential_nets = {}

    def sequential_output(cell, pin):
        key = (cell, pin)
        if key not in sequential_nets:
            net_name = [n for p, n in new.cells[cell].items() if p == pin][0]
            sequential_nets[key] = new_net(net_name)
        return sequential_nets[key]

    # NEW REGISTERS AND CLOCK GATES
    for cell in sorted(new_cells):
        master = new.masters[cell]
        if is_register(master):
            master = SCAN_TWINS.get(master)
            if master is None:
                raise SystemExit(f"plan: {cell} ({new.masters[cell]}) has no scan twin")
        elif master not in CLOCK_GATES:
            raise SystemExit(f"plan: new cell {cell} of {master} is not a register or clock gate")
        lines.append(f"eco_cell {{{cell}}} {master}")
        added.append((cell, master, "register" if is_register(master) else "clock gate", "new in the RTL"))
        graph[cell] = []
    for cell in sorted(new_cells):
        for pin in outputs[new.masters[cell]]:
            if pin in new.cells[cell]:
                net = sequential_output(cell, pin)
                lines.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")
                graph[cell].append(net)
                net_members[net].add(cell)

    # DATA CONES
    for cell in sorted(new_cells):
        for pin in data_pins(new, cell):
            connect(cell, pin, map_net(new.cells[cell][pin]))
    rewired = []
    for cell, pin in changed:
        net = map_net(new.cells[cell][pin])
        old_net = start.cells[cell].get(pin)
        lines.append(f"eco_disconnect {{{cell}}} {pin}")
        connect(cell, pin, net)
        rewired.append((cell, pin, old_net))
        if old_net is not None:
            start_load_count[old_net] -= 1
    print(f"plan: {len(cell_map)} cone cells copied, {matched['net']} nets of the cones taken from the start, "
          f"{len(rewired)} register inputs rewired")

    # PLACEMENT TARGETS
    # The top's own logic lies in the north strip and the east column, around the clusters.
    # A target that falls over the clusters is moved to the nearer of the two, since the
    # legalizer would otherwise push it into a channel between clusters.
    clusters = [c for c, m in places.master.items() if m == "rxe_cluster"]
    cluster_right = max(places.at[c][0] + places.size[c][0] / 2 for c in clusters)
    cluster_top = max(places.at[c][1] + places.size[c][1] / 2 for c in clusters)

    def clamp(at):
        x, y = at
        if x < cluster_right and y < cluster_top:
            if cluster_top - y < cluster_right - x:
                return (x, cluster_top + 10)
            return (cluster_right + 10, y)
        return at

    # Each group's new registers sit at the centroid of its anchor cells in the start; cone
    # cells go to the mean of their neighbours, a few rounds over.
    # Free room: the start's fill cells in bins of 20 um. A group goes to the window of 100 um
    # with the most free room within 200 um of its anchors' centroid, and an island of spares
    # to the emptiest bin near its spot, so that the legalizer keeps each together.
    free = collections.Counter()
    for cell, master in places.master.items():
        if master.startswith("sg13g2_fill"):
            x, y = places.at[cell]
            free[(int(x // 20), int(y // 20))] += places.size[cell][0] * places.size[cell][1]

    def roomiest(at, reach):
        best = None
        for bx in range(int((at[0] - reach) // 20), int((at[0] + reach) // 20) + 1):
            for by in range(int((at[1] - reach) // 20), int((at[1] + reach) // 20) + 1):
                room = sum(free[(bx + i, by + j)] for i in range(-2, 3) for j in range(-2, 3))
                if best is None or room > best[0]:
                    best = (room, ((bx + 0.5) * 20, (by + 0.5) * 20))
        return best[1]

    position = {}
    fixed_targets = {}
    for entry in args.groups.split(";"):
        name, register_pattern, anchor_pattern = entry.split("=")
        members = [c for c in new_cells if re.search(register_pattern, c)]
        anchors = [places.at[c] for c in places.at if re.search(anchor_pattern, c)]
        if not members or not anchors:
            raise SystemExit(f"plan: group {name} has {len(members)} registers and {len(anchors)} anchors")
        at = roomiest(centroid(anchors), 200)
        for cell in members:
            fixed_targets[cell] = at
        print(f"plan: group {name}: {len(members)} cells at ({at[0]:.0f}, {at[1]:.0f}) from {len(anchors)} anchors")
    fixed_targets.update(tap_targets)
    # Cone cells fed only by one group's registers (a count's own sums) stay with the group.
    group_at = {}
    for entry in args.groups.split(";"):
        name, register_pattern, _ = entry.split("=")
        for cell in new_cells:
            if re.search(register_pattern, cell):
                group_at[cell] = fixed_targets[cell]
    local = 0
    for original, copy in cell_map.items():
        out_net = [n for p, n in new.cells[original].items() if p in outputs[new.masters[original]]][0]
        leaves = support(new, out_net, memo_new)
        spots = {group_at.get(leaf[1]) if leaf[0] == "CELL" else None for leaf in leaves}
        if len(spots) == 1 and None not in spots:
            fixed_targets[copy] = spots.pop()
            local += 1
    print(f"plan: {local} cone cells fed only by one group's registers stay with it, {len(taps)} tap buffers")

    def net_points(net, skip):
        points = []
        for cell, _ in start.loads.get(net, []) + ([start.driver[net]] if net in start.driver else []):
            if cell == "PORT":
                if net in port_at:
                    points.append(port_at[net])
            elif cell in places.at and cell not in skip:
                points.append(places.at[cell])
        for cell in sorted(net_members.get(net, ())):
            if cell in position:
                points.append(position[cell])
        return points

    global_nets = set()
    for cell in graph:
        position[cell] = fixed_targets.get(cell)
    everything = [p for p in places.at.values()]
    default = centroid(fixed_targets.values())
    for cell in graph:
        if position[cell] is None:
            position[cell] = default
    for _ in range(40):
        for cell in graph:
            if cell in fixed_targets:
                continue
            points = []
            for net in graph[cell]:
                if net in global_nets:
                    continue
                points.extend(p for p in net_points(net, {cell}) if p is not position[cell])
            if points:
                position[cell] = clamp(centroid(points))

    # CLOCK, RESET AND TEST CONNECTIONS
    # A pin on a clock, reset or test net takes the start's net of the nearest existing cell
    # with the same pin on the same net of the new netlist, where that net has a free load.
    def sibling_nets(net, pin):
        nets = {}
        for cell, load_pin in new.loads.get(net, []):
            if cell != "PORT" and cell in start.cells and load_pin == pin and cell in places.at:
                target = start.cells[cell].get(pin)
                if target is not None:
                    nets.setdefault(target, []).append(places.at[cell])
        return nets

    def branch_nets(net, levels=1):
        # the start's tree nets some levels above the leaves of the registers on this clock
        nets = {n: None for n in sibling_nets(net, "CLK")}
        for _ in range(levels):
            parents = {}
            for child in nets:
                driver_cell = start.driver.get(child, ("PORT", None))[0]
                if driver_cell == "PORT" or not start.masters[driver_cell].startswith("sg13g2_buf"):
                    continue
                parent = start.cells[driver_cell]["A"]
                parents.setdefault(parent, []).append(places.at[driver_cell])
            nets = parents
        return nets

    def nearest_free(nets, at, strict=True):
        best = None
        for net, points in nets.items():
            if start_load_count.get(net, 0) + pending_loads[net] >= MAX_FANOUT:
                continue
            reach = min(distance(at, p) for p in points)
            if best is None or reach < best[0]:
                best = (reach, net)
        if best is None and not strict:
            # no net with a free load: the nearest one, and repair buffers it
            best = min((min(distance(at, p) for p in points), net) for net, points in nets.items())
        return best

    enable_nets = {}
    for net, loads in start.loads.items():
        for cell, pin in loads:
            if pin == "SCE" and cell != "PORT" and start.masters[cell] in SCAN_TWINS.values():
                enable_nets.setdefault(net, []).append(places.at[cell])

    clock_report = []
    gate_sinks = collections.defaultdict(list)
    tree_sinks = collections.defaultdict(list)
    for cell in sorted(new_cells):
        for pin in ("CLK", "RESET_B", "SCE"):
            net = new.cells[cell].get(pin)
            if net is None:
                continue
            driver_cell, driver_pin = new.driver[net]
            if pin == "CLK" and driver_cell in new_cells:
                gate_sinks[driver_cell].append(cell)
                continue
            if pin == "CLK" and is_register(new.masters[cell]):
                tree_sinks[net].append(cell)
                continue
            if pin == "CLK":
                # A new clock gate hangs two levels above the leaves, so that the gate and its
                # own leaf buffers take the place of two buffers in the insertion delay.
                choice = nearest_free(branch_nets(net, 2), position[cell])
                if choice is None:
                    raise SystemExit(f"plan: no branch with a free load for {cell}")
                connect(cell, pin, choice[1])
                global_nets.add(choice[1])
                clock_report.append((cell, choice[1], f"{choice[0]:.0f} um"))
                continue
            if driver_cell != "PORT" and new.masters[driver_cell] in TIE_VALUES:
                connect(cell, pin, ("TIE", new.masters[driver_cell]))
                continue
            candidates = sibling_nets(net, pin)
            choice = nearest_free(candidates, position[cell], strict=(pin == "CLK"))
            if choice is None:
                raise SystemExit(f"plan: no start net with a free load for {cell}/{pin}")
            connect(cell, pin, choice[1])
            global_nets.add(choice[1])
            if pin == "CLK":
                clock_report.append((cell, choice[1], f"{choice[0]:.0f} um"))
        if is_register(new.masters[cell]):
            choice = nearest_free(enable_nets, position[cell], strict=False)
            connect(cell, "SCE", choice[1])
            global_nets.add(choice[1])

    # New registers on an existing clock get leaf buffers of their own, eight registers at
    # most, each hung on the nearest branch of the start's tree above its leaves that has a
    # free load, so that they sit as deep in the tree as the registers beside them.
    for net, sinks in sorted(tree_sinks.items()):
        leaves = sibling_nets(net, "CLK")
        parents = branch_nets(net)
        sinks = sorted(sinks, key=lambda c: (position[c][0], position[c][1], c))
        groups = []
        for sink in sinks:
            if groups and len(groups[-1]) < MAX_FANOUT and distance(position[groups[-1][0]], position[sink]) < 100:
                groups[-1].append(sink)
            else:
                groups.append([sink])
        number = 0
        for group in groups:
            at = centroid(position[c] for c in group)
            # A few registers take free loads of leaves close by, so that their clock arrives
            # with their neighbours' (the handshake registers are port registers, whose skew
            # sign-off bounds).
            near = {n: p for n, p in leaves.items() if min(distance(at, q) for q in p) < 100}
            free_loads = sum(max(0, MAX_FANOUT - start_load_count.get(n, 0) - pending_loads[n]) for n in near)
            if len(group) <= 3 and free_loads >= len(group):
                for sink in group:
                    choice = nearest_free(near, at)
                    connect(sink, "CLK", choice[1])
                    global_nets.add(choice[1])
                    clock_report.append((sink, choice[1], f"{choice[0]:.0f} um"))
                continue
            choice = nearest_free(parents, at)
            if choice is None:
                raise SystemExit(f"plan: no branch with a free load for the registers on {net}")
            leaf = f"eco_clkbuf_leaf_{re.sub(r'[^A-Za-z0-9]', '_', net)}_{number}"
            number += 1
            lines.append(f"eco_cell {{{leaf}}} sg13g2_buf_4")
            added.append((leaf, "sg13g2_buf_4", "clock buffer", f"leaf on {choice[1]}"))
            connect(leaf, "A", choice[1])
            leaf_net = new_net(f"eco_clknet_{leaf}")
            lines.append(f"eco_connect {{{leaf}}} X {{{leaf_net}}}")
            graph[leaf].append(leaf_net)
            net_members[leaf_net].add(leaf)
            for sink in group:
                connect(sink, "CLK", leaf_net)
            position[leaf] = at
            global_nets.update([choice[1], leaf_net])
            clock_report.append((leaf, choice[1], f"{choice[0]:.0f} um, {len(group)} registers"))

    # Each new clock gate drives its registers through leaf buffers of eight registers at
    # most, as the tree builder drives the start's gates.
    for gate, sinks in sorted(gate_sinks.items()):
        stem = re.sub(r"[^A-Za-z0-9_]", "_", gate.split(".")[-2] if "." in gate else gate)
        gclk = sequential_output(gate, "GCLK")
        sinks = sorted(sinks, key=lambda c: (position[c][0], position[c][1], c))
        leaves = [sinks[i:i + MAX_FANOUT] for i in range(0, len(sinks), MAX_FANOUT)]
        for number, group in enumerate(leaves):
            leaf = f"eco_clkbuf_leaf_{stem}_{number}"
            lines.append(f"eco_cell {{{leaf}}} sg13g2_buf_4")
            added.append((leaf, "sg13g2_buf_4", "clock buffer", f"leaf below {gate}"))
            connect(leaf, "A", gclk)
            leaf_net = new_net(f"eco_clknet_{leaf}")
            lines.append(f"eco_connect {{{leaf}}} X {{{leaf_net}}}")
            for sink in group:
                connect(sink, "CLK", leaf_net)
            position[leaf] = centroid(position[s] for s in group)
            graph[leaf].append(leaf_net)
            net_members[leaf_net].add(leaf)
        global_nets.add(gclk)
        clock_report.append((gate, "own leaves", len(leaves)))

    # SCAN CHAINS
    # Chains of the start, traced from scan_in through buffers and delay cells.
    def scan_loads(net):
        found = []
        for cell, pin in start.loads.get(net, []):
            if cell == "PORT":
                continue
            if pin == "SCD":
                found.append((cell, net))
            elif start.masters[cell].startswith(PASS_CELLS):
                out = start.cells[cell].get("X", start.cells[cell].get("Y"))
                if out:
                    found.extend(scan_loads(out))
        return found

    def scan_source(net):
        while True:
            cell, pin = start.driver.get(net, ("PORT", None))
            if cell != "PORT" and start.masters[cell].startswith(PASS_CELLS):
                net = start.cells[cell]["A"]
                continue
            return cell, pin

    def scan_port(net):
        for cell, pin in start.loads.get(net, []):
            if cell == "PORT" and pin.startswith("scan_out["):
                return int(pin[len("scan_out["):-1])
            if cell != "PORT" and start.masters[cell].startswith(PASS_CELLS):
                found = scan_port(start.cells[cell].get("X", start.cells[cell].get("Y")))
                if found is not None:
                    return found
        return None

    scan_cells = [c for c, m in start.masters.items() if m in SCAN_TWINS.values()]
    chains = [None] * args.chains
    for cell in scan_cells:
        feed = start.cells[cell]["SCD"]
        source, _ = scan_source(feed)
        if source != "PORT" and source in start.masters and start.masters[source] in SCAN_TWINS.values():
            continue
        order = [(cell, feed)]
        while True:
            nxt = [x for x in scan_loads(start.cells[order[-1][0]]["Q"]) if start.masters[x[0]] in SCAN_TWINS.values()]
            if not nxt:
                break
            if len(nxt) > 1:
                raise SystemExit(f"plan: a chain forks after {order[-1][0]}")
            order.append(nxt[0])
        index = scan_port(start.cells[order[-1][0]]["Q"])
        if index is None or index >= args.chains or chains[index] is not None:
            raise SystemExit(f"plan: the chain from {cell} ends at no free scan_out ({index})")
        chains[index] = order
    if any(chain is None for chain in chains) or sum(len(c) for c in chains) != len(scan_cells):
        raise SystemExit("plan: the traced chains do not cover every scan flop once")
    lengths = [len(c) for c in chains]
    print(f"plan: start chains of {' '.join(map(str, lengths))} flops")
    scan_flops = sorted([c for c in new_cells if is_register(new.masters[c])],
                        key=lambda c: (position[c][0], position[c][1], c))
    per_chain = len(scan_flops) // args.chains
    extra = len(scan_flops) - per_chain * args.chains
    groups = []
    first = 0
    for chain in range(args.chains):
        size = per_chain + (1 if chain < extra else 0)
        groups.append(scan_flops[first:first + size])
        first += size
    # Each group goes to the chain whose flops come nearest its centroid.
    cost = []
    for group in groups:
        at = centroid(position[c] for c in group)
        cost.append([min(distance(at, places.at[c]) for c, _ in chain) for chain in chains])
    best = min(itertools.permutations(range(args.chains)),
               key=lambda perm: sum(cost[g][perm[g]] for g in range(args.chains)))
    scan_report = []
    for g, chain in enumerate(best):
        group = groups[g]
        if not group:
            continue
        at = centroid(position[c] for c in group)
        index = min(range(len(chains[chain])), key=lambda i: distance(at, places.at[chains[chain][i][0]]))
        before_cell, feed = chains[chain][index]
        # nearest-neighbour order from the insertion point
        order = []
        left = list(group)
        point = places.at[before_cell]
        while left:
            nearest = min(left, key=lambda c: (distance(point, position[c]), c))
            order.append(nearest)
            left.remove(nearest)
            point = position[nearest]
        previous = feed
        for cell in order:
            connect(cell, "SCD", previous)
            previous = sequential_nets[(cell, "Q")]
        lines.append(f"eco_disconnect {{{before_cell}}} SCD")
        connect(before_cell, "SCD", previous)
        lengths[chain] += len(order)
        scan_report.append((chain, before_cell, len(order)))
    print(f"plan: chains of {' '.join(map(str, lengths))} flops after the ECO")

    # DEAD LOGIC
    # Cells of the start whose outputs no longer reach anything, after the rewiring.
    load_count = dict(start_load_count)
    for net, count in pending_loads.items():
        load_count[net] = load_count.get(net, 0) + count
    removed = []
    queue = [old_net for _, _, old_net in rewired if old_net is not None]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in start.ports:
            continue
        cell = start.driver.get(net, ("PORT", None))[0]
        if cell == "PORT" or cell in removed or is_boundary(start, cell) or cell in places.dont_touch:
            continue
        outs = [n for p, n in start.cells[cell].items() if p in outputs[start.masters[cell]]]
        if any(load_count.get(n, 0) > 0 or n in start.ports for n in outs):
            continue
        removed.append(cell)
        for p, n in start.cells[cell].items():
            if p not in outputs[start.masters[cell]]:
                load_count[n] = load_count.get(n, 0) - 1
                queue.append(n)
    for cell in removed:
        lines.append(f"eco_remove {{{cell}}}")
    print(f"plan: {len(removed)} dead cells of the start removed")

    # SPARES
    # Islands along the north strip and down the east column, each beside the nearest logic
    # cell of its spot, with every input tied low.
    die_right = max(x + places.size[c][0] / 2 for c, (x, y) in places.at.items())
    die_top = max(y + places.size[c][1] / 2 for c, (x, y) in places.at.items())
    logic = [places.at[c] for c, m in places.master.items()
             if m.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap|antenna|tie)", m)]
    strip_count, column_count, mix = args.spares.split(";", 2)
    strip_count, column_count = int(strip_count), int(column_count)
    mix = [(m, int(n)) for m, n in (item.split("=") for item in mix.split(","))]
    spots = []
    for i in range(strip_count):
        spots.append(("strip", ((i + 0.5) * cluster_right / strip_count, (cluster_top + die_top) / 2)))
    for i in range(column_count):
        spots.append(("column", ((cluster_right + die_right) / 2, cluster_top * (i + 0.5) / column_count)))
    spare_report = []
    for island, (area, spot) in enumerate(spots):
        near = min(logic, key=lambda p: distance(p, spot))
        bins = [b for b in free if distance(((b[0] + 0.5) * 20, (b[1] + 0.5) * 20), near) < 100]
        room = max(bins, key=lambda b: free[b])
        at = ((room[0] + 0.5) * 20, (room[1] + 0.5) * 20)
        inputs = []
        cells = []
        for master, number in mix:
            for k in range(number):
                cell = f"spare_{island}_{master.replace('sg13g2_', '')}_{k}"
                lines.append(f"eco_cell {{{cell}}} {master}")
                lines.append(f"eco_spare {{{cell}}}")
                added.append((cell, master, "spare", f"island {island} in the {area}"))
                position[cell] = at
                cells.append(cell)
                pins = {"sg13g2_inv_2": ["A"], "sg13g2_buf_4": ["A"], "sg13g2_nand2_1": ["A", "B"],
                        "sg13g2_nor2_1": ["A", "B"], "sg13g2_mux2_1": ["A0", "A1", "S"],
                        "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"]}[master]
                inputs.extend((cell, pin) for pin in pins)
        for first in range(0, len(inputs), MAX_FANOUT):
            tie = f"spare_{island}_tielo_{first // MAX_FANOUT}"
            lines.append(f"eco_cell {{{tie}}} sg13g2_tielo")
            lines.append(f"eco_spare {{{tie}}}")
            added.append((tie, "sg13g2_tielo", "spare", f"island {island} in the {area}, ties its inputs"))
            tie_net = new_net(f"{tie}_net")
            lines.append(f"eco_connect {{{tie}}} L_LO {{{tie_net}}}")
            for cell, pin in inputs[first:first + MAX_FANOUT]:
                lines.append(f"eco_connect {{{cell}}} {pin} {{{tie_net}}}")
            position[tie] = at
            cells.append(tie)
        spare_report.append((island, area, at, len(cells)))
    print(f"plan: {sum(r[3] for r in spare_report)} spare cells in {len(spare_report)} islands")

    for cell in graph:
        if position.get(cell) is None:
            points = []
            for net in graph[cell]:
                points.extend(net_points(net, {cell}))
            position[cell] = centroid(points) if points else default

    # WRITE
    with open(args.plan, "w") as plan:
        plan.write("# generated by flow/eco/plan.py\n")
        for line in lines:
            plan.write(line + "\n")
        created = {cell for cell, _, _, _ in added}
        for cell, (x, y) in position.items():
            if cell in created:
                plan.write(f"eco_place {{{cell}}} {x:.3f} {y:.3f}\n")
        missing = created - set(position)
        if missing:
            raise SystemExit(f"plan: no place for {sorted(missing)[:3]}")
        plan.write(f"eco_chains {{{' '.join(map(str, lengths))}}}\n")
    with open(args.table, "w") as table:
        table.write("cell\tmaster\tkind\treason\tx_um\ty_um\n")
        for cell, master, kind, reason in added:
            x, y = position.get(cell, (float("nan"), float("nan")))
            table.write(f"{cell}\t{master}\t{kind}\t{reason}\t{x:.1f}\t{y:.1f}\n")
        for cell in removed:
            table.write(f"{cell}\t{start.masters[cell]}\tremoved\tdead after the rewiring\t\t\n")
        for cell, pin, old_net in rewired:
            table.write(f"{cell}\t{start.masters[cell]}\trewired\t{pin} from {old_net}\t\t\n")
        for chain, before, count in scan_report:
            table.write(f"chain {chain}\t\tscan\t{count} flops ahead of {before}\t\t\n")
        for item in clock_report:
            table.write(f"{item[0]}\t\tclock\t{item[1]}\t{item[2]}\t\n")
        for island, area, (x, y), count in spare_report:
            table.write(f"island {island}\t\tspares\t{count} cells in the {area}\t{x:.1f}\t{y:.1f}\n")


if __name__ == "__main__":
    main()
