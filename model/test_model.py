"""Self-checks of the model and of the committed case files."""

import cmath
import contextlib
import io
import math
import os
import random
import sys
import tempfile

import make_cases
import prach_model as model

TWIDDLES = model.twiddle_table()
ROOT_839 = model.zadoff_chu(129, 839, 839)


def clean_path(delay, phase=0.0, amplitude=12000):
    subcarriers = []
    for k in range(839):
        turns = phase / 360 - ((k * delay) % model.POINTS) / model.POINTS
        value = complex(*ROOT_839[k]) / 32767 * amplitude * cmath.exp(2j * math.pi * turns)
        subcarriers.append((model.round_half_up(value.real), model.round_half_up(value.imag)))
    return subcarriers + [(0, 0)] * (model.POINTS - 839)


def peak_at(subcarriers, delay, twiddles=TWIDDLES):
    result = model.analyze(subcarriers, ROOT_839, 839, twiddles)
    strongest = max(range(model.POINTS), key=lambda d: result.power[d])
    window, = model.track(result.power, [(0, 1024)])
    return strongest == delay and window.peak_delay == delay


def overflow_vector(kind):
    occasion = next(case for case in make_cases.OCCASIONS if case.paths == kind)
    return make_cases.received(0, occasion, model.unit_root())


def test_clean_path_peak():
    for delay, phase in [(0, 0), (1, 30), (300, 90), (517, 135), (1023, 200)]:
        assert peak_at(clean_path(delay, phase), delay), delay


def test_wrong_twiddle_sign_is_caught():
    # Negated sines turn the IFFT's rotation around, so the peak check must reject them
    forward = [(cosine, -sine) for cosine, sine in TWIDDLES]
    subcarriers = clean_path(300)
    assert peak_at(subcarriers, 300)
    assert not peak_at(subcarriers, 300, forward)


def test_matches_exact_transform():
    rng = random.Random(7)
    subcarriers = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(839)]
    subcarriers += [(0, 0)] * (model.POINTS - 839)
    bins, largest = model.correlate(subcarriers, ROOT_839, 839)
    transform = model.inverse_fft(bins, largest, TWIDDLES)
    scale = 2.0 ** -transform.exponent
    errors = []
    magnitudes = []
    for d in range(0, model.POINTS, 37):
        exact = scale * sum(complex(*p) * cmath.exp(2j * math.pi * k * d / model.POINTS)
                            for k, p in enumerate(bins[:839]))
        errors.append(abs(complex(*transform.samples[model.bit_reverse(d)]) - exact))
        magnitudes.append(abs(exact))

    # Ten stages of rounding leave about 1% of the typical output
    assert max(errors) < 0.02 * sum(magnitudes) / len(magnitudes), max(errors)


def extreme_component(rng):
    return rng.choice([-32768, 32767, rng.randint(-32768, 32767)])


def stage_ranges():
    unit = model.unit_root()
    vectors = [(overflow_vector(kind), unit, 1024) for kind in ("pair", "tone", "full")]

    rng = random.Random(11)
    for _ in range(20):
        subcarriers = [(extreme_component(rng), extreme_component(rng))
                       for _ in range(model.POINTS)]
        vectors.append((subcarriers, unit, 1024))

    for number, occasion in enumerate(make_cases.OCCASIONS):
        if occasion.format != 3:
            root = make_cases.build_root(occasion.root)
            vectors.append((make_cases.received(number, occasion, root), root, occasion.length))

    for subcarriers, root, length in vectors:
        bins, largest = model.correlate(subcarriers, root, length)
        yield model.inverse_fft(bins, largest, TWIDDLES)


def test_stage_inputs_below_two_to_thirteen():
    # -2^13 itself can occur, because an arithmetic shift of -16383 rounds down
    for transform in stage_ranges():
        for low, high in transform.input_ranges:
            assert -(1 << 13) <= low and high < 1 << 13, transform.input_ranges
        for low, high in transform.output_ranges:
            assert -(1 << 15) <= low and high < 1 << 15, transform.output_ranges


def test_overflow_exponents():
    expected = {
        "pair": [1, 2, 0, 0, 0, 0, 0, 0, 0, 0],
        "tone": [2, 1, 1, 0, 1, 1, 1, 1, 1, 1],
        "full": [2, 1, 1, 1, 1, 1, 1, 1, 1, 1],
    }
    for kind, shifts in expected.items():
        result = model.analyze(overflow_vector(kind), model.unit_root(), 1024, TWIDDLES)
        assert result.transform.shifts == shifts, (kind, result.transform.shifts)
        assert result.transform.exponent == sum(shifts)
    bins, largest = model.correlate(overflow_vector("pair"), model.unit_root(), 1024)
    assert (bins[128], bins[640], largest) == ((16383, -16383), (-16383, 16383), 16383)


def test_single_guard_bit_overflows():
    # The rule before the fix shifted by 1 only after a stage wrote 2^14 and never before stage 0
    fixed_rule = model.block_shift
    model.block_shift = lambda largest: 1 if largest >= 1 << 14 else 0
    try:
        bins, _ = model.correlate(overflow_vector("pair"), model.unit_root(), 1024)
        transform = model.inverse_fft(bins, 0, TWIDDLES)
    finally:
        model.block_shift = fixed_rule
    assert transform.output_ranges[0][1] > 32767, transform.output_ranges[0]


def test_float_format():
    for x in range(1 << 11):
        assert model.float_value(model.record_float(x)) == x, x
    codes = [model.record_float(x) for x in range(1 << 16)]
    assert codes == sorted(codes)
    assert model.record_float(1) == 0x0400
    assert model.record_float(1 << 63) == 0xFFFF
    assert model.record_float((1 << 62) + 1) == 0xFC00


def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        with contextlib.redirect_stdout(io.StringIO()):
            make_cases.generate(folder)
        assert make_cases.compare(make_cases.CASES, folder) == []

        # One changed line must be reported
        name = os.path.join(folder, "exp_0_0.hex")
        with open(name) as handle:
            lines = handle.readlines()
        lines[0] = lines[0].replace(lines[0][-2], "0" if lines[0][-2] != "0" else "1")
        with open(name, "w") as handle:
            handle.writelines(lines)
        assert make_cases.compare(make_cases.CASES, folder) == ["exp_0_0.hex"]


if __name__ == "__main__":
    failed = 0
    for name, check in list(globals().items()):
        if name.startswith("test_"):
            try:
                check()
                print(f"ok    {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL  {name}  {error}")
    sys.exit(1 if failed else 0)
