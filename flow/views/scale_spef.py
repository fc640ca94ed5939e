import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a SPEF file with its capacitance unit scaled.")
parser.add_argument("spef")
parser.add_argument("scale", type=float)
parser.add_argument("output")
args = parser.parse_args()

# Every capacitance in the file counts in the header's unit, so scaling the unit scales
# them all, ground and coupling alike.
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        if line.startswith("*C_UNIT"):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.spef}: cannot read the capacitance unit: {line.strip()}")
            value = float(fields[1]) * args.scale
            target.write(f"*C_UNIT {value:g} {fields[2]}\n")
            target.writelines(source)
            break
        if line.startswith(("*D_NET", "*NAME_MAP", "*PORTS")):
            sys.exit(f"{args.spef}: no *C_UNIT in the header")
        target.write(line)
    else:
        sys.exit(f"{args.spef}: no *C_UNIT in the header")
