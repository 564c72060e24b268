#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHANNEL_WIDTH = 20.0
REACH = 20.0
AREA_SHARE = (0.75, 1.25)
SHOWN = 10
HIGH_KINDS = ("inv", "buf", "hold")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
FLOP_EXCEPTION = "SDF*"
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


class InputError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read(path)
        found = 0
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"no SIZE or CLASS for {name} in {path}")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                rects = re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin] = {
                    "direction": direction.group(1).upper() if direction else None,
                    "use": use.group(1).upper() if use else "SIGNAL",
                    "rects": [tuple(float(value) for value in rect) for rect in rects],
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).upper().split()),
                "pins": pins,
            }
            found += 1
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        if not found and not re.search(r"^\s*LAYER\s", text, re.M):
            raise InputError(f"no MACRO or LAYER in {path}")
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters, sites


# Signal pins of a tie cell carry no DIRECTION in this kit, and they are taken for its output.
def signal_pins(master):
    inputs, outputs, unknown = [], [], []
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] == "INPUT":
            inputs.append(name)
        elif pin["direction"] == "OUTPUT" or (pin["direction"] is None and master["class"].startswith("CORE TIE")):
            outputs.append(name)
        else:
            unknown.append(name)
    return inputs, outputs, unknown


# DEF

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"no UNITS in {path}")
    micron = float(units.group(1))
    rows = [(site, int(x) / micron, int(y) / micron, int(across), int(up), int(step_x) / micron, int(step_y) / micron)
            for site, x, y, across, up, step_x, step_y in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)]
    if not rows:
        raise InputError(f"no ROW in {path}")

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in body.split(";")[:-1]:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"unreadable component in {path}: {statement.strip()[:80]}")
        located = place.search(statement)
        if located and located.group(4) not in ORIENTATIONS:
            raise InputError(f"unreadable orientation in {path}: {statement.strip()[:80]}")
        components[words[1]] = {
            "master": words[2],
            "x": int(located.group(2)) / micron if located else None,
            "y": int(located.group(3)) / micron if located else None,
            "orient": located.group(4) if located else None,
            "status": located.group(1) if located else "UNPLACED",
        }
    if len(components) != declared:
        raise InputError(f"{len(components)} components read in {path}, {declared} declared")

    declared, body = section(text, "NETS", path)
    nets = {}
    pin_nets = defaultdict(dict)
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in body.split(";")[:-1]:
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"unreadable net in {path}: {statement.strip()[:80]}")
        name = words[1]
        connections = pair.findall(words[2]) if len(words) > 2 else []
        nets[name] = connections
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if owner not in components:
                raise InputError(f"net {name} connects {owner}, which is no component, in {path}")
            if pin in pin_nets[owner]:
                raise InputError(f"{owner} {pin} is on both {pin_nets[owner][pin]} and {name} in {path}")
            pin_nets[owner][pin] = name
    if len(nets) != declared:
        raise InputError(f"{len(nets)} nets read in {path}, {declared} declared")
    return {"micron": micron, "rows": rows, "components": components, "nets": nets, "pin_nets": pin_nets}


