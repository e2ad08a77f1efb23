# ============================================================================
# lens_model.py
# Bit-exact reference model of the warper
# ============================================================================

from collections import namedtuple

V_MIN = -(1 << 23)
V_MAX = (1 << 23) - 1
C_MIN = -(1 << 19)
C_MAX = (1 << 19) - 1
ONE = 1 << 18
SINGULAR_LIMIT = 1024

TILE_WIDTH = 32
TILE_HEIGHT = 16
PRIMING_COLUMNS = 3
BEATS_PER_TILE = 128

WINDOW_WORDS = 9
WINDOW_ROWS = 64

REGISTER_ADDRESSES = {
    "K1": 0x010,
    "K2": 0x014,
    "K3": 0x018,
    "P1": 0x01C,
    "P2": 0x020,
    "OUT_X0": 0x024,
    "OUT_DX": 0x028,
    "OUT_Y0": 0x02C,
    "OUT_DY": 0x030,
    "SRC_CX": 0x034,
    "SRC_CY": 0x038,
    "SRC_FX": 0x03C,
    "SRC_FY": 0x040,
    "SRC_SIZE": 0x044,
    "FS_BASE": 0x048,
    "FS_STRIDE": 0x04C,
    "TILES": 0x050,
}
CTRL_ADDRESS = 0x004

# BORDER stays out of the map above, because every case written from the map
# writes each of its registers and the older cases carry no BORDER write.
BORDER_ADDRESS = 0x054
KEY_ZERO = 0x1

Parameters = namedtuple(
    "Parameters",
    "coefficients out_x0 out_dx out_y0 out_dy src_cx src_cy src_fx src_fy "
    "width height fs_base fs_stride tile_cols tile_rows row_first alternate key_zero",
    defaults=(0,),
)

Window = namedtuple("Window", "word_left words row_top rows clip_x clip_y")

Frame = namedtuple("Frame", "beats window_clipped singular windows")


# Rounding and limits

