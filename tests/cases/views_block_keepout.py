import re
import sys

# Every obstruction of the abstract made whole again over the outline, as the abstract
# comes from the layout tool, and the OVERLAP outline taken off.
source, target = sys.argv[1:3]
text = open(source).read()
width, height = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M).groups()
head, rest = text.split("  OBS\n")
obstructions, tail = rest.split("  END\n", 1)
layers = [layer for layer in re.findall(r"LAYER (\S+) ;", obstructions) if layer != "OVERLAP"]
whole = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" for layer in layers)
open(target, "w").write(head + "  OBS\n" + whole + "  END\n" + tail)
print(f"obstructions of {len(layers)} layers made whole over {width} x {height} um")
