"""The final DEF of the metal ECO: the start DEF with the changed nets' entries taken from the
scratch routing, and each held net's kept wiring joined with its branch."""
import argparse
import re
import sys

from wires import split_nets


def parts(entry):
    """An entry's head (name, pins and properties) and its routing paths."""
    body = entry.rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in body:
        return body, []
    head, routing = body.split("+ ROUTED", 1)
    return head.rstrip(), [path.strip() for path in re.split(r"\bNEW\b", routing) if path.strip()]


def compose(head, paths):
    if not paths:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + paths[0]] + ["      NEW " + path for path in paths[1:]]
    return "\n".join(lines) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    fresh, branches, held = [], {}, {}
    with open(args.routes) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "fresh":
                fresh.append(fields[1])
            elif fields[0] == "branch":
                branches[fields[1]] = fields[2:]
            elif fields[0] == "held":
                held.setdefault(fields[1], []).append(fields[2])
    wanted = set(fresh) | set(held) | {f"metal_branch_{name}" for name in branches}
    scratch = split_nets(args.scratch, wanted)
    missing = sorted(wanted - set(scratch))
    if missing:
        sys.exit(f"splice: not in the scratch DEF: {', '.join(missing)}")

    entries = {name: scratch[name] for name in fresh}
    for name, items in held.items():
        head, _ = parts(scratch[name])
        branch_head, branch_paths = parts(scratch[f"metal_branch_{name}"])
        if not branch_paths:
            sys.exit(f"splice: the branch of {name} has no wiring")
        pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", branch_head.split("+")[0]) if not pin.startswith("( PIN ")]
        name_part, _, rest = head.partition(" ( ")
        head = head.replace(" + USE", " " + " ".join(pins) + " + USE", 1)
        entries[name] = compose(head, items + branch_paths)

    # NETS
    out = []
    replaced = set()
    inside = False
    skipping = False
    with open(args.start) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                start_count = int(line.split()[1])
                new_names = sorted(set(entries) - set(split_nets(args.start, set(entries))))
                out.append(f"NETS {start_count + len(new_names)} ;\n")
                continue
            if inside and line.startswith("END NETS"):
                for name in new_names:
                    out.append(entries[name])
                    replaced.add(name)
                inside = False
                out.append(line)
                continue
            if inside:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    skipping = name in entries
                    if skipping:
                        out.append(entries[name])
                        replaced.add(name)
                if not skipping:
                    out.append(line)
                if skipping and line.rstrip().endswith(";"):
                    skipping = False
                continue
            out.append(line)
    if replaced != set(entries):
        sys.exit(f"splice: entries not written: {sorted(set(entries) - replaced)}")
    with open(args.output, "w") as stream:
        stream.writelines(out)
    print(f"splice: {len(entries)} nets written, {len(new_names)} of them new, "
          f"{len(held)} with their wiring held and a branch")


if __name__ == "__main__":
    main()
