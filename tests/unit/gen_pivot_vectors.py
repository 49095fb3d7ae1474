import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from pue_model import SEED_TABLE, SMALL_LIMIT, pack, pack_word, pivot, rhe, sat, scale_column  # noqa: E402

LOW = -(1 << 15)
HIGH = (1 << 15) - 1
EDGES = [LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH]
HALF = 1 << 12  # |d| = 1/2 in Q2.13

# Least number of diagonals of each kind that the pivot file must hold.
PIVOT_MINIMUM = {
    "small": 2000,
    "not small": 10000,
    "near threshold": 2000,
    "just small": 200,
    "just not small": 200,
    "zero": 1,
    "full scale": 200,
    "rounding tie": 100,
}

# Least number of scaled values of each kind that the column file must hold.
COLUMN_MINIMUM = {
    "small column": 200,
    "scaled column": 2000,
    "saturated": 200,
    "rounding tie": 200,
}


def full(generator):
    return generator.randint(LOW, HIGH)


def polar(generator, radius):
    """A diagonal of about the given magnitude at a random angle."""
    angle = generator.uniform(0, 2 * math.pi)
    a = round(radius * math.cos(angle))
    b = round(radius * math.sin(angle))
    return max(LOW, min(HIGH, a)), max(LOW, min(HIGH, b))


def draw_diagonal(generator, kind):
    if kind == "uniform":
        return full(generator), full(generator)
    if kind == "magnitude":
        # log-uniform magnitude from below the threshold to full scale, so every shift and seed is reached
        return polar(generator, 2 ** generator.uniform(10, 15.5))
    if kind == "threshold":
        a, b = polar(generator, HALF)
        return a + generator.randint(-3, 3), b + generator.randint(-3, 3)
    if kind == "axis":
        value = generator.choice([HALF - 1, HALF, HALF + 1, -HALF, -HALF - 1, -HALF + 1])
        value = value if generator.random() < 0.7 else full(generator)
        return (value, generator.randint(-2, 2)) if generator.random() < 0.5 else (generator.randint(-2, 2), value)
    if kind == "edge":
        return generator.choice(EDGES), generator.choice(EDGES + [full(generator)])
    if kind == "power":
        # powers of two and small odd multiples give exact products and rounding ties
        a = generator.choice([1, 3, 5, 7]) << generator.randint(9, 13)
        b = generator.choice([0, 0, 1, 3]) << generator.randint(9, 13)
        a = a if generator.random() < 0.5 else -a
        b = b if generator.random() < 0.5 else -b
        return max(LOW, min(HIGH, a)), max(LOW, min(HIGH, b))
    if kind == "tie":
        # a part with many trailing zeros, redrawn until a product lies half way between two results
        for _ in range(1000):
            shift = generator.randint(11, 15)
            a = max(LOW, min(HIGH, generator.randrange(1, 1 << (16 - shift), 2) << shift))
            a = a if generator.random() < 0.5 else -a
            b = full(generator)
            a, b = (a, b) if generator.random() < 0.5 else (b, a)
            if rounding_tie(a, b):
                break
        return a, b
    return generator.randint(-HALF, HALF), generator.randint(-HALF, HALF)


DIAGONAL_KINDS = ["uniform", "magnitude", "threshold", "axis", "edge", "power", "inside", "tie"]
DIAGONAL_WEIGHTS = [25, 30, 15, 5, 5, 9, 10, 1]


def classify_pivot(a, b, small):
    found = {"small" if small else "not small"}
    m = a * a + b * b
    if abs(m - SMALL_LIMIT) < (1 << 16):
        found.add("near threshold")
    if SMALL_LIMIT - (1 << 14) <= m < SMALL_LIMIT:
        found.add("just small")
    if SMALL_LIMIT <= m < SMALL_LIMIT + (1 << 14):
        found.add("just not small")
    if a == 0 and b == 0:
        found.add("zero")
    if LOW in (a, b):
        found.add("full scale")
    return found


def rounding_tie(a, b):
    """True if a * y1 or -b * y1 lies exactly half way between two results."""
    m = a * a + b * b
    if m < SMALL_LIMIT:
        return False
    s = 31 - (m.bit_length() - 1)
    sh = 23 - s
    half = 1 << (sh - 1)
    mask = (1 << sh) - 1
    y1 = newton_y1(m, s)
    return ((a * y1) & mask) == half or ((-b * y1) & mask) == half


