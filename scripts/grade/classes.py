#!/usr/bin/env python3
"""Endpoints of the timing sessions sorted into the path classes of the speed grade."""
import argparse
import re
import sys

# First match wins. Each rule: class, level, start pattern, end pattern.
RULES = [
    ("lane read", "rxe_cluster", r"u_table\.u_macro/A_DOUT", r"entry_q"),
    ("cycle B, from the capture flops", "rxe_cluster", r"entry_q", r""),
    ("class map read", "rxe_cluster", r"u_class_map.*/A_DOUT|u_classifier.*u_macro/A_DOUT", r""),
    ("into the macros", "rxe_cluster", r"", r"u_macro/[AB]_"),
    ("gate enables", "", r"", r"/GATE$"),
    ("scan", "", r"", r"/SC[DE]$"),
    ("BIST", "", r"u_bist", r""),
    ("BIST", "", r"", r"u_bist"),
    ("partition boundary, into the cluster", "rxe_top", r"", r"^u_cluster[0-9]+(/|$)"),
    ("partition boundary, out of the cluster", "rxe_top", r"^u_cluster[0-9]+(/|$)", r""),
    ("partition boundary, inputs", "rxe_cluster", r"^[a-z_]+(\[[0-9]+\])?$", r""),
    ("partition boundary, outputs", "rxe_cluster", r"", r"^[a-z_]+(\[[0-9]+\])?$"),
    ("ports, inputs", "rxe_top", r"^[a-z0-9_]+(\[[0-9]+\])?$", r""),
    ("ports, outputs", "rxe_top", r"", r"^[a-z0-9_]+(\[[0-9]+\])?$"),
    ("verdict return", "rxe_top", r"g_boundary", r"u_reorder"),
    ("core reset", "", r"reset_sync", r""),
    ("dispatch to the boundary registers", "rxe_top", r"u_dispatch|u_ingress", r"g_boundary"),
    ("DISPATCH_ENABLE to dispatch", "rxe_top", r"dispatch_enable_q", r"u_dispatch"),
    ("ingress and dispatch", "rxe_top", r"u_dispatch|u_ingress", r"u_dispatch|u_ingress"),
    ("1.1 handshake registers and counts", "rxe_top", r"_count_q|u_bridge", r""),
    ("1.1 handshake registers and counts", "rxe_top", r"", r"_count_q|u_bridge"),
    ("other", "", r"", r""),
]


def classify(level, start, end):
    for name, rule_level, start_pattern, end_pattern in RULES:
        if rule_level and rule_level != level:
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    raise ValueError(f"no class for {start} to {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="LEVEL:MODE:CORNER:FILE.tsv of scripts/grade/endpoints.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count ends below this slack (ns)")
    args = parser.parse_args()

    table = {}
    for session in args.sessions:
        level, mode, corner, path = session.split(":", 3)
        with open(path) as rows:
            for number, line in enumerate(rows, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit(f"{path}:{number}: expected 6 columns, found {len(fields)}")
                check, slack, start, end = fields[0], float(fields[1]), fields[2], fields[3]
                if slack >= args.below:
                    continue
                key = (level, classify(level, start, end), check, mode, corner)
                worst, count, example = table.get(key, (slack, 0, (start, end)))
                if slack <= worst:
                    worst, example = slack, (start, end)
                table[key] = (worst, count + 1, example)

    print(f"level\tclass\tcheck\tmode\tcorner\tworst_ns\tends_below_{args.below:g}\tworst_start\tworst_end")
    for key in sorted(table, key=lambda k: (k[0], table[k][0])):
        worst, count, (start, end) = table[key]
        print("\t".join(key) + f"\t{worst:.3f}\t{count}\t{start}\t{end}")


if __name__ == "__main__":
    main()
