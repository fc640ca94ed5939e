import re
import sys
from pathlib import Path

# The first buffer whose output drives one cell gets that load taken off its net, as if the
# load had been moved to another net and the buffer left behind.
if len(sys.argv) != 3:
    sys.exit("usage: def_drop_load.py GOOD BAD")
good, bad = sys.argv[1:]
text = Path(good).read_text()

components = dict(re.findall(r"^\s*- (\S+) (sg13g2_buf_\d+) ", text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS")[0], re.M))
nets = text.split("\nNETS", 1)[1].split("\nEND NETS")[0]
for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", nets, re.M):
    connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    drivers = [inst for inst, pin in connections if inst in components and pin == "X"]
    loads = [connection for connection in connections if connection[0] not in drivers + ["PIN"]]
    if len(connections) == 2 and len(drivers) == 1 and len(loads) == 1:
        load = loads[0]
        break
else:
    sys.exit(f"{good}: no buffer with a single load")

head = match.group(0)
cut = head.replace(f" ( {load[0]} {load[1]} )", "", 1)
start = text.index("\nNETS") + 5 + match.start()
Path(bad).write_text(text[:start] + cut + text[start + len(head):])
print(f"def_drop_load: {load[0]} {load[1]} taken off net {match.group(1)}, buffer {drivers[0]} left without a load")
