import argparse
import re
import sys

POLARITIES = ("same", "inverted")
FIELDS = {"chain": 6, "flop": 5, "inversion": 6}
SHOWN = 4  # problems reported for each chain


class Chain:
    def __init__(self, index, scan_in, scan_out, length, polarity):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.polarity = polarity
        self.elements = []  # flop and inversion records from scan_in, with line numbers


def read_chains(path):
    """Chains of a description by index, and the problems found in reading it."""
    chains = {}
    problems = []
    order = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind] or not fields[1].isdigit():
            problems.append(f"line {number}: not parsed: {line}")
            continue
        index = int(fields[1])
        if kind == "chain":
            if index in chains or not fields[4].isdigit() or fields[5] not in POLARITIES:
                problems.append(f"line {number}: not parsed: {line}")
                continue
            chains[index] = Chain(index, fields[2], fields[3], int(fields[4]), fields[5])
            order.append(index)
            continue
        if index not in chains or index != order[-1]:
            problems.append(f"line {number}: record outside its chain: {line}")
            continue
        chains[index].elements.append((kind, number, fields[2:]))
    if not chains:
        problems.append("no chain record")
    return chains, problems


def consistency(chain):
    """Problems of one chain's records among themselves: positions, names and polarity."""
    problems = []
    running = "same"
    flops = []
    wrong = []
    for kind, number, fields in chain.elements:
        if not fields[0].isdigit() or fields[-1] not in POLARITIES:
            problems.append(f"line {number}: not parsed")
            continue
        position = int(fields[0])
        if kind == "flop":
            flops.append(fields[1])
            if position != len(flops):
                problems.append(f"line {number}: flop at position {position}, {len(flops)} expected")
            if fields[2] != running:
                wrong.append(number)
        else:
            after = flops[-1] if flops else chain.scan_in
            if position != len(flops) or fields[1] != after:
                problems.append(f"line {number}: inversion after {fields[1]} at {position} follows {after} at {len(flops)}")
            running = "inverted" if running == "same" else "same"
            if fields[3] != running:
                problems.append(f"line {number}: polarity {fields[3]} after the inversion, {running} expected")
    if wrong:
        problems.append(f"line {wrong[0]}: flop polarity against the inversions before it, {len(wrong)} flops in all")
    totals = []
    if len(flops) != chain.length:
        totals.append(f"length {chain.length} stated, {len(flops)} flops listed")
    if running != chain.polarity:
        totals.append(f"scan_out polarity {chain.polarity} stated, {running} from the inversions listed")
    return totals + problems, flops


def read_shift(path):
    """Lengths and polarity of each chain as the scan shift bench saw them, and its closing line."""
    with open(path) as handle:
        text = handle.read()
    shifted = {}
    for index, length, inverted in re.findall(r"(?m)^shifted chain (\d+): (\d+) flops, \d+ bits intact(, inverted)?$", text):
        shifted[int(index)] = (int(length), "inverted" if inverted else "same")
    lost = {int(index) for index in re.findall(r"(?m)^shifted chain (\d+): no latency", text)}
    closing = re.search(r"(?m)^scan_shift \S+: .*, (PASS|FAIL)$", text)
    return shifted, lost, closing.group(1) if closing else None


def main():
    parser = argparse.ArgumentParser(description="Scan chain description against the scan shift bench")
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--shift", required=True, help="log of scan_shift.tcl on the same netlists")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()
    label = f"scan_chains {arguments.level}"

    failures = []
    try:
        chains, failures = read_chains(arguments.chains)
        shifted, lost, closing = read_shift(arguments.shift)
    except OSError as error:
        print(f"{label}: {error}, FAIL")
        return 1
    if closing != "PASS":
        failures.append(f"the scan shift run did not pass ({closing or 'no closing line'})")

    # DESCRIPTION
    seen = {}
    for index in sorted(chains):
        chain = chains[index]
        problems, flops = consistency(chain)
        failures += [f"chain {index}: {problem}" for problem in problems[:SHOWN]]
        if len(problems) > SHOWN:
            failures.append(f"chain {index}: {len(problems) - SHOWN} more problems in its records")
        if chain.scan_in != f"scan_in[{index}]" or chain.scan_out != f"scan_out[{index}]":
            failures.append(f"chain {index}: ports {chain.scan_in} to {chain.scan_out}")
        for flop in flops:
            if flop in seen:
                failures.append(f"chain {index}: {flop} also on chain {seen[flop]}")
            seen[flop] = index

    # AGAINST THE SHIFT
    for index in sorted(set(chains) | set(shifted) | lost):
        if index not in chains:
            failures.append(f"chain {index}: shifted but not described")
            continue
        chain = chains[index]
        inversions = sum(1 for element in chain.elements if element[0] == "inversion")
        described = f"described {chain.length} flops {chain.polarity} ({inversions} inversions)"
        if index not in shifted:
            print(f"{label} chain {index}: {described}, pattern lost in the shift")
            failures.append(f"chain {index}: no length from the shift")
            continue
        length, polarity = shifted[index]
        print(f"{label} chain {index}: {described}, shifted {length} flops {polarity}")
        if length != chain.length:
            failures.append(f"chain {index}: {chain.length} flops described, {length} shifted")
        if polarity != chain.polarity:
            failures.append(f"chain {index}: {chain.polarity} at scan_out described, {polarity} shifted")

    for failure in failures:
        print(f"FAIL: {failure}")
    status = "PASS" if not failures else "FAIL"
    print(f"{label}: {len(chains)} chains, {sum(chain.length for chain in chains.values())} flops, {status}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