def footprint(component, master):
    if component["x"] is None:
        return None
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def center(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def show(items, limit=SHOWN):
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return "; ".join(items[:limit]) + more


# inputs beside the layout

def read_mix(path):
    mix = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 4 or not fields[2].strip().isdigit() or not fields[3].strip().isdigit():
            raise InputError(f"cannot parse {path} line {number}: {line[:60]}")
        kind = fields[0].strip()
        if not re.fullmatch(r"[a-z0-9]+", kind) or kind in mix:
            raise InputError(f"bad or repeated kind '{kind}' in {path} line {number}")
        mix[kind] = {"master": fields[1].strip(), "open": int(fields[2]), "channel": int(fields[3])}
    if not mix:
        raise InputError(f"no kinds in {path}")
    for kind in ("tiehi", "tielo", "flop"):
        if kind not in mix:
            raise InputError(f"no {kind} kind in {path}")
    return mix


def make_variables(path):
    variables = {}
    text = read(path).replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(\+=|:=|\?=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), " ".join(match.group(3).split())
        if operator == "+=" and name in variables:
            variables[name] += " " + value
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise InputError(f"unbalanced parentheses in '{text[start - 1:][:60]}'")


def top_level_split(text, count):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == "," and depth == 0 and len(parts) < count:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


# Only what the don't-use list is written with: variable references and foreach.
def expand(text, variables, bound=None):
    bound = bound or {}
    result = []
    index = 0
    while index < len(text):
        if text.startswith("$(", index):
            end = closing(text, index + 1)
            inner = text[index + 2:end]
            if inner.startswith("foreach "):
                parts = top_level_split(inner[len("foreach "):], 2)
                if len(parts) != 3:
                    raise InputError(f"cannot parse $({inner})")
                name = parts[0].strip()
                words = expand(parts[1], variables, bound).split()
                result.append(" ".join(expand(parts[2], variables, {**bound, name: word}) for word in words))
            elif re.fullmatch(r"[A-Za-z_]\w*", inner):
                if inner in bound:
                    result.append(bound[inner])
                elif inner in variables:
                    result.append(expand(variables[inner], variables, bound))
                else:
                    raise InputError(f"$({inner}) is not set in the flow configuration")
            else:
                raise InputError(f"cannot expand $({inner})")
            index = end + 1
        elif text[index] == "$":
            raise InputError(f"cannot expand '{text[index:index + 20]}'")
        else:
            result.append(text[index])
            index += 1
    return "".join(result)


def dont_use_list(path):
    variables = make_variables(path)
    for name in ("WEAK_CELLS", "DONT_USE_CELLS"):
        if name not in variables:
            raise InputError(f"no {name} in {path}")
    patterns = expand(variables["DONT_USE_CELLS"], variables).split()
    if not expand(variables["WEAK_CELLS"], variables).split() or not patterns:
        raise InputError(f"WEAK_CELLS or DONT_USE_CELLS is empty in {path}")
    return patterns


MAP_HEADER = ["kind", "instance", "pin", "old_net", "new_net", "island", "length_um"]
MAP_KINDS = ("spare", "move", "new_net", "net")


# the ECO map of a fix: one row for each moved pin, new net and changed net
def read_map(path):
    rows = []
    header = None
    pins = set()
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != MAP_HEADER:
                raise InputError(f"{path} line {number} is not the header '{' '.join(MAP_HEADER)}'")
            header = fields
            continue
        if len(fields) != len(MAP_HEADER) or any(not field or field != field.strip() for field in fields):
            raise InputError(f"cannot parse {path} line {number}: {line[:80]}")
        row = dict(zip(MAP_HEADER, fields))
        row["line"] = number
        kind = row["kind"]
        on_pin = kind in ("spare", "move")
        given = [row[name] != "-" for name in ("instance", "pin", "old_net", "island")]
        if kind not in MAP_KINDS:
            raise InputError(f"unknown kind '{kind}' in {path} line {number}")
        if row["new_net"] == "-":
            raise InputError(f"no new_net in {path} line {number}")
        if given[:2] != [on_pin, on_pin] or (kind in ("new_net", "net") and given[2]) or given[3] != (kind == "spare"):
            raise InputError(f"fields of a {kind} row out of place in {path} line {number}: {line[:80]}")
        if kind == "move" and not given[2]:
            raise InputError(f"no old_net in {path} line {number}")
        if on_pin:
            if row["length_um"] != "-":
                raise InputError(f"a length on a {kind} row in {path} line {number}")
            if (row["instance"], row["pin"]) in pins:
                raise InputError(f"{row['instance']} {row['pin']} is listed twice in {path}, again on line {number}")
            pins.add((row["instance"], row["pin"]))
        else:
            try:
                float(row["length_um"])
            except ValueError:
                raise InputError(f"length_um '{row['length_um']}' is no number in {path} line {number}")
        rows.append(row)
    if header is None:
        raise InputError(f"no header in {path}")
    if not rows:
        raise InputError(f"no rows in {path}")
    return rows


# netlist walks

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.pin_nets = layout["pin_nets"]
        self.directions = {}

    def pins(self, instance):
        master = self.components[instance]["master"]
        if master not in self.directions:
            self.directions[master] = signal_pins(self.masters[master])
        return self.directions[master]

    def is_output(self, instance, pin):
        return pin in self.pins(instance)[1]

    def driver(self, net):
        connections = self.nets.get(net, [])
        drivers = [(owner, pin) for owner, pin in connections if owner != "PIN" and self.is_output(owner, pin)]
        ports = [(owner, pin) for owner, pin in connections if owner == "PIN"]
        return drivers, ports

    # A buffer or an inverter: one signal input and one output, named as the kit names them.
    def repeater(self, instance):
        master = self.components[instance]["master"]
        inputs, outputs, _ = self.pins(instance)
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        if master.startswith(BUFFERS):
            return "buffer"
        if master.startswith(INVERTERS):
            return "inverter"
        return None

    # back from a pin to the port, through buffers and inverters alone
    def trace_back(self, instance, pin, port):
        net = self.pin_nets[instance].get(pin)
        inversions = 0
        stages = []
        for _ in range(256):
            if net is None:
                return f"{instance} {pin} is open" if not stages else f"{stages[-1]} input is open"
            drivers, ports = self.driver(net)
            if not drivers:
                if [name for _, name in ports] == [port]:
                    if inversions % 2:
                        return f"{port} reaches {instance} {pin} through an odd number of inverters"
                    return None
                names = " ".join(name for _, name in ports) or "nothing"
                return f"{instance} {pin} comes from port {names}, not {port}"
            if len(drivers) > 1:
                return f"net {net} has {len(drivers)} drivers"
            owner, _ = drivers[0]
            master = self.components[owner]["master"]
            if master.startswith("ICG"):
                return f"{instance} {pin} is behind the clock gate {owner} ({master})"
            kind = self.repeater(owner)
            if kind is None:
                return f"{instance} {pin} is driven through {owner} ({master}), not a buffer or inverter"
            inversions += kind == "inverter"
            stages.append(owner)
            net = self.pin_nets[owner].get(self.pins(owner)[0][0])
        return f"{instance} {pin} is over 256 stages from a port"

    # forward from a net through buffers and inverters to the scan inputs and ports it reaches
    def scan_stops(self, net):
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, inversions))
                    continue
                if pin == "SI" and self.components[owner]["master"].startswith("SDF"):
                    stops.append(("flop", owner, inversions))
                    continue
                kind = self.repeater(owner)
                if kind is None or self.is_output(owner, pin):
                    continue
                output = self.pin_nets[owner].get(self.pins(owner)[1][0])
                if output is not None:
                    pending.append((output, inversions + (kind == "inverter")))
        return stops


