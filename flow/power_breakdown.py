#!/usr/bin/env python3
# Run from the repository root, where the design file and the sign-off limits are read.
import argparse
import collections
import functools
import gzip
import itertools
import json
import re
import sys
import tomllib
from pathlib import Path

CLASSES = ("macro clock pin", "macro other pins", "memory fixed", "register clock pins", "register data",
           "clock gates", "clock tree buffers", "combinational", "leakage")
MACRO_CLASSES = ("macro clock pin", "macro other pins", "memory fixed", "macro leakage")
CELL_CLASSES = ("register clock pins", "register data", "clock gates", "clock tree buffers", "combinational",
                "cell leakage")
SMALLEST_BANK = 8
MEMORY_GATE = "ICGx8DC_ASAP7_75t_R"
BANK_GATE = "ICGx1_ASAP7_75t_R"
FLOP_NAME = re.compile(r"^(.+)\$_[A-Z0-9_]+_$")


class InputError(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,\n]')
PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# A simple attribute ends at its semicolon or, as some of the kit's files have it, at the line's end.
def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while True:
        while tokens[position] == "\n":
            position += 1
        if tokens[position] == "}":
            return group, position + 1
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = position + 1
            while tokens[end] not in (";", "\n"):
                end += 1
            group.attrs[name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 1:end] if token not in (",", "\n")]
            position = end + 1
            while tokens[position] == "\n":
                position += 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            else:
                group.attrs[name] = values
                if tokens[position] == ";":
                    position += 1
        else:
            raise InputError(f"unexpected '{tokens[position]}' after '{name}'")


def scale(text, unit):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([fpnum]?)" + unit + r"\s*", text)
    if not match:
        raise InputError(f"cannot read the unit '{text}'")
    return float(match.group(1) or 1) * PREFIX[match.group(2)]


class Library:
    def __init__(self, path, wanted):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        if not starts:
            raise InputError(f"no cells in {path}")

        head = text[:starts[0][0]]
        units = {}
        for name in ("time_unit", "voltage_unit", "leakage_power_unit", "nom_voltage"):
            match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]+)\"?", head)
            if not match:
                raise InputError(f"{path} gives no {name}")
            units[name] = match.group(1).strip()
        load = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
        if not load:
            raise InputError(f"{path} gives no capacitive_load_unit")
        self.time = scale(units["time_unit"], "s")
        self.volt = scale(units["voltage_unit"], "V")
        self.leakage = scale(units["leakage_power_unit"], "W")
        farads = {"ff": 1e-15, "pf": 1e-12}
        if load.group(2).lower() not in farads:
            raise InputError(f"{path} gives an unknown capacitive_load_unit {load.group(2)}")
        self.farad = float(load.group(1)) * farads[load.group(2).lower()]
        self.supply = float(units["nom_voltage"]) * self.volt
        # energy tables are read in capacitance times voltage squared, as the timer reads them
        self.joule = self.farad * self.volt ** 2

        self.cells = {}
        bounds = starts + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, bounds[1:]):
            if name in wanted:
                tokens = TOKEN.findall(text[start:end])
                cell, _ = parse_group(tokens, tokens.index("{") + 1, "cell", [name])
                self.cells[name] = Cell(cell, self)


class Cell:
    def __init__(self, group, library):
        self.name = group.args[0]
        self.library = library
        self.group = group
        self.pins = {pin.args[0]: pin for kind in ("pin", "bus") for pin in group.children(kind)}
        self.memory = bool(group.children("memory"))
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.flop = bool(group.children("ff")) and not self.gate
        self.inputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items() if pin.attrs.get("direction") == "output"]
        self.clock = [name for name in self.inputs if self.pins[name].attrs.get("clock") == "true"]
        self.gated_out = [name for name in self.outputs if self.pins[name].attrs.get("clock_gate_out_pin") == "true"]
        self.enable = [name for name in self.inputs if self.pins[name].attrs.get("clock_gate_enable_pin") == "true"]
        self.buffer = False
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not (self.flop or self.gate or self.memory):
            function = self.pins[self.outputs[0]].attrs.get("function", "").replace(" ", "")
            self.buffer = function.strip("()!").strip("()") == self.inputs[0]
        if (self.flop or self.gate or self.memory) and len(self.clock) != 1:
            raise InputError(f"{self.name} has {len(self.clock)} clock pins")

    def capacitance(self, pin):
        value = self.pins[pin].attrs.get("capacitance")
        if value is None:
            raise InputError(f"{self.name}/{pin} has no capacitance")
        return float(value) * self.library.farad

    def leakage(self):
        value = self.group.attrs.get("cell_leakage_power")
        if value is not None:
            return float(value) * self.library.leakage
        values = [float(group.attrs["value"]) for group in self.group.children("leakage_power")
                  if "value" in group.attrs]
        if not values:
            raise InputError(f"{self.name} has no leakage power")
        return sum(values) / len(values) * self.library.leakage


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


