#!/usr/bin/env python3
# Run from the repository root, where the testbench finds its cases.
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path.cwd()
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import sim_models  # noqa: E402
import toggle_coverage  # noqa: E402

SMALLEST_BANK = 8
DUT = "demod_tb.dut"
ASSIGNMENT = re.compile(r"^\s*(?:[\w'\[\]]+\s*:\s*)?([A-Za-z_]\w*)((?:\s*\[[^\]]*\])*)(?:\.\w+)*\s*<=")
NOT_ASSIGNMENT = re.compile(r"^\s*((end\s+)?else\b|if\b|for\b|case\b|assert\b|\w+\s*:\s*assert\b|//)")
ALWAYS = re.compile(r"^\s*always_ff\s*@\(\s*posedge\s+(\w+)")
FLOP = re.compile(r"^(.+)\$_[A-Z0-9_]+_$")


class DutyError(Exception):
    pass


# build and run

def build(design, folder, threads):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise DutyError("FLOW_HOME is not set, so the memory models cannot be written")
    bench = design["bench"]
    models = sim_models.write_memory_models(folder / "models", flow_home)
    models += sorted((ROOT / "tb/models").glob("*.sv"))
    models = [Path(path).resolve() for path in models]
    sources = [(ROOT / name).resolve() for name in design["files"]]
    benches = [(ROOT / name).resolve() for name in bench["files"]]

    control = folder / "coverage_off.vlt"
    control.write_text("`verilator_config\n"
                       + "".join(f'coverage_off -file "{path}"\n' for path in models + benches))

    includes = [f"-I{(ROOT / name).resolve()}" for name in design.get("inc", []) + bench.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", str(threads),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench", *includes, str(control),
               *map(str, models + sources + benches)]
    log = folder / "build.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj/bench"
    if status != 0 or not binary.exists():
        raise DutyError(f"the bench did not build (exit {status}), see {log}")
    return binary


