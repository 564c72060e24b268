#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TIMEOUT_SECONDS = 300
GATE_PORTS = "output GCLK, input ENA, input SE, input CLK"
SPARE_PREFIX = "spare_"

# flops after proc and opt, with their synchronous reset port
FLOPS = {
    "$dff": None, "$dffe": None, "$sdff": "SRST", "$sdffe": "SRST", "$sdffce": "SRST",
    "$adff": None, "$adffe": None, "$aldff": None, "$aldffe": None, "$dffsr": None, "$dffsre": None,
}
STATE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
         "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$anyinit"}

# cells that a reset term splits through, by the value of their output that clears the flops
ANY_HIGH = {"$or", "$logic_or", "$reduce_or", "$reduce_bool"}
ANY_LOW = {"$and", "$reduce_and", "$logic_and"}


def fail(message):
    print(f"gate enables: FAIL {message}")
    sys.exit(1)


def memory_stub(name, flow_home):
    lef = Path(flow_home) / "platforms/asap7/lef" / f"{name}.lef"
    if not lef.is_file():
        return None
    widths = {}
    directions = {}
    for pin, body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\S+", lef.read_text(), re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        port = bus.group(1) if bus else pin
        directions[port] = direction.group(1).lower() if direction else "inout"
        widths[port] = max(widths.get(port, 0), int(bus.group(2)) + 1 if bus else 1)
    ports = ", ".join(f"{directions[port]} [{widths[port] - 1}:0] {port}" for port in directions)
    return f"module {name} ({ports});\nendmodule\n"


# blackbox stubs for the kit cells and memories that the sources instantiate
def write_stubs(sources, path):
    texts = [source.read_text() for source in sources]
    defined = {name for text in texts for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    used = {name for text in texts for name in re.findall(r"\b((?:ICG|fakeram)\w+)", text)} - defined
    gates = sorted(name for name in used if name.startswith("ICG"))
    # Gates are kept so that one whose clock drives nothing is still seen.
    stubs = [f"(* keep *)\nmodule {name} ({GATE_PORTS});\nendmodule\n" for name in gates]
    memories = sorted(name for name in used if name.startswith("fakeram"))
    if memories and "FLOW_HOME" not in os.environ:
        fail(f"FLOW_HOME is not set, and the memories' LEFs give the ports of {', '.join(memories)}")
    for name in memories:
        stub = memory_stub(name, os.environ["FLOW_HOME"])
        if stub:
            stubs.append(stub)
    path.write_text("".join(stubs))
    return gates


def synthesize(design_path, work, root=None):
    try:
        design = json.loads(design_path.read_text())
        top = design["top"]
        root = root.resolve() if root else design_path.resolve().parent
        sources = [root / name for name in design["files"]]
        includes = [root / name for name in design.get("inc", [])]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the file list of {design_path}: {error}")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    if not shutil.which("yosys"):
        fail("yosys is not on PATH")

    work.mkdir(parents=True, exist_ok=True)
    gates = write_stubs(sources, work / "stubs.v")
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    options = " ".join(f"-I {path}" for path in includes)
    # Assertions are left out because the frontend cannot elaborate $past in the FFT's latency
    # property. Resets are folded into the flops before opt_merge can share one reset mux between
    # two banks, which would leave both as plain flops. Memories are mapped to flops, so that a
    # gated register array counts as flops.
    script = f"""read_verilog -lib {work / 'stubs.v'}
read_slang --ignore-assertions {options} --top {top} {' '.join(str(path) for path in sources)}
hierarchy -top {top}
proc
opt_expr
opt_clean
opt_dff
flatten
memory
opt
write_json {netlist}
"""
    (work / "netlist.ys").write_text(script)
    log = work / "yosys.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "netlist.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_SECONDS).returncode
    except subprocess.TimeoutExpired:
        fail(f"yosys took more than {TIMEOUT_SECONDS} s, see {log}")
    if status != 0 or not netlist.is_file():
        text = log.read_text() if log.exists() else ""
        print("\n".join(text.splitlines()[-10:]))
        fail(f"yosys stopped (exit {status}), see {log}")
    try:
        modules = json.loads(netlist.read_text())["modules"]
        return top, modules, gates, design
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {netlist}: {error}")