# a table at one slew and load, with the timer's linear extrapolation past its ends
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_energy(table, slew, load):
    rows = [numbers(row) for row in table.attrs["values"]]
    if "index_1" not in table.attrs:
        return rows[0][0]
    first = numbers(table.attrs["index_1"][0])
    if "index_2" not in table.attrs:
        return interpolate(first, rows[0] if len(rows) == 1 else [row[0] for row in rows], slew)
    second = numbers(table.attrs["index_2"][0])
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def group_energy(group, library, slew, load=0.0):
    tables = [table for table in group.groups if table.kind in ("rise_power", "fall_power")]
    if not tables:
        return 0.0
    energies = [table_energy(table, slew / library.time, load / library.farad) for table in tables]
    return sum(energies) / len(energies) * library.joule


# conditions of the power groups

@functools.lru_cache(maxsize=None)
def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() else None
        if token == "!":
            inner = factor()
            value = lambda state: not inner(state)
        elif token == "(":
            value = either()
            if peek() != ")":
                raise InputError(f"unbalanced condition '{text}'")
            take()
        elif token in ("0", "1"):
            value = lambda state, constant=token == "1": constant
        elif token and re.match(r"[A-Za-z_]", token):
            value = lambda state, name=token: state[name]
        else:
            raise InputError(f"cannot parse the condition '{text}'")
        while peek() == "'":
            take()
            value = lambda state, inner=value: not inner(state)
        return value

    def both():
        value = factor()
        while peek() and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            right = factor()
            value = lambda state, left=value, right=right: left(state) and right(state)
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            right = both()
            value = lambda state, left=value, right=right: left(state) != right(state)
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            value = lambda state, left=value, right=right: left(state) or right(state)
        return value

    result = either()
    if position != len(tokens):
        raise InputError(f"cannot parse the condition '{text}'")
    return result, tuple(sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)}))


def probability(text, chances):
    function, names = expression(text)
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= chances[name] if value else 1.0 - chances[name]
        if weight and function(dict(zip(names, values))):
            total += weight
    return total


# Energy of one transition of an input pin in each state of the pins that its conditions name,
# summed over its internal power groups and both supplies as the timer sums them.
@functools.lru_cache(maxsize=None)
def state_energies(cell, pin, slew):
    groups = [group for group in cell.pins[pin].children("internal_power") if "related_pin" not in group.attrs]
    conditions = [expression(group.attrs["when"]) if "when" in group.attrs else None for group in groups]
    names = sorted({name for condition in conditions if condition for name in condition[1]})
    energies = [group_energy(group, cell.library, slew) for group in groups]
    states = []
    for values in itertools.product((False, True), repeat=len(names)):
        state = dict(zip(names, values))
        chosen = [value for value, condition in zip(energies, conditions) if condition is None or condition[0](state)]
        states.append((values, sum(chosen)))
    return names, states


def input_pin_power(cell, pin, density, chances, slew):
    names, states = state_energies(cell, pin, slew)
    missing = [name for name in names if name not in chances]
    if missing:
        raise InputError(f"no activity for pin {missing[0]} of {cell.name}, which a power condition names")
    total = 0.0
    for values, energy in states:
        weight = 1.0
        for name, value in zip(names, values):
            weight *= chances[name] if value else 1.0 - chances[name]
        total += weight * energy
    return total * density


