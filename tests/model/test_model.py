import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_seed_table  # noqa: E402
import pue_model as model  # noqa: E402

LSB = 2.0 ** -13
R_LSB = 2.0 ** -15


def value(pair):
    return complex(pair[0], pair[1]) * LSB


def random_matrix(generator, scale=4000, diagonal=12000):
    matrix = [[(generator.randint(-scale, scale), generator.randint(-scale, scale)) for _ in range(16)]
              for _ in range(16)]
    for i in range(16):
        matrix[i][i] = (diagonal + generator.randint(0, 4000), generator.randint(-2000, 2000))
    return matrix


def random_batch(generator, **options):
    return [random_matrix(generator, **options) for _ in range(4)]


def zero_matrix():
    return [[(0, 0)] * 16 for _ in range(16)]


# ROUNDING AND SATURATION

def test_rhe_matches_exact_round_half_even():
    for n in range(0, 7):
        for v in range(-300, 301):
            assert model.rhe(v, n) == round(Fraction(v, 2 ** n)), (v, n)


@pytest.mark.parametrize("v, n, expected", [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (-3, 1, -2), (-1, 1, 0), (1, 1, 0), (3, 1, 2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
    (4096, 13, 0), (12288, 13, 2), (-4096, 13, 0), (-12288, 13, -2), (4097, 13, 1), (-4097, 13, -1),
    (123, 0, 123), (-(1 << 37), 23, -(1 << 14)),
])
def test_rhe_corners(v, n, expected):
    assert model.rhe(v, n) == expected


@pytest.mark.parametrize("v, bits, expected", [
    (32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
    (10 ** 9, 16, 32767), (-(10 ** 9), 16, -32768), (0, 16, 0),
    (131071, 18, 131071), (131072, 18, 131071), (-131072, 18, -131072), (-131073, 18, -131072),
])
def test_sat_corners(v, bits, expected):
    assert model.sat(v, bits) == expected


# PACKING

@pytest.mark.parametrize("re, im, word", [
    (0, 0, 0), (-1, 0, 0x0000FFFF), (0, -1, 0xFFFF0000), (-32768, 32767, 0x7FFF8000), (1, 2, 0x00020001),
])
def test_pack_layout(re, im, word):
    assert model.pack(re, im) == word
    assert model.unpack(word) == (re, im)


def test_pack_round_trip():
    generator = random.Random(1)
    for _ in range(1000):
        pair = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        assert model.unpack(model.pack(*pair)) == pair


def test_batch_to_beats_layout():
    batch = [zero_matrix() for _ in range(4)]
    batch[2][9][5] = (-3, 7)
    beats = model.batch_to_beats(batch)
    assert len(beats) == 256
    address = 2 * 64 + 5 * 4 + 9 // 4
    assert beats[address] == model.pack(-3, 7) << (32 * (9 % 4))
    assert all(beat == 0 for n, beat in enumerate(beats) if n != address)


def test_batch_to_beats_round_trip():
    generator = random.Random(2)
    batch = [[[(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(16)]
              for _ in range(16)] for _ in range(4)]
    beats = model.batch_to_beats(batch)
    assert all(0 <= beat < 1 << 128 for beat in beats)
    assert model.beats_to_batch(beats) == batch
    assert model.batch_to_beats(model.beats_to_batch(beats)) == beats
    with pytest.raises(ValueError):
        model.beats_to_batch(beats[:255])


# SEED TABLE

def test_seed_table_formula():
    assert len(model.SEED_TABLE) == 256
    for index, seed in enumerate(model.SEED_TABLE):
        exact = Fraction(2 ** 20) / (256 + index + Fraction(1, 2))
        assert seed == math.floor(exact + Fraction(1, 2))
        assert 2048 < seed < 4096
    assert model.SEED_TABLE[0] == 4088
    assert model.SEED_TABLE[255] == 2050


def test_seed_table_module_is_current():
    text = gen_seed_table.render()
    lines = text.splitlines()
    assert lines[0].startswith("//") and "model/gen_seed_table.py" in lines[0]
    assert sum(1 for line in lines if "seed = 12'd" in line and "default" not in line) == 256
    assert "      default: seed = 12'd0;" in lines
    assert "      8'd17: seed = 12'd%d;" % model.SEED_TABLE[17] in lines

    script = ROOT / "model" / "gen_seed_table.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_seed_table_check_fails_on_stale_file(tmp_path):
    stale = tmp_path / "pue_seed_table.sv"
    stale.write_text(gen_seed_table.render().replace("12'd4088", "12'd4087"))
    script = ROOT / "model" / "gen_seed_table.py"
    result = subprocess.run([sys.executable, str(script), "--check", "--output", str(stale)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    missing = subprocess.run([sys.executable, str(script), "--check", "--output", str(tmp_path / "none.sv")],
                             capture_output=True, text=True)
    assert missing.returncode == 1


# PIVOT UNIT

def test_newton_widths_and_accuracy_for_every_input():
    worst = 0.0
    for x in range(1 << 17, 1 << 18):
        mn = x << 14
        y0, y1 = model.newton(mn)
        t = x * y0
        assert t < 1 << 30
        assert 0 < (1 << 30) - t < 1 << 30
        assert ((1 << 30) - t) >> 11 < 1 << 19
        assert 0 < y1 <= 1 << 20
        worst = max(worst, abs(y1 - 2 ** 37 / x) / (2 ** 37 / x))
    assert worst < 2.0 ** -16


def float_error(a, b):
    small, r_re, r_im = model.pivot(a, b)
    assert not small
    exact = 1 / value((a, b))
    r = complex(r_re, r_im) * R_LSB
    return r, exact


def pivot_inputs(generator, count, low, high):
    for _ in range(count):
        magnitude = math.sqrt(generator.uniform(low, high))
        angle = generator.uniform(0, 2 * math.pi)
        a = model.sat(round(magnitude * math.cos(angle) / LSB), 16)
        b = model.sat(round(magnitude * math.sin(angle) / LSB), 16)
        if a * a + b * b >= 1 << 24:
            yield a, b


def test_pivot_relative_error_against_float():
    generator = random.Random(3)
    inputs = list(pivot_inputs(generator, 20000, 0.25, 4.0))
    inputs += [(4096, 0), (0, 4096), (-4096, 0), (0, -4096), (2897, 2896), (8192, 0), (16384, 0), (11585, 11585)]
    for a, b in inputs:
        r, exact = float_error(a, b)
        assert abs(r - exact) / abs(exact) < 2.0 ** -14, (a, b)


def test_pivot_components_within_one_step():
    generator = random.Random(4)
    inputs = list(pivot_inputs(generator, 20000, 0.25, 32.0))
    inputs += [(-32768, -32768), (32767, 32767), (-32768, 0), (0, 32767), (4096, 1), (255, 4096)]
    for a in range(0, 4097, 7):
        b = math.isqrt(max(0, (1 << 24) - a * a))
        inputs += [(a, b + 1), (a, b + 2), (-a, b + 1), (a, -b - 1)]
    for a, b in inputs:
        if a * a + b * b < 1 << 24:
            continue
        r, exact = float_error(a, b)
        assert abs(r.real - exact.real) < R_LSB, (a, b)
        assert abs(r.imag - exact.imag) < R_LSB, (a, b)


@pytest.mark.parametrize("a, b, small", [
    (4095, 0, True), (4096, 0, False), (-4096, 0, False), (0, -4095, True), (2896, 2896, True),
    (2897, 2896, False), (0, 0, True), (1, -1, True),
])
def test_small_threshold(a, b, small):
    steps = model.pivot_steps(a, b)
    assert steps["small"] == small
    if small:
        assert model.pivot(a, b) == (True, 0, 0)
    else:
        assert steps["mn"] >> 31 == 1
        assert 0 <= steps["s"] <= 7


def test_pivot_extremes_stay_in_range():
    for a, b in [(-32768, -32768), (32767, -32768), (4096, 0), (-4096, 0), (0, 4096)]:
        small, r_re, r_im = model.pivot(a, b)
        assert -65536 <= r_re <= 65536 and -65536 <= r_im <= 65536
    assert model.pivot(4096, 0) == (False, 65536, 0)
    assert model.pivot(-8192, 0) == (False, -32768, 0)
    assert model.pivot(0, 8192) == (False, 0, -32768)


# COLUMN SCALER AND LANES

def test_scale_column_small_keeps_raw_column():
    column = [(n * 100 - 800, -n) for n in range(16)]
    assert model.scale_column(column, 1234, -567, True) == column
    scaled = model.scale_column(column, 32768, 0, False)
    assert scaled == [model.scale(p, 32768, 0) for p in column]
    assert scaled[15] == (700, -15)


def test_scale_saturates():
    assert model.scale((32767, 0), 131071, 0) == (32767, 0)
    assert model.scale((-32768, 0), 131071, 0) == (-32768, 0)
    assert model.scale((32767, 32767), 65536, 65536) == (0, 32767)
    assert model.scale((32767, -32768), 65536, 65536) == (32767, -2)


def test_update_rounding_and_saturation():
    assert model.update((0, 0), (1, 0), (4096, 0)) == (0, 0)
    assert model.update((0, 0), (3, 0), (4096, 0)) == (-2, 0)
    assert model.update((0, 0), (0, 1), (0, 4096)) == (0, 0)
    assert model.update((32767, 32767), (-32768, 0), (32767, 32767)) == (32767, 32767)
    assert model.update((32767, -32768), (-32768, 0), (32767, 32767)) == (32767, 0)
    assert model.update((-32768, 0), (32767, 0), (32767, 0)) == (-32768, 0)
    assert model.update((100, 100), (32767, 0), (32767, 0)) == (100 - 32767, 100)


# DOWNDATE

def test_downdate_zeroes_row_and_column():
    generator = random.Random(5)
    matrix = random_matrix(generator)
    for k in (0, 7, 15):
        result, small = model.downdate_tone(matrix, k)
        assert not small
        assert all(result[k][j] == (0, 0) for j in range(16))
        assert all(result[i][k] == (0, 0) for i in range(16))


def test_downdate_matches_float_schur_complement():
    generator = random.Random(6)
    matrix = random_matrix(generator, scale=3000, diagonal=9000)
    k = 4
    result, small = model.downdate_tone(matrix, k)
    assert not small
    pivot = value(matrix[k][k])
    for i in range(16):
        for j in range(16):
            if k in (i, j):
                continue
            exact = value(matrix[i][j]) - value(matrix[i][k]) * value(matrix[k][j]) / pivot
            got = value(result[i][j])
            assert abs(got.real - exact.real) <= 3 * LSB and abs(got.imag - exact.imag) <= 3 * LSB


def test_small_pivot_leaves_tone_unchanged():
    generator = random.Random(7)
    matrix = random_matrix(generator)
    matrix[6][6] = (2896, 2896)
    result, small = model.downdate_tone(matrix, 6)
    assert small
    assert result == matrix
    assert result is not matrix


def test_process_batch_runs_lines_in_order_and_reports_small_cases():
    generator = random.Random(8)
    batch = random_batch(generator)
    batch[2][9][9] = (100, 0)
    result, small_cases = model.process_batch(batch, [9, 3, 3])
    assert small_cases == [(2, 0, 9), (0, 2, 3), (1, 2, 3), (2, 2, 3), (3, 2, 3)]

    expected = [[list(row) for row in matrix] for matrix in batch]
    for line in (9, 3, 3):
        expected = [model.downdate_tone(matrix, line)[0] for matrix in expected]
    assert result == expected
    assert any(result[2][9][j] != (0, 0) for j in range(16))
    assert all(result[0][9][j] == (0, 0) for j in range(16))


# ENGINE

def test_engine_stream_request():
    generator = random.Random(9)
    batches = [random_batch(generator) for _ in range(3)]
    batches[1][3][5][5] = (0, 0)
    engine = model.Engine(lanes=2)
    assert engine.submit(40, 3, [5, 11], model.STREAM, batches) == (True, 0)
    assert [batch for batch, _ in engine.outputs] == [40, 41, 42]
    for (batch, result), source in zip(engine.outputs, batches):
        assert result == model.process_batch(source, [5, 11])[0]
    assert engine.read(model.STATUS) == 0b1010
    assert engine.read(model.PROGRESS) == 3
    assert engine.read(model.SMALL_COUNT) == 1
    assert engine.read(model.SMALL_FIRST) == 1 << 31 | 5 << 16 | 0 << 12 | 3 << 10 | 41
    assert engine.read(model.IDENT) == 0x50554502
    assert model.Engine(lanes=4).read(model.IDENT) == 0x50554504


@pytest.mark.parametrize("first, count, lines, code", [
    (0, 0, [1], model.FIELD), (0, 1, [], model.FIELD), (511, 2, [1], model.FIELD), (10, 503, [1], model.FIELD),
])
def test_engine_field_errors(first, count, lines, code):
    engine = model.Engine()
    assert engine.submit(first, count, lines, model.STREAM) == (False, code)
    assert engine.read(model.STATUS) == 0b100 | code << 4


def test_engine_last_batch_is_in_range():
    generator = random.Random(10)
    engine = model.Engine()
    assert engine.submit(511, 1, [2], model.STREAM, [random_batch(generator)]) == (True, 0)


def test_engine_finished_source_holding_rule():
    generator = random.Random(11)
    engine = model.Engine()
    first = [random_batch(generator) for _ in range(3)]
    engine.submit(20, 3, [1], model.STREAM, first)
    assert [engine.held(batch) for batch in (19, 20, 21, 22)] == [False, None, True, True]

    assert engine.submit(21, 3, [2], model.FINISHED) == (False, model.NOT_HELD)
    assert engine.submit(23, 1, [2], model.FINISHED) == (False, model.NOT_HELD)
    assert engine.submit(20, 1, [2], model.FINISHED) == (None, None)
    assert engine.submit(21, 2, [2], model.FINISHED) == (True, 0)
    expected = model.process_batch(model.process_batch(first[1], [1])[0], [2])[0]
    assert engine.outputs[0] == (21, expected)

    again = random_batch(generator)
    engine.submit(22, 1, [4], model.STREAM, [again])
    engine.submit(22, 1, [4], model.STREAM, [again])
    assert engine.held(22) is True and engine.held(21) is None
    assert engine.submit(22, 1, [5], model.FINISHED) == (True, 0)
    twice = model.process_batch(model.process_batch(again, [4])[0], [5])[0]
    assert engine.outputs == [(22, twice)]

    engine.reset()
    assert engine.held(22) is False
    assert engine.submit(22, 1, [5], model.FINISHED) == (False, model.NOT_HELD)


def test_engine_busy_clear_and_error_codes():
    generator = random.Random(12)
    engine = model.Engine()
    engine.submit(0, 1, [3], model.STREAM, [random_batch(generator)])
    engine.write(model.FIRST_BATCH, 1)
    assert engine.write(model.CONTROL, 1) == (True, 0)
    assert engine.read(model.STATUS) is None

    engine.write(model.FIRST_BATCH, 7)
    assert engine.write(model.CONTROL, 1) == (False, model.BUSY)
    engine.finish([random_batch(generator)])
    assert engine.outputs[0][0] == 1
    assert engine.read(model.STATUS) == 0b0110 | model.BUSY << 4

    engine.write(model.BATCH_COUNT, 0)
    engine.write(model.CONTROL, 1)
    assert engine.read(model.STATUS) >> 4 == model.FIELD

    engine.write(model.BATCH_COUNT, 1)
    assert engine.write(model.CONTROL, 1) == (True, 0)
    engine.finish([random_batch(generator)])
    assert engine.read(model.STATUS) == 0b0110 | model.FIELD << 4

    engine.framing_error()
    assert engine.read(model.STATUS) >> 4 == model.FRAMING
    assert engine.write(model.CONTROL, 3) == (True, 0)
    engine.finish([random_batch(generator)])
    assert engine.read(model.STATUS) == 0b0010

    engine.write(model.CONTROL, 2)
    assert engine.read(model.STATUS) == 0
    assert engine.read(model.PROGRESS) == 1


def test_engine_register_fields():
    engine = model.Engine()
    for address in (model.FIRST_BATCH, model.BATCH_COUNT, model.LINE_COUNT, model.SOURCE, model.LINES_0,
                    model.LINES_1, 0x07, 0x0C, 0x3F):
        engine.write(address, 0xFFFFFFFF)
    assert engine.read(model.FIRST_BATCH) == 0x1FF
    assert engine.read(model.BATCH_COUNT) == 0x3FF
    assert engine.read(model.LINE_COUNT) == 0xF
    assert engine.read(model.SOURCE) == 1
    assert engine.read(model.LINES_0) == 0xFFFFFFFF
    assert engine.read(model.LINES_1) == 0x0FFFFFFF
    assert engine.read(model.CONTROL) == 0
    assert engine.read(0x07) == 0 and engine.read(0x3F) == 0

    engine.write(model.LINES_0, 0x76543210)
    engine.write(model.LINES_1, 0x0EDCBA98)
    assert engine.lines() == list(range(15))
    with pytest.raises(ValueError):
        engine.submit(512, 1, [1], model.STREAM)
    with pytest.raises(ValueError):
        engine.submit(0, 1, list(range(16)), model.STREAM)
