"""Writes the swept cells of the ECO plan into the [frozen] except list of the sign-off
configuration, between its two marker lines."""
import sys

plan_table, config = sys.argv[1], sys.argv[2]
rows = [line.rstrip("\n").split("\t") for line in open(plan_table)][1:]
removed = sorted(row[0].replace("\\", "") for row in rows if len(row) > 2 and row[2] == "removed")
begin = "  # swept cells: begin (written by make eco-except from the ECO plan)"
end = "  # swept cells: end"
text = open(config).read()
if begin not in text or end not in text:
    raise SystemExit(f"removed: no marker lines in {config}")
block = [begin, f"  # the {len(removed)} cells of the old read select that the rewiring left without a load"]
for first in range(0, len(removed), 6):
    block.append("  " + " ".join(f'"{name}",' for name in removed[first:first + 6]))
head, rest = text.split(begin, 1)
tail = rest.split(end, 1)[1]
open(config, "w").write(head + "\n".join(block) + "\n" + end + tail)
print(f"removed: {len(removed)} swept cells listed in {config}")