# an output pin's groups, averaged by their conditions for each supply
def output_pin_power(cell, pin, density, chances, slew, load):
    weights = collections.defaultdict(float)
    energies = collections.defaultdict(float)
    for group in cell.pins[pin].children("internal_power"):
        share = probability(group.attrs["when"], chances) if "when" in group.attrs else 1.0
        supply = group.attrs.get("related_pg_pin")
        weights[supply] += share
        energies[supply] += share * group_energy(group, cell.library, slew, load)
    return sum(energies[supply] / weights[supply] for supply in weights if weights[supply]) * density


# A clock gate's own power: its clock pin, its gated output at the enable's duty, the enable, the
# charge of its clock pin on the net that feeds it, and its leakage. The test enable is low.
def gate_power(cell, frequency, duty, load, slew):
    clock, output = cell.clock[0], cell.gated_out[0]
    chances = {pin: 0.0 for pin in cell.inputs}
    chances.update({clock: 0.5, output: duty / 2})
    chances.update({pin: duty for pin in cell.enable})
    edges = 2 * frequency
    power = input_pin_power(cell, clock, edges, chances, slew)
    power += output_pin_power(cell, output, duty * edges, chances, slew, load)
    for pin in cell.enable:
        power += input_pin_power(cell, pin, 2 * duty * (1 - duty) * frequency, chances, slew)
    power += 0.5 * cell.capacitance(clock) * cell.library.supply ** 2 * edges
    return power + cell.leakage()


def largest_load(cell):
    loads = [numbers(table.attrs["index_2"][0])
             for group in cell.pins[cell.gated_out[0]].children("internal_power")
             for table in group.groups if "index_2" in table.attrs]
    if not loads:
        raise InputError(f"{cell.name} has no internal power table by load")
    return max(max(axis) for axis in loads) * cell.library.farad


# inputs

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} does not start with the instance table's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise InputError(f"cannot parse {path} line {number}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise InputError(f"{path} line {number}: the parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"no instances in {path}")
    return rows


def read_activity(path):
    activity = {}
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = line_format.match(line.rstrip("\n"))
            if match and not trailer:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set ") or not activity:
                raise InputError(f"cannot parse {path} line {number}")
            else:
                # the loop that applies the table to the design's pins closes the file
                trailer = True
    if not activity:
        raise InputError(f"no activity in {path}")
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError(f"no instances in {path}")
    return instances


