#!/usr/bin/env python3
"""Unit test of the FFT: runs tests/unit/fft_tb.sv in the simulator and compares every output frame
with fft_frame of the bit-exact model. Run from the repository root."""
import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path.cwd()
WORK = ROOT / "build" / "rtl_fft" / "unit"
sys.path.insert(0, str(ROOT / "model"))

import demod_model  # noqa: E402

SOURCES = [
    "rtl/demod_pkg.sv", "rtl/rotation_pkg.sv", "rtl/rotator.sv", "rtl/clock_gate.sv",
    "rtl/fakeram7_128x64_model.sv", "rtl/sram_256x32.sv", "rtl/sram_128x64.sv", "rtl/delay_registers.sv",
    "rtl/delay_sram_quad.sv", "rtl/delay_sram_pair.sv", "rtl/delay_sram_row.sv", "rtl/fft_stage.sv",
    "rtl/w8_rotation.sv", "rtl/twiddle_stage.sv", "rtl/fft.sv", "tests/unit/fft_tb.sv",
]


def memory_model():
    # The kit's model ORs a write into the old word. The copy writes whole words, as the macro does.
    text = (pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/fakeram7_256x32.v").read_text()
    old = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if old not in text:
        sys.exit("the write of the kit's fakeram7_256x32 model has changed")
    path = WORK / "fakeram7_256x32.v"
    path.write_text(text.replace(old, "mem[addr_in] <= wd_in;"))
    return path


def cell_models():
    # stand-ins for the kit's clock gate cells
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        sys.exit("no cell models in tb/models")
    return [str(path) for path in models]


def file_list():
    path = WORK / "files.f"
    path.write_text("\n".join([str(ROOT / name) for name in SOURCES] + cell_models() + [str(memory_model())]) + "\n")
    return path


def simulate(bench, folder, bits, plusargs):
    files, threads = bench
    command = [str(ROOT / "tools/simulate.sh"), str(folder), "fft_tb", str(files), f"W={bits}"] + plusargs
    status = subprocess.run(command, env=dict(os.environ, SIMULATION_THREADS=str(threads))).returncode
    return status, (folder / "simulation.log").read_text()


def branches(kind, rng, bits):
    top = (1 << (bits - 1)) - 1
    if kind == "typical":
        sigma = 2048 >> (16 - bits)
        value = lambda: max(-top - 1, min(top, round(rng.gauss(0, sigma))))
        return [[(value(), value()) for _ in range(512)] for _ in range(4)]
    if kind == "small":
        return [[(rng.randint(-64, 64), rng.randint(-64, 64)) for _ in range(512)] for _ in range(4)]
    if kind == "extreme":
        values = [top, -top - 1, top - 1, -top]
        return [[(rng.choice(values), rng.choice(values)) for _ in range(512)] for _ in range(4)]
    if kind == "constant":
        return [[(top, -top - 1)] * 512, [(-top - 1, -top - 1)] * 512, [(top, top)] * 512,
                [(top if n % 2 else -top - 1, top) for n in range(512)]]
    return [[(rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(512)] for _ in range(4)]


def run(bench, name, frames, bits, seed, bubbles, gap, reset_frame=-1):
    rng = random.Random(seed)
    mask = (1 << bits) - 1
    words = []
    expected = []
    for kind, scale in frames:
        frame = branches(kind, rng, bits)
        for j in range(512):
            for i, q in (frame[b][j] for b in range(4)):
                words.append(f"{(scale << (2 * bits)) | ((q & mask) << bits) | (i & mask):011x}")
        outputs = [demod_model.fft_frame(samples, scale, bits) for samples in frame]
        expected.append([outputs[b][j] for j in range(512) for b in range(4)])
    stimulus = WORK / f"{name}.hex"
    result = WORK / f"{name}.out"
    stimulus.write_text("\n".join(words) + "\n")
    status, log = simulate(bench, WORK / name, bits,
                           [f"+stimulus={stimulus}", f"+result={result}", f"+frames={len(frames)}", f"+seed={seed}",
                            f"+bubbles={bubbles}", f"+gap={gap}", f"+reset_frame={reset_frame}"])
    if status != 0 or "outputs" not in log:
        print(f"FAIL {name}: the simulation stopped\n{log}")
        return False

    # after each reset the first 2048 outputs belong to no frame, and a frame is flushed by the next one
    segments = [[]]
    for line in result.read_text().splitlines():
        if line == "reset":
            segments.append([])
        else:
            segments[-1].append(tuple(int(v) if v.lstrip("-").isdigit() else None for v in line.split()))
    spans = [(0, len(frames) - 1)] if reset_frame < 0 else [(0, reset_frame - 1), (reset_frame, len(frames) - 1)]
    checked = 0
    for segment, (first, end) in zip(segments, spans):
        for count, (index, _, _) in enumerate(segment):
            if index != count % 2048:
                print(f"FAIL {name}: output {count} has out_index {index}")
                return False
        for frame in range(first, end):
            offset = 2048 * (frame - first + 1)
            got = [(i, q) for _, i, q in segment[offset:offset + 2048]]
            if got != expected[frame]:
                n = next(n for n in range(2048) if n >= len(got) or got[n] != expected[frame][n])
                print(f"FAIL {name}: frame {frame} output {n} is {got[n] if n < len(got) else 'missing'}, "
                      f"expected {expected[frame][n]}")
                return False
            checked += 1
    gaps = f"frame gaps below {gap} cycles" if gap else "no frame gaps"
    print(f"pass {name}: {checked} frames, W = {bits}, bubbles {bubbles}%, {gaps}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    mixed = [("typical", 0x01F), ("typical", 0x1FF), ("small", 0x000), ("typical", 0x000), ("uniform", 0x155),
             ("typical", 0x0AA), ("uniform", 0x1FF), ("small", 0x01F)]
    mixed += [("typical", rng.randrange(512)) for _ in range(4)]
    full_scale = [("extreme", 0x000), ("constant", 0x000), ("uniform", 0x000), ("extreme", 0x1FF),
                  ("constant", 0x1FF), ("extreme", 0x0F0), ("constant", 0x00F), ("uniform", 0x001)]
    all_scaling = [("uniform", 0x1FF), ("extreme", 0x1FF), ("typical", 0x1FF), ("uniform", 0x1FF)]
    no_scaling = [("small", 0x000), ("typical", 0x000), ("uniform", 0x000), ("small", 0x000)]

    bench = file_list(), arguments.threads
    results = [
        run(bench, "mixed", mixed, 16, 1, 30, 600),
        run(bench, "full_rate", mixed[:6], 16, 2, 0, 0),
        run(bench, "long_gaps", mixed[:6], 16, 3, 80, 20000),
        run(bench, "full_scale", full_scale, 16, 4, 20, 300),
        run(bench, "all_scaling", all_scaling, 16, 5, 50, 100),
        run(bench, "no_scaling", no_scaling, 16, 6, 10, 100),
        run(bench, "reset", mixed[:8], 16, 8, 30, 500, reset_frame=4),
        run(bench, "narrow", mixed[:6] + full_scale[:4], 14, 9, 30, 600),
    ]
    print("FFT UNIT PASS" if all(results) else "FFT UNIT FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
