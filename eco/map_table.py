#!/usr/bin/env python3
"""Write the map of a metal-only fix from its pin edits and the routed DEF it applies to.

usage: map_table.py EDITS.tsv ROUTED.def MAP.tsv --lef LEF... [--layers LAYER...]
"""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("edits")
parser.add_argument("def_file")
parser.add_argument("map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"])
args = parser.parse_args()


def fail(text):
    sys.exit(f"map table: FAIL {text}")


# pin centres of every master, in microns from its origin
masters = {}
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": (0.0, 0.0), "pins": {}}
        elif macro and words[0] == "SIZE":
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "RECT" and pin not in masters[macro]["pins"]:
            x1, y1, x2, y2 = map(float, words[1:5])
            masters[macro]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# placed cells, net pins and the layers of each net's wires
cells, nets, layers = {}, {}, {}
section = None
current = None
connecting = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000,
                                         match.group(5))
        elif section == "NETS":
            match = re.match(r"    - (\S+)(.*)", line)
            if match:
                current = match.group(1)
                nets[current] = []
                layers[current] = set()
                connecting = True
                line = match.group(2)
            if current is None:
                continue
            if connecting:
                head, plus, _ = line.partition("+")
                nets[current] += [tuple(pin) for pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                connecting = not plus
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
                layers[current].add(layer)
            for via in re.findall(r"\) (VIA\d\d\w*)", line):
                layers[current].add("V" + via[3])
if not cells or not nets:
    fail(f"no components or nets read from {args.def_file}")


def place(instance, pin):
    if instance not in cells:
        fail(f"no cell {instance} in {args.def_file}")
    master, x, y, orient = cells[instance]
    if master not in masters or pin not in masters[master]["pins"]:
        fail(f"no pin {pin} of {master} in the LEF files")
    width, height = masters[master]["size"]
    px, py = masters[master]["pins"][pin]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def spanning_length(points):
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        length, index = min((min(abs(p[0] - q[0]) + abs(p[1] - q[1]) for q in inside), i)
                            for i, p in enumerate(rest))
        total += length
        inside.append(rest.pop(index))
    return total


# the edits, checked against the routed connections
edits = []
for number, line in enumerate(open(args.edits), 1):
    if line.startswith("#") or not line.strip() or line.startswith("kind\t"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6 or fields[0] not in ("spare", "move"):
        fail(f"cannot parse {args.edits} line {number}")
    edits.append(fields)

pins_of = {name: set(pins) for name, pins in nets.items()}
for kind, instance, pin, old, new, island in edits:
    if kind == "spare" and not instance.startswith(f"spare_{island}_"):
        fail(f"{instance} is not a spare of island {island}")
    if old != "-":
        if (instance, pin) not in pins_of.get(old, set()):
            fail(f"{instance}/{pin} is not on {old} in the routed DEF")
        pins_of[old].discard((instance, pin))
    elif any((instance, pin) in members for members in pins_of.values()):
        fail(f"{instance}/{pin} is not open in the routed DEF")
    pins_of.setdefault(new, set()).add((instance, pin))

created = sorted({new for *_, new, _ in edits if new not in nets}, key=lambda n: [e[4] for e in edits].index(n))
changed = sorted({name for e in edits for name in (e[3], e[4]) if name in nets and name != "-"})

# spares of the same kind that lie nearer to the pins that each used spare serves
notes = []
for instance in sorted({e[1] for e in edits if e[0] == "spare"}):
    spare_kind = instance.split("_")[2]
    served = [place(i, p) for e in edits if e[1] == instance for i, p in pins_of[e[4]] if i != instance]
    centre = (sum(p[0] for p in served) / len(served), sum(p[1] for p in served) / len(served))
    own = math.dist(centre, cells[instance][1:3])
    nearer = [name for name, cell in cells.items() if re.match(rf"spare_[a-z0-9]+_{spare_kind}_\d+$", name)
              and name != instance and math.dist(centre, cell[1:3]) < own]
    notes.append(f"{instance}: {own:.1f} um from the centre of the pins it serves, "
                 f"{len(nearer)} spares of its kind nearer ({' '.join(nearer[:4])})")

# the map
with open(args.map, "w") as out:
    out.write(f"# written by eco/map_table.py from {args.edits} and the routed DEF; do not edit\n")
    out.write("# length_um: rectilinear spanning tree of the pins' centres after the fix\n")
    out.write("kind\tinstance\tpin\told_net\tnew_net\tisland\tlength_um\n")
    for kind, instance, pin, old, new, island in edits:
        out.write(f"{kind}\t{instance}\t{pin}\t{old}\t{new}\t{island}\t-\n")
    for kind, names in (("new_net", created), ("net", changed)):
        for name in names:
            length = spanning_length([place(i, p) for i, p in sorted(pins_of[name]) if i != "PIN"])
            out.write(f"{kind}\t-\t-\t-\t{name}\t-\t{length:.1f}\n")

print(f"map table: {len(edits)} pins moved, {len(created)} nets created, {len(changed)} nets changed")
for name in changed:
    above = sorted(layer for layer in layers[name] if layer not in args.layers)
    print(f"  {name}: wires on {' '.join(sorted(layers[name]))}" + (f", ABOVE the fix's layers: {above}" if above else ""))
for note in notes:
    print(f"  {note}")
if any(set(layers[name]) - set(args.layers) for name in changed):
    fail("a changed net has wires above the fix's layers, which a new route would change")
