#!/usr/bin/env python3
"""Unit test of the pilot history: runs tests/unit/pilot_tb.sv in the simulator, checks every access of
the history macro against the pilots of each frame and every row read back through the interpolator's
port against the model, and the phase decision, hold-off counts, effective mask and loop sums of each
frame under its branch mask. Run from the repository root; --rtl FOLDER takes the sources from FOLDER."""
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
    "demod_pkg.sv", "rotation_pkg.sv", "rotator.sv", "clock_gate.sv", "split_accumulator.sv", "loop_error.sv",
    "phase_detector.sv", "sram_256x256.sv", "pilot_unit.sv",
]

# bad flag, pilot phase, SCALE, ENABLE and content of each frame. The content is random, or the
# pilot class on which the enabled branches and the disabled ones carry their power, so that a
# disabled branch counted in the decision would move it.
FRAMES = [(0, 0, 0x01F, 0xF, None), (0, 1, 0x01F, 0xF, None), (0, 2, 0x000, 0xF, None), (0, 3, 0x1FF, 0xF, None),
          (1, 0, 0x01F, 0xF, None), (0, 0, 0x0F0, 0xF, None), (0, 1, 0x01F, 0xF, None), (1, 2, 0x01F, 0xF, None),
          (0, 3, 0x155, 0xF, None), (0, 2, 0x01F, 0xF, None)]

# branch 3 out, a single branch, two branches with an offset, all out, then the offset again
FRAMES += [(0, 3, 0x01F, 0x7, (3, 0)), (0, 0, 0x01F, 0x1, (0, 1)), (0, 1, 0x01F, 0x6, (2, 1)),
           (0, 2, 0x01F, 0x0, None), (0, 3, 0x01F, 0xF, (0, 0))]

# hold-off of every branch, a bad frame that clears branch 3, then branch 2 out for a frame
FRAMES += [(0, 0, 0x01F, 0xF, (0, 0)), (1, 1, 0x01F, 0x7, (1, 3)), (0, 2, 0x0F0, 0xB, (2, 0))]
FRAMES += [(0, phase % 4, 0x01F, 0xF, (phase % 4, 0)) for phase in range(3, 11)]


