# ============================================================================
# newton_vectors.py
# Newton step vectors from the model, with saturated solutions among them
# ============================================================================

"""Writes one line per pixel for tests/unit/newton_saturation_tb.v.

Each line holds, in hex: k1 k2 k3 p1 p2 (18 bits each), the target xd and yd
(20 bits each, also the guess), and the model's x', y' (20 bits each) and
singular flag. The draw is seeded, so the file is the same on every run.
Cases are kept so that each of x' and y' reaches both ends of its range, and
a share of plain, unsaturated steps is kept too.

    python3 tests/unit/newton_vectors.py OUT_FILE
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import lens_model as model  # noqa: E402

WANTED_PER_KIND = 4
PLAIN_CASES = 16


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: newton_vectors.py OUT_FILE")
    rng = random.Random(20261225)
    kinds = {"x_high": [], "x_low": [], "y_high": [], "y_low": [], "plain": []}
    for _ in range(200000):
        x = rng.randint(model.C_MIN, model.C_MAX)
        y = rng.randint(model.C_MIN, model.C_MAX)
        coefficients = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(5)]
        (x_new, y_new), singular = model.newton_step(x, y, x, y, coefficients)
        case = (coefficients, x, y, x_new, y_new, singular)
        if singular:
            continue
        if x_new == model.C_MAX:
            kinds["x_high"].append(case)
        elif x_new == model.C_MIN:
            kinds["x_low"].append(case)
        elif y_new == model.C_MAX:
            kinds["y_high"].append(case)
        elif y_new == model.C_MIN:
            kinds["y_low"].append(case)
        else:
            kinds["plain"].append(case)
        if all(len(kinds[k]) >= WANTED_PER_KIND for k in ("x_high", "x_low", "y_high", "y_low")) \
                and len(kinds["plain"]) >= PLAIN_CASES:
            break
    cases = []
    for kind, wanted in (("x_high", WANTED_PER_KIND), ("x_low", WANTED_PER_KIND), ("y_high", WANTED_PER_KIND),
                         ("y_low", WANTED_PER_KIND), ("plain", PLAIN_CASES)):
        if len(kinds[kind]) < wanted:
            sys.exit(f"newton_vectors.py: only {len(kinds[kind])} cases of kind {kind}")
        cases += kinds[kind][:wanted]
    with open(sys.argv[1], "w") as out:
        for coefficients, x, y, x_new, y_new, singular in cases:
            fields = [f"{value & 0x3FFFF:05x}" for value in coefficients]
            fields += [f"{x & 0xFFFFF:05x}", f"{y & 0xFFFFF:05x}", f"{x_new & 0xFFFFF:05x}",
                       f"{y_new & 0xFFFFF:05x}", f"{int(singular):x}"]
            out.write(" ".join(fields) + "\n")
    print(f"newton_vectors.py: {len(cases)} cases to {sys.argv[1]}")


if __name__ == "__main__":
    main()
