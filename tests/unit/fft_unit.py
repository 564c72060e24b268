#!/usr/bin/env python3
"""Unit test of the FFT: runs tests/unit/fft_tb.sv in Verilator and compares every output frame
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


def build(bits, threads):
    folder = WORK / f"w{bits}"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TICKCOUNT",
               "--top-module", "fft_tb", f"-GW={bits}", "--Mdir", str(folder), "-o", "fft_tb"]
    command += [str(ROOT / name) for name in SOURCES] + cell_models() + [str(memory_model())]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / "fft_tb"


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


def run(binary, name, frames, bits, seed, bubbles, gap, reset_frame=-1):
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
    simulation = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+result={result}",
                                 f"+frames={len(frames)}", f"+seed={seed}", f"+bubbles={bubbles}", f"+gap={gap}",
                                 f"+reset_frame={reset_frame}", "+verilator+rand+reset+2"],
                                capture_output=True, text=True)
    if simulation.returncode != 0 or "outputs" not in simulation.stdout:
        print(f"FAIL {name}: the simulation stopped\n{simulation.stdout}{simulation.stderr}")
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

    binary = build(16, arguments.threads)
    results = [
        run(binary, "mixed", mixed, 16, 1, 30, 600),
        run(binary, "full_rate", mixed[:6], 16, 2, 0, 0),
        run(binary, "long_gaps", mixed[:6], 16, 3, 80, 20000),
        run(binary, "full_scale", full_scale, 16, 4, 20, 300),
        run(binary, "all_scaling", all_scaling, 16, 5, 50, 100),
        run(binary, "no_scaling", no_scaling, 16, 6, 10, 100),
        run(binary, "reset", mixed[:8], 16, 8, 30, 500, reset_frame=4),
    ]
    results.append(run(build(14, arguments.threads), "narrow", mixed[:6] + full_scale[:4], 14, 9, 30, 600))
    print("FFT UNIT PASS" if all(results) else "FFT UNIT FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