def run(binary, folder, test, period):
    data = folder / f"{test}.dat"
    log = folder / f"{test}.log"
    data.unlink(missing_ok=True)
    command = [str(binary), "+verilator+seed+1", f"+verilator+coverage+file+{data}", f"+test={test}",
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise DutyError(f"run {test} timed out after 600 s")
    log.write_text(result.stdout + result.stderr)
    problem = toggle_coverage.bench_verdict(result.stdout + result.stderr)
    if result.returncode != 0:
        problem = f"exit {result.returncode}"
    if problem:
        raise DutyError(f"run {test} {problem}, see {log}")
    if not data.exists():
        raise DutyError(f"run {test} wrote no coverage file")
    return data


# sources

def span(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


class Source:
    def __init__(self, path):
        self.path = path
        self.lines = [""] + path.read_text().splitlines()
        self.indent = [len(line) - len(line.lstrip(" ")) for line in self.lines]
        self.gated = set(re.findall(r"\.gated_clk\s*\(\s*(\w+)\s*\)", path.read_text()))
        self.always = {}
        for number, line in enumerate(self.lines):
            match = ALWAYS.match(line)
            if match:
                self.always[number] = match.group(1)
        if "\t" in path.read_text():
            raise DutyError(f"{path} holds tabs, so nesting cannot be read from its indentation")

    def blank(self, number):
        text = self.lines[number].strip()
        return not text or text.startswith("//")

    # the nearest line above with less indentation: the header of the enclosing statement
    def parent(self, number):
        for above in range(number - 1, 0, -1):
            if not self.blank(above) and self.indent[above] < self.indent[number]:
                return above
        return None

    def body(self, always):
        lines = []
        for number in range(always + 1, len(self.lines)):
            if self.blank(number):
                continue
            if self.indent[number] <= self.indent[always]:
                break
            lines.append(number)
        return lines

    def assigned(self, number):
        text = self.lines[number]
        if "<=" not in text:
            return None
        if NOT_ASSIGNMENT.match(text):
            if re.match(r"^\s*((end\s+)?else|if|for|case)\b", text) and text.rstrip().endswith(";"):
                raise DutyError(f"{self.path.name}:{number} holds an assignment on the line of its condition, "
                                f"which the coverage points cannot tell apart")
            return None
        match = ASSIGNMENT.match(text)
        if not match:
            raise DutyError(f"cannot parse the assignment at {self.path.name}:{number}: {text.strip()}")
        return match.group(1)


# coverage points of one instance (or of several merged ones) in one file

class Points:
    def __init__(self):
        self.points = []

    # the arms of ?: and empty else branches hold no lines of their own
    def add(self, fields, count):
        if fields.get("o", "").startswith("cond_") or "S" not in fields:
            return
        self.points.append((span(fields["S"]), count))

    # A point lists the lines it holds itself, and a nested block's header line is also listed by
    # the block around it, so the point that starts last is the innermost.
    def at(self, number):
        found = [(min(lines), count, index) for index, (lines, count) in enumerate(self.points) if number in lines]
        if not found:
            return None
        return max(found, key=lambda item: item[0])


def bank_loads(source, points, always):
    edges = points.at(always)
    if edges is None or edges[0] != always:
        raise DutyError(f"no coverage point for the always block at {source.path.name}:{always}")
    edges = edges[1]
    registers = collections.defaultdict(set)
    chains = {}
    holder = {}
    for number in source.body(always):
        name = source.assigned(number)
        if name is None:
            continue
        chain = []
        line = number
        while line is not None and line >= always:
            point = points.at(line)
            if point is None:
                raise DutyError(f"{source.path.name}:{line} is in no coverage point")
            if not chain or chain[-1] != point:
                chain.append(point)
            line = source.parent(line)
        # A point inside a loop counts once per pass, so it is held to the count of the point
        # that holds the outermost loop. The sum over points can then only overstate the loads.
        loops = [index for index, point in enumerate(chain) if source.lines[point[0]].lstrip().startswith("for ")]
        holder[chain[0]] = chain[loops[-1] + 1] if loops else chain[0]
        chains[chain[0]] = chain
        registers[name].add(chain[0])

    result = {}
    for name, loading in registers.items():
        outermost = {point for point in loading if not any(above in loading for above in chains[point][1:])}
        loads = min(edges, sum(min(point[1], holder[point][1]) for point in outermost))
        result[name] = (loads, frozenset(holder[point][0] for point in outermost))
    return edges, result


# netlist

def netlist_registers(path):
    registers = collections.defaultdict(int)
    declaration = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(1).lstrip("\\")
            flop = FLOP.match(name)
            if flop:
                registers[re.sub(r"(\[\d+\])+$", "", flop.group(1))] += 1
    if not registers:
        raise DutyError(f"no registers in {path}")
    return registers


def scope_pattern(hierarchy):
    if hierarchy == DUT:
        return ""
    if not hierarchy.startswith(DUT + "."):
        raise DutyError(f"coverage point outside {DUT}: {hierarchy}")
    return r"\.".join(re.escape(part).replace(r"\*", ".*") for part in hierarchy[len(DUT) + 1:].split("."))


# a register's scope is its instance, with the generate blocks of that instance taken off
def split_key(key):
    parts = key.split(".")
    name = parts.pop()
    while parts and re.match(r"g_\w+(\[\d+\])?$", parts[-1]):
        parts.pop()
    return ".".join(parts), name


def instances_of(scopes, pattern, names, explicit):
    if "*" not in pattern:
        return [pattern.replace("\\", "")]
    # Merged instances are told apart from other modules by their register names.
    expression = re.compile(pattern)
    return [scope for scope, held in scopes.items()
            if expression.fullmatch(scope) and scope not in explicit and held <= names]


# report

def measure(args):
    design = json.loads(Path(args.design).read_text())
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    registers = netlist_registers(args.netlist)
    binary = build(design, folder, args.threads)
    period = design["clocks"][0]["period_ns"]
    data = run(binary, folder, args.test, period)

    by_file = collections.defaultdict(Points)
    for fields, count in toggle_coverage.read_points(data):
        if fields.get("page", "").startswith(("v_line/", "v_branch/")):
            by_file[(fields["h"], fields["f"])].add(fields, count)
    if not by_file:
        raise DutyError(f"no line coverage points in {data}")

    scopes = collections.defaultdict(set)
    keys_of = collections.defaultdict(list)
    for key in registers:
        scope, name = split_key(key)
        scopes[scope].add(name)
        keys_of[(scope, name)].append(key)

    # a merged instance pattern must not take the instances that have points of their own
    explicit = collections.defaultdict(set)
    for hierarchy, file_name in by_file:
        if "*" not in hierarchy:
            explicit[file_name].add(scope_pattern(hierarchy).replace("\\", ""))

    sources = {}
    rows = []
    for (hierarchy, file_name), points in sorted(by_file.items()):
        path = Path(file_name)
        if path not in sources:
            sources[path] = Source(path)
        source = sources[path]
        pattern = scope_pattern(hierarchy)
        assigned = {source.assigned(number) for always in source.always for number in source.body(always)}
        found = instances_of(scopes, pattern, assigned - {None}, explicit[file_name])
        for always, clock in sorted(source.always.items()):
            if points.at(always) is None:
                continue
            edges, loads = bank_loads(source, points, always)
            # registers of one block loaded by the same statements as often share their enable
            groups = collections.defaultdict(list)
            for name, (count, where) in loads.items():
                groups[(count, where)].append(name)
            for (count, where), names in groups.items():
                keys = [(scope, key) for name in names for scope in found for key in keys_of[(scope, name)]]
                scopes_found = sorted({scope for scope, _ in keys})
                flops = sum(registers[key] for _, key in keys)
                rows.append({
                    "hierarchy": hierarchy[len(DUT) + 1:] if hierarchy != DUT else "",
                    "source": f"{path.name}:{always}",
                    "clock": clock,
                    "gated": clock in source.gated,
                    "edges": edges,
                    "loads": count,
                    "registers": sorted(names),
                    "keys": sorted(key for _, key in keys),
                    "scopes": scopes_found,
                    "flops": flops,
                    "bank_flops": flops / max(1, len(scopes_found)),
                })

    # Merged instances are taken to run on the core clock, so their block must have run the core
    # clock's edges once for each instance found in the netlist.
    core_edges = max(row["edges"] for row in rows if "*" not in row["hierarchy"] and not row["gated"])
    for row in rows:
        if "*" in row["hierarchy"] and row["bank_flops"] >= SMALLEST_BANK and not row["gated"]:
            instances = row["edges"] / core_edges
            if abs(instances - len(row["scopes"])) > 1e-6:
                raise DutyError(f"{row['hierarchy']} ({row['source']}): {row['edges']} edges are "
                                f"{instances:.3f} times the core clock's, but the netlist has "
                                f"{len(row['scopes'])} instances ({', '.join(row['scopes'])})")

    claimed = collections.Counter(key for row in rows for key in row["keys"])
    twice = [key for key, count in claimed.items() if count > 1]
    if twice:
        raise DutyError(f"registers claimed by two banks: {', '.join(sorted(twice)[:5])}")
    unclaimed = sorted(key for key in registers if key not in claimed)
    missing = sorted({f"{row['hierarchy']}.{name}" for row in rows if not row["keys"] for name in row["registers"]})
    return rows, registers, unclaimed, missing, core_edges


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def report(rows, registers, unclaimed, missing, core_edges, args):
    banks = [row for row in rows if row["bank_flops"] >= SMALLEST_BANK]
    banks.sort(key=lambda row: (unit_of(row["keys"][0]), row["gated"], row["loads"] / row["edges"], row["source"]))
    holding = [row for row in banks if not row["gated"] and row["loads"] < row["edges"] / 2]
    mapped = sum(row["flops"] for row in rows)
    print(f"load duty on +test={args.test}: {core_edges} edges of the core clock, {len(banks)} banks of "
          f"{SMALLEST_BANK} flops or more, {len(holding)} of them hold in most cycles "
          f"({sum(row['flops'] for row in holding)} flops)")
    print(f"netlist flops mapped to a bank: {mapped} of {sum(registers.values())}")
    print()
    print(f"{'unit':11} {'flops':>6} {'duty':>8}  {'clock':9} {'source':24} registers")
    for row in banks:
        duty = "gated" if row["gated"] else f"{row['loads'] / row['edges']:.4f}"
        scopes = row["scopes"] if "*" in row["hierarchy"] else [row["hierarchy"]]
        names = ", ".join(row["registers"])
        where = " ".join(scope for scope in scopes if scope) or "(top)"
        print(f"{unit_of(row['keys'][0]):11} {row['flops']:6} {duty:>8}  {row['clock']:9} {row['source']:24} "
              f"{where}: {names}")
    print()
    print("gated: the bank's clock comes from a clock gate of the RTL, which already holds it")
    if missing:
        print(f"registers of the RTL with no flop in the netlist: {len(missing)} ({', '.join(missing[:8])}"
              f"{', ...' if len(missing) > 8 else ''})")
    if unclaimed:
        print(f"netlist registers in no bank: {len(unclaimed)} ({', '.join(unclaimed[:8])}"
              f"{', ...' if len(unclaimed) > 8 else ''})")

    if args.table:
        with open(args.table, "w") as table:
            table.write("register\tflops\tbank\tunit\tclock\tgated\tedges\tloads\tduty\tsource\tinstances\n")
            for number, row in enumerate(rows):
                for key in row["keys"]:
                    table.write(f"{key}\t{registers[key]}\tbank{number}\t{unit_of(key)}\t{row['clock']}\t"
                                f"{int(row['gated'])}\t{row['edges']}\t{row['loads']}\t"
                                f"{row['loads'] / row['edges']:.6f}\t{row['source']}\t{max(1, len(row['scopes']))}\n")
        print(f"registers with their bank and duty in {args.table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--table")
    args = parser.parse_args()
    if args.table:
        Path(args.table).unlink(missing_ok=True)
    try:
        report(*measure(args), args)
    except (DutyError, toggle_coverage.CoverageError, sim_models.ModelError, OSError, KeyError,
            ValueError) as error:
        print(f"load duty: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
