#!/usr/bin/env python3
# CORDIC unit test vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pnce_model import atan2_cordic, sincos_cordic  # noqa: E402

INPUT_BITS = 45
FULL_SCALE = 1 << (INPUT_BITS - 1)


def vector_corners():
    edges = [0, 1, -1, 2, -2, (1 << 21), -(1 << 21), (1 << 22) - 1, 1 << 22, -(1 << 22), -(1 << 22) - 1,
             (1 << 23) - 1, -(1 << 23) + 1, 1 << 41, -(1 << 41), (1 << 41) - 1, FULL_SCALE - 1, -FULL_SCALE]
    cases = [(x, y) for x in edges for y in edges]

    # Near the negative real axis, where the angle wraps at half a turn
    for magnitude in (1, 1000, 1 << 20, 1 << 30, 1 << 43):
        for y in (-2, -1, 0, 1, 2):
            cases.append((-magnitude, y))
    return cases


def random_vector(generator):
    # Log-uniform magnitudes reach every scaling step
    length = generator.randint(0, INPUT_BITS - 1)
    x = generator.randrange(-(1 << length), 1 << length) if length else 0
    if generator.random() < 0.5:
        y = generator.randrange(-(1 << length), 1 << length) if length else 0
    else:
        other = generator.randint(0, INPUT_BITS - 1)
        y = generator.randrange(-(1 << other), 1 << other) if other else 0
    return max(-FULL_SCALE, x), max(-FULL_SCALE, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    mask = (1 << INPUT_BITS) - 1
    lines = []

    # Vectoring: corners, then random vectors
    vectors = vector_corners()
    vectors += [random_vector(generator) for _ in range(options.random)]
    for x, y in vectors:
        angle = atan2_cordic(x, y)
        lines.append("0 %012x %012x 0000 %04x 0000 0000" % (x & mask, y & mask, angle))

    # Rotation: every phase of the turn
    for phase in range(1 << 16):
        cos, sin = sincos_cordic(phase)
        lines.append("1 %012x %012x %04x 0000 %04x %04x"
                     % (generator.getrandbits(INPUT_BITS), generator.getrandbits(INPUT_BITS), phase,
                        cos & 0xFFFF, sin & 0xFFFF))

    # Mix both modes in one stream
    generator.shuffle(lines)
    with open(options.output, "w") as output:
        output.write("%d\n" % len(lines))
        output.write("\n".join(lines) + "\n")
    print("cordic_vectors: %d vectors in %s" % (len(lines), options.output))


if __name__ == "__main__":
    main()
