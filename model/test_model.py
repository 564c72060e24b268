import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import demod_model as model


def reference_dft(samples):
    values = [complex(i, q) for i, q in samples]
    twiddles = [cmath.exp(-2j * math.pi * index / model.FRAME) for index in range(model.FRAME)]
    return [sum(value * twiddles[(k * index) % model.FRAME] for index, value in enumerate(values))
            for k in range(model.FRAME)]


def test_fft_against_dft():
    # floor rounding leaves a bias that gathers in the lowest carriers, so the peak bound is loose
    generator = random.Random(11)
    for _ in range(3):
        samples = [(round(generator.gauss(0, 2048)), round(generator.gauss(0, 2048))) for _ in range(model.FRAME)]
        carriers = model.carrier_order(model.fft_frame(samples, 0x01F))
        reference = reference_dft(samples)
        errors = [abs(complex(*carrier) - value / 32) for carrier, value in zip(carriers, reference)]
        rms = math.sqrt(sum(error * error for error in errors) / len(errors))
        assert rms < 8, f"fft error rms {rms:.2f} LSB"
        assert max(errors) < 64, f"fft peak error {max(errors):.1f} LSB"


def test_rotation_table():
    for x in range(1024):
        c, s = model.rotation_coefficients(x)
        angle = 2 * math.pi * x / 1024
        assert abs(c - 32768 * math.cos(angle)) <= 1, f"cos at index {x}"
        assert abs(s - 32768 * math.sin(angle)) <= 1, f"sin at index {x}"


def test_rotate_turns_by_index():
    for x in (0, 1, 100, 256, 300, 512, 700, 1023):
        out_i, out_q = model.rotate(20000, -5000, x, 16)
        expected = complex(20000, -5000) * cmath.exp(-2j * math.pi * x / 1024)
        assert abs(complex(out_i, out_q) - expected) <= 2, f"rotation by index {x}"


def test_reciprocal_against_division():
    for mantissa in range(1 << 15, 1 << 16):
        refined, exponent = model.reciprocal(mantissa)
        assert exponent == 15
        assert abs(refined * mantissa / 2 ** 31 - 1) < 2 ** -12, f"reciprocal of {mantissa}"
    generator = random.Random(12)
    for _ in range(2000):
        weight = generator.randrange(1, 1 << 34)
        refined, exponent = model.reciprocal(weight)
        assert abs(refined * weight / 2 ** (16 + exponent) - 1) < 2 ** -12, f"reciprocal of {weight}"


def test_combine_quotient():
    generator = random.Random(13)
    for _ in range(500):
        estimates = [(generator.randrange(-3000, 3000), generator.randrange(-3000, 3000)) for _ in range(4)]
        symbol = complex(generator.choice((-1, 1)), generator.choice((-1, 1))) * 0.7
        samples = [(round((complex(*h) * symbol).real), round((complex(*h) * symbol).imag)) for h in estimates]
        q_i, q_q, weight = model.combine(samples, estimates)
        exact_z = sum(complex(*h).conjugate() * complex(*y) for h, y in zip(estimates, samples))
        exact = exact_z * 8192 / weight
        assert abs(q_i - exact.real) <= abs(exact.real) * 2 ** -12 + 1
        assert abs(q_q - exact.imag) <= abs(exact.imag) * 2 ** -12 + 1
    assert model.combine([(5, 5)] * 4, [(0, 0)] * 4) == (0, 0, 0)


def test_interpolation_weights():
    for age in range(0, 20):
        for spacing in range(0, 20):
            fraction = model.slope_fraction(age, spacing)
            if 1 <= age <= 15 and 1 <= spacing <= 15:
                assert fraction == math.floor(256 * age / spacing + 0.5)
            else:
                assert fraction == 0

    history = model.PilotHistory()
    ages = model.PhaseAges()
    for n, value in ((0, 1000), (4, 1400)):
        history.write(0, ((value, -value),) * 4)
        ages.write(0, n, 5)
    grid = model.time_grid(history, ages, 7, 5)
    assert grid[0][0] == (1700, -1700)

    flat = [((900, -300),) * 4] * model.POSITIONS
    for k in (1, 2, 256, 257, 511):
        for estimate in model.frequency_interpolate(flat, k):
            assert abs(estimate[0] - 900) <= 1 and abs(estimate[1] + 300) <= 1
    assert model.grid_position(256) == (86, 0) and model.grid_position(511) == (170, 0)


def test_clean_channel_evm():
    import gen_cases

    run = gen_cases.Run("clean", 7, [gen_cases.Symbol(tx, noise=False) for tx in range(11)])
    original = gen_cases.Channel
    gen_cases.Channel = lambda generator: original(generator, spread=8)
    try:
        rows, sent = gen_cases.build_stimulus(run)
    finally:
        gen_cases.Channel = original
    result = model.Demodulator().run(rows, [])
    assert len(result.output_frames) == 3
    evm = gen_cases.error_vector_magnitude(result, rows, run, sent)
    assert evm < -40, f"clean channel evm {evm:.1f} dB"


def test_masked_branch_adds_nothing():
    # branch 3 jammed and masked from the first frame must give the output of the same run with
    # branch 3 silent and every branch enabled
    import gen_cases

    symbols = [gen_cases.Symbol(tx, interference=100.0) for tx in range(11)]
    rows, _ = gen_cases.build_stimulus(gen_cases.Run("masked", 8, symbols, rms=1024.0))
    mask = [model.Event(10, model.WRITE, model.ADDRESS_BRANCH, 0x7)]
    masked = model.Demodulator().run(rows, mask)
    silent = model.Demodulator().run([(samples[:3] + ((0, 0),), valid, start) for samples, valid, start in rows], [])
    assert len(masked.output_frames) == 3
    assert [frame.carriers for frame in masked.output_frames] == [frame.carriers for frame in silent.output_frames]
    assert masked.errors == silent.errors
    assert masked.read_register(model.ADDRESS_BRANCH) == 0x707


def test_every_branch_disabled():
    # a transmission at pilot phase 2 would re-align, but with no branch enabled every frame is
    # taken as phase-matched and output as zeros
    import gen_cases

    rows, _ = gen_cases.build_stimulus(gen_cases.Run("disabled", 9, gen_cases.plain(11), phase_offset=2))
    result = model.Demodulator().run(rows, [model.Event(10, model.WRITE, model.ADDRESS_BRANCH, 0x0)])
    assert len(result.output_frames) == 3
    assert all(carrier[1:] == (0, 0, 0) for frame in result.output_frames for carrier in frame.carriers)
    assert not result.status & model.REALIGNED
    assert result.loops.omega_theta == result.loops.theta == 0
    assert result.read_register(model.ADDRESS_BRANCH) == 0x000


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
