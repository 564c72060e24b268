#!/usr/bin/env python3
# usage: checks/toggle_coverage.py run design.json FOLDER [--threads N]
#        checks/toggle_coverage.py report design.json FOLDER/runs REPORT
# Run from the repository root.
import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sim_models  # noqa: E402

ROOT = Path.cwd()
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
DIRECTION = re.compile(r"^(.+):(0->1|1->0)$")


class CoverageError(Exception):
    pass


def run_name(plusargs):
    # the case folder of a patched copy is no part of a run's name
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+cases="))


# build and runs

def build(design, folder, threads):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CoverageError("FLOW_HOME is not set, so the memory models cannot be written")
    bench = design["bench"]
    models = sim_models.write_memory_models(folder / "models", flow_home)
    models += sorted((ROOT / "tb/models").glob("*.sv"))
    models = [Path(path).resolve() for path in models]
    sources = [(ROOT / name).resolve() for name in design["files"]]
    benches = [(ROOT / name).resolve() for name in bench["files"]]

    # Everything outside the RTL is taken out by file, so that no bound on width is needed to keep
    # the memory models' arrays out and every register array of the RTL stays in.
    control = folder / "coverage_off.vlt"
    control.write_text("`verilator_config\n"
                       + "".join(f'coverage_off -file "{path}"\n' for path in models + benches))

    includes = [f"-I{(ROOT / name).resolve()}" for name in design.get("inc", []) + bench.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "--coverage-toggle", "--coverage-max-width", "1000000000",
               "-j", str(threads), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench", *includes,
               str(control), *map(str, models + sources + benches)]
    log = folder / "build.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj/bench"
    if status != 0 or not binary.exists():
        raise CoverageError(f"the bench did not build (exit {status}), see {log}")
    return binary


def bench_verdict(text):
    if re.search(r"BENCH FAIL|^%Error|^%Fatal|Assertion failed", text, re.M):
        return "failed"
    printed = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not printed or printed[-1].strip() != "BENCH PASS":
        return "did not end with BENCH PASS"
    return None


def run_one(binary, plusargs, period, runs):
    name = run_name(plusargs)
    data = runs / f"{name}.dat"
    log = runs / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", f"+verilator+coverage+file+{data}", *plusargs.split(),
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return name, "timed out after 600 s"
    log.write_text(result.stdout + result.stderr)
    problem = bench_verdict(result.stdout + result.stderr)
    if result.returncode != 0:
        problem = f"exit {result.returncode}"
    elif problem is None and not data.exists():
        problem = "wrote no coverage file"
    return name, problem


def run(args):
    design = json.loads(Path(args.design).read_text())
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(design, folder, args.threads)

    runs = folder / "runs"
    if runs.exists():
        for old in runs.iterdir():
            old.unlink()
    runs.mkdir(exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(lambda plusargs: run_one(binary, plusargs, period, runs),
                                design["bench"]["plusargs"]))
    failed = 0
    for name, problem in results:
        print(f"run {name}: {'pass' if problem is None else 'FAIL ' + problem}")
        failed += problem is not None
    if failed:
        raise CoverageError(f"{failed} of {len(results)} runs failed, logs in {runs}")


# merge and report

def read_points(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"cannot parse {path}: no '{HEADER}' line")
    points = []
    for number, line in enumerate(lines[1:], 2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"cannot parse {path} line {number}: {line[:80]!r}")
        fields = {}
        for field in match.group(1).split("\x01"):
            if field:
                key, _, value = field.partition("\x02")
                fields[key] = value
        points.append((fields, int(match.group(2))))
    return points


def rtl_modules(design):
    names = set()
    for name in design["files"]:
        names.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / name).read_text(), re.M))
    return names


