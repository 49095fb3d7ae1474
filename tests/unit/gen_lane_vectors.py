import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from pue_model import pack, rhe, sat, update  # noqa: E402

LOW = -(1 << 15)
HIGH = (1 << 15) - 1
EDGES = [LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH]

# Least number of vectors of each kind that a file must hold.
MINIMUM = {
    "product saturated": 200,
    "difference saturated": 200,
    "rounding tie": 200,
    "zero": 1000,
}


def full(generator):
    return generator.randint(LOW, HIGH)


def large(generator):
    """A value near full scale, either sign."""
    value = generator.randint(1 << 14, HIGH)
    return value if generator.random() < 0.5 else -value - generator.randint(0, 1)


def unit(generator):
    """A value below one in Q2.13, as in an ordinary precoder."""
    return generator.randint(-(1 << 13), (1 << 13) - 1)


def edge(generator):
    return generator.choice(EDGES)


def tie_pair(generator):
    """Two factors whose product has exactly half an LSB below bit 13."""
    shift = generator.randint(0, 12)
    first = generator.randrange(1, 1 << (15 - shift), 2) << shift
    second = generator.randrange(1, 1 << (3 + shift), 2) << (12 - shift)
    first = first if generator.random() < 0.5 else -first
    second = second if generator.random() < 0.5 else -second
    return max(LOW, min(HIGH, first)), max(LOW, min(HIGH, second))


def draw(generator, kind):
    """Operands (x, c, p) as (re, im) pairs for one vector of the given kind."""
    if kind == "uniform":
        return [(full(generator), full(generator)) for _ in range(3)]
    if kind == "unit":
        return [(unit(generator), unit(generator)) for _ in range(3)]
    if kind == "large":
        x = (full(generator), full(generator))
        return [x, (large(generator), large(generator)), (large(generator), large(generator))]
    if kind == "edge":
        pick = [edge, full, unit]
        return [(generator.choice(pick)(generator), generator.choice(pick)(generator)) for _ in range(3)]
    if kind == "extreme":
        x = (edge(generator), edge(generator))
        return [x, (unit(generator) * 2, unit(generator) * 2), (unit(generator) * 2, unit(generator) * 2)]
    # Rounding ties: one product carries the half LSB, the other is a multiple of 2^13.
    c_re, p_re = tie_pair(generator)
    c_im = generator.randint(-4, 3) << 13
    p_im = full(generator)
    if generator.random() < 0.5:
        return [(full(generator), full(generator)), (c_re, c_im), (p_re, p_im)]
    return [(full(generator), full(generator)), (c_re, c_im), (p_im, p_re)]


KINDS = ["uniform", "unit", "large", "edge", "extreme", "tie"]
WEIGHTS = [30, 25, 15, 10, 10, 10]


def classify(x, c, p):
    """Kinds of corner case that a vector reaches."""
    found = set()
    sums = [c[0] * p[0] - c[1] * p[1], c[0] * p[1] + c[1] * p[0]]
    for value in sums:
        if (value & 0x1FFF) == 0x1000:
            found.add("rounding tie")
    rounded = [rhe(value, 13) for value in sums]
    for value in rounded:
        if value != sat(value, 16):
            found.add("product saturated")
    m = [sat(value, 16) for value in rounded]
    for difference in (x[0] - m[0], x[1] - m[1]):
        if difference != sat(difference, 16):
            found.add("difference saturated")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write random update-lane vectors with results from the reference model.")
    parser.add_argument("--count", type=int, default=24000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    counts = {name: 0 for name in MINIMUM}
    lines = []
    for _ in range(arguments.count):
        kind = generator.choices(KINDS, WEIGHTS)[0]
        x, c, p = draw(generator, kind)
        zero = generator.random() < 0.08
        if zero:
            y = (0, 0)
            counts["zero"] += 1
        else:
            y = update(x, c, p)
            for name in classify(x, c, p):
                counts[name] += 1
        lines.append(f"{pack(*x):08x} {pack(*c):08x} {pack(*p):08x} {int(zero)} {pack(*y):08x}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")

    short = [name for name, least in MINIMUM.items() if counts[name] < least]
    for name, count in counts.items():
        print(f"{name}: {count}")
    print(f"wrote {len(lines)} vectors to {arguments.output}")
    if short:
        print(f"too few vectors of kind: {', '.join(short)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