def liberty_list(folder):
    script = folder / "power.tcl"
    if not script.exists():
        raise InputError(f"no --liberty given and no {script}")
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script.read_text())
    if not match:
        raise InputError(f"{script} lists no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


# clock network: from each clock port through buffers and clock gates to the clock pins

def trace_clocks(netlist, cells, ports):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if cell in cells:
            for pin, net in pins.items():
                if pin in cells[cell].inputs:
                    loads[net].append((name, pin))
    tree, gates, sinks, strays = {}, {}, {}, []
    for port in ports:
        queue = [(port, None, None)]
        while queue:
            net, gate, driver = queue.pop()
            for name, pin in loads[net]:
                cell = cells[netlist[name][0]]
                if cell.buffer:
                    tree[name] = port
                    queue.append((netlist[name][1][cell.outputs[0]], gate, name))
                elif cell.gate and pin in cell.clock:
                    gates[name] = port
                    queue.append((netlist[name][1][cell.gated_out[0]], name, name))
                elif (cell.flop or cell.memory) and pin in cell.clock:
                    sinks[name] = (port, gate, driver, net)
                else:
                    strays.append(f"{name}/{pin}")
    return tree, gates, sinks, strays, loads


def register_key(name):
    match = FLOP_NAME.match(name)
    return re.sub(r"(\[\d+\])+$", "", match.group(1)) if match else None


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def milliwatts(value, places=2):
    text = f"{value * 1e3:.{places}f}"
    return text[1:] if re.fullmatch(r"-0\.0+", text) else text


# breakdown

def breakdown(args):
    folder = Path(args.folder)
    instances = read_instances(folder / "instances.tsv")
    activity = read_activity(Path(args.activity) if args.activity else folder.parent / "activity/activity.tcl")
    netlist = read_netlist(Path(args.netlist) if args.netlist else folder.parent / "layout/final.v")
    design = json.loads(Path(args.design).read_text())
    periods = {clock["port"]: clock["period_ns"] * 1e-9 for clock in design["clocks"]}
    fixed = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    slew = args.clock_slew * 1e-12

    wanted = {row[0] for row in instances.values()} | {MEMORY_GATE, BANK_GATE}
    cells = {}
    for path in [Path(name) for name in args.liberty] if args.liberty else liberty_list(folder):
        cells.update(Library(path, wanted).cells)
    for name, (cell, internal, switching, leakage) in instances.items():
        if cell not in cells and internal + switching + leakage != 0.0:
            raise InputError(f"{name} ({cell}) draws power but has no Liberty cell")
    for gate in (MEMORY_GATE, BANK_GATE):
        if gate not in cells:
            raise InputError(f"no Liberty cell {gate}")

    tree, gates, sinks, strays, loads = trace_clocks(netlist, cells, periods)
    unclocked = [name for name, (cell, *_) in instances.items()
                 if cell in cells and (cells[cell].flop or cells[cell].memory) and name not in sinks]
    if unclocked:
        raise InputError(f"{len(unclocked)} registers or memories are on no traced clock, such as {unclocked[0]}")

    def density(name, pin):
        if f"{name}.{pin}" not in activity:
            raise InputError(f"no activity for {name}.{pin}")
        return activity[f"{name}.{pin}"][0]

    def chances(name, cell):
        return {pin: activity[f"{name}.{pin}"][1] for pin in cell.pins if f"{name}.{pin}" in activity}

    # Only a register's clock pin power is taken from the Liberty. The rest of its internal and
    # switching power is its data, so each instance's classes add up to its row of the table.
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    clock_pin = {}
    idle = []
    for name, (cell_name, internal, switching, leakage) in instances.items():
        cell = cells.get(cell_name)
        dynamic = internal + switching
        share = by_unit[unit_of(name)]
        if cell is not None and cell.memory:
            pin = cell.clock[0]
            clock_pin[name] = input_pin_power(cell, pin, density(name, pin), {}, slew)
            if cell_name not in fixed:
                raise InputError(f"{args.limits} gives no fixed power for {cell_name}")
            share["macro clock pin"] += clock_pin[name]
            share["macro other pins"] += dynamic - clock_pin[name]
            share["memory fixed"] += fixed[cell_name] * 1e-3
            share["macro leakage"] += leakage
            counts["macro clock pin"] += 1
            continue
        share["cell leakage"] += leakage
        if cell is not None and cell.flop:
            pin = cell.clock[0]
            clock_pin[name] = input_pin_power(cell, pin, density(name, pin), chances(name, cell), slew)
            share["register clock pins"] += clock_pin[name]
            share["register data"] += dynamic - clock_pin[name]
            counts["register clock pins"] += 1
            if internal > 0 and all(activity.get(f"{name}.{other}", (1, 0))[0] == 0
                                    for other in cell.pins if other != pin):
                idle.append(clock_pin[name] / internal)
        elif cell is not None and cell.gate:
            share["clock gates"] += dynamic
            counts["clock gates"] += 1
        elif name in tree:
            share["clock tree buffers"] += dynamic
            counts["clock tree buffers"] += 1
        else:
            share["combinational"] += dynamic
            counts["combinational"] += 1
    for share in by_unit.values():
        share["leakage"] = share["macro leakage"] + share["cell leakage"]

    totals = collections.defaultdict(float)
    for share in by_unit.values():
        for kind, value in share.items():
            totals[kind] += value
    total = sum(totals[kind] for kind in CLASSES)

    print(f"power of {folder} by class")
    print()
    print(f"{'class':22} {'instances':>9} {'mW':>8} {'share':>7}")
    for kind in CLASSES:
        shown = str(counts[kind]) if kind in counts else ""
        print(f"{kind:22} {shown:>9} {milliwatts(totals[kind]):>8} {100 * totals[kind] / total:6.1f}%")
    print(f"{'total':22} {'':>9} {milliwatts(total):>8}")
    print()
    report = folder.parent / "report.json"
    if report.exists():
        figure = json.loads(report.read_text())["figures"]["power_mw"]
        if abs(figure - total * 1e3) > 0.01:
            raise InputError(f"the classes add up to {total * 1e3:.2f} mW, the sign-off report gives {figure:.2f} mW")
        print(f"the classes add up to the sign-off report's {figure:.2f} mW")
    else:
        print(f"not compared with the sign-off report: no {report}")
    if not idle:
        raise InputError("no register with quiet data pins to check the clock pin power against")
    idle.sort()
    print(f"clock pin power from the Liberty at {args.clock_slew:g} ps against the whole internal power of "
          f"{len(idle)} registers whose other pins never toggle: {idle[0]:.3f} to {idle[-1]:.3f}, "
          f"median {idle[len(idle) // 2]:.3f}")
    if strays:
        print(f"clock nets also reach {len(strays)} pins that are no clock pin, such as {strays[0]}")

    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit][kind] for kind in CLASSES))
    for title, kinds, labels in (
            ("macros", MACRO_CLASSES, ("clock pin", "other", "fixed", "leakage")),
            ("cells", CELL_CLASSES, ("reg clock", "reg data", "gates", "tree", "comb", "leakage"))):
        print()
        print(f"{title} by unit (mW)")
        print()
        print(f"{'unit':20}" + "".join(f"{label:>10}" for label in labels) + f"{'total':>10}")
        for unit in order + ["total"]:
            values = totals if unit == "total" else by_unit[unit]
            if unit != "total" and not any(abs(values[kind]) >= 5e-6 for kind in kinds):
                continue
            print(f"{unit:20}" + "".join(f"{milliwatts(values[kind]):>10}" for kind in kinds)
                  + f"{milliwatts(sum(values[kind] for kind in kinds)):>10}")

    # Each leaf driver's power is shared among its loads by their clock pin capacitance.
    leaf = {}
    pin_capacitance = {}
    for name, (root, gate, driver, net) in sinks.items():
        cell = cells[instances[name][0]]
        pin_capacitance[name] = cell.capacitance(cell.clock[0])
        leaf[name] = 0.0
        if driver is not None:
            on_net = sum(cells[netlist[load][0]].capacitance(pin) for load, pin in loads[net])
            leaf[name] = (instances[driver][1] + instances[driver][2]) * pin_capacitance[name] / on_net

    print()
    print("memories")
    print()
    print(f"{'instance':36} {'cell':17} {'ce_in duty':>10} {'clock mW':>9} {'other mW':>9}")
    memories = sorted(name for name in clock_pin if cells[instances[name][0]].memory)
    for name in memories:
        cell, internal, switching, _ = instances[name]
        print(f"{name:36} {cell:17} {activity[name + '.ce_in'][1]:10.4f} {milliwatts(clock_pin[name]):>9} "
              f"{milliwatts(internal + switching - clock_pin[name]):>9}")

    print()
    print("clock gates of the layout")
    print()
    print(f"{'instance':40} {'flops':>6} {'duty':>7} {'gate mW':>8} {'tree mW':>8}")
    behind = collections.Counter(gate for _, gate, _, _ in sinks.values() if gate)
    for name in sorted(gates):
        cell = cells[instances[name][0]]
        duty = density(name, cell.gated_out[0]) / density(name, cell.clock[0])
        branch = sum(leaf[sink] for sink, (_, gate, _, _) in sinks.items() if gate == name)
        print(f"{name:40} {behind[name]:6} {duty:7.4f} {milliwatts(instances[name][1] + instances[name][2], 3):>8} "
              f"{milliwatts(branch):>8}")

    if args.duties:
        savings(args, instances, cells, activity, sinks, clock_pin, leaf, pin_capacitance, periods, memories,
                total, slew)