def newton_y1(m, s):
    """y1 of the model's Newton-Raphson step, for counting rounding ties."""
    mn = m << s
    y0 = SEED_TABLE[(mn >> 23) & 0xFF]
    t = (mn >> 14) * y0
    ef = ((1 << 30) - t) >> 11
    return (y0 * ef) >> 10


def write_pivot(generator, count, path):
    counts = {name: 0 for name in PIVOT_MINIMUM}
    shifts = set()
    indexes = set()
    lines = []
    for _ in range(count):
        kind = generator.choices(DIAGONAL_KINDS, DIAGONAL_WEIGHTS)[0]
        a, b = draw_diagonal(generator, kind)
        small, r_re, r_im = pivot(a, b)
        for name in classify_pivot(a, b, small):
            counts[name] += 1
        if not small:
            m = a * a + b * b
            s = 31 - (m.bit_length() - 1)
            shifts.add(s)
            indexes.add(((m << s) >> 23) & 0xFF)
            if rounding_tie(a, b):
                counts["rounding tie"] += 1
        lines.append(f"{pack(a, b):08x} {int(small)} {r_re & 0x3FFFF:05x} {r_im & 0x3FFFF:05x}")
    path.write_text("\n".join(lines) + "\n")

    problems = [f"too few diagonals of kind {name}" for name, least in PIVOT_MINIMUM.items() if counts[name] < least]
    if len(shifts) < 8:
        problems.append(f"only {len(shifts)} of 8 normalize shifts reached")
    if len(indexes) < 256:
        problems.append(f"only {len(indexes)} of 256 seed indexes reached")
    for name, value in counts.items():
        print(f"pivot {name}: {value}")
    print(f"wrote {len(lines)} diagonals to {path}")
    return problems


def draw_entry(generator):
    kind = generator.random()
    if kind < 0.6:
        return full(generator), full(generator)
    if kind < 0.8:
        return generator.randint(-(1 << 13), (1 << 13) - 1), generator.randint(-(1 << 13), (1 << 13) - 1)
    if kind < 0.9:
        return generator.choice(EDGES), generator.choice(EDGES)
    # odd values against a power-of-two pivot give rounding ties
    return generator.randrange(LOW + 1, HIGH, 2), generator.randrange(LOW + 1, HIGH, 2)


def write_columns(generator, count, path):
    counts = {name: 0 for name in COLUMN_MINIMUM}
    lines = []
    for _ in range(count):
        k = generator.randrange(16)
        column = [draw_entry(generator) for _ in range(16)]
        kind = generator.choices(DIAGONAL_KINDS, DIAGONAL_WEIGHTS)[0]
        column[k] = draw_diagonal(generator, kind)
        small, r_re, r_im = pivot(*column[k])
        scaled = scale_column(column, r_re, r_im, small)

        if small:
            counts["small column"] += 1
        else:
            counts["scaled column"] += 1
            for pr, pi in column:
                for value in (pr * r_re - pi * r_im, pr * r_im + pi * r_re):
                    if (value & 0x7FFF) == 0x4000:
                        counts["rounding tie"] += 1
                    if rhe(value, 15) != sat(rhe(value, 15), 16):
                        counts["saturated"] += 1

        raw_words = [pack_word([pack(*column[4 * w + q]) for q in range(4)]) for w in range(4)]
        scaled_words = [pack_word([pack(*scaled[4 * w + q]) for q in range(4)]) for w in range(4)]
        fields = [f"{k:x}", f"{int(small)}"] + [f"{word:032x}" for word in raw_words + scaled_words]
        lines.append(" ".join(fields))
    path.write_text("\n".join(lines) + "\n")

    problems = [f"too few values of kind {name}" for name, least in COLUMN_MINIMUM.items() if counts[name] < least]
    for name, value in counts.items():
        print(f"column {name}: {value}")
    print(f"wrote {len(lines)} columns to {path}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Write random pivot and column-scaler vectors with results from the reference model.")
    parser.add_argument("--diagonals", type=int, default=24000)
    parser.add_argument("--columns", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True,
                        help="folder for pivot_vectors.txt and column_vectors.txt")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    arguments.output.mkdir(parents=True, exist_ok=True)
    problems = write_pivot(generator, arguments.diagonals, arguments.output / "pivot_vectors.txt")
    problems += write_columns(generator, arguments.columns, arguments.output / "column_vectors.txt")
    for problem in problems:
        print(problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
