#!/usr/bin/env python3
"""Counts the nets between the cluster's lanes and the rest of the cluster (its north end),
from the elaborated RTL with the lanes kept as instances (Yosys JSON). A net bit counts once
however many lanes it reaches; bits that join lanes only to each other, and constants, do
not cross the north end's edge and are listed apart."""
import argparse
import json
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", default="rxe_cluster")
    parser.add_argument("--lane-pattern", default=r"^g_lane\[(\d)\]\.u_lane$")
    parser.add_argument("--most", type=int, help="fail above this many crossing nets")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"crossing nets: no module {args.top}")
    lane_name = re.compile(args.lane_pattern)

    # Every bit's lane ports and whether anything outside the lanes touches it
    lanes_of = defaultdict(set)
    ports_of = defaultdict(set)
    outside = set()
    lanes = set()
    for name, cell in module["cells"].items():
        match = lane_name.match(name)
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if match:
                    lanes.add(int(match.group(1)))
                    lanes_of[bit].add(int(match.group(1)))
                    ports_of[bit].add(port)
                else:
                    outside.add(bit)
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                outside.add(bit)
    if len(lanes) != 4:
        sys.exit(f"crossing nets: expected four lanes, found {sorted(lanes)}")

    crossing = [bit for bit in lanes_of if bit in outside]
    between = [bit for bit in lanes_of if bit not in outside and len(lanes_of[bit]) > 1]
    shared = [bit for bit in crossing if len(lanes_of[bit]) > 1]
    by_port = defaultdict(lambda: [0, 0])
    for bit in crossing:
        for port in ports_of[bit]:
            by_port[port][0 if len(lanes_of[bit]) == 1 else 1] += 1

    print("port                     one lane  shared (bits on lane ports, by port name)")
    for port in sorted(by_port):
        own, common = by_port[port]
        print(f"{port:24s} {own:8d}  {common:6d}")
    print(f"crossing nets: {len(crossing)} ({len(crossing) - len(shared)} of one lane, {len(shared)} shared by lanes)")
    print(f"nets between lanes only: {len(between)}")
    if args.most is not None:
        verdict = "PASS" if len(crossing) <= args.most else "FAIL"
        print(f"target: crossing nets {len(crossing)}, most {args.most}: {verdict}")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
