# ============================================================================
# test_model.py
# Self-checks of the reference model and cases
# ============================================================================

import random
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import lens_model as model
import make_cases

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
BORDER_FOLDER = Path(__file__).resolve().parent.parent / "eco" / "cases"
Q18 = 1 << 18


# Helpers

def exact_forward(coefficients, x, y):
    k1, k2, k3, p1, p2 = (Fraction(value, 1 << 16) for value in coefficients)
    r2 = x * x + y * y
    radial = 1 + k1 * r2 + k2 * r2 * r2 + k3 * r2 * r2 * r2
    return (
        x * radial + 2 * p1 * x * y + p2 * (r2 + 2 * x * x),
        y * radial + p1 * (r2 + 2 * y * y) + 2 * p2 * x * y,
    )


def residual(coefficients, x, y, xd, yd):
    big_x, big_y = exact_forward(coefficients, Fraction(x, Q18), Fraction(y, Q18))
    return max(abs(big_x - Fraction(xd, Q18)), abs(big_y - Fraction(yd, Q18)))


def keys_kernel(distance):
    a = Fraction(-1, 2)
    s = abs(distance)
    if s <= 1:
        return (a + 2) * s ** 3 - (a + 3) * s ** 2 + 1
    if s < 2:
        return a * s ** 3 - 5 * a * s ** 2 + 8 * a * s - 4 * a
    return Fraction(0)


def random_source(seed, width, height):
    generator = random.Random(seed)
    table = [[generator.getrandbits(30) for _ in range(width)] for _ in range(height)]
    return lambda column, row: table[row][column]


