"""Writes a copy of a netlist with the first instance of one cell, outside the spare islands
and with every pin connected, made into another cell with the same pins."""
import re
import sys

source, target, cell, replacement = sys.argv[1:5]
text = open(source).read()
instance = re.compile(r'(^\s*)' + re.escape(cell) + r'(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\(([^;]*)\);)', re.M)
for match in instance.finditer(text):
    name = match.group(3).lstrip('\\')
    pins = re.findall(r'\.(\w+)\(\s*([^)]*?)\s*\)', match.group(5))
    if name.startswith('spare_') or not pins or any(net == '' for _, net in pins):
        continue
    edited = match.group(1) + replacement + match.group(2) + match.group(3) + match.group(4)
    open(target, 'w').write(text[:match.start()] + edited + text[match.end():])
    print(f'cell_swap: {name} made {replacement} from {cell}: {" ".join(f"{pin}={net}" for pin, net in pins)}')
    sys.exit(0)
print(f'cell_swap: no instance of {cell} with every pin connected outside the spare islands')
sys.exit(1)
