#!/usr/bin/env python3
"""Registers, memory pins, clock gate enables and outputs whose logic differs between two
synthesized netlists, the gates to copy for them and those that then drive nothing."""
import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import BUFFER, Netlist, compile_function, function, read_directions, read_functions  # noqa: E402

CLOCK_PINS = {"CLK", "clk"}
LEAVES = {"register", "memory", "clock gate"}
PATTERNS = 4096


def unit(name):
    match = re.match(r"([^.]+)\.", name)
    return match.group(1) if match else "top"


class Logic:
    """Each net's value over random patterns of the registers, memories, clock gates and ports
    that it depends on. A leaf draws the same pattern in both netlists, from its name."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.found = []
        self.mask = (1 << PATTERNS) - 1
        self.values = {}

    def add_pattern(self, pattern):
        """A pattern from the proof, by leaf label; leaves that it leaves out are 0."""
        self.found.append(pattern)
        self.mask = (1 << (PATTERNS + len(self.found))) - 1
        self.values = {}

    def label(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"open {net}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, name, pin = driver
        kind = self.netlist.kind(name)
        return f"{kind} {name} {pin}" if kind in LEAVES else None

    def gate(self, name, pin):
        master, pins = self.netlist.cells[name]
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None and master.startswith("TIE"):
                text = "1" if master.startswith("TIEHI") else "0"
            if text is None:
                raise ValueError(f"no function for {master} pin {pin}")
            inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            self.compiled[key] = (compile_function(text, inputs), inputs, text)
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            label = self.label(current)
            if label is not None:
                seed = int.from_bytes(hashlib.sha256(label.encode()).digest()[:8], "big")
                value = random.Random(seed).getrandbits(PATTERNS)
                for index, pattern in enumerate(self.found):
                    value |= pattern.get(label, 0) << (PATTERNS + index)
                self.values[current] = value
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            evaluate, inputs, _ = self.gate(name, pin)
            pins = self.netlist.cells[name][1]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                if len(stack) > 4 * len(self.netlist.cells):
                    raise ValueError(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            self.values[current] = evaluate(self.mask, *(self.values[pins[p]] for p in inputs))
            stack.pop()
        return self.values[net]

    def clock(self, net):
        """The clock behind a pin: the port, through buffers and clock gates by name."""
        path = []
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return " ".join(path + [f"open {net}"])
            if driver[0] == "port":
                return " ".join(path + [driver[1]])
            name = driver[1]
            master, pins = self.netlist.cells[name]
            if self.netlist.kind(name) == "clock gate":
                path.append(name)
                net = pins["CLK"]
            elif BUFFER.match(master) or function(master) == "INV":
                net = next(iter(dict(self.netlist.inputs_of(name)).values()))
            else:
                return " ".join(path + [f"{name} {driver[2]}"])
        raise ValueError(f"clock path too deep at {net}")

    def blif(self, path, outputs, leaves):
        """The logic of the outputs ((name, net) pairs) as BLIF, with every leaf label as an input."""
        names = {}

        def blif_name(net):
            if net not in names:
                label = self.label(net)
                names[net] = leaves[label] if label is not None else f"n{len(names)}"
            return names[net]

        lines = [".model logic", ".inputs " + " ".join(sorted(leaves.values())),
                 ".outputs " + " ".join(name for name, _ in outputs)]
        stack = [net for _, net in outputs]
        done = set()
        while stack:
            net = stack.pop()
            if net in done or self.label(net) is not None:
                continue
            done.add(net)
            _, name, pin = self.netlist.driver[net]
            evaluate, inputs, _ = self.gate(name, pin)
            pins = self.netlist.cells[name][1]
            # a net on two pins of the gate is one input of the table
            nets = sorted({pins[p] for p in inputs})
            rows = []
            for row in range(1 << len(nets)):
                bits = {n: (row >> (len(nets) - 1 - index)) & 1 for index, n in enumerate(nets)}
                if evaluate(1, *(bits[pins[p]] for p in inputs)):
                    rows.append("".join(str(bits[n]) for n in nets) + (" 1" if nets else "1"))
            lines.append(".names " + " ".join([blif_name(n) for n in nets] + [blif_name(net)]))
            lines += rows
            stack.extend(nets)
        for name, net in outputs:
            lines += [f".names {blif_name(net)} {name}", "1 1"]
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")


def endpoints(netlist):
    """Every sink of logic, by owner: (kind, owner) -> {pin: net}."""
    found = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind not in LEAVES:
            continue
        pins = {pin: net for pin, net in netlist.inputs_of(name) if pin not in CLOCK_PINS}
        found[(kind, name)] = pins
    for port in netlist.outputs:
        found[("output", port)] = {"": port}
    return found


def prove(old_logic, new_logic, pairs, work):
    """Proves the (key, old net, new net) pairs equal by combinational equivalence checking. A
    counterexample joins the patterns of both sides; returns the keys that then differ."""
    different = []
    for round_number in range(1, 101):
        leaves = {}
        for logic, index in ((old_logic, 1), (new_logic, 2)):
            for _, *nets in pairs:
                stack = [nets[index - 1]]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    label = logic.label(net)
                    if label is not None:
                        leaves.setdefault(label, f"l{len(leaves)}")
                        continue
                    _, name, pin = logic.netlist.driver[net]
                    _, inputs, _ = logic.gate(name, pin)
                    stack.extend(logic.netlist.cells[name][1][p] for p in inputs)
        old_logic.blif(work / "release.blif", [(f"e{i}", old) for i, (_, old, _) in enumerate(pairs)], leaves)
        new_logic.blif(work / "patched.blif", [(f"e{i}", new) for i, (_, _, new) in enumerate(pairs)], leaves)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 3600 {work}/release.blif {work}/patched.blif"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        (work / "cec.log").write_text(text)
        if "Networks are equivalent" in text:
            return different
        # the whole counterexample, every input, is on the line that begins with INPUT
        match = re.search(r"^INPUT:(.*)$", text, re.M)
        if not match:
            raise RuntimeError(f"equivalence check undecided in round {round_number}, see {work}/cec.log")
        by_name = {name: label for label, name in leaves.items()}
        pattern = {by_name[name]: int(bit) for name, bit in re.findall(r"\b(l\d+) = 1'h([01])", match.group(1))}
        old_logic.add_pattern(pattern)
        new_logic.add_pattern(pattern)
        kept = []
        for key, old, new in pairs:
            (different if old_logic.value(old) != new_logic.value(new) else kept).append((key, old, new))
        if len(kept) == len(pairs):
            raise RuntimeError(f"the counterexample of round {round_number} shows no difference, see {work}/cec.log")
        pairs = kept
    raise RuntimeError("equivalence check still failing after 100 rounds")


def cone(netlist, nets):
    """Gates behind the nets, back to registers, memories, clock gates and ports."""
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[1]) in LEAVES:
            continue
        gates.add(driver[1])
        stack.extend(input_net for _, input_net in netlist.inputs_of(driver[1]))
    return gates


def sweep(netlist, removed_cells, cut_pins):
    """Gates that drive nothing once the cells are gone and the (owner, pin) loads are cut."""
    gone = set(removed_cells)
    cut = set(cut_pins)

    def live(load):
        if load[0] == "port":
            return (load[1], "") not in cut
        return load[1] not in gone and (load[1], load[2]) not in cut

    work = set()
    for name in removed_cells:
        work.update(net for _, net in netlist.inputs_of(name))
    for name, pin in cut_pins:
        work.add(netlist.cells[name][1][pin] if name in netlist.cells else name)
    dead = set()
    while work:
        net = work.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[1]
        if name in gone or netlist.kind(name) != "gate":
            continue
        if any(live(load) for _, output in netlist.outputs_of(name) for load in netlist.loads.get(output, [])):
            continue
        gone.add(name)
        dead.add(name)
        work.update(input_net for _, input_net in netlist.inputs_of(name))
    return dead


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def tcl_list(items):
    return " ".join("{" + tcl_list(item) + "}" if isinstance(item, list) else tcl_word(item) for item in items)


def db_name(name):
    """An instance name as the layout database holds it, with the brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_name(name):
    """Name of a copied gate or net: its unit path, and the leaf with eco_ in front."""
    path, _, leaf = name.rpartition(".")
    leaf = "eco_" + leaf.strip("_").replace("[", "_").replace("]", "")
    return f"{path}.{leaf}" if path else leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the release")
    parser.add_argument("new", help="netlist of the patched sources")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", required=True, help="edits for the routed database, as Tcl lists")
    args = parser.parse_args()

    directions, blocks = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    old_logic = Logic(old, functions)
    new_logic = Logic(new, functions)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    for kind, name in new_ends:
        if kind in ("memory", "clock gate") and (kind, name) not in old_ends:
            sys.exit(f"FAIL new {kind} {name}: the ECO adds registers and gates only")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        sys.exit("FAIL the ports differ")

    # sinks by fate: a pin whose patterns differ has changed, the others are proved equal
    added = sorted(name for kind, name in new_ends if kind == "register" and (kind, name) not in old_ends)
    removed = sorted(name for kind, name in old_ends if kind == "register" and (kind, name) not in new_ends)
    changed = {}
    same = []
    reclocked = []
    for key in sorted(set(old_ends) & set(new_ends)):
        kind, name = key
        old_pins, new_pins = old_ends[key], new_ends[key]
        if set(old_pins) != set(new_pins):
            sys.exit(f"FAIL {kind} {name} has other pins")
        for pin in sorted(new_pins):
            if old_logic.value(old_pins[pin]) != new_logic.value(new_pins[pin]):
                changed.setdefault(key, []).append(pin)
            else:
                same.append(((kind, name, pin), old_pins[pin], new_pins[pin]))
        if kind == "register" and old_logic.clock(old.cells[name][1]["CLK"]) != new_logic.clock(new.cells[name][1]["CLK"]):
            reclocked.append(name)
    if reclocked:
        sys.exit(f"FAIL registers on another clock: {' '.join(reclocked[:10])}")
    work = Path(args.report).parent / "proof"
    work.mkdir(exist_ok=True)
    for (kind, name, pin), _, _ in prove(old_logic, new_logic, same, work):
        changed.setdefault((kind, name), []).append(pin)
        same = [item for item in same if item[0] != (kind, name, pin)]
    for pins in changed.values():
        pins.sort()

    # gates to copy: the cones of the changed pins and of the new registers
    sink_nets = [new_ends[key][pin] for key, pins in changed.items() for pin in pins]
    sink_nets += [net for name in added for net in new_ends[("register", name)].values()]
    copied = cone(new, sink_nets)

    # gates of the release that then drive nothing
    cut = [(name, pin) for (kind, name), pins in changed.items() for pin in pins]
    dead = sweep(old, removed, cut)

    write_report(args, old, new, added, removed, changed, copied, dead, len(same))
    write_edits(args.edits, old, new, old_logic, new_logic, added, removed, changed, copied)


