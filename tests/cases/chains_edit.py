import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "views"))
from check_chains import read_chains  # noqa: E402

# The damaged chain is written whole again, with its positions, polarities and length
# made to agree, so that only the shift can refuse it.
usage = "usage: chains_edit.py GOOD BAD drop-inversion CHAIN [AFTER_PREFIX] | drop-flop CHAIN | add-inversion CHAIN"
if len(sys.argv) < 5 or sys.argv[3] not in ("drop-inversion", "drop-flop", "add-inversion"):
    sys.exit(usage)
good, bad, kind, target = sys.argv[1:5]
target = int(target)
chains, problems = read_chains(good)
if problems or target not in chains:
    sys.exit(f"{good}: {problems[0] if problems else f'no chain {target}'}")

chain = chains[target]
elements = [(record, fields) for record, number, fields in chain.elements]
flops = [i for i, (record, fields) in enumerate(elements) if record == "flop"]

# A chain without inversions gets one after its middle flop, which no cell makes.
if kind == "add-inversion":
    if not flops:
        sys.exit(f"chain {target} has no flop")
    middle = flops[len(flops) // 2]
    elements.insert(middle + 1, ("inversion", ["0", elements[middle][1][1], "none", "same"]))
    dropped = None
elif kind == "drop-inversion":
    prefix = sys.argv[5] if len(sys.argv) > 5 else ""
    matches = [i for i, (record, fields) in enumerate(elements)
               if record == "inversion" and fields[1].startswith(prefix)]
else:
    matches = flops[len(flops) // 2:len(flops) // 2 + 1]
if kind != "add-inversion":
    if not matches:
        sys.exit(f"chain {target} has no element to drop for {kind}")
    dropped = elements.pop(matches[0])

# REWRITE
lines = []
running = "same"
position = 0
after = chain.scan_in
for record, fields in elements:
    if record == "flop":
        position += 1
        after = fields[1]
        lines.append(f"flop {target} {position} {after} {running}")
    else:
        running = "inverted" if running == "same" else "same"
        lines.append(f"inversion {target} {position} {after} {fields[2]} {running}")
header = f"chain {target} {chain.scan_in} {chain.scan_out} {position} {running}"

with open(good) as handle:
    text = handle.read().splitlines()
start = text.index(f"chain {target} {chain.scan_in} {chain.scan_out} {chain.length} {chain.polarity}")
end = start + 1 + len(chain.elements)
with open(bad, "w") as handle:
    handle.write("\n".join(text[:start] + [header] + lines + text[end:]) + "\n")
change = f"dropped {dropped[0]} {' '.join(dropped[1][1:-1])}" if dropped else "inversion added"
print(f"chain {target}: {change}, now {position} flops, {running} at scan_out")
