#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path.cwd()
WORK = ROOT / "build" / "rtl_comb" / "unit"
sys.path.insert(0, str(ROOT / "model"))

import demod_model as model  # noqa: E402

FRAME = 512
POSITIONS = 171

SOURCES = [
    "demod_pkg.sv", "rotation_pkg.sv", "rotator.sv", "clock_gate.sv", "frequency_interp.sv", "mrc_accumulate.sv",
    "channel_power.sv", "reciprocal.sv", "quotient.sv", "output_queue.sv", "combiner.sv", "sram_256x256.sv",
    "symbol_buffer.sv",
]

# effective branch mask of each frame of the masked sets; frames 0, 3 and 4 are not output
MASKS = {
    "m16": [0xF, 0x1, 0x8, 0x3, 0xC, 0x5, 0x0, 0xA, 0x0, 0xF, 0x6, 0x2],
    "m14": [0xF, 0x4, 0x0, 0x9, 0x6, 0xE, 0x1, 0xF, 0x0, 0x3],
}

# carrier pairs k - 1, k whose weights differ in octave, counted for the octave sets
octave_steps = {}
# plusargs and the number of frames an overrun cuts
RUNS = [
    ("w16", "+ready=100 +symbol_limit=2048", 0),
    ("w16", "+ready=55 +seed=11", 0),
    ("w16", "+ready=70 +seed=3 +grid_delay=8 +gap=5", 0),
    ("w16", "+period=9 +high=3", 0),
    ("w16", "+gap=277 +stall_at=8000 +stall_length=290", 0),
    ("w16", "+stall_at=9000 +stall_length=1500", 1),
    ("w16", "+stall_at=6000 +stall_length=6000", 2),
    ("w14", "+ready=60 +seed=9", 0),
    ("m16", "+ready=100 +symbol_limit=2048", 0),
    ("m16", "+ready=55 +seed=5", 0),
    ("m16", "+ready=70 +seed=8 +grid_delay=8 +gap=5", 0),
    ("m16", "+period=9 +high=3", 0),
    ("m14", "+ready=60 +seed=13", 0),
    ("o16", "+ready=100 +symbol_limit=2048", 0),
    ("o16", "+ready=55 +seed=21", 0),
]


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def spec_carrier(k, samples, grid, theta, tau, shift, mask, bits):
    # a second reading of the combiner's arithmetic, to catch a slip in either
    m, r = (86, 0) if k in (256, 257) else (170, 0) if k == 511 else divmod(k, 3)
    estimates = []
    for b in range(4):
        if not mask >> b & 1:
            estimates.append((0, 0))
        elif r == 0:
            estimates.append(grid[m][b])
        else:
            estimates.append(tuple(sat((((3 - r) * grid[m][b][c] + r * grid[m + 1][b][c]) * 21845) >> 16, bits)
                                   for c in range(2)))
    z_i = sum(h[0] * y[0] + h[1] * y[1] for h, y in zip(estimates, samples))
    z_q = sum(h[0] * y[1] - h[1] * y[0] for h, y in zip(estimates, samples))
    weight = sum(h[0] * h[0] + h[1] * h[1] for h in estimates)
    q_i = q_q = 0
    if weight:
        e = weight.bit_length() - 1
        m16 = (weight << (15 - e)) if e <= 15 else (weight >> (e - 15))
        y0 = (1 << 31) // ((1 << 15) + 512 * ((m16 >> 9) & 63) + 256)
        y1 = (y0 * ((1 << 32) - m16 * y0)) >> 31
        q_i = sat((z_i * y1) >> (e + 3), 16)
        q_q = sat((z_q * y1) >> (e + 3), 16)
    kk = k if k < 256 else k - 512
    x = ((((theta + kk * tau) & 0xFFFFFF) + (1 << 13)) >> 14) & 1023
    out_i, out_q = model.rotate(q_i, q_q, x, 16)
    return k, out_i, out_q, min(weight >> shift, 65535)


def random_value(rng, bits):
    high = (1 << (bits - 1)) - 1
    if rng.random() < 0.05:
        return rng.choice((high, -high - 1))
    return rng.randint(-high - 1, high)


