#!/usr/bin/env python3
"""Bad inputs for the metal-only ECO stage: a map whose first moved pin names another changed net,
spliced wiring in which a changed net also covers a wire of the read bank's clock, and wiring that
runs beside the access gate's clock inside the spacing of its non-default rule.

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


def first_segment(net, layer):
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(f"    - {net} "):
                inside = True
            if inside:
                match = re.search(rf"(?:ROUTED|NEW) {layer} \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if match:
                    x1, y1, x2, y2 = match.groups()
                    return int(x1), int(y1), int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)
                if line.rstrip().endswith(";"):
                    break
    sys.exit(f"damage: no {layer} segment of {net} in the DEF")


def add_path(path, name):
    wires = open(wires_file).read()
    match = re.search(r"dict set eco_wires \{(\S+)\} \{\n", wires)
    if not match:
        sys.exit("damage: no wiring in the splice file")
    (folder / name).write_text(wires[:match.end()] + path + wires[match.end():])
    return match.group(1)


# a segment of the read bank's clock, added to the first changed net's wiring
segment = first_segment("u_regport._077_", "M2")
net = add_path("  {M2 {p %d %d} {p %d %d}}\n" % segment, "short.tcl")

# the access gate's clock, whose root rule keeps 36 nm on M3: a copy 38 nm to its side is clear of
# it by 20 nm
x1, y1, x2, y2 = first_segment("u_regport._076_", "M3")
add_path("  {M3 {p %d %d} {p %d %d}}\n" % (x1 + 38, y1, x2 + 38, y2), "beside.tcl")
print(f"damage: map row moved off its net, {net} given a clock wire and one beside a rule's clock wire")
