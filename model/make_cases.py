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
    writes.append((lens_model.CTRL_ADDRESS, 1))
    return writes


def camera(coefficients, focal, centre, first_column, tiles, output_focal=None, source=(3840, 2160),
           fs_base=WORKLOAD_BASE, fs_stride=15360):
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


def write_case(folder, name):
    writes, pattern = CASES[name]()
    lines, result = case_lines(name, writes, pattern)
    (folder / (name + ".hex")).write_text("\n".join(lines) + "\n")
    return result


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_FOLDER
    folder.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        result = write_case(folder, name)
        print("%-18s %5d beats  clipped %d  singular %d"
              % (name, len(result.beats), result.window_clipped, result.singular))


if __name__ == "__main__":
    main()
