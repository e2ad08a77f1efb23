# ============================================================================
# make_cases.py
# Writes the testbench cases from the model
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

import lens_model

MAGIC = 0x4C445743
END_MARKER = 0x454E4421
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
BORDER_FOLDER = Path(__file__).resolve().parent.parent / "eco" / "cases"

WORKLOAD_BASE = 0x10000000
SMALL_BASE = 0x00400000


def fixed(value, fraction_bits):
    return round(Fraction(value) * (1 << fraction_bits))


def lens(k1=0, k2=0, k3=0, p1=0, p2=0):
    return [fixed(value, 16) for value in (k1, k2, k3, p1, p2)]


def registers(
    coefficients,
    out_x0,
    out_dx,
    out_y0,
    out_dy,
    centre,
    focal,
    size,
    fs_base,
    fs_stride,
    tiles,
    border=None,
):
    tile_cols, tile_rows, row_first, alternate = tiles
    values = {
        "K1": coefficients[0],
        "K2": coefficients[1],
        "K3": coefficients[2],
        "P1": coefficients[3],
        "P2": coefficients[4],
        "OUT_X0": fixed(out_x0, 28),
        "OUT_DX": fixed(out_dx, 28),
        "OUT_Y0": fixed(out_y0, 28),
        "OUT_DY": fixed(out_dy, 28),
        "SRC_CX": fixed(centre[0], 6),
        "SRC_CY": fixed(centre[1], 6),
        "SRC_FX": fixed(focal[0], 12),
        "SRC_FY": fixed(focal[1], 12),
        "SRC_SIZE": size[0] | (size[1] << 16),
        "FS_BASE": fs_base,
        "FS_STRIDE": fs_stride,
        "TILES": tile_cols | (tile_rows << 8) | (row_first << 16) | (alternate << 24),
    }
    writes = [(address, values[name] & 0xFFFFFFFF) for name, address in lens_model.REGISTER_ADDRESSES.items()]
    if border is not None:
        writes.append((lens_model.BORDER_ADDRESS, border))
    writes.append((lens_model.CTRL_ADDRESS, 1))
    return writes


def camera(coefficients, focal, centre, first_column, tiles, output_focal=None, source=(3840, 2160),
           fs_base=WORKLOAD_BASE, fs_stride=15360, border=None):
    # Output pixel (x, y) sits at frame column first_column + x and frame row y.
    output_focal = Fraction(output_focal or focal)
    step = 1 / output_focal
    return registers(
        coefficients,
        out_x0=(first_column - Fraction(centre[0])) * step,
        out_dx=step,
        out_y0=-Fraction(centre[1]) * step,
        out_dy=step,
        centre=centre,
        focal=(focal, focal),
        size=source,
        fs_base=fs_base,
        fs_stride=fs_stride,
        tiles=tiles,
        border=border,
    )


def view(source, left, x_step, top, y_step, tiles, border=lens_model.KEY_ZERO):
    # Identity lens at focal 256 about the source centre. Output pixel (x, y)
    # samples source position (left + x x_step, top + y y_step) exactly while
    # every value is a multiple of 1/64 px, before the clamp to [-2, W] x [-1, H].
    width, height = source
    centre = (Fraction(width, 2), Fraction(height, 2))
    return registers(
        lens(),
        out_x0=(Fraction(left) - centre[0]) / 256,
        out_dx=Fraction(x_step) / 256,
        out_y0=(Fraction(top) - centre[1]) / 256,
        out_dy=Fraction(y_step) / 256,
        centre=centre,
        focal=(256, 256),
        size=source,
        fs_base=SMALL_BASE,
        fs_stride=max(4 * width, 32),
        tiles=tiles,
        border=border,
    )


# Case definitions

WORKLOAD_LENS = lens("-0.12", "0.03", 0, "0.0005", "-0.0003")


def workload():
    # The strip starts at frame column 2600, where the lens bends every tile.
    return camera(WORKLOAD_LENS, 3000, (1920, 1080), 2600, (8, 2, 60, 1)), 0


def distortion(seed):
    generator = random.Random(seed)
    coefficients = lens(
        generator.uniform(-0.45, 0.3),
        generator.uniform(-0.2, 0.2),
        generator.uniform(-0.05, 0.05),
        generator.uniform(-0.01, 0.01),
        generator.uniform(-0.01, 0.01),
    )
    focal = round(generator.uniform(1500, 3500))
    centre = (1920 + generator.randint(-100, 100), 1080 + generator.randint(-100, 100))
    alternate = generator.randint(0, 1)
    row_first = generator.randint(0, 133 - alternate)
    first_column = generator.randint(0, 3840 - 4 * 32)
    return camera(coefficients, focal, centre, first_column, (4, 2, row_first, alternate)), 0