def write_report(args, old, new, added, removed, changed, copied, dead, proved):
    lines = [f"release netlist  {args.old}", f"patched netlist  {args.new}", ""]
    changed_registers = sorted(name for kind, name in changed if kind == "register")
    others = sorted((kind, name) for kind, name in changed if kind != "register")

    units = sorted({unit(name) for name in added + removed + changed_registers}
                   | {unit(name) for name in copied | dead}
                   | {unit(name) for _, name in others})
    header = f"{'unit':<12}{'added':>8}{'removed':>9}{'changed':>9}{'other sinks':>13}{'copied gates':>14}{'dead gates':>12}"
    lines += ["registers and gates by unit", "", header]
    totals = Counter()
    for name in units:
        row = Counter(
            added=sum(unit(r) == name for r in added),
            removed=sum(unit(r) == name for r in removed),
            changed=sum(unit(r) == name for r in changed_registers),
            others=sum(unit(o) == name for _, o in others),
            copied=sum(unit(g) == name for g in copied),
            dead=sum(unit(g) == name for g in dead))
        totals.update(row)
        lines.append(f"{name:<12}{row['added']:>8}{row['removed']:>9}{row['changed']:>9}{row['others']:>13}"
                     f"{row['copied']:>14}{row['dead']:>12}")
    lines.append(f"{'total':<12}{totals['added']:>8}{totals['removed']:>9}{totals['changed']:>9}"
                 f"{totals['others']:>13}{totals['copied']:>14}{totals['dead']:>12}")
    lines.append("")

    summary = [
        ("sinks proved unchanged", proved),
        ("registers added", len(added)),
        ("registers removed", len(removed)),
        ("registers changed", len(changed_registers)),
        ("memory pins, clock gate enables and outputs changed",
         sum(len(p) for (k, _), p in changed.items() if k != "register")),
        ("gates in the copied cones", len(copied)),
        ("gates that then drive nothing", len(dead)),
        ("cells added, before repair", len(added) + len(copied)),
        ("cells removed, before repair", len(removed) + len(dead)),
    ]
    lines += [f"{text:<54}{value:>8}" for text, value in summary]
    print("\n".join(lines))
    lines.append("")
    masters = Counter(function(new.cells[g][0]) for g in copied)
    lines.append("copied gates by function: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    masters = Counter(function(old.cells[g][0]) for g in dead)
    lines.append("dead gates by function: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    lines.append("")
    for title, names in (("added", added), ("removed", removed), ("changed", changed_registers)):
        lines.append(f"registers {title}:")
        lines += [f"  {name}" for name in names]
    lines.append("other sinks changed:")
    lines += [f"  {kind} {name} {' '.join(changed[(kind, name)])}".rstrip() for kind, name in others]
    Path(args.report).write_text("\n".join(lines) + "\n")


def write_edits(path, old, new, old_logic, logic, added, removed, changed, copied):
    """One Tcl list a line: the release database takes the copied gates, the new registers and
    the changed pins, and loses the removed registers."""
    added_set = set(added)

    def source(net):
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"undriven net {net} in the patched netlist")
        if driver[0] == "port":
            return ["port", driver[1]]
        _, name, pin = driver
        if name in copied or name in added_set:
            return ["net", eco_name(net)]
        if name not in old.cells:
            raise ValueError(f"{name} drives {net} but is neither copied nor in the release")
        return ["pin", db_name(name), pin]

    def connections(master, pins):
        words = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            output = new.directions[master].get(pin) == "OUTPUT"
            words += [pin, ["net", eco_name(net)] if output else source(net)]
        return words

    gate_names = [eco_name(name) for name in copied]
    if len(set(gate_names)) != len(gate_names):
        raise ValueError("two copied gates take one name")
    nets = {net for name in copied | added_set for net in new.cells[name][1].values()}
    if len({eco_name(net) for net in nets}) != len(nets):
        raise ValueError("two copied nets take one name")

    lines = []
    for name in sorted(copied):
        master, pins = new.cells[name]
        lines.append(["gate", eco_name(name), master, connections(master, pins)])
    for name in added:
        master, pins = new.cells[name]
        lines.append(["register", db_name(name), master, logic.clock(pins["CLK"]), connections(master, pins)])
    for clock in sorted({logic.clock(new.cells[name][1]["CLK"]) for name in added}):
        beside = sorted(name for name in old.cells
                        if old.kind(name) == "register" and name not in removed and name in new.cells
                        and old_logic.clock(old.cells[name][1]["CLK"]) == clock)
        lines.append(["clock", clock, [db_name(name) for name in beside]])
    for (kind, name), pins in sorted(changed.items()):
        for pin in pins:
            net = new.cells[name][1][pin] if kind != "output" else name
            lines.append(["sink", kind, db_name(name) if kind != "output" else name, pin, source(net)])
    for name in removed:
        lines.append(["remove", db_name(name)])
    Path(path).write_text("".join(tcl_list(line) + "\n" for line in lines))


if __name__ == "__main__":
    main()