def rne(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_divide(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_v(value):
    return clamp(value, V_MIN, V_MAX)


def sat_c(value):
    return clamp(value, C_MIN, C_MAX)


def product(a, b):
    return sat_v(rne(a * b, 18))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Register fields

def parameters(registers):
    def field(name):
        return registers.get(REGISTER_ADDRESSES[name], 0) & 0xFFFFFFFF

    coefficients = tuple(signed(field(name), 18) for name in ("K1", "K2", "K3", "P1", "P2"))
    size = field("SRC_SIZE")
    tiles = field("TILES")
    return Parameters(
        coefficients=coefficients,
        out_x0=signed(field("OUT_X0"), 32),
        out_dx=signed(field("OUT_DX"), 32),
        out_y0=signed(field("OUT_Y0"), 32),
        out_dy=signed(field("OUT_DY"), 32),
        src_cx=signed(field("SRC_CX"), 20),
        src_cy=signed(field("SRC_CY"), 20),
        src_fx=field("SRC_FX") & 0xFFFFFF,
        src_fy=field("SRC_FY") & 0xFFFFFF,
        width=size & 0xFFF,
        height=(size >> 16) & 0xFFF,
        fs_base=field("FS_BASE") & 0xFFFFFFE0,
        fs_stride=field("FS_STRIDE") & 0xFFFE0,
        tile_cols=tiles & 0xFF,
        tile_rows=(tiles >> 8) & 0xFF,
        row_first=(tiles >> 16) & 0xFF,
        alternate=(tiles >> 24) & 1,
        key_zero=registers.get(BORDER_ADDRESS, 0) & KEY_ZERO,
    )


# Distorted target

def distorted(params, x, y):
    xd = sat_c(rne(params.out_x0 + x * params.out_dx, 10))
    yd = sat_c(rne(params.out_y0 + y * params.out_dy, 10))
    return xd, yd


# Determinant reciprocal

SEED_TABLE = tuple(rne_divide(1 << 25, 257 + 2 * index) for index in range(128))


def reciprocal(det):
    magnitude = abs(det)
    leading_zeros = 24 - magnitude.bit_length()
    normalized = magnitude << leading_zeros
    seed = SEED_TABLE[(normalized >> 16) & 0x7F]
    estimate = rne(normalized * seed, 20)
    correction = (2 << 20) - estimate
    refined = rne(seed * correction, 17)
    sign = -1 if det < 0 else 1
    return sign, refined, leading_zeros - 5


# Newton step

def newton_step(x, y, xd, yd, coefficients):
    k1, k2, k3, p1, p2 = (value << 2 for value in coefficients)

    x2 = product(x, x)
    y2 = product(y, y)
    xy = product(x, y)
    r2 = sat_v(x2 + y2)

    # Radial polynomial and its slope
    t3 = product(k3, r2)
    g2 = sat_v(k2 + t3)
    d2 = sat_v(2 * k2 + 3 * t3)
    h2 = product(r2, g2)
    e2 = product(r2, d2)
    g1 = sat_v(k1 + h2)
    lp = sat_v(k1 + e2)
    h1 = product(r2, g1)
    radial = sat_v(ONE + h1)

    # Residual
    ax = sat_v(r2 + 2 * x2)
    ay = sat_v(r2 + 2 * y2)
    xl = product(x, radial)
    yl = product(y, radial)
    p1xy = product(p1, xy)
    p2xy = product(p2, xy)
    p2ax = product(p2, ax)
    p1ay = product(p1, ay)
    fx = sat_v(xl + 2 * p1xy + p2ax - xd)
    fy = sat_v(yl + p1ay + 2 * p2xy - yd)

    # Jacobian
    x2lp = product(x2, lp)
    y2lp = product(y2, lp)
    xylp = product(xy, lp)
    p1x = product(p1, x)
    p1y = product(p1, y)
    p2x = product(p2, x)
    p2y = product(p2, y)
    j11 = sat_v(radial + 2 * x2lp + 2 * p1y + 6 * p2x)
    j22 = sat_v(radial + 2 * y2lp + 6 * p1y + 2 * p2x)
    j12 = sat_v(2 * xylp + 2 * p1x + 2 * p2y)

    det = sat_v(product(j11, j22) - product(j12, j12))
    u = sat_v(product(j22, fx) - product(j12, fy))
    v = sat_v(product(j11, fy) - product(j12, fx))
    if abs(det) < SINGULAR_LIMIT:
        return (x, y), True

    # Update
    sign, scale, exponent = reciprocal(det)
    dx = sat_v(rne(sign * u * scale, 20 - exponent))
    dy = sat_v(rne(sign * v * scale, 20 - exponent))
    return (sat_c(x - dx), sat_c(y - dy)), False


# Source coordinates

def source_map(params, xu, yu):
    xs = rne((params.src_cx << 24) + xu * params.src_fx, 24)
    ys = rne((params.src_cy << 24) + yu * params.src_fy, 24)
    xs = clamp(xs, -2 << 6, params.width << 6)
    ys = clamp(ys, -1 << 6, params.height << 6)
    return xs, ys


# Window of a tile

def window(min_ix, max_ix, min_iy, max_iy, width):
    first_column = max(min_ix - 3, 0)
    last_column = min(max_ix + 6, width - 1)
    word_left = first_column // 8
    words = last_column // 8 - word_left + 1
    row_top = min_iy - 1
    rows = max_iy + 2 - row_top + 1

    clip_x = words > WINDOW_WORDS
    if clip_x:
        word_left += (words - WINDOW_WORDS) // 2
        words = WINDOW_WORDS
    clip_y = rows > WINDOW_ROWS
    if clip_y:
        row_top += (rows - WINDOW_ROWS) // 2
        rows = WINDOW_ROWS
    return Window(word_left, words, row_top, rows, clip_x, clip_y)


def clip_coordinate(xs, ys, tile_window):
    if tile_window.clip_x:
        left = 8 * tile_window.word_left
        xs = clamp(xs, (left + 3) << 6, (left + 8 * tile_window.words - 7) << 6)
    if tile_window.clip_y:
        top = tile_window.row_top
        ys = clamp(ys, (top + 1) << 6, (top + 61) << 6)
    return xs, ys


# Bicubic filter

def weights(p):
    cube = p * p * p
    square = p * p
    return (
        rne(-cube + 128 * square - 4096 * p, 7),
        rne(3 * cube - 320 * square + 524288, 7),
        rne(-3 * cube + 256 * square + 4096 * p, 7),
        rne(cube - 64 * square, 7),
    )


WEIGHT_TABLE = tuple(weights(p) for p in range(64))


def filter_plane(sample, columns, rows, column_weights, row_weights):
    total = 0
    for row, row_weight in zip(rows, row_weights):
        row_sum = 0
        for column, column_weight in zip(columns, column_weights):
            row_sum += column_weight * sample(column, row)
        total += row_weight * rne(row_sum, 8)
    return clamp(rne(total, 16), 0, 1023)


def filter_pixel(pixel, width, height, xs, ys, chroma_xs, chroma_ys, odd, key_zero=0):
    def luma(column, row):
        return pixel(column, row) & 0x3FF

    def chroma(column, row):
        return (pixel(column, row) >> 10) & 0x3FF

    def key(column, row):
        return (pixel(column, row) >> 20) & 0x3FF

    def bordered_key(column, row):
        if 0 <= column < width and 0 <= row < height:
            return key(column, row)
        return 0

    # Luma and key taps
    ix = xs >> 6
    iy = ys >> 6
    tap_columns = [ix - 1 + i for i in range(4)]
    tap_rows = [iy - 1 + j for j in range(4)]
    columns = [clamp(column, 0, width - 1) for column in tap_columns]
    rows = [clamp(row, 0, height - 1) for row in tap_rows]
    column_weights = WEIGHT_TABLE[xs & 63]
    row_weights = WEIGHT_TABLE[ys & 63]
    y_out = filter_plane(luma, columns, rows, column_weights, row_weights)
    if key_zero:
        key_out = filter_plane(bordered_key, tap_columns, tap_rows, column_weights, row_weights)
    else:
        key_out = filter_plane(key, columns, rows, column_weights, row_weights)

    # Chroma taps, Cb on even columns and Cr on odd ones
    position = rne(chroma_xs, 1)
    k = position >> 6
    chroma_columns = [2 * clamp(k - 1 + i, 0, width // 2 - 1) + odd for i in range(4)]
    chroma_iy = chroma_ys >> 6
    chroma_rows = [clamp(chroma_iy - 1 + j, 0, height - 1) for j in range(4)]
    c_out = filter_plane(
        chroma, chroma_columns, chroma_rows, WEIGHT_TABLE[position & 63], WEIGHT_TABLE[chroma_ys & 63]
    )

    return (key_out << 20) | (c_out << 10) | y_out


# Source patterns

def hash_pattern(address):
    h = ((address >> 2) * 2654435761) & 0xFFFFFFFF
    h ^= h >> 13
    h = (h * 1540483477) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0x3FFFFFFF


def ramp_pattern(address, base, stride):
    offset = (address - base) & 0xFFFFFFFF
    col = (offset % stride) // 4
    row = offset // stride
    luma = (3 * col + row) % 1024
    if col % 2 == 0:
        chroma = (4 * col) % 1024
    else:
        chroma = 1023 - (4 * (col - 1)) % 1024
    key = (16 * row + col) % 1024
    return (key << 20) | (chroma << 10) | luma


def source_reader(params, pattern):
    cache = {}

    def pixel(column, row):
        address = (params.fs_base + row * params.fs_stride + 4 * column) & 0xFFFFFFFF
        word = cache.get(address)
        if word is None:
            if pattern == 0:
                word = hash_pattern(address)
            else:
                word = ramp_pattern(address, params.fs_base, params.fs_stride)
            cache[address] = word
        return word

    return pixel


# Whole frame

def tile_row_coordinates(params, tile_row):
    # One guess chain per output row, from column -3 across the tile row
    columns = TILE_WIDTH * params.tile_cols
    coordinates = []
    singular = False
    for r in range(TILE_HEIGHT):
        y = TILE_HEIGHT * tile_row + r
        row = []
        guess = None
        for x in range(-PRIMING_COLUMNS, columns):
            xd, yd = distorted(params, x, y)
            if guess is None:
                guess = (xd, yd)
            guess, flag = newton_step(guess[0], guess[1], xd, yd, params.coefficients)
            singular = singular or flag
            if x >= 0:
                row.append(source_map(params, guess[0], guess[1]))
        coordinates.append(row)
    return coordinates, singular


def tile_pixels(params, pixel, coordinates, tile_col):
    first = TILE_WIDTH * tile_col
    tile = [[coordinates[r][first + c] for r in range(TILE_HEIGHT)] for c in range(TILE_WIDTH)]

    # Bounding box and window
    ix_values = [xs >> 6 for column in tile for xs, _ in column]
    iy_values = [ys >> 6 for column in tile for _, ys in column]
    tile_window = window(min(ix_values), max(ix_values), min(iy_values), max(iy_values), params.width)
    if tile_window.clip_x or tile_window.clip_y:
        tile = [[clip_coordinate(xs, ys, tile_window) for xs, ys in column] for column in tile]

    # Filter, odd columns taking chroma from the even column to their left
    words = []
    for c in range(TILE_WIDTH):
        odd = c & 1
        column_words = []
        for r in range(TILE_HEIGHT):
            xs, ys = tile[c][r]
            chroma_xs, chroma_ys = tile[c - odd][r]
            column_words.append(
                filter_pixel(pixel, params.width, params.height, xs, ys, chroma_xs, chroma_ys, odd,
                             params.key_zero)
            )
        words.append(column_words)
    return words, tile_window


def tile_beats(words):
    beats = []
    for b in range(BEATS_PER_TILE):
        column = words[b // 4]
        first_row = 4 * (b % 4)
        beats.append(tuple(column[first_row:first_row + 4]))
    return beats


def frame(registers, pattern):
    params = parameters(registers)
    pixel = source_reader(params, pattern)
    step = 2 if params.alternate else 1
    beats = []
    windows = []
    clipped = False
    singular = False
    if params.tile_cols == 0:
        return Frame(beats, clipped, singular, windows)
    for i in range(params.tile_rows):
        tile_row = params.row_first + i * step
        coordinates, row_singular = tile_row_coordinates(params, tile_row)
        singular = singular or row_singular
        for tile_col in range(params.tile_cols):
            words, tile_window = tile_pixels(params, pixel, coordinates, tile_col)
            clipped = clipped or tile_window.clip_x or tile_window.clip_y
            windows.append(tile_window)
            beats.extend(tile_beats(words))
    return Frame(beats, clipped, singular, windows)
