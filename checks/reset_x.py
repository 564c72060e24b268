#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from sim_models import ModelError, write_memory_models

PROJECT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"reset x: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="unknown outputs of the RTL after reset, in four states")
    parser.add_argument("design", help="design.json")
    parser.add_argument("--root", default=".", help="folder the design's files are read from")
    parser.add_argument("--work", default="build/checks/reset")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        sources = [Path(arguments.root).resolve() / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list of {arguments.design}: {error}")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    work = Path(arguments.work).resolve()
    try:
        memories = write_memory_models(work / "memories", os.environ["FLOW_HOME"])
    except (OSError, ModelError) as error:
        fail(f"memory models: {error}")
    cells = sorted((PROJECT / "tb/models").glob("*.sv"))
    file_list = work / "files.f"
    bench = PROJECT / "checks/reset_x_tb.sv"
    file_list.write_text("\n".join(str(path) for path in memories + cells + sources + [bench]) + "\n")

    status = subprocess.run([str(PROJECT / "tools/simulate.sh"), str(work), "reset_x_tb", str(file_list)]).returncode
    log = work / "simulation.log"
    text = log.read_text() if log.exists() else ""
    summary = re.search(r"^RESET CHECKED (\d+) samples, (\d+) unknown", text, re.M)
    if status != 0 or not summary:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"the simulation did not finish (exit {status}), see {log}")

    ports = re.findall(r"^UNKNOWN (\S+) at (\d+) ps: (\S+)", text, re.M)
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    for name, time, value in ports:
        print(f"FAIL  {name} unknown at {int(time) / 1000:.3f} ns ({value})")
    if unknown:
        fail(f"{len(ports)} ports unknown after reset, {unknown} of {samples} core-cycle samples")
    print(f"reset x: PASS every control output known in {samples} core cycles after reset")


if __name__ == "__main__":
    main()
