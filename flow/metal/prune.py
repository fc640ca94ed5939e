"""Split the changed nets of the metal ECO plan: nets rerouted whole, and nets whose wiring
on the held layers stays, with the stubs to the pins they lose cut back."""
import argparse
import re
import sys
from collections import defaultdict

from wires import read_technology, split_nets, parse_routing, connectivity, items_layers, touches

# A branch lands on a held wire of at least this length on these layers
ANCHOR_LAYERS = ("Metal2", "Metal3")
ANCHOR_LENGTH = 2000

# Wiring that stays this near a pin that the net loses would shut the pin in
PIN_CLEARANCE = 300

HELD_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def read_plan(path):
    plan = {"bits": [], "ties": [], "loads": defaultdict(list)}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pass":
                plan["pass_net"], plan["pass_low"] = fields[1], fields[2]
            elif fields[0] == "bit":
                plan["bits"].append(dict(zip(["bit", "flop", "d", "q", "mux", "inverter"], fields[1:])))
            elif fields[0] == "q":
                plan["loads"][fields[1]].append((fields[2], fields[3], fields[4]))
            elif fields[0] == "tie":
                plan["ties"].append((fields[1], fields[2], fields[3]))
    return plan


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as table:
        for line in table:
            inst, pin, layer, *rect = line.rstrip("\n").split("\t")
            pins[(inst, pin)].append((layer, tuple(int(v) for v in rect)))
    return pins


def wire_length(item):
    if item["kind"] != "wire":
        return 0
    (_, (x1, y1, x2, y2)), = item["shapes"]
    return max(x2 - x1, y2 - y1)


def bounding(shapes):
    return (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
            max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))


