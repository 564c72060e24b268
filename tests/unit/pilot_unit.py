#!/usr/bin/env python3
"""Unit test of the pilot history: runs tests/unit/pilot_tb.sv in Verilator, checks every access of
the history macro against the pilots of each frame and every row read back through the interpolator's
port against the model. Run from the repository root; --rtl FOLDER takes the sources from FOLDER."""
import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path.cwd()
WORK = ROOT / "build" / "rtl_pilot" / "unit"
sys.path.insert(0, str(ROOT / "model"))

import demod_model as model  # noqa: E402

FRAME = 512
BITS = 14

SOURCES = [
    "demod_pkg.sv", "rotation_pkg.sv", "rotator.sv", "split_accumulator.sv", "loop_error.sv",
    "phase_detector.sv", "sram_256x256.sv", "pilot_unit.sv",
]

# bad flag, pilot phase and SCALE of each frame
FRAMES = [(0, 0, 0x01F), (0, 1, 0x01F), (0, 2, 0x000), (0, 3, 0x1FF), (1, 0, 0x01F), (0, 0, 0x0F0),
          (0, 1, 0x01F), (1, 2, 0x01F), (0, 3, 0x155), (0, 2, 0x01F)]


def memory_model():
    # The kit's model ORs a write into the old word. The copy writes whole words, as the macro does.
    text = (pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/fakeram7_256x256.v").read_text()
    old = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if old not in text:
        sys.exit("the write of the kit's fakeram7_256x256 model has changed")
    path = WORK / "fakeram7_256x256.v"
    path.write_text(text.replace(old, "mem[addr_in] <= wd_in;"))
    return path


def build(rtl):
    folder = WORK / "obj"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "pilot_tb", f"-GW={BITS}", "--Mdir", str(folder), "-o", "pilot_tb"]
    command += [str(rtl / name) for name in SOURCES]
    command += [str(ROOT / "tests/unit/pilot_tb.sv"), str(memory_model())]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.exit(result.stdout + result.stderr)
    return folder / "pilot_tb"


def sample(rng):
    high = (1 << (BITS - 1)) - 1
    if rng.random() < 0.05:
        return rng.choice((high, -high - 1))
    return rng.randint(-high - 1, high)


def pilot_rows(phase):
    # pilots in the order the fft delivers them, which is bit-reversed carrier order
    pilots = set(model.pilot_carriers(phase))
    return [model.bitrev9(j) for j in range(FRAME) if model.bitrev9(j) in pilots]


def row_word(newest, older):
    word = 0
    for slot, row in enumerate((newest, older)):
        for branch, (i, q) in enumerate(row):
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (128 * slot + 32 * branch)
    return word


def vectors(rng):
    folder = WORK / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    headers, lines, expected = [], [], []
    history = model.PilotHistory()
    for bad, phase, scale in FRAMES:
        headers.append(f"{(bad << 15) | (phase << 12) | scale:04x}")
        carriers = [[(sample(rng), sample(rng)) for _ in range(FRAME)] for _ in range(4)]
        for j in range(FRAME):
            for b in range(4):
                i, q = carriers[b][model.bitrev9(j)]
                lines.append(f"{((q & 0xFFFF) << 16) | (i & 0xFFFF):08x}")
        accesses = []
        if not bad:
            for k in pilot_rows(phase):
                x = model.phase_index(model.carrier_phase(0, 0, k))
                row = tuple(model.rotate(*model.observation(carriers[b][k], k, BITS), x, BITS) for b in range(4))
                history.write(k // 3, row)
                accesses += [("read", k // 3), ("write", k // 3)]
        rows = [row_word(history.newest[m], history.older[m]) for m in range(model.POSITIONS)]
        expected.append((accesses, rows))
    (folder / "headers.hex").write_text("\n".join(headers) + "\n")
    (folder / "samples.hex").write_text("\n".join(lines) + "\n")
    (folder / "sizes.hex").write_text(f"{len(FRAMES):08x}\n")
    return folder, expected


def parse(text):
    frames = []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "frame":
            frames.append({"accesses": [], "rows": {}, "count": None})
        elif fields[0] in ("read", "write"):
            frames[-1]["accesses"].append((fields[0], int(fields[1])))
        elif fields[0] == "count":
            frames[-1]["count"] = (int(fields[1]), int(fields[3]))
        elif fields[0] == "row":
            frames[-1]["rows"][int(fields[1])] = int(fields[2], 16)
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    arguments = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    folder, expected = vectors(random.Random(5))
    binary = build(arguments.rtl.resolve())
    result = WORK / "result.txt"
    simulation = subprocess.run([str(binary), f"+vectors={folder}", f"+result={result}", "+verilator+rand+reset+2"],
                                capture_output=True, text=True, timeout=120)
    if simulation.returncode or f"frames {len(FRAMES)}" not in simulation.stdout:
        print(simulation.stdout + simulation.stderr)
        print("PILOT UNIT FAIL: the simulation stopped")
        return 1

    frames = parse(result.read_text())
    failures = 0
    if len(frames) != len(expected):
        print(f"FAIL: {len(frames)} frames in the result, {len(expected)} expected")
        return 1
    for number, (got, (accesses, rows)) in enumerate(zip(frames, expected)):
        bad, phase, _ = FRAMES[number]
        reads = sum(1 for kind, _ in got["accesses"] if kind == "read")
        writes = len(got["accesses"]) - reads
        wanted = len(accesses) // 2
        problems = []
        if (reads, writes) != (wanted, wanted) or got["count"] != (reads, writes):
            problems.append(f"{reads} history reads and {writes} writes, expected {wanted} of each")
        elif got["accesses"] != accesses:
            index = next(n for n in range(len(accesses)) if got["accesses"][n] != accesses[n])
            problems.append(f"access {index} is {got['accesses'][index]}, expected {accesses[index]}")
        wrong = [m for m in range(model.POSITIONS) if got["rows"].get(m) != rows[m]]
        if wrong:
            problems.append(f"{len(wrong)} rows differ from the model, the first is row {wrong[0]}")
        label = f"frame {number} ({'bad' if bad else 'good'}, phase {phase})"
        if problems:
            failures += 1
            print(f"FAIL {label}: " + "; ".join(problems))
        else:
            print(f"pass {label}: {reads} reads, {writes} writes, {model.POSITIONS} rows as the model")
    print("PILOT UNIT PASS" if failures == 0 else "PILOT UNIT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
