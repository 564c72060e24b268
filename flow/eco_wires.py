#!/usr/bin/env python3
"""Take the wiring of the changed nets out of the scratch route's DEF, as a Tcl dict of paths.

usage: eco_wires.py ROUTED.def MAP.tsv WIRES.tcl
"""
import re
import sys

def_file, map_file, out_file = sys.argv[1:4]


def fail(text):
    sys.exit(f"eco wires: FAIL {text}")


changed = []
for line in open(map_file):
    fields = line.rstrip("\n").split("\t")
    if fields[0] in ("new_net", "net"):
        changed.append(fields[4])

# each changed net's statement, from its name to the closing semicolon
statements = {}
current = None
inside = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"    - (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in changed else None
            if current:
                statements[current] = []
        if current:
            statements[current].append(line)
missing = [name for name in changed if name not in statements]
if missing:
    fail(f"no statement for {' '.join(missing)} in {def_file}")

# paths: a layer, then points, vias and patches in order
token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
lines = ["# written by flow/eco_wires.py from the scratch route; each path: layer, then p X Y, v VIA or r DX1 DY1 DX2 DY2"]
lines.append("set eco_wires [dict create]")
for name in changed:
    text = " ".join(statements[name])
    if "+ ROUTED" not in text:
        fail(f"net {name} is not routed in {def_file}")
    routing = text.split("+ ROUTED", 1)[1]
    routing = routing.rsplit(";", 1)[0]
    if re.search(r"\+ (?!ROUTED)", routing):
        routing = re.split(r"\+ (?!ROUTED)", routing)[0]
    paths = []
    for part in routing.split(" NEW "):
        words = list(token.finditer(part.strip()))
        if not words or not words[0].group(8):
            fail(f"net {name}: path without a layer: {part.strip()[:60]}")
        layer = words[0].group(8)
        if not re.fullmatch(r"M\d", layer):
            fail(f"net {name}: unknown layer or keyword {layer}")
        items = [layer]
        x = y = None
        for word in words[1:]:
            if word.group(1):
                if word.group(3):
                    fail(f"net {name}: a point with an extension, which the splice does not take")
                x = x if word.group(1) == "*" else int(word.group(1))
                y = y if word.group(2) == "*" else int(word.group(2))
                items.append(f"{{p {x} {y}}}")
            elif word.group(4):
                items.append("{r " + " ".join(word.group(i) for i in range(4, 8)) + "}")
            elif re.fullmatch(r"VIA\d\d\w*", word.group(8)):
                items.append(f"{{v {word.group(8)}}}")
            else:
                fail(f"net {name}: cannot parse {word.group(0)}")
        paths.append("{" + " ".join(items) + "}")
    lines.append(f"dict set eco_wires {{{name}}} {{\n  " + "\n  ".join(paths) + "\n}")

with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"eco wires: {len(changed)} nets, {sum(len(s) for s in statements.values())} lines of routing")
