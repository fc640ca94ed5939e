"""Every net of a SPEF connects its driver to every load through its resistors."""
import argparse
import sys


def nets(path):
    """Each D_NET's name, connection pins and resistor pairs."""
    names = {}
    current = None
    section = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and words[0].startswith('*') and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == '*D_NET':
                current = {'name': names.get(words[1], words[1]), 'pins': [], 'resistors': []}
                section = 'net'
            elif words[0] in ('*CONN', '*CAP', '*RES'):
                section = words[0]
            elif words[0] == '*END' and current is not None:
                yield current
                current = None
                section = None
            elif current is not None and section == '*CONN' and words[0] in ('*I', '*P'):
                current['pins'].append(words[1])
            elif current is not None and section == '*RES' and len(words) >= 4:
                current['resistors'].append((words[1], words[2]))


def apart(net):
    """Pins not joined to the first pin by the net's resistors."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net['resistors']:
        parent[root(first)] = root(second)
    pins = net['pins']
    if len(pins) < 2 or not net['resistors']:
        return []
    return [pin for pin in pins[1:] if root(pin) != root(pins[0])]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('spef')
parser.add_argument('--net', action='append', default=[], help='only these nets, by name')
args = parser.parse_args()

checked = 0
failures = 0
for net in nets(args.spef):
    if args.net and net['name'] not in args.net:
        continue
    checked += 1
    loose = apart(net)
    if loose:
        failures += 1
        print(f"spef: {net['name']}: {len(loose)} of {len(net['pins'])} pins apart from {net['pins'][0]}: FAIL")
if args.net and checked != len(set(args.net)):
    print(f"spef: {checked} of {len(set(args.net))} named nets found in {args.spef}: FAIL")
    sys.exit(1)
if checked == 0:
    print(f"spef: no net read from {args.spef}: FAIL")
    sys.exit(1)
print(f"spef: {checked} nets, {failures} with a pin apart: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
