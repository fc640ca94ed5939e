import argparse
import re
import sys
from pathlib import Path


# LIBRARY
def groups(text, keyword):
    """Name and body of every group KEYWORD (name) { ... } at the level of the text."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{{", text):
        depth = 1
        end = match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1), text[match.end():end - 1]


# Buffers and inverters are the cells with one input whose output is that input or its
# complement. Tie cells have an output and no input.
def read_library(path):
    repeaters = {}
    ties = set()
    for cell, body in groups(Path(path).read_text(), "cell"):
        inputs = []
        outputs = {}
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin)
            elif direction and direction.group(1) == "output" and function:
                outputs[pin] = function.group(1).replace(" ", "")
        if len(inputs) == 1 and len(outputs) == 1:
            (pin, function), = outputs.items()
            if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
                repeaters[cell] = (inputs[0], pin)
        elif not inputs and outputs and set(outputs.values()) <= {"0", "1"}:
            ties.add(cell)
    return repeaters, ties


# LAYOUT
# Components and the connections of every net, from the part of each net's statement
# ahead of its routes.
def read_def(path):
    components = {}
    nets = {}
    pins = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "NETS":
                statement.extend(words)
                if words[-1] != ";":
                    continue
                name = statement[1]
                head = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
                connections = [(head[i + 1], head[i + 2]) for i in range(len(head) - 3)
                               if head[i] == "(" and head[i + 3] == ")"]
                nets[name] = connections
                for connection in connections:
                    pins[connection] = name
                statement = []
    return components, nets, pins


def check(path, repeaters, ties):
    components, nets, pins = read_def(path)
    if not components or not nets:
        sys.exit(f"unloaded: {path} has no components or no nets")
    unloaded = []
    spares = 0
    for inst, master in components.items():
        if master not in repeaters:
            continue
        input_pin, output_pin = repeaters[master]
        net = pins.get((inst, output_pin))
        if net is not None and any(connection != (inst, output_pin) for connection in nets[net]):
            continue
        # A spare cell's input is tied off and its output left open for a later change.
        feed = pins.get((inst, input_pin))
        if feed is not None and any(components.get(other) in ties for other, _ in nets[feed]):
            spares += 1
            continue
        unloaded.append(f"{inst} ({master})")
    return len(components), unloaded, spares


parser = argparse.ArgumentParser(description="Fail on a buffer or inverter that drives nothing.")
parser.add_argument("--liberty", required=True, help="cell library that names the buffers and inverters")
parser.add_argument("--def", dest="defs", nargs="+", required=True, help="final DEF of each level")
args = parser.parse_args()

repeaters, ties = read_library(args.liberty)
if not repeaters or not ties:
    sys.exit(f"unloaded: no buffers, inverters or tie cells found in {args.liberty}")
failed = False
for path in args.defs:
    count, unloaded, spares = check(path, repeaters, ties)
    ok = not unloaded
    failed |= not ok
    names = f" ({', '.join(unloaded[:6])}{', ...' if len(unloaded) > 6 else ''})" if unloaded else ""
    print(f"unloaded: {path}, {count} components, {spares} spare buffers and inverters with tied inputs left out")
    print(f"target: unloaded buffers and inverters in {Path(path).name} {len(unloaded)}{names}, limit 0: "
          f"{'PASS' if ok else 'FAIL'}")
sys.exit(1 if failed else 0)