def trace_chains(netlist):
    chains = {}
    problems = []
    starts = {pin: net for net, connections in netlist.nets.items() for owner, pin in connections
              if owner == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin)}
    ports = sorted(starts, key=lambda name: int(name[8:-1]))
    for port in ports:
        number = int(port[8:-1])
        flops = []
        seen = set()
        stops = netlist.scan_stops(starts[port])
        while True:
            if len(stops) != 1:
                after = flops[-1] if flops else port
                listed = " ".join(name for _, name, _ in stops) or "nothing"
                problems.append(f"chain {number}: after {after} reaches {listed}, not one scan input")
                break
            kind, name, inversions = stops[0]
            if inversions % 2:
                problems.append(f"chain {number}: odd number of inverters before {name}")
            if kind == "port":
                if name != f"scan_out[{number}]":
                    problems.append(f"chain {number}: ends at {name}")
                chains[number] = flops
                break
            if name in seen:
                problems.append(f"chain {number}: loops back to {name}")
                break
            flops.append(name)
            seen.add(name)
            qn = netlist.pin_nets[name].get("QN")
            stops = netlist.scan_stops(qn) if qn else []
    return ports, chains, problems


# channels from the memories' pin edges

def memory_channels(netlist, core):
    memories = []
    for name, component in sorted(netlist.components.items()):
        if not component["master"].startswith("fakeram"):
            continue
        master = netlist.masters[component["master"]]
        box = footprint(component, master)
        if box is None:
            raise InputError(f"memory {name} is not placed")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            raise InputError(f"memory {name} has orientation {component['orient']}")
        edges = set()
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            mirrored = component["orient"] in ("FN", "S")
            for x0, _, x1, _ in pin["rects"]:
                if x0 <= 1e-6:
                    edges.add("east" if mirrored else "west")
                elif x1 >= master["width"] - 1e-6:
                    edges.add("west" if mirrored else "east")
                else:
                    edges.add("inside")
        if len(edges) != 1 or "inside" in edges:
            found = " and ".join(sorted(edges)) or "no edge"
            raise InputError(f"memory {name} ({component['master']}) signal pins on {found}, not on one vertical edge")
        memories.append((name, box, edges.pop()))

    channels = {}
    for name, box, edge in memories:
        x0, y0, x1, y1 = box
        overlapping = [other for _, other, _ in memories if other != box and other[1] < y1 and other[3] > y0]
        if edge == "west":
            far = max([core[0]] + [other[2] for other in overlapping if other[2] <= x0])
            gap = (far, y0, x0, y1)
        else:
            far = min([core[2]] + [other[0] for other in overlapping if other[0] >= x1])
            gap = (x1, y0, far, y1)
        if gap[2] - gap[0] > CHANNEL_WIDTH:
            continue
        key = (round(gap[0], 3), round(gap[2], 3))
        if key in channels:
            known, names = channels[key]
            gap = (known[0], min(known[1], gap[1]), known[2], max(known[3], gap[3]))
            channels[key] = (gap, names + [name])
        else:
            channels[key] = (gap, [name])
    return memories, sorted(channels.values(), key=lambda item: (item[0][1], item[0][0]))