def report(args):
    design = json.loads(Path(args.design).read_text())
    runs = Path(args.runs)
    names = [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]
    files = [runs / f"{name}.dat" for name in names]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CoverageError("no coverage file " + ", ".join(missing))
    for path in files:
        read_points(path)

    merged = runs.parent / "merged.dat"
    result = subprocess.run(["verilator_coverage", "--write", str(merged), *map(str, files)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not merged.exists():
        raise CoverageError(f"the merge failed (exit {result.returncode}): {result.stderr.strip()[:300]}")

    # Each bit has a point for 0->1 and one for 1->0. The simulator merges the instances of one
    # module variant into one point, so a bit counts for all of them at once.
    dut = design["bench"]["top"] + ".dut"
    modules = rtl_modules(design)
    directions = collections.defaultdict(dict)
    for fields, count in read_points(merged):
        if fields.get("t") != "toggle" or not fields.get("page", "").startswith("v_toggle/"):
            raise CoverageError(f"not a toggle point: {fields}")
        hierarchy = fields.get("h", "")
        if not (hierarchy == dut or hierarchy.startswith(dut + ".")):
            raise CoverageError(f"point outside {dut}: {hierarchy} {fields.get('o')}")
        variant = fields["page"][len("v_toggle/"):]
        if variant.split("__")[0] not in modules:
            raise CoverageError(f"point in {variant}, which is no module of the RTL")
        match = DIRECTION.match(fields.get("o", ""))
        if not match:
            raise CoverageError(f"cannot parse the toggle point {fields.get('o')!r} of {variant}")
        directions[(variant, match.group(1))][match.group(2)] = count
    if not directions:
        raise CoverageError(f"no toggle points in {dut}")

    totals = collections.defaultdict(collections.Counter)
    untoggled = []
    for (variant, bit), counts in sorted(directions.items()):
        if len(counts) != 2:
            raise CoverageError(f"{variant} {bit} has only its {next(iter(counts))} point")
        rose, fell = counts["0->1"] > 0, counts["1->0"] > 0
        state = {(True, True): "toggled", (True, False): "rose only",
                 (False, True): "fell only", (False, False): "never"}[(rose, fell)]
        module = variant.split("__")[0]
        totals[module]["bits"] += 1
        totals[module][state] += 1
        if state != "toggled":
            untoggled.append(f"{module:20} {bit:40} {state}")

    overall = sum(totals.values(), collections.Counter())
    summary = (f"toggles of {dut} over {len(files)} runs: {overall['toggled']} of {overall['bits']} bits "
               f"({100 * overall['toggled'] / overall['bits']:.1f}%)")
    table = [summary, "",
             f"{'module':20} {'bits':>7} {'toggled':>8} {'percent':>8} {'rose only':>10} {'fell only':>10} {'never':>7}"]
    order = sorted(totals.items(), key=lambda item: (item[1]["toggled"] / item[1]["bits"], item[0]))
    for module, count in order + [("all", overall)]:
        table.append(f"{module:20} {count['bits']:7} {count['toggled']:8} "
                     f"{100 * count['toggled'] / count['bits']:7.1f}% {count['rose only']:10} "
                     f"{count['fell only']:10} {count['never']:7}")
    table += ["", "A bit is toggled once it has both risen and fallen in some run.",
              "Not counted: the testbench, the memory and cell models, parameters, int variables, "
              "function locals and names that begin with an underscore."]

    output = Path(args.report)
    output.write_text("\n".join(table) + "\n")
    (output.parent / "untoggled.txt").write_text("\n".join(untoggled) + "\n")
    print(summary)
    print(f"per module in {output}, untoggled bits in {output.parent / 'untoggled.txt'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build_runs = commands.add_parser("run")
    build_runs.add_argument("design")
    build_runs.add_argument("folder")
    build_runs.add_argument("--threads", type=int, default=4)
    merge = commands.add_parser("report")
    merge.add_argument("design")
    merge.add_argument("runs")
    merge.add_argument("report")
    args = parser.parse_args()
    try:
        if args.command == "run":
            run(args)
        else:
            report(args)
    except (CoverageError, sim_models.ModelError, OSError, KeyError, ValueError) as error:
        print(f"toggle coverage: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