def memory_model():
    # The kit's model ORs a write into the old word. The copy writes whole words, as the macro does.
    text = (pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/fakeram7_256x256.v").read_text()
    old = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if old not in text:
        sys.exit("the write of the kit's fakeram7_256x256 model has changed")
    path = WORK / "fakeram7_256x256.v"
    path.write_text(text.replace(old, "mem[addr_in] <= wd_in;"))
    return path


def cell_models():
    # stand-ins for the kit's clock gate cells
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        sys.exit("no cell models in tb/models")
    return [str(path) for path in models]


def file_list(rtl):
    path = WORK / "files.f"
    sources = [str(rtl / name) for name in SOURCES] + cell_models()
    sources += [str(ROOT / "tests/unit/pilot_tb.sv"), str(memory_model())]
    path.write_text("\n".join(sources) + "\n")
    return path


def sample(rng):
    high = (1 << (BITS - 1)) - 1
    if rng.random() < 0.05:
        return rng.choice((high, -high - 1))
    return rng.randint(-high - 1, high)


def frame_carriers(rng, enable, content):
    if content is None:
        return [[(sample(rng), sample(rng)) for _ in range(FRAME)] for _ in range(4)]
    enabled_class, disabled_class = content
    carriers = []
    for b in range(4):
        strong = enabled_class if enable >> b & 1 else disabled_class
        # a disabled branch at full scale, an enabled one at 1/16 of it
        top = 1 << (BITS - 1 if not enable >> b & 1 else BITS - 5)
        row = []
        for k in range(FRAME):
            size = top if k % 3 == 0 and (k % 12) // 3 == strong else 16
            row.append((rng.randint(-size, size - 1), rng.randint(-size, size - 1)))
        carriers.append(row)
    return carriers


class FrameFields:
    def __init__(self, bad, enable):
        self.bad = bad
        self.enable = enable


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
    ages = model.PhaseAges()
    demodulator = model.Demodulator(BITS)
    previous_offset = 0
    for number, (bad, phase, scale, enable, content) in enumerate(FRAMES):
        headers.append(f"{(enable << 16) | (bad << 15) | (phase << 12) | scale:08x}")
        carriers = frame_carriers(rng, enable, content)
        for j in range(FRAME):
            for b in range(4):
                i, q = carriers[b][model.bitrev9(j)]
                lines.append(f"{((q & 0xFFFF) << 16) | (i & 0xFFFF):08x}")
        effective = demodulator._hold_off(FrameFields(bad, enable))
        decision = {"mask": effective, "hold_off": tuple(demodulator.hold_off), "realign": 0, "output": 0}
        accesses = []
        if not bad:
            sums = model.LoopSums()
            for k in pilot_rows(phase):
                x = model.phase_index(model.carrier_phase(0, 0, k))
                row = tuple(model.rotate(*model.observation(carriers[b][k], k, BITS), x, BITS) for b in range(4))
                previous = history.write(k // 3, row)
                for b in range(4):
                    if effective >> b & 1:
                        sums.add(k, row[b], previous[b])
                accesses += [("read", k // 3), ("write", k // 3)]
            ages.write(phase, number, model.scaling_count(scale))
            measured = model.detect_phase(model.phase_sums(carriers, enable))
            offset = (measured - phase) % 4
            if not enable:
                offset = 0
            elif offset and offset == previous_offset:
                decision["realign"] = offset
                ages.restart()
                previous_offset = 0
            else:
                previous_offset = offset
            decision["measured"] = measured
            decision["output"] = int(offset == 0 and ages.warm())
            decision["sums"] = (sums.a_im, sums.a_re, sums.b_im, sums.b_re)
        rows = [row_word(history.newest[m], history.older[m]) for m in range(model.POSITIONS)]
        expected.append((accesses, rows, decision))
    (folder / "headers.hex").write_text("\n".join(headers) + "\n")
    (folder / "samples.hex").write_text("\n".join(lines) + "\n")
    (folder / "sizes.hex").write_text(f"{len(FRAMES):08x}\n")
    return folder, expected


def parse(text):
    frames = []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "frame":
            frames.append({"accesses": [], "rows": {}, "count": None, "decisions": []})
        elif fields[0] in ("read", "write"):
            frames[-1]["accesses"].append((fields[0], int(fields[1])))
        elif fields[0] == "count":
            frames[-1]["count"] = (int(fields[1]), int(fields[3]))
        elif fields[0] == "row":
            frames[-1]["rows"][int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "decision":
            values = [int(value) for value in fields[1:]]
            frames[-1]["decisions"].append({
                "measured": values[0], "realign": values[2] if values[1] else 0, "output": values[3],
                "mask": values[4], "hold_off": tuple(values[5:9]), "sums": tuple(values[9:13])})
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    folder, expected = vectors(random.Random(5))
    files = file_list(arguments.rtl.resolve())
    result = WORK / "result.txt"
    command = [str(ROOT / "tools/simulate.sh"), str(WORK / "run"), "pilot_tb", str(files), f"W={BITS}",
               f"+vectors={folder}", f"+result={result}"]
    status = subprocess.run(command, env=dict(os.environ, SIMULATION_THREADS=str(arguments.threads)),
                            timeout=120).returncode
    log = (WORK / "run/simulation.log").read_text()
    if status or f"frames {len(FRAMES)}" not in log:
        print(log)
        print("PILOT UNIT FAIL: the simulation stopped")
        return 1

    frames = parse(result.read_text())
    failures = 0
    if len(frames) != len(expected):
        print(f"FAIL: {len(frames)} frames in the result, {len(expected)} expected")
        return 1
    for number, (got, (accesses, rows, decision)) in enumerate(zip(frames, expected)):
        bad, phase, _, enable, _ = FRAMES[number]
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
        if len(got["decisions"]) != 1:
            problems.append(f"{len(got['decisions'])} loop requests, expected 1")
        else:
            seen = got["decisions"][0]
            for name, value in decision.items():
                if seen[name] != value:
                    problems.append(f"{name} is {seen[name]}, expected {value}")
        label = f"frame {number} ({'bad' if bad else 'good'}, phase {phase}, ENABLE {enable:x})"
        if problems:
            failures += 1
            print(f"FAIL {label}: " + "; ".join(problems))
        else:
            print(f"pass {label}: {reads} reads, {writes} writes, {model.POSITIONS} rows as the model, "
                  f"mask {decision['mask']:x}, hold-off {'/'.join(map(str, decision['hold_off']))}")
    print("PILOT UNIT PASS" if failures == 0 else "PILOT UNIT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