# reachable saving of the gates of release 2.0

def read_duties(path):
    expected = ["register", "flops", "bank", "unit", "clock", "gated", "edges", "loads", "duty", "source",
                "instances"]
    banks = collections.defaultdict(lambda: {"keys": [], "flops": []})
    registers = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != expected:
            raise InputError(f"{path} does not start with the duty table's header")
        for number, line in enumerate(table, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(expected):
                raise InputError(f"cannot parse {path} line {number}")
            fields = dict(zip(expected, values))
            try:
                bank = banks[fields["bank"]]
                bank.update(duty=float(fields["duty"]), gated=fields["gated"] == "1", source=fields["source"],
                            instances=int(fields["instances"]))
            except ValueError:
                raise InputError(f"cannot parse {path} line {number}")
            bank["keys"].append(fields["register"])
            registers[fields["register"]] = fields["bank"]
    if not registers:
        raise InputError(f"no registers in {path}")
    return banks, registers


def savings(args, instances, cells, activity, sinks, clock_pin, leaf, pin_capacitance, periods, memories,
            total, slew):
    banks, registers = read_duties(args.duties)
    for name in clock_pin:
        key = register_key(name)
        if key is None:
            continue
        if key not in registers:
            raise InputError(f"the duty table has no register {key}")
        banks[registers[key]]["flops"].append(name)

    print()
    print("reachable saving of the gates of release 2.0 (mW)")
    print()
    print(f"{'flops':>6} {'duty':>7} {'clock pin':>9} {'tree':>6} {'gate':>6} {'saving':>7}  {'source':24} "
          f"gated clock of")
    sums = {kind: [0, 0.0, 0.0, 0.0] for kind in ("memories", "register banks")}

    def row(kind, flops, duty, pins, branch, own, source, label):
        parts = (1, pins * (1 - duty), branch * (1 - duty), own)
        sums[kind] = [total + part for total, part in zip(sums[kind], parts)]
        print(f"{flops:>6} {duty:7.4f} {milliwatts(parts[1]):>9} {milliwatts(parts[2]):>6} {milliwatts(own, 3):>6} "
              f"{milliwatts(parts[1] + parts[2] - own):>7}  {source:24} {label}")

    # A gate takes the leaf buffers of its memory or bank behind it, so they run at its duty while
    # the buffers above keep the full rate. A memory's leaf buffer drives that memory alone.
    memory_gate = cells[MEMORY_GATE]
    for name in memories:
        duty = activity[name + ".ce_in"][1]
        own = gate_power(memory_gate, 1 / periods[sinks[name][0]], duty, pin_capacitance[name], slew)
        row("memories", "", duty, clock_pin[name], leaf[name], own, "", name)

    bank_gate = cells[BANK_GATE]
    most = largest_load(bank_gate)
    chosen = [bank for bank in banks.values()
              if bank["flops"] and not bank["gated"] and bank["duty"] < 0.5
              and len(bank["flops"]) / bank["instances"] >= SMALLEST_BANK]
    chosen.sort(key=lambda bank: (unit_of(bank["flops"][0]), bank["source"].split(":")[0],
                                  int(bank["source"].split(":")[1]), bank["keys"][0]))
    for bank in chosen:
        roots = {sinks[name][0] for name in bank["flops"]}
        if len(roots) != 1:
            raise InputError(f"the bank of {bank['keys'][0]} spans the clocks {', '.join(sorted(roots))}")
        load = min(most, sum(pin_capacitance[name] for name in bank["flops"]) / bank["instances"])
        own = gate_power(bank_gate, 1 / periods[roots.pop()], bank["duty"], load, slew) * bank["instances"]
        scopes = sorted({key.rpartition(".")[0] or "(top)" for key in bank["keys"]})
        names = sorted({key.rpartition(".")[2] for key in bank["keys"]})
        row("register banks", len(bank["flops"]), bank["duty"], sum(clock_pin[name] for name in bank["flops"]),
            sum(leaf[name] for name in bank["flops"]), own, bank["source"], f"{' '.join(scopes)}: {', '.join(names)}")

    print()
    print(f"register banks gated: {len(chosen)}, on {sum(len(bank['flops']) for bank in chosen)} flops")
    print()
    print(f"{'gates on':16} {'gates':>6} {'clock pins':>10} {'tree':>7} {'own':>7} {'saving':>7}")
    for kind, (count, pins, branch, own) in sums.items():
        print(f"{kind:16} {count:6} {milliwatts(pins):>10} {milliwatts(branch):>7} {milliwatts(own):>7} "
              f"{milliwatts(pins + branch - own):>7}")
    reached = sum(pins + branch - own for _, pins, branch, own in sums.values())
    print(f"reachable saving {milliwatts(reached)} mW: {milliwatts(total)} mW would become "
          f"{milliwatts(total - reached)} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--activity")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/demod.limits.toml")
    parser.add_argument("--duties")
    parser.add_argument("--clock-slew", type=float, default=30.0)
    args = parser.parse_args()
    try:
        breakdown(args)
    except (InputError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"power breakdown: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