def random_grid(rng, bits, octaves=False):
    grid = []
    for m in range(POSITIONS):
        if octaves:
            # neighbouring positions alternate between full scale and 7 bits down, so that the weight
            # sums of neighbouring carriers lie in different octaves
            top = 1 << ((bits - 1) if m % 2 == 0 else (bits - 8))
            grid.append(tuple((rng.randint(-top, top - 1), rng.randint(-top, top - 1)) for _ in range(4)))
            continue
        kind = rng.random()
        if kind < 0.04:
            row = ((0, 0),) * 4
        elif kind < 0.10:
            row = tuple((rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(4))
        elif kind < 0.16:
            row = ((-(1 << (bits - 1)), -(1 << (bits - 1))),) * 4
        else:
            top = 1 << rng.choice((bits - 1, bits - 4, bits - 8))
            row = tuple((rng.randint(-top, top - 1), rng.randint(-top, top - 1)) for _ in range(4))
        grid.append(row)
    return grid


def word(i, q):
    return f"{((q & 0xFFFF) << 16) | (i & 0xFFFF):08x}"


def vectors(name, bits, seed, masks=(0xF,) * 8, octaves=False):
    # frame 0 is not a frame, 3 is bad, 4 is good but not output
    rng = random.Random(seed)
    frames = len(masks)
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    headers, sample_lines, grid_lines, expect_lines = [], [], [], []
    for f in range(frames):
        real, good, output = f != 0, f not in (0, 3), f not in (0, 3, 4)
        mask = masks[f]
        shift = rng.choice((0, 2, 8, 16, 17, 20, 34, 63))
        theta = rng.randrange(1 << 24)
        tau = rng.randrange(1 << 24) if f % 2 else rng.randrange(-4096, 4096) & 0xFFFFFF
        header = (real << 63) | (good << 62) | (output << 61) | (mask << 54) | (shift << 48) | (theta << 24) | tau
        headers.append(f"{header:016x}")
        carriers = [[(random_value(rng, bits), random_value(rng, bits)) for _ in range(4)] for _ in range(FRAME)]
        sample_lines += [word(*carriers[model.bitrev9(j)][b]) for j in range(FRAME) for b in range(4)]
        grid = random_grid(rng, bits, octaves)
        grid_lines += [word(*grid[m][b]) for m in range(POSITIONS) for b in range(4)]
        if not output:
            continue
        for k in range(FRAME):
            estimates = model.frequency_interpolate(grid, k, bits)
            if mask != 0xF:
                estimates = tuple(estimate if mask >> b & 1 else (0, 0) for b, estimate in enumerate(estimates))
            carrier = model.output_carrier(k, carriers[k], estimates, theta, tau, shift)
            if carrier != spec_carrier(k, carriers[k], grid, theta, tau, shift, mask, bits):
                sys.exit(f"model and specification differ at frame {f} carrier {k}")
            k, out_i, out_q, weight = carrier
            if octaves and k > 0 and weight.bit_length() != previous_weight.bit_length():
                octave_steps[name] = octave_steps.get(name, 0) + 1
            previous_weight = weight
            expect_lines.append(f"{(k << 48) | ((out_i & 0xFFFF) << 32) | ((out_q & 0xFFFF) << 16) | weight:016x}")
    for file_name, lines in (("frames", headers), ("samples", sample_lines), ("grid", grid_lines),
                             ("expect", expect_lines), ("sizes", [f"{frames:08x}", f"{len(expect_lines):08x}"])):
        (folder / f"{file_name}.hex").write_text("\n".join(lines) + "\n")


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
    sources += [str(ROOT / "tests/unit/combiner_tb.sv"), str(memory_model())]
    path.write_text("\n".join(sources) + "\n")
    return path


def simulate(folder, files, threads, bits, plusargs):
    command = [str(ROOT / "tools/simulate.sh"), str(folder), "combiner_tb", str(files), f"W={bits}"] + plusargs
    status = subprocess.run(command, env=dict(os.environ, SIMULATION_THREADS=str(threads)), timeout=120).returncode
    return status, (folder / "simulation.log").read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    vectors("w16", 16, 1)
    vectors("w14", 14, 2)
    vectors("m16", 16, 3, MASKS["m16"])
    vectors("m14", 14, 4, MASKS["m14"])
    vectors("o16", 16, 5, octaves=True)
    steps = octave_steps.get("o16", 0)
    if steps < 400:
        sys.exit(f"the octave set has only {steps} neighbouring carriers whose weights differ in octave")
    print(f"o16: {steps} neighbouring carrier pairs whose weights differ in octave")
    files = file_list(arguments.rtl.resolve())
    widths = {"w16": 16, "w14": 14, "m16": 16, "m14": 14, "o16": 16}
    passed = failed = 0
    for number, (name, plusargs, cuts) in enumerate(RUNS):
        status, log = simulate(WORK / f"run{number}", files, arguments.threads, widths[name],
                               [f"+vectors={WORK / name}", f"+overruns={cuts}"] + plusargs.split())
        lines = [line for line in log.splitlines() if not line.startswith("-")]
        ok = status == 0 and bool(lines) and lines[-1] == "UNIT PASS"
        summary = " ".join(line for line in lines if line.startswith(("FIGURE", "transfers")))
        print(f"{'PASS' if ok else 'FAIL'} {name} {plusargs}: {summary}")
        if not ok:
            print("\n".join(lines[-12:]))
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    print("COMBINER UNIT FAIL" if failed else "COMBINER UNIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
