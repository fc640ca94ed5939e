#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
ESCAPED = re.compile(r'\\(.)')


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(tokens_iter):
    """Nested lists from the bracketed text."""
    stack = [[]]
    for token in tokens_iter:
        if token == '(':
            stack.append([])
        elif token == ')':
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    return stack[0]


def plain(name):
    return ESCAPED.sub(r'\1', name)


def find_instance(entries, path):
    """The INSTANCE entry at path, a list of plain names below the file's root."""
    current = entries
    found = None
    for name in path:
        found = None
        for entry in current:
            if isinstance(entry, list) and entry and entry[0] == 'INSTANCE' and plain(entry[1]) == name:
                found = entry
                break
        if found is None:
            return None
        current = found[2:]
    return found


def collect(instance, prefix, skip, nets):
    """Every net below instance, named as the flat netlist names it (levels joined by dots)."""
    for entry in instance[2:]:
        if not isinstance(entry, list) or not entry:
            continue
        if entry[0] == 'NET':
            for net in entry[1:]:
                name = prefix + plain(net[0])
                values = {field[0]: int(field[1]) for field in net[1:] if isinstance(field, list) and len(field) == 2}
                nets[name] = values
        elif entry[0] == 'INSTANCE':
            child = plain(entry[1])
            if not prefix and child in skip:
                continue
            collect(entry, prefix + child + '.', skip, nets)


def write(path, nets, duration, scale):
    """Duty and toggle density (transitions a nanosecond) of each net."""
    window_ns = duration * scale
    with open(path, 'w') as out:
        out.write(f'# window_ns {window_ns:.1f}\n')
        for name in sorted(nets):
            values = nets[name]
            high = min(values.get('T1', 0), duration)
            out.write(f'{name}\t{high / duration:.6f}\t{values.get("TC", 0) / window_ns:.6g}\n')


def split(saif, scope_path, from_ns, to_ns, tables, own):
    """Tables for each hardened instance (name to path) and for the scope's own nets."""
    with open(saif) as channel:
        text = re.sub(r'//[^\n]*', '', channel.read())
    root = parse(tokens(text))[0]
    header = {entry[0]: entry[1:] for entry in root[1:] if isinstance(entry, list) and entry and entry[0] != 'INSTANCE'}
    timescale = ' '.join(header.get('TIMESCALE', ['1ps']))
    unit = re.match(r'(\d+)\s*(\w+)', timescale)
    scale = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}[unit.group(2)] * int(unit.group(1))

    # The simulator counts time from zero and toggles from the dump's start, so the window
    # is taken as the duration and every level held before it is dropped.
    duration = int(round((to_ns - from_ns) / scale))
    total = int(header['DURATION'][0])
    if abs(total * scale - to_ns) > 1.0:
        sys.exit(f'activity ends at {total * scale:.1f} ns, the window at {to_ns:.1f} ns')

    scope = scope_path.split('/')
    entries = [entry for entry in root[1:] if isinstance(entry, list)]
    design = find_instance(entries, scope)
    if design is None:
        sys.exit(f'no instance {scope_path} in {saif}')

    for name, path in tables.items():
        instance = find_instance(design[2:], [name])
        if instance is None:
            sys.exit(f'no instance {name} below {scope_path}')
        nets = {}
        collect(instance, '', set(), nets)
        write(path, nets, duration, scale)
    if own:
        nets = {}
        collect(design, '', set(tables), nets)
        write(own, nets, duration, scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('saif')
    parser.add_argument('--scope', required=True, help='path of the design instance, joined by /')
    parser.add_argument('--from-ns', type=float, required=True)
    parser.add_argument('--to-ns', type=float, required=True)
    parser.add_argument('--instance', action='append', default=[], metavar='NAME=FILE',
                        help='a hardened instance below the scope and its own table')
    parser.add_argument('--own', metavar='FILE', help="the scope's own nets, without the hardened instances")
    arguments = parser.parse_args()
    split(arguments.saif, arguments.scope, arguments.from_ns, arguments.to_ns,
          dict(item.split('=', 1) for item in arguments.instance), arguments.own)


if __name__ == '__main__':
    main()
