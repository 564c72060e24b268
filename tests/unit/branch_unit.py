#!/usr/bin/env python3
"""Unit test of the frame fields: runs tests/unit/branch_tb.sv in the simulator around the register file
and the input stage, places BRANCH writes so that ENABLE changes a set number of core cycles from an
accepted start, and checks the ENABLE that each frame carries. Run from the repository root; --rtl FOLDER
takes the sources from FOLDER and --work FOLDER runs there."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path.cwd()

SOURCES = [
    "demod_pkg.sv", "clock_gate.sv", "sync_bit.sv", "sample_capture.sv", "async_fifo.sv", "framer.sv",
    "input_stage.sv", "reg_file.sv",
]

FIRST_TARGET = 3

# cycle in which ENABLE first holds the new value, counted from the accept of the target frame, and
# the value written. At offset 1 the write is performed in the cycle of the accept.
CASES = [(-1, 0x1), (0, 0x2), (1, 0x4), (2, 0x8), (0, 0x0), (1, 0xF), (-1, 0x5), (1, 0xA)]

# sample clock period and phase in picoseconds against a 1 ns core clock. A symbol of 576 samples is
# then a whole number of core cycles, so every start is accepted at the same point of the clock
# pattern and a write can be placed from the accept before it.
RUNS = [(4250, 100), (4250, 2900), (4750, 620), (5000, 300)]


def cell_models():
    # stand-ins for the kit's clock gate cells
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        sys.exit("no cell models in tb/models")
    return [str(path) for path in models]


def file_list(work, rtl):
    path = work / "files.f"
    sources = [str(rtl / name) for name in SOURCES] + cell_models() + [str(ROOT / "tests/unit/branch_tb.sv")]
    path.write_text("\n".join(sources) + "\n")
    return path


def expected_enables():
    # a write takes effect from the next accepted start: the target frame takes the new value only
    # when ENABLE held it in the cycle of the accept, and the frame after it always does
    enables = [0xF] * (FIRST_TARGET + 2 * len(CASES))
    old = 0xF
    for number, (offset, new) in enumerate(CASES):
        target = FIRST_TARGET + 2 * number
        enables[target] = new if offset <= 0 else old
        enables[target + 1] = new
        old = new
    return enables


def run(work, files, threads, period, phase, enables):
    name = f"sample clock {period} ps, phase {phase} ps"
    folder = work / f"run_{period}_{phase}"
    command = [str(ROOT / "tools/simulate.sh"), str(folder), "branch_tb", str(files), f"+vectors={work}",
               f"+cases={len(CASES)}", f"+sample_period={period}", f"+sample_phase={phase}"]
    status = subprocess.run(command, env=dict(os.environ, SIMULATION_THREADS=str(threads)), timeout=120).returncode
    lines = (folder / "simulation.log").read_text().splitlines()
    if status or f"frames {len(enables)}" not in lines:
        print(f"FAIL {name}: the simulation stopped or reported errors")
        print("\n".join(lines[-12:]))
        return False

    problems = []
    frames = {int(m[1]): int(m[2], 16) for m in (re.match(r"frame (\d+) symbol \d+ enable (\w+)", line)
                                                  for line in lines) if m}
    for frame, want in enumerate(enables):
        if frames.get(frame) != want:
            got = "none" if frame not in frames else f"{frames[frame]:x}"
            problems.append(f"frame {frame} carries ENABLE {got}, expected {want:x}")
    placed = [int(m[1]) for m in (re.match(r"case \d+ write \d+ change \d+ accept \d+ offset (-?\d+)", line)
                                  for line in lines) if m]
    if placed != [offset for offset, _ in CASES]:
        problems.append(f"ENABLE changed at offsets {placed}, expected {[offset for offset, _ in CASES]}")
    if problems:
        print(f"FAIL {name}: " + "; ".join(problems))
        return False
    period_line = next(line for line in lines if line.startswith("period"))
    print(f"pass {name}: {len(CASES)} writes at offsets {placed}, {len(enables)} frames, {period_line}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/rtl_branch/unit")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "cases.hex").write_text("".join(f"{(offset & 0xFF) << 4 | value:03x}\n" for offset, value in CASES))
    files = file_list(work, arguments.rtl.resolve())
    enables = expected_enables()
    results = [run(work, files, arguments.threads, period, phase, enables) for period, phase in RUNS]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    print("BRANCH UNIT PASS" if all(results) else "BRANCH UNIT FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