def enlarged(scale, tile_cols, tile_rows):
    # SRC_FX cannot hold a focal length above 4096 px, so the output step
    # shrinks instead and the tiles are centred on the axis to stay in frame.
    output_focal = Fraction(3000) / Fraction(scale)
    first_column = 1920 - 16 * tile_cols
    return camera(WORKLOAD_LENS, 3000, (1920, 1080), first_column, (tile_cols, tile_rows, 60, 1),
                  output_focal=output_focal), 0


def late_fetch():
    return enlarged("1.5", 4, 2)


def clip():
    return enlarged("4.5", 2, 1)


def backpressure():
    coefficients = lens("-0.2", "0.05", "0.01", "0.001", "0.0015")
    return camera(coefficients, 3000, (1920, 1080), 2400, (3, 2, 100, 0)), 0


def edges(k1, k2):
    return camera(lens(k1, k2), 90, (64, 24), 0, (4, 3, 0, 0), source=(128, 48),
                  fs_base=SMALL_BASE, fs_stride=512), 0


def chroma(offset_x, offset_y, row_first):
    step = Fraction(1, 256)
    return registers(
        lens(),
        out_x0=0,
        out_dx=step,
        out_y0=0,
        out_dy=step,
        centre=(Fraction(offset_x), Fraction(offset_y)),
        focal=(256, 256),
        size=(256, 32),
        fs_base=SMALL_BASE,
        fs_stride=1024,
        tiles=(2, 1, row_first, 0),
    ), 1


def saturation():
    # Targets out to -1.98 put the guesses on the C limits, where the
    # residual, the update and x L saturate in steps that are not singular.
    left = Fraction(-127, 64)
    top = Fraction(3, 64)
    return registers(
        lens(Fraction(1, 256), Fraction(43, 256), Fraction(91, 256), Fraction(-27, 128), Fraction(19, 256)),
        out_x0=left,
        out_dx=(Fraction(53, 32) - left) / 66,
        out_y0=top,
        out_dy=(Fraction(9, 64) - top) / 31,
        centre=(64, 24),
        focal=(40, 40),
        size=(128, 48),
        fs_base=SMALL_BASE,
        fs_stride=512,
        tiles=(2, 2, 0, 0),
    ), 0


def small(coefficients, first_column, tile_cols):
    return camera(coefficients, 90, (64, 24), first_column, (tile_cols, 1, 1, 0), source=(128, 48),
                  fs_base=SMALL_BASE, fs_stride=512), 0


CASES = {
    "workload": workload,
    "distortion_a": lambda: distortion(39),
    "distortion_b": lambda: distortion(15),
    "late_fetch": late_fetch,
    "backpressure": backpressure,
    "edges_barrel": lambda: edges("-0.3", "0.05"),
    "edges_pincushion": lambda: edges("0.25", 0),
    "chroma_0": lambda: chroma(0, 0, 0),
    "chroma_25": lambda: chroma("0.25", "0.5", 0),
    "chroma_75": lambda: chroma("0.75", "0.25", 1),
    "clip": clip,
    "saturation": saturation,
    "small_a": lambda: small(lens("-0.1", "0.02", 0, "0.002", "-0.001"), 48, 1),
    "small_b": lambda: small(lens("0.08", 0, "-0.01", 0, "0.003"), 32, 2),
}


# Border cases

EDGE_SOURCE = (64, 32)
EDGE_STEP = Fraction(21, 64)
EDGE_LEFT = -3
EDGE_RIGHT = EDGE_SOURCE[0] + 1 - 63 * EDGE_STEP
EDGE_TOP = -2
EDGE_BOTTOM = EDGE_SOURCE[1] + 1 - 31 * EDGE_STEP


def edge(left, top, tiles):
    return view(EDGE_SOURCE, left, EDGE_STEP, top, EDGE_STEP, tiles), 0


def border_outside():
    # Steps of 40 and 20 px jump from beyond one edge to beyond the other at
    # the tile boundaries, so all four tiles sit on the clamped corners.
    return view((32, 16), -1245, 40, Fraction(-605, 2), 20, (2, 2, 0, 0)), 0


