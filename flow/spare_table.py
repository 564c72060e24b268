#!/usr/bin/env python3
# usage: spare_table.py 6_final.def scan_chains.txt spare_mix.tsv OUT.rst [--title TEXT]
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"^spare_([rc]\d+)_([a-z0-9]+)_(\d+)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# output pins as the kit names them
OUTPUTS = {"flop": "QN", "tiehi": "H", "tielo": "L"}
REPEATERS = ("BUF", "HB", "INV", "CKINV")


def fail(message):
    print(f"spare table: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(f"{message}; usage: spare_table.py 6_final.def scan_chains.txt spare_mix.tsv OUT.rst [--title TEXT]")


parser = Parser(add_help=False)
for name in ("def_path", "chains_path", "mix_path", "out_path"):
    parser.add_argument(name)
parser.add_argument("--title", help="section title naming the layout that the table is written from")
arguments = parser.parse_args()
def_path, chains_path, mix_path, out_path = (arguments.def_path, arguments.chains_path, arguments.mix_path,
                                             arguments.out_path)

definition = read(def_path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M)
if not units:
    fail(f"no UNITS in {def_path}")
micron = float(units.group(1))

mix = []
for line in read(mix_path).splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 5:
        fail(f"cannot parse '{line}' in {mix_path}")
    mix.append(fields)
if not mix:
    fail(f"no rows in {mix_path}")

# islands from the placed spares
islands = defaultdict(lambda: {"kinds": defaultdict(int), "box": [1e9, 1e9, -1e9, -1e9]})
for name, master, x, y in COMPONENT.findall(definition):
    found = SPARE.match(name)
    if not found:
        continue
    island = islands[found.group(1)]
    island["kinds"][found.group(2)] += 1
    box = island["box"]
    box[0] = min(box[0], int(x) / micron)
    box[1] = min(box[1], int(y) / micron)
    box[2] = max(box[2], int(x) / micron)
    box[3] = max(box[3], int(y) / micron)
if not islands:
    fail(f"no spare cells in {def_path}")

# pins of the spares and loads of their nets
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS\s*$", definition, re.M | re.S)
if not nets:
    fail(f"no NETS section in {def_path}")
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS\s*$", definition, re.M | re.S)
if not components:
    fail(f"no COMPONENTS section in {def_path}")
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
spare_pins = defaultdict(dict)
repeater_outputs = {}
net_pins = {}
for statement in nets.group(1).split(";")[:-1]:
    words = re.split(r"\s\+\s", statement, maxsplit=1)[0].split(None, 2)
    if len(words) < 2 or words[0] != "-":
        fail(f"unreadable net in {def_path}: {statement.strip()[:80]}")
    connections = PAIR.findall(words[2]) if len(words) > 2 else []
    net_pins[words[1]] = connections
    for owner, pin in connections:
        if owner.startswith("spare_"):
            spare_pins[owner][pin] = words[1]
        if pin == "Y" and masters.get(owner, "").startswith(REPEATERS):
            repeater_outputs[owner] = words[1]


# loads of a net, through the buffers and inverters of a scan path
def reached(net):
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in net_pins.get(current, []):
            if pin == "A" and owner in repeater_outputs:
                pending.append(repeater_outputs[owner])
            elif pin != "Y" or owner not in repeater_outputs:
                loads.append((owner, pin))
    return loads


# A spare is used when its output drives a net. The output of a spare flop is on its scan chain and that
# of a tie cell on its island's tie net, so these count as used when the net reaches more than that, or
# when the flop's D is off the tie-low net. The chain is followed through its hold buffers.
def used(name, island, kind):
    pins = spare_pins.get(name, {})
    output = pins.get(OUTPUTS.get(kind, "Y"))
    if kind in ("tiehi", "tielo"):
        return any(not SPARE.match(owner) or SPARE.match(owner).group(1) != island
                   for owner, pin in net_pins.get(output, []) if owner != name)
    if kind == "flop":
        if pins.get("D") != f"spare_{island}_low":
            return True
        return any(pin != "SI" and not (owner == "PIN" and pin.startswith("scan_out"))
                   for owner, pin in reached(output) if owner != name)
    return output is not None


used_names = defaultdict(list)
used_kinds = defaultdict(int)
for name, _, _, _ in COMPONENT.findall(definition):
    found = SPARE.match(name)
    if found and used(name, found.group(1), found.group(2)):
        used_names[found.group(1)].append(f"{found.group(2)}_{found.group(3)}")
        used_kinds[found.group(2)] += 1

# chain of each spare flop
chain_of = {}
for line in read(chains_path).splitlines():
    words = line.split()
    if words and words[0] == "chain":
        for name in words[3:]:
            if name.startswith("spare_"):
                chain_of[name] = words[1]


def order(name):
    return (name[0] != "r", int(name[1:]))


lines = [
    ".. generated by flow/spare_table.py (make scan-chains, or make fix-spare-table for a fix) from the",
    "   final DEF, the stitch report and the mix table of the layout; do not edit",
    "",
]
if arguments.title:
    lines += [arguments.title, "=" * len(arguments.title), ""]
lines += [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Kind",
    "     - Cell",
    "     - Open-row island",
    "     - Channel island",
    "     - Use",
    "     - Used",
]
for kind, master, open_cells, channel_cells, use in mix:
    lines += [f"   * - {kind}", f"     - {master}", f"     - {open_cells}", f"     - {channel_cells}", f"     - {use}",
              f"     - {used_kinds.get(kind, 0)}"]
lines += [
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Island",
    "     - Kind",
    "     - Lower left (um)",
    "     - Cells",
    "     - Spare flops on chain",
    "     - Used",
]
open_count = channel_count = cells = 0
for name in sorted(islands, key=order):
    island = islands[name]
    kind = "open rows" if name.startswith("r") else "channel"
    if name.startswith("r"):
        open_count += 1
    else:
        channel_count += 1
    total = sum(island["kinds"].values())
    cells += total
    flops = sorted(chain_of.get(f"spare_{name}_flop_{copy}", "none") for copy in range(island["kinds"].get("flop", 0)))
    if "none" in flops:
        fail(f"a spare flop of island {name} is on no chain of {chains_path}")
    lines += [
        f"   * - {name}",
        f"     - {kind}",
        f"     - {island['box'][0]:.2f}, {island['box'][1]:.2f}",
        f"     - {total}",
        f"     - {', '.join(flops) if flops else 'none'}",
        f"     - {len(used_names[name])}" + (f" ({', '.join(sorted(used_names[name]))})" if used_names[name] else ""),
    ]
unknown = sorted(set(used_kinds) - {fields[0] for fields in mix})
if unknown:
    fail(f"used spares of kinds {' '.join(unknown)}, which {mix_path} does not list")
Path(out_path).write_text("\n".join(lines) + "\n")
print(f"spare table: {open_count} open-row islands, {channel_count} channel islands, {cells} cells, "
      f"{sum(used_kinds.values())} used, written to {out_path}")