def planes(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


def small_registers(coefficients, out_x0, out_y0, step):
    return dict(make_cases.registers(
        coefficients,
        out_x0=out_x0,
        out_dx=step,
        out_y0=out_y0,
        out_dy=step,
        centre=(64, 24),
        focal=(90, 90),
        size=(128, 48),
        fs_base=0x00400000,
        fs_stride=512,
        tiles=(1, 1, 0, 0),
    ))


def graded_source(width, height):
    # Key 100 + 20 c + 200 r, and any read outside the frame fails
    def pixel(column, row):
        assert 0 <= column < width and 0 <= row < height, (column, row)
        luma = 10 + 5 * column + 40 * row
        chroma = 50 + 9 * column + 30 * row
        key = 100 + 20 * column + 200 * row
        return (key << 20) | (chroma << 10) | luma
    return pixel


def case_frame(writes, pattern, border=None):
    registers = dict(writes)
    if border is not None:
        registers[model.BORDER_ADDRESS] = border
    return model.frame(registers, pattern)


def tap_columns(xs, width):
    ix = xs >> 6
    position = model.rne(xs, 1)
    k = position >> 6
    columns = [model.clamp(ix - 1 + i, 0, width - 1) for i in range(4)]
    for i in range(4):
        pair = 2 * model.clamp(k - 1 + i, 0, width // 2 - 1)
        columns += [pair, pair + 1]
    return columns


# Arithmetic operators

def test_rounding():
    assert [model.rne(v, 1) for v in (1, 3, 5, 7, -1, -3, -5)] == [0, 2, 2, 4, 0, -2, -2]
    assert model.rne(0x2FF, 8) == 3
    assert model.rne(0x280, 8) == 2
    assert model.rne(0x380, 8) == 4
    assert model.rne(-0x180, 8) == -2
    assert model.rne(5, -2) == 20
    for value in range(-2000, 2000):
        assert model.rne(value, 4) == round(Fraction(value, 16))
    assert model.sat_v(1 << 30) == (1 << 23) - 1
    assert model.sat_v(-(1 << 30)) == -(1 << 23)
    assert model.sat_c(1 << 20) == (1 << 19) - 1
    assert model.sat_c(-(1 << 20)) == -(1 << 19)


def test_register_fields():
    registers = {
        0x010: 0x0003FFFF,
        0x014: 0xFFFE0000,
        0x034: 0x000FFFC0,
        0x03C: 0xFFBB8000,
        0x044: 0x00870F00,
        0x048: 0x1000001F,
        0x04C: 0xFFF03C1F,
        0x050: 0x013C0208,
    }
    params = model.parameters(registers)
    assert params.coefficients[:2] == (-1, -(1 << 17))
    assert params.src_cx == -64
    assert params.src_fx == 0xBB8000
    assert (params.width, params.height) == (3840, 135)
    assert params.fs_base == 0x10000000
    assert params.fs_stride == 0x03C00
    assert (params.tile_cols, params.tile_rows, params.row_first, params.alternate) == (8, 2, 60, 1)


def test_distorted():
    generator = random.Random(3)
    for _ in range(500):
        registers = {0x024: generator.getrandbits(32), 0x028: generator.getrandbits(24),
                     0x02C: generator.getrandbits(32), 0x030: generator.getrandbits(20)}
        params = model.parameters(registers)
        x = generator.randint(-3, 255)
        y = generator.randint(0, 4095)
        xd, yd = model.distorted(params, x, y)
        for value, origin, step, position in ((xd, params.out_x0, params.out_dx, x),
                                              (yd, params.out_y0, params.out_dy, y)):
            exact = round(Fraction(origin + position * step, 1 << 10))
            assert value == min(max(exact, -(1 << 19)), (1 << 19) - 1)


def test_source_map():
    params = model.parameters(dict(make_cases.workload()[0]))
    generator = random.Random(4)
    for _ in range(500):
        xu = generator.randint(-(1 << 19), (1 << 19) - 1)
        yu = generator.randint(-(1 << 19), (1 << 19) - 1)
        xs, ys = model.source_map(params, xu, yu)
        exact_x = round((Fraction(params.src_cx, 64) + Fraction(xu * params.src_fx, 1 << 30)) * 64)
        exact_y = round((Fraction(params.src_cy, 64) + Fraction(yu * params.src_fy, 1 << 30)) * 64)
        assert xs == min(max(exact_x, -128), 3840 * 64)
        assert ys == min(max(exact_y, -64), 2160 * 64)
    assert model.source_map(params, -(1 << 19), -(1 << 19)) == (-128, -64)
    assert model.source_map(params, (1 << 19) - 1, (1 << 19) - 1) == (3840 * 64, 2160 * 64)


# Reciprocal and Newton step

def test_seed_table():
    table = model.SEED_TABLE
    assert len(table) == 128
    for index, seed in enumerate(table):
        assert (1 << 16) < seed < (1 << 17)
        middle = 1 + Fraction(2 * index + 1, 256)
        assert abs(Fraction(seed, 1 << 17) - 1 / middle) <= Fraction(1, 1 << 18)
    assert all(a > b for a, b in zip(table, table[1:]))


def test_reciprocal_accuracy():
    values = list(range(1024, 1 << 23, 4099)) + [1 << shift for shift in range(10, 24)]
    values += [(1 << shift) - 1 for shift in range(11, 24)]
    for magnitude in values:
        for det in (magnitude, -magnitude):
            sign, scale, exponent = model.reciprocal(det)
            estimate = sign * Fraction(scale, 1 << 20) * Fraction(2) ** exponent
            exact = Fraction(Q18, det)
            assert sign == (1 if det > 0 else -1)
            assert abs(estimate / exact - 1) < Fraction(1, 1 << 14), det


def test_identity_step():
    generator = random.Random(5)
    zero = (0, 0, 0, 0, 0)
    for _ in range(300):
        xd = generator.randint(-(1 << 18), 1 << 18)
        yd = generator.randint(-(1 << 18), 1 << 18)
        x = xd + generator.randint(-4096, 4096)
        y = yd + generator.randint(-4096, 4096)
        solution, singular = model.newton_step(x, y, xd, yd, zero)
        assert not singular
        assert solution == (xd, yd), (x, y, xd, yd, solution)


def test_newton_residual():
    lenses = [
        make_cases.WORKLOAD_LENS,
        make_cases.lens("-0.3", "0.05"),
        make_cases.lens("0.25", "-0.1", "0.02", "0.008", "-0.006"),
    ]
    generator = random.Random(6)
    for coefficients in lenses:
        for _ in range(150):
            true_x = Fraction(generator.randint(-180000, 180000), Q18)
            true_y = Fraction(generator.randint(-120000, 120000), Q18)
            big_x, big_y = exact_forward(coefficients, true_x, true_y)
            xd = round(big_x * Q18)
            yd = round(big_y * Q18)
            x = int(true_x * Q18) + generator.randint(-2000, 2000)
            y = int(true_y * Q18) + generator.randint(-2000, 2000)
            before = residual(coefficients, x, y, xd, yd)
            (x1, y1), singular = model.newton_step(x, y, xd, yd, coefficients)
            assert not singular
            after = residual(coefficients, x1, y1, xd, yd)
            assert after <= max(before / 16, Fraction(4, Q18)), (coefficients, before, after)
            (x2, y2), _ = model.newton_step(x1, y1, xd, yd, coefficients)
            assert residual(coefficients, x2, y2, xd, yd) <= Fraction(4, Q18)


def exact_jacobian(coefficients, x, y):
    k1, k2, k3, p1, p2 = (Fraction(value, 1 << 16) for value in coefficients)
    r2 = x * x + y * y
    radial = 1 + k1 * r2 + k2 * r2 * r2 + k3 * r2 * r2 * r2
    slope = k1 + 2 * k2 * r2 + 3 * k3 * r2 * r2
    j11 = radial + 2 * x * x * slope + 2 * p1 * y + 6 * p2 * x
    j22 = radial + 2 * y * y * slope + 6 * p1 * y + 2 * p2 * x
    j12 = 2 * x * y * slope + 2 * p1 * x + 2 * p2 * y
    return j11, j22, j12


def test_newton_exact_step():
    lenses = [
        make_cases.lens("0.25", "-0.1", "0.02", "0.01", "-0.01"),
        make_cases.lens("-0.4", "0.15", "-0.05", "-0.01", "0.01"),
    ]
    generator = random.Random(10)
    for coefficients in lenses:
        for _ in range(200):
            x = generator.randint(-160000, 160000)
            y = generator.randint(-160000, 160000)
            xd = x + generator.randint(-8000, 8000)
            yd = y + generator.randint(-8000, 8000)
            (x1, y1), singular = model.newton_step(x, y, xd, yd, coefficients)
            exact_x = Fraction(x, Q18)
            exact_y = Fraction(y, Q18)
            big_x, big_y = exact_forward(coefficients, exact_x, exact_y)
            fx = big_x - Fraction(xd, Q18)
            fy = big_y - Fraction(yd, Q18)
            j11, j22, j12 = exact_jacobian(coefficients, exact_x, exact_y)
            det = j11 * j22 - j12 * j12
            assert not singular and abs(det) > Fraction(1, 16)
            step_x = (j22 * fx - j12 * fy) / det
            step_y = (j11 * fy - j12 * fx) / det
            assert abs((exact_x - step_x) * Q18 - x1) <= 6, (coefficients, x, y, x1)
            assert abs((exact_y - step_y) * Q18 - y1) <= 6, (coefficients, x, y, y1)


def test_singular():
    coefficients = (-(1 << 16), 0, 0, 0, 0)
    solution, singular = model.newton_step(Q18, 0, 1000, 2000, coefficients)
    assert singular
    assert solution == (Q18, 0)
    _, singular = model.newton_step(Q18 // 2, 0, 1000, 2000, coefficients)
    assert not singular

    # Sweep x towards the fold of k1 = -1 and test both sides of the limit
    checked = [0, 0]
    for x in range(Q18 - 1200, Q18 - 20):
        j11, j22, j12 = exact_jacobian(coefficients, Fraction(x, Q18), Fraction(0))
        det = abs(j11 * j22 - j12 * j12) * Q18
        _, singular = model.newton_step(x, 0, 1000, 0, coefficients)
        if 600 < det < 950:
            assert singular, (x, det)
            checked[0] += 1
        elif 1100 < det < 1500:
            assert not singular, (x, det)
            checked[1] += 1
    assert min(checked) > 10, checked

    step = Fraction(1, 90)
    registers = small_registers(make_cases.lens(-1), 1 + 3 * step, 0, step)
    assert model.frame(registers, 0).singular
    registers = small_registers(make_cases.lens("-0.1"), -64 * step, -24 * step, step)
    assert not model.frame(registers, 0).singular


# Filter

def test_weights():
    assert model.weights(0) == (0, 4096, 0, 0)
    for p in range(64):
        phase = Fraction(p, 64)
        values = model.weights(p)
        for i, distance in enumerate((1 + phase, phase, 1 - phase, 2 - phase)):
            assert abs(values[i] - 4096 * keys_kernel(distance)) <= Fraction(1, 2), (p, i)
        assert abs(sum(values) - 4096) <= 2


def test_integer_position():
    width, height = 64, 24
    pixel = random_source(7, width, height)
    for column in range(2, width - 3):
        for row in range(2, height - 3, 5):
            xs = column << 6
            ys = row << 6
            odd = column & 1
            chroma_xs = (column - odd) << 6
            word = model.filter_pixel(pixel, width, height, xs, ys, chroma_xs, ys, odd)
            assert planes(word)[0] == planes(pixel(column, row))[0]
            assert planes(word)[2] == planes(pixel(column, row))[2]
            assert planes(word)[1] == planes(pixel(column, row))[1]
            assert word >> 30 == 0


def test_filter_arithmetic():
    width, height = 40, 20
    pixel = random_source(11, width, height)
    generator = random.Random(12)

    def plane_value(sample, columns, rows, column_phase, row_phase):
        column_weights = model.weights(column_phase)
        row_weights = model.weights(row_phase)
        partial = [round(Fraction(sum(w * sample(c, r) for w, c in zip(column_weights, columns)), 1 << 8))
                   for r in rows]
        return min(max(round(Fraction(sum(w * h for w, h in zip(row_weights, partial)), 1 << 16)), 0), 1023)

    for _ in range(300):
        xs = generator.randint(-128, 64 * width)
        ys = generator.randint(-64, 64 * height)
        chroma_xs = xs - generator.choice((0, 0, 64, 17))
        chroma_ys = ys - generator.choice((0, 5))
        odd = generator.randint(0, 1)
        word = model.filter_pixel(pixel, width, height, xs, ys, chroma_xs, chroma_ys, odd)

        ix, px = divmod(xs, 64)
        iy, py = divmod(ys, 64)
        columns = [min(max(ix - 1 + i, 0), width - 1) for i in range(4)]
        rows = [min(max(iy - 1 + j, 0), height - 1) for j in range(4)]
        luma = plane_value(lambda c, r: planes(pixel(c, r))[0], columns, rows, px, py)
        key = plane_value(lambda c, r: planes(pixel(c, r))[2], columns, rows, px, py)

        position = round(Fraction(chroma_xs, 128) * 64)
        k, pc = divmod(position, 64)
        chroma_columns = [2 * min(max(k - 1 + i, 0), width // 2 - 1) + odd for i in range(4)]
        chroma_iy, chroma_py = divmod(chroma_ys, 64)
        chroma_rows = [min(max(chroma_iy - 1 + j, 0), height - 1) for j in range(4)]
        chroma = plane_value(lambda c, r: planes(pixel(c, r))[1], chroma_columns, chroma_rows, pc, chroma_py)
        assert planes(word) == (luma, chroma, key), (xs, ys, chroma_xs, odd)


def test_edge_repeat():
    width, height, pad = 32, 16, 8
    pixel = random_source(8, width, height)

    # Pad with copies of the edge samples, chroma repeating its edge pair
    def padded(column, row):
        row = min(max(row - pad, 0), height - 1)
        if column < pad:
            luma_column, pair = 0, 0
        elif column >= pad + width:
            luma_column, pair = width - 1, width - 2
        else:
            return pixel(column - pad, row)
        luma, _, key = planes(pixel(luma_column, row))
        chroma = planes(pixel(pair + (column & 1), row))[1]
        return (key << 20) | (chroma << 10) | luma

    cases = [(-32, 5 * 64), (5 * 64, -32), (-32, -32), (width * 64 - 32, 7 * 64 + 20),
             (width * 64, height * 64), (-128, -64)]
    for xs, ys in cases:
        for odd in (0, 1):
            direct = model.filter_pixel(pixel, width, height, xs, ys, xs, ys, odd)
            xp = xs + (pad << 6)
            yp = ys + (pad << 6)
            shifted = model.filter_pixel(padded, width + 2 * pad, height + 2 * pad, xp, yp, xp, yp, odd)
            assert direct == shifted, (xs, ys, odd)


# Key border mode

def test_border_register():
    writes = dict(make_cases.CASES["small_a"]()[0])
    assert model.parameters(writes).key_zero == 0
    for value, key_zero in ((1, 1), (0, 0), (0xFFFFFFFF, 1), (0xFFFFFFFE, 0), (0x80000000, 0)):
        writes[model.BORDER_ADDRESS] = value
        assert model.parameters(writes).key_zero == key_zero, hex(value)
    assert model.BORDER_ADDRESS not in model.REGISTER_ADDRESSES.values()


def test_key_border_taps():
    # Source 8 x 4. Phase 32 weighs the taps -256, 2304, 2304, -256 and phase 0
    # takes tap 1 alone.
    width, height = 8, 4
    pixel = graded_source(width, height)
    cases = [
        # xs, ys, key with KEY_ZERO 1, key with KEY_ZERO 0
        (32, 128, 540, 509),     # left, column -1: (2304 (500 + 520) - 256 540) / 256 / 16
        (416, 128, 671, 631),    # right, column 8: (-256 600 + 2304 (620 + 640)) / 256 / 16
        (192, 32, 258, 248),     # top, row -1: (2304 (160 + 360) - 256 560) / 4096 = 257.5
        (192, 160, 720, 672),    # bottom, row 4: (-256 360 + 2304 (560 + 760)) / 4096
        (32, 32, 215, 196),      # top left, column -1 and row -1
        (416, 160, 846, 744),    # bottom right, column 8 and row 4
        (-128, 128, 0, 500),     # xs clamped to -2 at phase 0, column -2 alone
        (192, -64, 0, 160),      # ys clamped to -1 at phase 0, row -1 alone
        (512, 128, 0, 640),      # xs clamped to W, column 8 alone
        (192, 256, 0, 760),      # ys clamped to H, row 4 alone
        (-96, 128, 0, 500),      # column 0 alone with weight -256, clipped to 0
        (224, 96, 470, 470),     # every tap inside, linear key at (3.5, 1.5)
    ]
    for xs, ys, zeroed, repeated in cases:
        for odd in (0, 1):
            word_zero = model.filter_pixel(pixel, width, height, xs, ys, xs, ys, odd, 1)
            word_repeat = model.filter_pixel(pixel, width, height, xs, ys, xs, ys, odd, 0)
            assert planes(word_zero)[2] == zeroed, (xs, ys, planes(word_zero))
            assert planes(word_repeat)[2] == repeated, (xs, ys, planes(word_repeat))
            assert word_zero & 0xFFFFF == word_repeat & 0xFFFFF, (xs, ys)
            assert word_repeat == model.filter_pixel(pixel, width, height, xs, ys, xs, ys, odd)


def test_key_border_single_row():
    # Source 8 x 1 with key 100 + 20 c, so row 0 alone lies in the frame.
    width, height = 8, 1
    pixel = graded_source(width, height)
    cases = [
        (224, 32, 96, 170),      # rows -1, 1 and 2 out: 2304 2720 / 65536 = 95.6
        (224, 0, 170, 170),      # phase 0 weighs row 0 alone
        (32, 32, 65, 109),       # column -1 as well: 2304 1840 / 65536 = 64.7
        (224, -64, 0, 170),      # row -1 alone
        (224, 64, 0, 170),       # row 1 alone
        (512, 0, 0, 240),        # column 8 alone
    ]
    for xs, ys, zeroed, repeated in cases:
        word_zero = model.filter_pixel(pixel, width, height, xs, ys, xs, ys, 0, 1)
        word_repeat = model.filter_pixel(pixel, width, height, xs, ys, xs, ys, 0, 0)
        assert planes(word_zero)[2] == zeroed, (xs, ys, planes(word_zero))
        assert planes(word_repeat)[2] == repeated, (xs, ys, planes(word_repeat))
        assert word_zero & 0xFFFFF == word_repeat & 0xFFFFF, (xs, ys)


def test_key_border_arithmetic():
    generator = random.Random(13)

    def key_value(pixel, width, height, xs, ys):
        ix, px = divmod(xs, 64)
        iy, py = divmod(ys, 64)
        column_weights = model.weights(px)
        row_weights = model.weights(py)
        partial = []
        for j in range(4):
            row = iy - 1 + j
            total = 0
            for i in range(4):
                column = ix - 1 + i
                if 0 <= column < width and 0 <= row < height:
                    total += column_weights[i] * planes(pixel(column, row))[2]
            partial.append(round(Fraction(total, 1 << 8)))
        value = round(Fraction(sum(w * h for w, h in zip(row_weights, partial)), 1 << 16))
        return min(max(value, 0), 1023)

    for width, height in ((8, 1), (8, 3), (16, 9), (40, 20)):
        pixel = random_source(width * height, width, height)
        for _ in range(300):
            xs = generator.randint(-128, 64 * width)
            ys = generator.randint(-64, 64 * height)
            chroma_xs = xs - generator.choice((0, 64, 17))
            odd = generator.randint(0, 1)
            word_zero = model.filter_pixel(pixel, width, height, xs, ys, chroma_xs, ys, odd, 1)
            word_repeat = model.filter_pixel(pixel, width, height, xs, ys, chroma_xs, ys, odd, 0)
            assert planes(word_zero)[2] == key_value(pixel, width, height, xs, ys), (width, height, xs, ys)
            assert word_zero & 0xFFFFF == word_repeat & 0xFFFFF, (width, height, xs, ys)
            inside = 1 <= xs >> 6 <= width - 3 and 1 <= ys >> 6 <= height - 3
            if inside:
                assert word_zero == word_repeat, (width, height, xs, ys)


def test_chroma_identity():
    writes, pattern = make_cases.CASES["chroma_0"]()
    result = model.frame(dict(writes), pattern)
    params = model.parameters(dict(writes))
    assert len(result.beats) == 256
    for index, beat in enumerate(result.beats):
        tile, b = divmod(index, 128)
        x = 32 * tile + b // 4
        for lane, word in enumerate(beat):
            y = 16 * params.row_first + 4 * (b % 4) + lane
            chroma = 4 * x % 1024 if x % 2 == 0 else 1023 - 4 * (x - 1) % 1024
            assert planes(word) == ((3 * x + y) % 1024, chroma, (16 * y + x) % 1024), (x, y)


def test_chroma_pairing():
    writes, pattern = make_cases.CASES["chroma_25"]()
    result = model.frame(dict(writes), pattern)
    for index, beat in enumerate(result.beats):
        tile, b = divmod(index, 128)
        x = 32 * tile + b // 4
        for lane, word in enumerate(beat):
            y = 4 * (b % 4) + lane
            if x < 4 or y < 2 or y > 13:
                continue
            luma, chroma, key = planes(word)
            xs = x + Fraction(1, 4)
            ys = y + Fraction(1, 2)
            assert abs(luma - (3 * xs + ys)) <= 1
            assert abs(key - (16 * ys + xs)) <= 1
            if x % 2 == 0:
                assert abs(chroma - 4 * xs) <= 1, (x, y, chroma)
            else:
                assert abs(chroma - (1023 - 4 * (xs - 1))) <= 1, (x, y, chroma)


# Window

def test_window_clip():
    tile_window = model.window(100, 300, 10, 100, 4096)
    assert tile_window == model.Window(21, 9, 24, 64, True, True)
    assert model.clip_coordinate(0, 0, tile_window) == (171 * 64, 25 * 64)
    assert model.clip_coordinate(1 << 18, 1 << 18, tile_window) == (233 * 64, 85 * 64)
    assert model.window(-2, -2, -1, -1, 3840) == model.Window(0, 1, -2, 4, False, False)
    assert model.window(3835, 3840, 2158, 2160, 3840) == model.Window(479, 1, 2157, 6, False, False)
    assert model.clip_coordinate(5, 7, model.window(0, 40, 0, 10, 64)) == (5, 7)


def test_window_holds_taps():
    generator = random.Random(9)
    for _ in range(400):
        width = 8 * generator.randint(1, 60)
        height = generator.randint(1, 200)
        ix_range = sorted(generator.randint(-2, width) for _ in range(2))
        iy_range = sorted(generator.randint(-1, height) for _ in range(2))
        tile_window = model.window(ix_range[0], ix_range[1], iy_range[0], iy_range[1], width)
        assert tile_window.words <= 9 and tile_window.rows <= 64
        left = 8 * tile_window.word_left
        right = left + 8 * tile_window.words - 1

        # Both ends of the box at every phase, then random points
        positions = [(64 * ix + phase, 64 * iy + phase)
                     for ix, iy in zip(ix_range, iy_range) for phase in range(64)]
        positions += [(generator.randint(64 * ix_range[0], 64 * ix_range[1] + 63),
                       generator.randint(64 * iy_range[0], 64 * iy_range[1] + 63)) for _ in range(20)]
        for xs, ys in positions:
            xs = min(xs, 64 * width)
            ys = min(ys, 64 * height)
            xs, ys = model.clip_coordinate(xs, ys, tile_window)
            columns = tap_columns(xs, width)
            assert all(left <= column <= right for column in columns), (ix_range, xs, tile_window)
            iy = ys >> 6
            assert tile_window.row_top <= iy - 1 and iy + 2 < tile_window.row_top + tile_window.rows


# Frames and case files

def test_guess_chain():
    writes, _ = make_cases.CASES["edges_barrel"]()
    params = model.parameters(dict(writes))
    coordinates, _ = model.tile_row_coordinates(params, 1)
    for r in (0, 7, 15):
        y = 16 + r
        target = model.distorted(params, -3, y)
        solution = model.newton_step(target[0], target[1], target[0], target[1], params.coefficients)[0]
        for x in range(-2, 128):
            target = model.distorted(params, x, y)
            solution = model.newton_step(*solution, *target, params.coefficients)[0]
            if x >= 0:
                assert coordinates[r][x] == model.source_map(params, *solution), (x, y)


def test_empty_frame():
    registers = dict(make_cases.workload()[0])
    registers[0x050] = 0x00003C00
    assert model.frame(registers, 0).beats == []
    registers[0x050] = 0x003C0008
    assert model.frame(registers, 0).beats == []


def read_case(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and "model/make_cases.py" in lines[0]
    words = []
    for line in lines:
        if line.startswith("//"):
            continue
        assert len(line) == 8 and all(c in "0123456789ABCDEF" for c in line), line
        words.append(int(line, 16))
    return words


def test_case_files():
    names = sorted(path.stem for path in CASES_FOLDER.glob("*.hex"))
    assert names == sorted(make_cases.CASES), names
    addresses = list(model.REGISTER_ADDRESSES.values())
    for name in names:
        words = read_case(CASES_FOLDER / (name + ".hex"))
        assert words[0] == make_cases.MAGIC
        assert words[1] in (0, 1)
        count = words[2]
        writes = [(words[3 + 2 * i], words[4 + 2 * i]) for i in range(count)]
        assert [address for address, _ in writes[:-1]] == addresses
        assert writes[-1] == (model.CTRL_ADDRESS, 1)
        tiles = dict(writes)[0x050]
        beats = words[3 + 2 * count]
        assert beats == 128 * (tiles & 0xFF) * ((tiles >> 8) & 0xFF)
        width = dict(writes)[0x044] & 0xFFF
        body = words[4 + 2 * count:]
        assert all(word >> 30 == 0 for word in body[:4 * beats])
        body = body[4 * beats:]
        tile_count = body[0]
        assert tile_count == beats // 128
        assert len(body) == 4 * tile_count + 3 and body[-1] == make_cases.END_MARKER
        for tile in range(tile_count):
            word_left, word_count, row_top, rows = body[1 + 4 * tile:5 + 4 * tile]
            assert 1 <= word_count <= 9 and 4 <= rows <= 64, (name, tile)
            assert 8 * (word_left + word_count) <= width, (name, tile)
            assert model.signed(row_top, 32) >= -2, (name, tile)
        assert body[-2] >> 2 == 0


def test_cases_current():
    for name in ("small_a", "chroma_75"):
        writes, pattern = make_cases.CASES[name]()
        lines, _ = make_cases.case_lines(name, writes, pattern)
        assert (CASES_FOLDER / (name + ".hex")).read_text().splitlines() == lines, name


# Border cases

def test_border_release_12():
    # Every release 1.2 case, with BORDER written as 0 and with only reserved
    # bits set, must give the beats it holds.
    for name in sorted(make_cases.CASES):
        words = read_case(CASES_FOLDER / (name + ".hex"))
        count = words[2]
        beats = words[3 + 2 * count]
        expected = words[4 + 2 * count:4 + 2 * count + 4 * beats]
        writes, pattern = make_cases.CASES[name]()
        for border in (0, 0xFFFFFFFE):
            result = case_frame(writes, pattern, border)
            assert [word for beat in result.beats for word in beat] == expected, (name, border)


def test_border_toggle_release_12():
    writes, pattern = make_cases.CASES["edges_barrel"]()
    barrel = model.frame(dict(writes), pattern)
    writes, pattern = make_cases.BORDER_CASES["border_toggle_off"]()
    result = model.frame(dict(writes), pattern)
    assert model.parameters(dict(writes)).key_zero == 0
    assert result.beats == barrel.beats[:512]
    assert result.windows == barrel.windows[:4]
    writes, pattern = make_cases.BORDER_CASES["border_toggle_on"]()
    result_on = model.frame(dict(writes), pattern)
    assert result_on.beats != result.beats


def test_border_fill_unchanged():
    for name, case in make_cases.BORDER_CASES.items():
        writes, pattern = case()
        key_zero = dict(writes)[model.BORDER_ADDRESS] & 1
        result = model.frame(dict(writes), pattern)
        plain = case_frame(writes, pattern, 0)
        assert result.windows == plain.windows and result.window_clipped == plain.window_clipped, name
        assert result.singular == plain.singular, name
        changed = 0
        for beat, plain_beat in zip(result.beats, plain.beats):
            for word, plain_word in zip(beat, plain_beat):
                assert word & 0xFFFFF == plain_word & 0xFFFFF, name
                changed += word != plain_word
        if key_zero:
            assert changed > 0, name
        else:
            assert changed == 0, name


def test_border_outside():
    # Each tile sits on one clamped corner at phase 0, so every key is zero
    # and Y and C repeat the corner pixel and its chroma pair.
    writes, pattern = make_cases.BORDER_CASES["border_outside"]()
    params = model.parameters(dict(writes))
    pixel = model.source_reader(params, pattern)
    result = model.frame(dict(writes), pattern)
    corners = {(0, 0): (0, 0), (0, 1): (params.width - 1, 0),
               (1, 0): (0, params.height - 1), (1, 1): (params.width - 1, params.height - 1)}
    for index, beat in enumerate(result.beats):
        tile, b = divmod(index, 128)
        column, row = corners[divmod(tile, 2)]
        odd = (b // 4) & 1
        pair = 0 if column == 0 else params.width - 2
        for word in beat:
            assert planes(word) == (planes(pixel(column, row))[0], planes(pixel(pair + odd, row))[1], 0), tile


def test_border_clip():
    # Window clipping moves the clamped pixels of both sides inwards, and
    # their keys must then read the frame like those of KEY_ZERO 0.
    writes, pattern = make_cases.BORDER_CASES["border_clip"]()
    params = model.parameters(dict(writes))
    result = model.frame(dict(writes), pattern)
    plain = case_frame(writes, pattern, 0)
    assert all(w.clip_x and w.clip_y and w.words == 9 and w.rows == 64 for w in result.windows)
    assert [w.row_top for w in result.windows] == [-2, -2, 63, 63]

    def outside(xs, ys):
        return not (1 <= xs >> 6 <= params.width - 3 and 1 <= ys >> 6 <= params.height - 3)

    moved_in = 0
    kept_out = 0
    for tile_row in range(params.tile_rows):
        coordinates, _ = model.tile_row_coordinates(params, tile_row)
        for tile_col in range(params.tile_cols):
            tile_window = result.windows[params.tile_cols * tile_row + tile_col]
            for c in range(model.TILE_WIDTH):
                for r in range(model.TILE_HEIGHT):
                    xs, ys = coordinates[r][model.TILE_WIDTH * tile_col + c]
                    clipped = model.clip_coordinate(xs, ys, tile_window)
                    beat = 128 * (params.tile_cols * tile_row + tile_col) + 4 * c + r // 4
                    word = result.beats[beat][r % 4]
                    plain_word = plain.beats[beat][r % 4]
                    if outside(xs, ys) and not outside(*clipped):
                        moved_in += 1
                        assert word == plain_word, (tile_row, tile_col, c, r)
                    if outside(*clipped):
                        kept_out += 1
    assert moved_in > 100 and kept_out > 100, (moved_in, kept_out)


def test_border_view_positions():
    writes, _ = make_cases.BORDER_CASES["border_top_left"]()
    params = model.parameters(dict(writes))
    step = make_cases.EDGE_STEP
    for tile_row in range(2):
        coordinates, _ = model.tile_row_coordinates(params, tile_row)
        for r in range(16):
            y = 16 * tile_row + r
            for x in range(64):
                xs = model.clamp(int((make_cases.EDGE_LEFT + x * step) * 64), -128, 64 * params.width)
                ys = model.clamp(int((make_cases.EDGE_TOP + y * step) * 64), -64, 64 * params.height)
                assert coordinates[r][x] == (xs, ys), (x, y)


def test_border_case_files():
    names = sorted(path.stem for path in BORDER_FOLDER.glob("*.hex"))
    assert names == sorted(make_cases.BORDER_CASES), names
    addresses = list(model.REGISTER_ADDRESSES.values())
    for name in names:
        words = read_case(BORDER_FOLDER / (name + ".hex"))
        assert words[0] == make_cases.MAGIC and words[1] in (0, 1)
        count = words[2]
        writes = [(words[3 + 2 * i], words[4 + 2 * i]) for i in range(count)]
        assert [address for address, _ in writes[:-2]] == addresses, name
        assert writes[-2][0] == model.BORDER_ADDRESS, name
        assert writes[-1] == (model.CTRL_ADDRESS, 1), name
        tiles = dict(writes)[0x050]
        beats = words[3 + 2 * count]
        assert beats == 128 * (tiles & 0xFF) * ((tiles >> 8) & 0xFF), name
        body = words[4 + 2 * count + 4 * beats:]
        assert body[0] == beats // 128 and len(body) == 4 * body[0] + 3, name
        assert body[-1] == make_cases.END_MARKER, name


def test_border_cases_current():
    for name in ("border_top_left", "border_single_row", "border_toggle_off", "border_clip"):
        writes, pattern = make_cases.BORDER_CASES[name]()
        lines, _ = make_cases.case_lines(name, writes, pattern)
        assert (BORDER_FOLDER / (name + ".hex")).read_text().splitlines() == lines, name


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % test.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