def border_toggle(border):
    return camera(lens("-0.3", "0.05"), 90, (64, 24), 0, (4, 1, 0, 0), source=(128, 48),
                  fs_base=SMALL_BASE, fs_stride=512, border=border), 0


def border_chroma():
    return view((64, 32), Fraction(-5, 2), Fraction(69, 64), Fraction(33, 4), Fraction(69, 64), (2, 1, 0, 0)), 1


def border_single_row():
    return view((8, 1), Fraction(-5, 2), Fraction(11, 64), Fraction(-5, 4), Fraction(11, 64), (2, 1, 0, 0)), 0


def border_clip():
    # Each tile row needs a window of 65 rows, so row clipping trims one row.
    # RT stays at -2 on top, and below the pixels move up to row 124 at phase 0.
    # Column clipping moves the clamped pixels of both sides into the frame.
    return view((160, 125), -10, Fraction(197, 64), Fraction(-1, 2), Fraction(65, 16), (2, 2, 0, 0)), 0


BORDER_CASES = {
    "border_left": lambda: edge(EDGE_LEFT, 6, (1, 2, 0, 0)),
    "border_right": lambda: edge(EDGE_RIGHT + 32 * EDGE_STEP, 6, (1, 2, 0, 0)),
    "border_top": lambda: edge(20, EDGE_TOP, (2, 1, 0, 0)),
    "border_bottom": lambda: edge(20, EDGE_BOTTOM + 16 * EDGE_STEP, (2, 1, 0, 0)),
    "border_top_left": lambda: edge(EDGE_LEFT, EDGE_TOP, (2, 2, 0, 0)),
    "border_top_right": lambda: edge(EDGE_RIGHT, EDGE_TOP, (2, 2, 0, 0)),
    "border_bottom_left": lambda: edge(EDGE_LEFT, EDGE_BOTTOM, (2, 2, 0, 0)),
    "border_bottom_right": lambda: edge(EDGE_RIGHT, EDGE_BOTTOM, (2, 2, 0, 0)),
    "border_outside": border_outside,
    "border_toggle_on": lambda: border_toggle(lens_model.KEY_ZERO),
    "border_toggle_off": lambda: border_toggle(0xFFFFFFFE),
    "border_chroma": border_chroma,
    "border_single_row": border_single_row,
    "border_clip": border_clip,
}


# Case files

def case_lines(name, writes, pattern):
    result = lens_model.frame(dict(writes), pattern)
    lines = [
        "// Generated by model/make_cases.py from the reference model, do not edit",
        "// case %s: %d beats, window_clipped %d, singular %d"
        % (name, len(result.beats), result.window_clipped, result.singular),
        "%08X" % MAGIC,
        "%08X" % pattern,
        "%08X" % len(writes),
    ]
    for address, data in writes:
        lines.append("%08X" % address)
        lines.append("%08X" % data)
    lines.append("%08X" % len(result.beats))
    for beat in result.beats:
        lines.extend("%08X" % word for word in beat)

    # Windows of the tiles in fetch order, then the frame's flags
    lines.append("%08X" % len(result.windows))
    for tile_window in result.windows:
        for value in (tile_window.word_left, tile_window.words, tile_window.row_top, tile_window.rows):
            lines.append("%08X" % (value & 0xFFFFFFFF))
    lines.append("%08X" % (int(result.window_clipped) | int(result.singular) << 1))
    lines.append("%08X" % END_MARKER)
    return lines, result


def write_case(folder, name, cases=CASES):
    writes, pattern = cases[name]()
    lines, result = case_lines(name, writes, pattern)
    (folder / (name + ".hex")).write_text("\n".join(lines) + "\n")
    return result


def main():
    arguments = sys.argv[1:]
    cases, folder = CASES, CASES_FOLDER
    if arguments[:1] == ["--border"]:
        cases, folder = BORDER_CASES, BORDER_FOLDER
        arguments = arguments[1:]
    if arguments:
        folder = Path(arguments[0])
    folder.mkdir(parents=True, exist_ok=True)
    width = max(len(name) for name in cases) + 2
    for name in cases:
        result = write_case(folder, name, cases)
        print("%-*s %5d beats  clipped %d  singular %d"
              % (width, name, len(result.beats), result.window_clipped, result.singular))


if __name__ == "__main__":
    main()