def report(failures, group, unlisted, name, problem, whole=False):
    if group:
        failures[group].append(problem if whole else f"{name} {problem}")
    else:
        unlisted[name].append(problem)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description="spare-cell islands of a placed or routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--mix", required=True, help="spare mix table: kind, master, open-row and channel counts")
    parser.add_argument("--config", required=True, help="flow configuration with WEAK_CELLS and DONT_USE_CELLS")
    parser.add_argument("--reference-area", type=float, required=True,
                        help="standard-cell area in um2 that the spare area is measured against")
    parser.add_argument("--map", help="ECO map of a fix: the spare pins it uses are held to the map")
    arguments = parser.parse_args()

    try:
        mix = read_mix(arguments.mix)
        dont_use = dont_use_list(arguments.config)
        eco_map = read_map(arguments.map) if arguments.map else []
        masters, sites = read_lefs(arguments.lefs)
        layout = read_def(arguments.def_file)
        for kind, entry in mix.items():
            if entry["master"] not in masters:
                raise InputError(f"the {kind} master {entry['master']} is in no LEF")
        missing = sorted({component["master"] for component in layout["components"].values()} - set(masters))
        if missing:
            raise InputError(f"{len(missing)} masters of the DEF are in no LEF, first {missing[0]}")
        for site, *_ in layout["rows"]:
            if site not in sites:
                raise InputError(f"site {site} is in no LEF")
    except InputError as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    if arguments.reference_area <= 0:
        print(f"FAIL input: reference area {arguments.reference_area} um2")
        sys.exit(1)

    netlist = Netlist(layout, masters)
    components = layout["components"]
    print(f"read {arguments.def_file}: {len(components)} components, {len(layout['nets'])} nets, "
          f"{len(layout['rows'])} rows")
    print(f"read {len(masters)} masters from {len(arguments.lefs)} LEF files")
    print(f"read {len(mix)} kinds from {arguments.mix}: "
          + " ".join(f"{kind} {entry['open']}/{entry['channel']}" for kind, entry in mix.items())
          + " (open-row/channel island)")
    print(f"read {len(dont_use)} don't-use patterns from {arguments.config}: {' '.join(dont_use)}")
    failures = defaultdict(list)

    # core: rows and memories
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        width, height = sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (across - 1) * step_x + width)
        top = max(top, y + (up - 1) * step_y + height)
    for component in components.values():
        if masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None:
            box = footprint(component, masters[component["master"]])
            left, bottom = min(left, box[0]), min(bottom, box[1])
            right, top = max(right, box[2]), max(top, box[3])
    core = (left, bottom, right, top)

    # spares by island
    kinds = "|".join(sorted(mix, key=len, reverse=True))
    pattern = re.compile(rf"spare_(r\d{{2,}}|c\d+)_({kinds})_(\d+)")
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    if not spares:
        print(f"FAIL spares: no spare cells in {arguments.def_file} (no component named spare_*)")
        sys.exit(1)
    islands = defaultdict(lambda: defaultdict(list))
    spare_kind = {}
    for name in sorted(spares):
        match = pattern.fullmatch(name)
        if not match:
            failures["mix"].append(f"{name} ({spares[name]['master']}) is outside the naming pattern")
            continue
        island, kind, copy = match.group(1), match.group(2), int(match.group(3))
        islands[island][kind].append((copy, name))
        spare_kind[name] = (island, kind)
    unplaced = [name for name in spare_kind if components[name]["x"] is None]
    if unplaced:
        print(f"FAIL spares: {len(unplaced)} spares are not placed, first {unplaced[0]}")
        sys.exit(1)

    # count and mix
    print()
    print("islands")
    print(f"{'island':8s} {'kind':8s} {'cells':>5s} {'area um2':>9s}  bounding box um")
    island_box = {}
    island_kind = {}
    total_area = 0.0
    for island in sorted(islands, key=lambda name: (name[0] != "r", int(name[1:]))):
        group = "open" if island.startswith("r") else "channel"
        island_kind[island] = group
        names = [name for entries in islands[island].values() for _, name in entries]
        boxes = [footprint(components[name], masters[components[name]["master"]]) for name in names]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        island_box[island] = box
        area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
                   for name in names)
        total_area += area
        print(f"{island:8s} {group:8s} {len(names):5d} {area:9.3f}  "
              f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
        for kind, entry in mix.items():
            wanted = entry[group]
            found = sorted(islands[island].get(kind, []))
            if kind in ("tiehi", "tielo") and not found:
                failures["mix"].append(f"{island} has no {'tie-high' if kind == 'tiehi' else 'tie-low'} cell")
            elif len(found) != wanted:
                failures["mix"].append(f"{island} has {len(found)} {kind}, table {wanted}")
            elif [copy for copy, _ in found] != list(range(wanted)):
                failures["mix"].append(f"{island} {kind} copies {' '.join(str(copy) for copy, _ in found)}, "
                                       f"not 0 to {wanted - 1}")
            for _, name in found:
                if components[name]["master"] != entry["master"]:
                    failures["mix"].append(f"{name} is {components[name]['master']}, table {entry['master']}")
    open_count = sum(1 for group in island_kind.values() if group == "open")
    channel_count = len(island_kind) - open_count
    share = 100.0 * total_area / arguments.reference_area
    print(f"total: {open_count} open-row islands, {channel_count} channel islands, {len(spares)} cells, "
          f"{total_area:.3f} um2, {share:.3f}% of {arguments.reference_area:.1f} um2 "
          f"(range {AREA_SHARE[0]}% to {AREA_SHARE[1]}%)")
    if not open_count:
        failures["mix"].append("no open-row island")
    if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
        failures["area"].append(f"{total_area:.3f} um2 is {share:.3f}% of {arguments.reference_area:.1f} um2, "
                                f"outside {AREA_SHARE[0]}% to {AREA_SHARE[1]}%")

    # masters
    print()
    used = Counter(components[name]["master"] for name in spares)
    flop_masters = {components[name]["master"] for name, (_, kind) in spare_kind.items() if kind == "flop"}
    for master, count in sorted(used.items()):
        matches = [entry for entry in dont_use if fnmatch.fnmatchcase(master, entry)]
        note = ""
        if matches == [FLOP_EXCEPTION] and master in flop_masters:
            note = (f", matches don't-use {FLOP_EXCEPTION} but is allowed for spare flops, since every scan flop "
                    "of the design is an SDFH that the scan script places")
        elif matches:
            failures["masters"].append(f"{master} ({count} spares) is on the don't-use list as {' '.join(matches)}")
        if master.endswith("_SL"):
            names = sorted(name for name in spares if components[name]["master"] == master)
            failures["masters"].append(f"{show(names, 3)} {master} is SLVT")
        if master.startswith("ICG"):
            failures["masters"].append(f"{master} ({count} spares) is a clock gate")
        print(f"master {master}: {count} spares{note}")

    # map of the fix
    mapped = {(row["instance"], row["pin"]): row for row in eco_map if row["kind"] in ("spare", "move")}
    mapped_onto = {(instance, pin, row["new_net"]) for (instance, pin), row in mapped.items()}
    mapped_spares = defaultdict(list)
    for row in eco_map:
        instance, pin, net = row["instance"], row["pin"], row["new_net"]
        if net not in layout["nets"]:
            failures["map"].append(f"no net {net} (line {row['line']})")
        if row["kind"] not in ("spare", "move"):
            continue
        if instance not in components:
            failures["map"].append(f"no instance {instance} (line {row['line']})")
            continue
        if row["kind"] == "spare" and instance not in spare_kind:
            failures["map"].append(f"{instance} on line {row['line']} is no spare of an island")
            continue
        if row["kind"] == "move" and instance in spare_kind:
            failures["map"].append(f"{instance} on line {row['line']} is a spare, listed as a move")
            continue
        inputs, outputs, _ = netlist.pins(instance)
        if pin not in inputs + outputs:
            failures["map"].append(f"{instance} ({components[instance]['master']}) has no signal pin {pin} "
                                   f"(line {row['line']})")
            continue
        on = netlist.pin_nets[instance].get(pin)
        if net in layout["nets"] and on != net:
            failures["map"].append(f"{instance} {pin} is on {on or 'no net'}, map {net}")
        if row["kind"] == "spare":
            island, kind = spare_kind[instance]
            mapped_spares[instance].append(f"{pin} {net}")
            if row["island"] != island:
                failures["map"].append(f"{instance} is in island {island}, map {row['island']}")
            if pin in outputs:
                before = "-" if kind not in ("tiehi", "tielo", "flop") else row["old_net"]
            elif kind == "flop":
                before = f"spare_{island}_low" if pin == "D" else row["old_net"]
            else:
                before = f"spare_{island}_{'high' if kind in HIGH_KINDS else 'low'}"
            if row["old_net"] != before:
                failures["map"].append(f"{instance} {pin} was on {before}, map {row['old_net']}")
    if arguments.map:
        print()
        counts = Counter(row["kind"] for row in eco_map)
        print(f"map {arguments.map}: {counts['spare']} spare pins, spares in use: {len(mapped_spares)}, "
              f"{counts['move']} moved pins, {counts['new_net']} new nets, {counts['net']} changed nets")
        for instance in sorted(mapped_spares):
            print(f"map: {instance} {components[instance]['master']}: {', '.join(mapped_spares[instance])}")
    unlisted = defaultdict(list)

    # tie nets
    high_low = {}
    for island in island_kind:
        for kind, suffix in (("tiehi", "high"), ("tielo", "low")):
            net = f"spare_{island}_{suffix}"
            ties = [name for _, name in islands[island].get(kind, [])]
            for tie in ties:
                outputs = netlist.pins(tie)[1]
                on = [netlist.pin_nets[tie].get(pin) for pin in outputs]
                if on != [net]:
                    failures["connections"].append(f"{tie} drives {' '.join(str(item) for item in on)}, not {net}")
            high_low[(island, suffix)] = net
            if net not in layout["nets"]:
                failures["connections"].append(f"no net {net}")
                continue
            drivers, ports = netlist.driver(net)
            if [owner for owner, _ in drivers] != ties[:1] or ports or len(ties) != 1:
                listed = " ".join(owner for owner, _ in drivers + ports) or "nothing"
                failures["connections"].append(f"{net} is driven by {listed}, not by the {kind} cell of {island}")
            for owner, pin in layout["nets"][net]:
                if (owner, pin) in drivers or owner == "PIN":
                    continue
                if spare_kind.get(owner, (None,))[0] != island and (owner, pin, net) not in mapped_onto:
                    failures["connections"].append(f"{net} also loads {owner} {pin}, not a spare of {island}")

    # spare pins
    flops = []
    for name, (island, kind) in sorted(spare_kind.items()):
        inputs, outputs, unknown = netlist.pins(name)
        pins = netlist.pin_nets[name]
        if unknown:
            failures["connections"].append(f"{name} pins {' '.join(unknown)} have no direction in the LEF")
        if kind in ("tiehi", "tielo"):
            continue
        # With a map, a spare that it does not name at all is reported as used, once.
        group = "connections" if not arguments.map or name in mapped_spares else None
        if kind == "flop":
            flops.append(name)
            low = high_low[(island, "low")]
            if pins.get("D") != low and (name, "D") not in mapped:
                report(failures, group, unlisted, name, f"D is on {pins.get('D', 'no net')}, not {low}")
            # The flow buffers scan_en after global placement, so SE is traced back to the port as CLK is.
            for pin, port in (("SE", "scan_en"), ("CLK", "clk_core")):
                problem = netlist.trace_back(name, pin, port) if (name, pin) not in mapped else None
                if problem:
                    report(failures, group, unlisted, name, problem, whole=True)
            continue
        tie = high_low[(island, "high" if kind in HIGH_KINDS else "low")]
        for pin in inputs:
            if pins.get(pin) != tie and (name, pin) not in mapped:
                report(failures, group, unlisted, name, f"{pin} is on {pins.get(pin, 'no net')}, not {tie}")
        for pin in outputs:
            if pin in pins and (name, pin) not in mapped:
                report(failures, group, unlisted, name, f"output {pin} is on {pins[pin]}, must be open")
    for name, problems in sorted(unlisted.items()):
        failures["map"].append(f"{name} is used but not in the map: {'; '.join(problems)}")
    print()
    print(f"connections: {len(spare_kind) - len(flops)} tie and combinational spares on {len(high_low)} tie nets, "
          f"{len(flops)} flops (D on the low net, SE from scan_en and CLK from clk_core through buffers and "
          "inverters only); dont_touch is not written in a DEF and is not judged")

    # chains
    ports, chains, problems = trace_chains(netlist)
    failures["chains"] += problems
    if not ports:
        failures["chains"].append("no scan_in port")
    chained = {name: number for number, names in chains.items() for name in names}
    print()
    print("chains traced from scan_in to scan_out")
    for number in sorted(chains):
        count = sum(1 for name in chains[number] if name in spare_kind)
        print(f"chain {number:2d}: {len(chains[number]):5d} flops, {count:3d} spares, "
              f"{len(chains[number]) - count:5d} others")
    for name in flops:
        qn = netlist.pin_nets[name].get("QN")
        stops = netlist.scan_stops(qn) if qn else []
        if not stops:
            failures["chains"].append(f"{name} QN drives no scan input")
        elif name not in chained:
            failures["chains"].append(f"{name} is on no chain from scan_in to scan_out")

    # channels and coverage
    open_islands = [(island, island_box[island]) for island, group in island_kind.items() if group == "open"]
    all_boxes = list(island_box.values())
    try:
        memories, channels = memory_channels(netlist, core)
    except InputError as error:
        failures["channels"].append(str(error))
        memories, channels = [], []
    print()
    print(f"core ({core[0]:.3f} {core[1]:.3f}) ({core[2]:.3f} {core[3]:.3f}) um, {len(memories)} memories, "
          f"{len(channels)} channels (gaps at a pin edge at most {CHANNEL_WIDTH:.0f} um wide)")
    if not memories:
        failures["channels"].append("no memories found (masters fakeram*)")
    elif not channels and any(entry["channel"] for entry in mix.values()):
        failures["channels"].append("no channel at the memories' pin edges, while the table fills channel islands")
    island_centers = {island: center(box) for island, box in island_box.items()}
    placed_in = defaultdict(list)
    for island, point in island_centers.items():
        homes = [index for index, (box, _) in enumerate(channels) if inside(point, box)]
        if island_kind[island] == "channel":
            if not homes:
                failures["channels"].append(f"{island} at ({point[0]:.3f} {point[1]:.3f}) is in no channel")
            for index in homes:
                placed_in[index].append(island)
    for index, (box, owners) in enumerate(channels):
        depth = box[3] - box[1]
        found = placed_in[index]
        where = ", ".join(f"{island} at {island_centers[island][1] - box[1]:.1f} um" for island in found) or "none"
        print(f"channel ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}), {box[2] - box[0]:.2f} x "
              f"{depth:.2f} um, {' '.join(owners)}: {where}")
        if len(found) != 1:
            failures["channels"].append(f"channel at ({box[0]:.3f} {box[1]:.3f}) holds {len(found)} channel islands")
            continue
        offset = island_centers[found[0]][1] - box[1]
        if not depth / 3.0 <= offset <= 2.0 * depth / 3.0:
            failures["channels"].append(f"{found[0]} is {offset:.2f} um into a {depth:.2f} um channel, outside its "
                                        f"middle third ({depth / 3.0:.2f} to {2.0 * depth / 3.0:.2f} um)")

    excluded = Counter()
    open_reach = []
    channel_reach = []
    far_by_island = defaultdict(list)
    on_memories = 0
    for name, component in components.items():
        if name in spares:
            continue
        master = masters[component["master"]]
        prefix = next((entry for entry in PHYSICAL if component["master"].startswith(entry)), None)
        if prefix or master["class"] in PHYSICAL_CLASSES:
            excluded[prefix or master["class"]] += 1
            continue
        if not master["class"].startswith("CORE"):
            excluded[master["class"].lower()] += 1
            continue
        box = footprint(component, master)
        if box is None:
            failures["coverage"].append(f"{name} is not placed")
            continue
        point = center(box)
        if any(inside(point, memory) for _, memory, _ in memories):
            on_memories += 1
        if any(inside(point, channel) for channel, _ in channels):
            reach = min(distance(point, island) for island in all_boxes)
            channel_reach.append((reach, name, point))
        elif open_islands:
            reach, nearest = min((distance(point, area), island) for island, area in open_islands)
            open_reach.append((reach, name, point))
            if reach > REACH:
                far_by_island[nearest].append(reach)
    print()
    print("left out of coverage: " + ", ".join(f"{count} {what}" for what, count in sorted(excluded.items()))
          + f", {len(spares)} spares")
    if on_memories:
        print(f"{on_memories} cells have their center on a memory, as before legalization")
    if not open_reach:
        failures["coverage"].append("no standard cell in open rows")
    else:
        values = [reach for reach, _, _ in open_reach]
        far = sorted((item for item in open_reach if item[0] > REACH), reverse=True)
        print(f"open rows: {len(values)} cells, nearest open-row island at most {max(values):.2f} um, "
              f"99th percentile {percentile(values, 0.99):.2f} um, {len(far)} over {REACH:.0f} um")
        for island, reaches in sorted(far_by_island.items(), key=lambda item: -max(item[1])):
            box = island_box[island]
            print(f"  nearest {island} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}): "
                  f"{len(reaches)} cells over {REACH:.0f} um, up to {max(reaches):.2f} um")
        if far:
            failures["coverage"].append(
                f"{len(far)} open-row cells over {REACH:.0f} um from an open-row island, up to {far[0][0]:.2f} um: "
                + show([f"{name} ({x:.2f} {y:.2f}) {reach:.2f} um" for reach, name, (x, y) in far]))
    if channel_reach:
        values = [reach for reach, _, _ in channel_reach]
        over = sum(1 for value in values if value > REACH)
        print(f"channels: {len(values)} cells, nearest island at most {max(values):.2f} um, "
              f"99th percentile {percentile(values, 0.99):.2f} um, {over} over {REACH:.0f} um (not judged)")
    else:
        print("channels: no cells")

    print()
    groups = ("mix", "area", "masters", "connections", "chains", "channels", "coverage", "map")
    for group in groups:
        items = failures[group]
        for item in items[:SHOWN]:
            print(f"FAIL {group}: {item}")
        if len(items) > SHOWN:
            print(f"FAIL {group}: and {len(items) - SHOWN} more")
    failed = [f"{group} ({len(failures[group])})" for group in groups if failures[group]]
    if failed:
        print(f"FAIL spares: {', '.join(failed)}")
        sys.exit(1)
    used = f", spares in use by the map: {len(mapped_spares)}" if arguments.map else ""
    print(f"spares: PASS {open_count} open-row and {channel_count} channel islands, {len(spares)} cells, "
          f"{total_area:.1f} um2 ({share:.2f}%), {len(flops)} flops on {len(chains)} chains, "
          f"open rows within {REACH:.0f} um{used}")


if __name__ == "__main__":
    main()