def centre(shapes):
    xs = [(r[0] + r[2]) / 2 for _, r in shapes]
    ys = [(r[1] + r[3]) / 2 for _, r in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# PRUNING
def prune(items, keep, drop, pins):
    """Cut the dropped pins out of a net's wiring: the items on them, Metal1 and Metal2 over
    them, and what is left hanging. Returns the items that stay and the groups of kept pins
    that they still join (each a separate piece to be joined again), or the reason it can't be
    done without touching the held layers."""
    shapes = {pin: pins[pin] for pin in keep + drop}
    neighbours, reaches = connectivity(items, shapes)
    alive = set(range(len(items)))
    for pin in drop:
        box = bounding(pins[pin])
        near = (box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE, box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE)
        for i in list(alive):
            if pin in reaches[i] or any(layer in ("Metal1", "Metal2") and touches(rect, near)
                                        for layer, rect in items[i]["shapes"]):
                alive.discard(i)

    def held(i):
        return bool(items_layers([items[i]]) & HELD_LAYERS)

    def bare(i):
        """A via that the wiring left reaches on one of its metals only"""
        if items[i]["kind"] != "via":
            return False
        metals = {layer for layer, _ in items[i]["shapes"] if layer.startswith(("Metal", "TopMetal"))}
        reached = {layer for j in neighbours[i] & alive for layer, rect in items[j]["shapes"]
                   if layer in metals and any(l == layer and touches(r, rect) for l, r in items[i]["shapes"])}
        return len(reached) < len(metals)

    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if reaches[i] & set(keep) or held(i):
                continue
            if len(neighbours[i] & alive) <= 1 or bare(i):
                alive.discard(i)
                changed = True

    # pieces of what stays
    pieces = []
    left = set(alive)
    while left:
        start = left.pop()
        piece, stack = {start}, [start]
        while stack:
            for j in neighbours[stack.pop()] & left:
                left.discard(j)
                piece.add(j)
                stack.append(j)
        pieces.append(piece)
    groups = []
    for piece in pieces:
        reached = sorted({pin for i in piece for pin in reaches[i]} & set(keep))
        if reached:
            groups.append(sorted(piece))
        elif any(held(i) for i in piece):
            return None, None, "a piece on the held layers would be left without a pin", 0
        else:
            alive -= piece
    joined = {pin for i in alive for pin in reaches[i]}
    if set(keep) - joined:
        return None, None, "a kept pin would be left without wiring", 0
    removed = set(range(len(items))) - alive
    if any(held(i) for i in removed):
        return None, None, "the cut would remove wiring on the held layers", 0

    # held wiring that now leads to no pin stays in place, unused
    spanning = set(alive)
    changed = True
    while changed:
        changed = False
        for i in sorted(spanning):
            if not reaches[i] & set(keep) and len(neighbours[i] & spanning) <= 1:
                spanning.discard(i)
                changed = True
    unused = sum(wire_length(items[i]) for i in alive - spanning)
    groups = [[items[i] for i in group] for group in groups]
    return [items[i] for i in sorted(alive)], groups, (
        f"{len(removed)} of {len(items)} wiring items cut, {len(groups)} pieces to join, "
        f"{unused / 1000:.1f} um of held wiring left unused"), unused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--rewire", required=True, help="Tcl of the connection changes")
    parser.add_argument("--routes", required=True, help="nets to route, and the held wiring")
    args = parser.parse_args()

    widths, vias = read_technology(args.tech)
    plan = read_plan(args.plan)
    pins = read_pins(args.pins)
    names = {plan["pass_low"]} | {b["d"] for b in plan["bits"]} | {b["q"] for b in plan["bits"]}
    names |= {tie for _, _, tie in plan["ties"]}
    texts = split_nets(args.def_path, names)
    for name in sorted(names):
        if name not in texts:
            sys.exit(f"prune: net {name} not in the start DEF")

    rewire = []
    fresh = set()
    held = {}
    anchors = []

    def whole(net):
        items = parse_routing(texts[net], widths, vias)
        layers = items_layers(items) & HELD_LAYERS
        if layers:
            sys.exit(f"prune: net {net} must be rerouted but has wiring on {', '.join(sorted(layers))}")
        fresh.add(net)

    # TIES
    # A tie cell whose inputs are all taken stays in place with its output on its net alone.
    for inst, pin, tie in plan["ties"]:
        rewire.append(f"metal_disconnect {{{inst}}} {pin}")
        whole(tie)
    for tie in sorted({tie for _, _, tie in plan["ties"]}):
        head = texts[tie].split("+", 1)[0]
        loads = [p for p in re.findall(r"\( (\S+) (\S+) \)", head) if p[1] != "L_LO"]
        lifted = [(i, p) for i, p, t in plan["ties"] if t == tie]
        left = len(loads) - len(lifted)
        driver = [i for i, p in re.findall(r"\( (\S+) (\S+) \)", head) if p == "L_LO"]
        if left:
            print(f"prune: {tie} keeps {left} of its {len(loads)} inputs")
        else:
            print(f"prune: {driver[0]} is left without a load; its L_LO pin stays on {tie}, which has no other pin")

    # CLEAR
    # The mux gives D = S ? A1 : A0, with S the old next state (low active), A1 tied low and
    # A0 the pass low active, so the pass holds the register at 0 and a write loads it otherwise.
    whole(plan["pass_low"])
    for b in plan["bits"]:
        clear = f"metal_dispatch_enable_d_{b['bit']}"
        rewire.append(f"metal_disconnect {{{b['flop']}}} D")
        rewire.append(f"metal_connect {{{b['mux']}}} S {{{b['d']}}}")
        rewire.append(f"metal_connect {{{b['mux']}}} A0 {{{plan['pass_low']}}}")
        rewire.append(f"metal_net {{{clear}}}")
        rewire.append(f"metal_connect {{{b['mux']}}} X {{{clear}}}")
        rewire.append(f"metal_connect {{{b['flop']}}} D {{{clear}}}")
        whole(b["d"])
        fresh.add(clear)

    # REGISTER OUTPUTS
    # The register now holds DISPATCH_ENABLE itself, so an inverter gives the old loads the
    # complement they read before. The scan path stays on the register's output.
    for b in plan["bits"]:
        q = b["q"]
        scan = [(inst, pin) for kind, inst, pin in plan["loads"][b["bit"]] if kind == "scan"]
        loads = [(inst, pin) for kind, inst, pin in plan["loads"][b["bit"]] if kind == "load"]
        register = [(b["flop"], "Q")] + scan
        output = f"metal_dispatch_enable_q_{b['bit']}"
        items = parse_routing(texts[q], widths, vias)
        kept = None
        kept = None
        side = "loads"
        if items_layers(items) & HELD_LAYERS:
            # The old wiring stays with the loads, or with the register and its scan path, or with
            # the loads and the scan path, which then shifts the inverted value.
            options = [("loads", loads, register),
                       ("register", register, loads),
                       ("loads and scan", loads + scan, [(b["flop"], "Q")])]
            # the first side that leaves no held wiring unused, or else the first that can
            results = []
            for side, keep, drop in options:
                kept, groups, reason, unused = prune(items, keep, drop, pins)
                print(f"prune: {q}: the {side} keep the wiring? {'yes' if kept else 'no'}, {reason}")
                if kept is not None:
                    results.append((unused > 0, len(results), side, kept, groups))
            if not results:
                sys.exit(f"prune: {q}: no side can keep the wiring")
            _, _, side, kept, groups = min(results, key=lambda r: r[:2])
            print(f"prune: {q}: the {side} keep the wiring")
            if side == "loads and scan":
                loads, register, side = loads + scan, [(b["flop"], "Q")], "loads"
        for inst, pin in register:
            rewire.append(f"metal_disconnect {{{inst}}} {pin}")
        rewire.append(f"metal_net {{{output}}}")
        for inst, pin in register:
            rewire.append(f"metal_connect {{{inst}}} {pin} {{{output}}}")
        rewire.append(f"metal_connect {{{b['inverter']}}} A {{{output}}}")
        rewire.append(f"metal_connect {{{b['inverter']}}} Y {{{q}}}")
        if kept is None:
            fresh |= {q, output}
            continue
        # The new pin joins every piece of the wiring that stays, each at its wire on Metal2 or
        # Metal3 nearest to the pin, which the branch's router takes as a pin.
        new_pin = (b["inverter"], "Y") if side == "loads" else (b["inverter"], "A")
        at = centre(pins[new_pin])
        nearest = []
        for group in groups:
            wires = [item for item in group if item["kind"] == "wire"
                     and item["shapes"][0][0] in ANCHOR_LAYERS and wire_length(item) >= ANCHOR_LENGTH]
            if not wires:
                sys.exit(f"prune: {q}: a piece of the wiring has no wire to take a branch")
            nearest.append(min(wires, key=lambda item: (abs(centre(item["shapes"])[0] - at[0])
                                                        + abs(centre(item["shapes"])[1] - at[1]), item["text"])))
        if side == "loads":
            held[q] = kept
            fresh.add(output)
            anchors.append((q, new_pin, nearest))
        else:
            # the old wiring goes with the register to the new net, and the old net is routed anew
            held[output] = kept
            fresh.add(q)
            anchors.append((output, new_pin, nearest))

    with open(args.rewire, "w") as out:
        out.write("\n".join(rewire) + "\n")
    with open(args.routes, "w") as out:
        for net in sorted(fresh):
            out.write(f"fresh\t{net}\n")
        anchor_texts = defaultdict(set)
        for net, (inst, pin), nearest in anchors:
            layer_rects = [f"{item['shapes'][0][0]} {' '.join(map(str, item['shapes'][0][1]))}" for item in nearest]
            out.write(f"branch\t{net}\t{inst}\t{pin}\t" + "\t".join(layer_rects) + "\n")
            anchor_texts[net] |= {item["text"] for item in nearest}
        for net, items in sorted(held.items()):
            for item in items:
                out.write(f"held\t{net}\t{item['text']}\t{int(item['text'] in anchor_texts[net])}\n")
    print(f"prune: {len(fresh)} nets rerouted whole, {len(held)} keep their wiring, {len(anchors)} branches")


if __name__ == "__main__":
    main()
