import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.001                                  # ns, and pF for loads
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return index


def pins(text):
    """Each pin group of the cell: name, span, and the spans of its timing groups."""
    found = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        end = group_end(text, match.start())
        timings = []
        for timing in re.finditer(r"^\s*timing\(\) \{", text[match.start():end], re.M):
            first = match.start() + timing.start()
            timings.append((first, group_end(text, first)))
        found[match.group(1)] = (match.start(), end, timings)
    return found


def templates(text):
    return {match.group(1): text[match.start():group_end(text, match.start())]
            for match in re.finditer(r"^\s*lu_table_template\((\w+)\) \{", text, re.M)}


# Two sets of arcs agree when they hold the same groups with the same tables, up to the
# tolerance. Template names differ between files, so they are compared by their indices.
def shape(group, names):
    text = re.sub(r"\((template_\w+)\)", lambda match: "(" + names.get(match.group(1), match.group(1)) + ")", group)
    return NUMBER.sub("#", text), [float(value) for value in NUMBER.findall(text)]


def agree(first, second):
    if len(first) != len(second):
        return False
    for (text_a, values_a), (text_b, values_b) in zip(sorted(first), sorted(second)):
        if text_a != text_b or any(abs(a - b) > TOLERANCE for a, b in zip(values_a, values_b)):
            return False
    return True


def index_names(library):
    return {name: re.sub(r"lu_table_template\(\w+\)", "", body) for name, body in templates(library).items()}


parser = argparse.ArgumentParser(description="Give a block's Liberty view arcs that hold for each node number.")
parser.add_argument("--free", required=True, help="view written with the node number free")
parser.add_argument("--nodes", required=True, help="stem of the views written with the node number held, STEM_N.lib")
parser.add_argument("--port", default="node_id", help="bus that carries the node number")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

free = Path(args.free).read_text()
free_pins = pins(free)
free_names = index_names(free)
nodes = []
while Path(f"{args.nodes}_{len(nodes)}.lib").exists():
    path = f"{args.nodes}_{len(nodes)}.lib"
    text = Path(path).read_text()
    node_pins = pins(text)
    if set(node_pins) != set(free_pins):
        sys.exit(f"node_arcs: {path} has other pins than {args.free}")
    nodes.append((len(nodes), text, node_pins, templates(text), index_names(text)))
bits = len(nodes).bit_length() - 1
if len(nodes) < 2 or len(nodes) != 1 << bits:
    sys.exit(f"node_arcs: {len(nodes)} views in {args.nodes}_N.lib, not one for each node number")


def condition(number):
    return " & ".join(("" if number >> bit & 1 else "!") + f"{args.port}[{bit}]" for bit in range(bits))


# PINS
# A pin keeps its arcs where every node number gives the same ones. Otherwise it gets each
# number's arcs under a when condition on the node number, and the number's templates are
# added under names of their own.
edits = []
added = {}
changed = []
for name, (start, end, timings) in free_pins.items():
    if name.startswith(f"{args.port}["):
        continue
    free_arcs = [shape(free[a:b], free_names) for a, b in timings]
    if all(agree(free_arcs, [shape(text[a:b], names) for a, b in node_pins[name][2]])
           for _, text, node_pins, _, names in nodes):
        continue
    changed.append(name)
    groups = []
    for number, text, node_pins, node_templates, _ in nodes:
        for a, b in node_pins[name][2]:
            group = text[a:b]
            for template in set(re.findall(r"\((template_\w+)\)", group)):
                added[f"{template}_node{number}"] = node_templates[template].replace(
                    f"({template})", f"({template}_node{number})", 1)
            group = re.sub(r"\((template_\w+)\)", rf"(\1_node{number})", group)
            group = re.sub(r"(related_pin : \"[^\"]+\";\n)", rf'\1        when : "{condition(number)}";\n', group, count=1)
            groups.append(group)
    head = free[start:timings[0][0]] if timings else free[start:end - 1]
    tail = free[timings[-1][1]:end] if timings else free[end - 1:end]
    edits.append((start, end, head + "\n".join(group.strip("\n") for group in groups) + tail))

out = free
for start, end, text in sorted(edits, reverse=True):
    out = out[:start] + text + out[end:]
header = out.index("\n") + 1
out = out[:header] + "/* node-number arcs added by flow/views/node_arcs.py */\n" + out[header:]
first_cell = re.search(r"^\s*cell \(", out, re.M).start()
out = out[:first_cell] + "".join(body.rstrip() + "\n" for body in added.values()) + out[first_cell:]
Path(args.output).write_text(out)
print(f"node_arcs: {len(changed)} of {len(free_pins)} pins get arcs for each node number"
      f"{': ' + ' '.join(changed[:6]) + (' ...' if len(changed) > 6 else '') if changed else ''}")
