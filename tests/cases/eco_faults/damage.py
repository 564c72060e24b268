#!/usr/bin/env python3
"""Bad inputs for the metal-only ECO stage: a map whose first moved pin names another changed net, and
spliced wiring in which a changed net also covers a wire of the read bank's clock.

usage: damage.py MAP.tsv WIRES.tcl ROUTED.def FOLDER
"""
import pathlib
import re
import sys

map_file, wires_file, def_file, folder = sys.argv[1:5]
folder = pathlib.Path(folder)
folder.mkdir(parents=True, exist_ok=True)

# wrong net on the first pin move
lines = open(map_file).read().split("\n")
listed = [line.split("\t")[4] for line in lines if line.startswith("net\t")]
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == "move":
        fields[3] = next(name for name in listed if name != fields[3])
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit("damage: no move row in the map")
(folder / "map.tsv").write_text("\n".join(lines))

# the first M2 segment of the clock net, added to the first changed net's wiring
segment = None
inside = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("    - u_regport._077_ "):
            inside = True
        if inside:
            match = re.search(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match:
                x1, y1, x2, y2 = match.groups()
                segment = (x1, y1, x1 if x2 == "*" else x2, y1 if y2 == "*" else y2)
                break
            if line.rstrip().endswith(";"):
                break
if segment is None:
    sys.exit("damage: no M2 segment of u_regport._077_ in the DEF")
wires = open(wires_file).read()
match = re.search(r"dict set eco_wires \{(\S+)\} \{\n", wires)
if not match:
    sys.exit("damage: no wiring in the splice file")
extra = "  {M2 {p %s %s} {p %s %s}}\n" % segment
wires = wires[:match.end()] + extra + wires[match.end():]
(folder / "short.tcl").write_text(wires)
print(f"damage: map row moved off its net, {match.group(1)} given the clock wire {segment}")
