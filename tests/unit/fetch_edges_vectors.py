# ============================================================================
# fetch_edges_vectors.py
# Fetch windows off the frame edges, from the model
# ============================================================================

"""Writes the cases of tests/unit/fetch_edges_tb.v.

The first line gives the number of cases. Each case is then one line, in hex
with signed values as 13-bit two's complement:

    NAME WIDTH HEIGHT FS_BASE FS_STRIDE MIN_IX MAX_IX MIN_IY MAX_IY WL NW RT NR CLIP_X CLIP_Y

followed by NR lines, one per window row from the top, of the request's byte
address and beat count. A box whose window has no word inside the frame
(last column left of the first) has no window in the model, and is refused
rather than written.

    python3 tests/unit/fetch_edges_vectors.py OUT_FILE
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import lens_model as model  # noqa: E402

RANDOM_CASES = 24

# Width, height, FS_BASE and FS_STRIDE of each frame
FRAMES = {
    "vga": (640, 48, 0x10000000, 0x00A00),
    "narrow": (100, 37, 0x23456780, 0x001A0),
    "wrap": (1920, 1080, 0xFFE00000, 0x02000),
}

# Boxes as (frame, name, min ix, max ix, min iy, max iy). The source map
# clamps ix to -2..W and iy to -1..H, so the limit cases are the furthest
# that a frame can reach. The others go beyond, which only a unit test drives.
CASES = [
    ("vga", "inside", 100, 150, 10, 20),
    ("vga", "above_limit", 200, 230, -1, -1),
    ("vga", "above_far", 200, 230, -60, -50),
    ("vga", "below_limit", 300, 330, 48, 48),
    ("vga", "below_first", 300, 330, 49, 52),
    ("vga", "below_far", 300, 330, 200, 215),
    ("vga", "left_limit", -2, -2, 20, 24),
    ("vga", "left_far", -900, -6, 20, 24),
    ("vga", "right_limit", 640, 640, 20, 24),
    ("vga", "right_far", 642, 3000, 20, 24),
    ("vga", "part_top", 100, 140, -1, 12),
    ("vga", "part_bottom", 100, 140, 40, 48),
    ("vga", "part_left", -2, 40, 20, 30),
    ("vga", "part_right", 600, 640, 20, 30),
    ("vga", "part_top_left", -2, 30, -1, 10),
    ("vga", "part_top_right", 610, 640, -1, 10),
    ("vga", "part_bottom_left", -2, 30, 40, 48),
    ("vga", "part_bottom_right", 610, 640, 40, 48),
    ("vga", "above_left", -50, -6, -30, -20),
    ("vga", "above_right", 641, 900, -30, -20),
    ("vga", "below_left", -50, -6, 60, 70),
    ("vga", "below_right", 641, 900, 60, 70),
    ("vga", "whole_frame", -2, 640, -1, 48),
    ("vga", "below_clipped", 100, 200, 49, 150),
    ("vga", "above_clipped", 100, 110, -120, -10),
    ("narrow", "right_far", 106, 2000, 5, 9),
    ("narrow", "part_right", 80, 100, 5, 9),
    ("narrow", "above", 40, 60, -9, -3),
    ("narrow", "below", 40, 60, 38, 45),
    ("narrow", "left", -30, -6, 10, 12),
    ("narrow", "part_top_left", -2, 20, -1, 6),
    ("narrow", "part_bottom_right", 90, 100, 30, 37),
    ("narrow", "below_right", 104, 300, 40, 41),
    ("narrow", "whole_frame", -2, 100, -1, 37),
    ("wrap", "inside", 900, 960, 500, 540),
    ("wrap", "part_bottom_right", 1900, 1920, 1070, 1080),
    ("wrap", "below_far", 1900, 1920, 2000, 2040),
    ("wrap", "above_left", -400, -6, -300, -250),
    ("wrap", "whole_frame", -2, 1920, -1, 1080),
]


def window_of(width, height, base, stride, box):
    tile_window = model.window(*box, width)
    if tile_window.words < 1:
        return None
    requests = []
    for offset in range(tile_window.rows):
        row = model.clamp(tile_window.row_top + offset, 0, height - 1)
        address = (base + row * stride + 32 * tile_window.word_left) & 0xFFFFFFFF
        requests.append((address, 2 * tile_window.words))
    return tile_window, requests


def random_cases(rng):
    # Boxes anywhere from one frame left of and above the frame to one
    # frame right of and below it, redrawn while the model has no window
    cases = []
    names = list(FRAMES)
    while len(cases) < RANDOM_CASES:
        frame = names[len(cases) % len(names)]
        width, height = FRAMES[frame][:2]
        min_ix = rng.randint(-min(width, 1500), min(2 * width, 3000))
        min_iy = rng.randint(-min(height, 1500), min(2 * height, 3000))
        box = (min_ix, min_ix + rng.randint(0, 100), min_iy, min_iy + rng.randint(0, 90))
        if window_of(width, height, 0, 0, box) is not None:
            cases.append((frame, f"random_{len(cases)}", *box))
    return cases


def hex13(value):
    return f"{value & 0x1FFF:04x}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fetch_edges_vectors.py OUT_FILE")
    rng = random.Random(1617)
    cases = CASES + random_cases(rng)
    lines = [f"cases {len(cases)}"]
    for frame, name, *box in cases:
        width, height, base, stride = FRAMES[frame]
        if not all(-4093 <= value <= 4095 for value in box):
            sys.exit(f"fetch_edges_vectors.py: box of {frame}_{name} exceeds 13 bits")
        result = window_of(width, height, base, stride, box)
        if result is None:
            sys.exit(f"fetch_edges_vectors.py: the model has no window for {frame}_{name}")
        tile_window, requests = result
        fields = [f"{frame}_{name}", f"{width:03x}", f"{height:03x}", f"{base:08x}", f"{stride:05x}"]
        fields += [hex13(value) for value in box]
        fields += [f"{tile_window.word_left:03x}", f"{tile_window.words:x}", hex13(tile_window.row_top),
                   f"{tile_window.rows:02x}", f"{int(tile_window.clip_x):x}", f"{int(tile_window.clip_y):x}"]
        lines.append(" ".join(fields))
        lines += [f"{address:08x} {beats:02x}" for address, beats in requests]
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"fetch_edges_vectors.py: {len(cases)} cases to {sys.argv[1]}")


if __name__ == "__main__":
    main()
