#!/usr/bin/env python3
"""Copy of a DEF with the places of two pins swapped."""
import re
import sys

source, target, first, second = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
blocks = text[start:end].split("\n    - ")
places = {}
for index, block in enumerate(blocks[1:], 1):
    name = block.split()[0].replace("\\", "")
    if name in (first, second):
        places[name] = (index, re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", block).group(0))
if len(places) != 2:
    sys.exit(f"def_swap_pins: {first} or {second} not found in {source}")
(index_a, place_a), (index_b, place_b) = places[first], places[second]
blocks[index_a] = blocks[index_a].replace(place_a, place_b)
blocks[index_b] = blocks[index_b].replace(place_b, place_a)
with open(target, "w") as handle:
    handle.write(text[:start] + "\n    - ".join(blocks) + text[end:])
print(f"def_swap_pins: {first} and {second} swapped")