class Netlist:
    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top} in the netlist")
        self.blackboxes = {name for name, module in modules.items() if module.get("attributes", {}).get("blackbox")}
        self.cells = modules[top]["cells"]
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$") and kind not in self.blackboxes:
                fail(f"{name} ({kind}) is not flattened")
            if "port_directions" not in cell:
                fail(f"{name} ({kind}) has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.drivers[bit] = name
                    else:
                        self.loads.setdefault(bit, []).append((name, port))
        self.names = {}
        for name, net in modules[top]["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or (name.count("."), len(name)) <
                                             (self.names[bit].count("."), len(self.names[bit]))):
                    self.names[bit] = name

    def driver(self, bit):
        cell = self.cells.get(self.drivers.get(bit))
        if cell and cell["type"].startswith("$") and cell["type"] not in FLOPS and cell["type"] not in STATE:
            return cell
        return None

    def label(self, bit, depth=2):
        if bit in self.names:
            return self.names[bit]
        cell = self.cells.get(self.drivers.get(bit))
        if not cell or not depth:
            return "?"
        inputs = [self.label(source, depth - 1) if isinstance(source, int) else source
                  for port, direction in cell["port_directions"].items()
                  if direction == "input" for source in cell["connections"][port]]
        return f"{cell['type']}({', '.join(inputs)})"

    # The flops behind a gate include those behind gates that it clocks in turn.
    def behind(self, gate):
        flops, macros, problems = [], [], []
        clocks = [self.cells[gate]["connections"]["GCLK"][0]]
        while clocks:
            clock = clocks.pop()
            for name, port in self.loads.get(clock, []):
                kind = self.cells[name]["type"]
                if kind in FLOPS and port == "CLK":
                    flops.append(name)
                elif kind.startswith("ICG") and port == "CLK":
                    clocks += [bit for bit in self.cells[name]["connections"]["GCLK"] if isinstance(bit, int)]
                elif kind in self.blackboxes and not kind.startswith("ICG") and port.lower() == "clk":
                    macros.append(name)
                else:
                    problems.append(f"gated clock reaches {name} ({kind}) at {port}")
        return flops, macros, problems

    # The resets are the reset pins, the reset synchronizers' outputs, and flops loaded from
    # nothing but these, such as a domain's registered run flag.
    def find_reset_sources(self, netnames, ports):
        self.sources = set()
        for name, net in netnames.items():
            if name in ports or name.endswith(".rst_out_n"):
                self.sources.update(bit for bit in net["bits"] if isinstance(bit, int))
        if not self.sources:
            fail("no reset pin or reset synchronizer output found")
        self.derived = {}
        grown = True
        while grown:
            grown = False
            for cell in self.cells.values():
                if cell["type"] not in FLOPS:
                    continue
                outputs = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
                if all(bit in self.sources for bit in outputs):
                    continue
                if all(self.only_resets(bit, set()) for bit in cell["connections"]["D"]):
                    self.sources.update(outputs)
                    self.derived = {}
                    grown = True

    def only_resets(self, bit, seen):
        if not isinstance(bit, int) or bit in self.sources:
            return True
        cell = self.driver(bit)
        if not cell or bit in seen:
            return False
        seen.add(bit)
        return all(self.only_resets(source, seen) for port, direction in cell["port_directions"].items()
                   if direction == "input" for source in cell["connections"][port])

    # whether a net depends on a reset through logic alone
    def from_reset(self, bit):
        if not isinstance(bit, int):
            return False
        if bit in self.sources:
            return True
        if bit not in self.derived:
            self.derived[bit] = False
            cell = self.driver(bit)
            if cell:
                self.derived[bit] = any(self.from_reset(source) for port, direction in cell["port_directions"].items()
                                        if direction == "input" for source in cell["connections"][port])
        return self.derived[bit]

    # the resets behind a net, through logic alone
    def reset_cone(self, bit, found, seen):
        if not isinstance(bit, int) or bit in seen:
            return found
        seen.add(bit)
        if bit in self.sources:
            found.add(bit)
            return found
        cell = self.driver(bit)
        if cell:
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    for source in cell["connections"][port]:
                        self.reset_cone(source, found, seen)
        return found

    # A term that no gate of the decomposition reaches still passes when one reset, at the level
    # that asserts the term, forces the enable high too.
    def forced_by_reset(self, enable, bit, level):
        for source in self.reset_cone(bit, set(), set()):
            for active in (0, 1):
                if self.value(bit, {source: active}, {}) == level and self.value(enable, {source: active}, {}) == 1:
                    return True
        return False

    # three-valued value of a net, None for unknown, with some nets forced
    def value(self, bit, forced, known):
        if not isinstance(bit, int):
            return {"0": 0, "1": 1}.get(bit)
        if bit in forced:
            return forced[bit]
        if bit not in known:
            cell = self.driver(bit)
            known[bit] = None
            if cell:
                outputs = simulate(cell, lambda source: self.value(source, forced, known))
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        for index, out in enumerate(bits):
                            if isinstance(out, int) and out not in forced:
                                known[out] = outputs[index] if outputs else None
        return known[bit]

    # Each reset term that clears the flops on its own must force the enable high, with every other
    # input of the enable unknown. A reset that reaches the enable only as a mask (valid & !clear)
    # therefore fails, although it lies in the enable's cone. Terms that no reset drives, such as a
    # zero loaded under a data condition, clear the flops only in cycles that the gate passes anyway,
    # so they are left out.
    def missing_terms(self, enable, reset, active):
        missing = []
        stack = [(reset, active)]
        seen = set()
        while stack:
            bit, level = stack.pop()
            if (bit, level) in seen:
                continue
            seen.add((bit, level))
            if self.value(enable, {bit: level}, {}) == 1:
                continue
            cell = self.driver(bit)
            inputs = [] if not cell else [source for port, direction in cell["port_directions"].items()
                                          if direction == "input" for source in cell["connections"][port]]
            one_bit = all(len(cell["connections"][port]) == 1 for port in cell["port_directions"]) if cell else False
            if not self.from_reset(bit):
                continue
            if self.forced_by_reset(enable, bit, level):
                continue
            if not inputs or any(not isinstance(source, int) for source in inputs):
                missing.append((bit, level))
            elif cell["type"] in ("$not", "$logic_not") and len(inputs) == 1:
                stack.append((inputs[0], 1 - level))
            elif level == 1 and cell["type"] in ANY_HIGH and (one_bit or cell["type"] != "$or"):
                stack += [(source, 1) for source in inputs]
            elif level == 0 and cell["type"] in ANY_LOW and (one_bit or cell["type"] == "$reduce_and"):
                stack += [(source, 0) for source in inputs]
            else:
                missing.append((bit, level))
        return missing


def bits_of(cell, port, width, get):
    values = [get(bit) for bit in cell["connections"][port]]
    signed = cell["parameters"].get(f"{port}_SIGNED", "0").endswith("1")
    fill = values[-1] if signed and values else 0
    return (values + [fill] * width)[:width]


def both(first, second):
    if first == 0 or second == 0:
        return 0
    return 1 if first == 1 and second == 1 else None


def either(first, second):
    if first == 1 or second == 1:
        return 1
    return 0 if first == 0 and second == 0 else None


def invert(value):
    return None if value is None else 1 - value


def every(values):
    result = 1
    for value in values:
        result = both(result, value)
    return result


def any_of(values):
    result = 0
    for value in values:
        result = either(result, value)
    return result


def merge(values):
    return values[0] if all(value == values[0] for value in values) else None


# Output bits of a combinational cell from its input bits, None where unknown. Cells not listed
# give unknown outputs, which can only make the check stricter.
def simulate(cell, get):
    kind = cell["type"]
    width = int(cell["parameters"].get("Y_WIDTH", cell["parameters"].get("WIDTH", "1")), 2)
    if kind in ("$not", "$pos", "$buf"):
        values = bits_of(cell, "A", width, get)
        return [invert(value) for value in values] if kind == "$not" else values
    if kind in ("$and", "$or", "$xor", "$xnor"):
        pairs = zip(bits_of(cell, "A", width, get), bits_of(cell, "B", width, get))
        if kind == "$and":
            return [both(a, b) for a, b in pairs]
        if kind == "$or":
            return [either(a, b) for a, b in pairs]
        results = [None if a is None or b is None else a ^ b for a, b in pairs]
        return results if kind == "$xor" else [invert(value) for value in results]
    if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or"):
        a = [get(bit) for bit in cell["connections"]["A"]]
        if kind == "$reduce_and":
            result = every(a)
        elif kind == "$logic_not":
            result = invert(any_of(a))
        elif kind == "$logic_and":
            result = both(any_of(a), any_of(get(bit) for bit in cell["connections"]["B"]))
        elif kind == "$logic_or":
            result = either(any_of(a), any_of(get(bit) for bit in cell["connections"]["B"]))
        else:
            result = any_of(a)
        return [result] + [0] * (width - 1)
    if kind in ("$eq", "$ne"):
        size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
        pairs = zip(bits_of(cell, "A", size, get), bits_of(cell, "B", size, get))
        equal = every(None if a is None or b is None else int(a == b) for a, b in pairs)
        return [equal if kind == "$eq" else invert(equal)] + [0] * (width - 1)
    if kind == "$mux":
        select = get(cell["connections"]["S"][0])
        a, b = bits_of(cell, "A", width, get), bits_of(cell, "B", width, get)
        if select is None:
            return [x if x == y else None for x, y in zip(a, b)]
        return b if select else a
    if kind == "$pmux":
        a = bits_of(cell, "A", width, get)
        b = [get(bit) for bit in cell["connections"]["B"]]
        selects = [get(bit) for bit in cell["connections"]["S"]]
        choices = [a] if all(select != 1 for select in selects) else []
        choices += [b[index * width:(index + 1) * width] for index, select in enumerate(selects) if select != 0]
        return [merge(column) for column in zip(*choices)]
    return None


def main():
    parser = argparse.ArgumentParser(description="resets of the flops behind each clock gate, against its enable")
    parser.add_argument("design", help="design.json or a file list like it")
    parser.add_argument("--work", default="build/checks/gate_enables")
    parser.add_argument("--root", help="folder the design's files are named from; the design file's own by default")
    arguments = parser.parse_args()

    top, modules, stubbed, design = synthesize(Path(arguments.design), Path(arguments.work).resolve(),
                                               Path(arguments.root) if arguments.root else None)
    netlist = Netlist(modules, top)
    ports = [entry["port"] for entry in [design.get("reset") or {}] + (design.get("more_resets") or [])
             if entry.get("port")]
    netlist.find_reset_sources(modules[top]["netnames"], ports)
    # deep enable cones are evaluated by recursion
    sys.setrecursionlimit(50000)
    cells = netlist.cells
    gates = sorted(name for name, cell in cells.items() if cell["type"].startswith("ICG"))
    if stubbed and not gates:
        fail(f"the RTL instantiates {', '.join(stubbed)}, but the netlist holds no clock gate")

    failed = []
    total_flops = total_reset = 0
    for gate in gates:
        connections = cells[gate]["connections"]
        if any(len(connections.get(port, [])) != 1 for port in ("CLK", "ENA", "GCLK")):
            fail(f"{gate} does not connect CLK, ENA and GCLK to one bit each")
        flops, macros, problems = netlist.behind(gate)
        bits = sum(int(cells[flop]["parameters"].get("WIDTH", "1"), 2) for flop in flops)
        resets = {}
        for flop in flops:
            port = FLOPS[cells[flop]["type"]]
            if port:
                active = int(cells[flop]["parameters"].get("SRST_POLARITY", "1")[-1])
                resets.update((bit, active) for bit in cells[flop]["connections"][port] if isinstance(bit, int))
        try:
            missing = {term for bit, active in resets.items()
                       for term in netlist.missing_terms(connections["ENA"][0], bit, active)}
        except RecursionError:
            fail(f"the enable cone of {gate} is too deep to evaluate")
        if not flops and not macros:
            problems.append("drives no flop or macro")
        if missing:
            terms = sorted(f"{netlist.label(bit)} {'high' if level else 'low'}" for bit, level in missing)
            problems.append(f"enable not forced by {', '.join(terms)}")

        seen = ", ".join(sorted(netlist.label(bit) for bit in resets)) or "none"
        loads_text = f"flops {bits}" + (f", macros {len(macros)}" if macros else "")
        status = "FAIL" if problems else "PASS"
        print(f"{status}  {gate}  {loads_text}  resets {seen}" + "".join(f"  {problem}" for problem in problems))
        total_flops += bits
        total_reset += bool(resets)
        if problems:
            failed.append(gate)

    # The spare flops are added to the layout after global placement, so the RTL holds none. An RTL
    # name that looks like a spare's is checked as ordinary logic and only counted here.
    named = {name for name in set(cells) | set(modules[top]["netnames"])
             if name.rsplit(".", 1)[-1].startswith(SPARE_PREFIX)}
    print(f"spares: {len(named)} cells or nets named {SPARE_PREFIX}* in the RTL read here; the layout's spare flops "
          "are not in it, and are ungated on free leaves of the core clock tree")

    if failed:
        fail(f"{len(failed)} of {len(gates)} gates: {', '.join(failed)}")
    print(f"gate enables: PASS {len(gates)} gates, {total_flops} flops behind them, "
          f"{total_reset} gates with reset flops behind them")


if __name__ == "__main__":
    main()
