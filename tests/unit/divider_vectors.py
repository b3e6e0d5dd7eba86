#!/usr/bin/env python3
# Divider unit test vectors

import argparse
import random

QUOTIENT_LIMIT = 1 << 17


def gain_case(weight, lam):
    return weight << 16, weight + lam


def mean_case(dividend, divisor):
    return dividend, divisor


def corners():
    cases = []

    # Gains: zero weight, LAMBDA = 0, full-scale weight
    for weight in (1, 2, 255, 65535, 65536, (1 << 31) - 1, (1 << 32) - 1):
        for lam in (0, 1, 0x100, 0xFFFF):
            cases.append(gain_case(weight, lam))
    for lam in (1, 0x100, 0xFFFF):
        cases.append(gain_case(0, lam))

    # Means: quotients next to the saturation points and the detection limit
    for divisor in (1, 2, 3, 1000, (1 << 23) + 5, (1 << 24) - 1):
        for quotient in (0, 1, 32766, 32767, 32768, 32769, 65535, 65536, QUOTIENT_LIMIT - 1, QUOTIENT_LIMIT,
                         QUOTIENT_LIMIT + 1):
            for remainder in (0, divisor - 1):
                dividend = quotient * divisor + remainder
                if dividend < (1 << 40):
                    cases.append(mean_case(dividend, divisor))
    for divisor in (1, 7, (1 << 24) - 1):
        cases.append(mean_case((1 << 40) - 1, divisor))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    cases = corners()
    for _ in range(options.random):
        if generator.random() < 0.5:
            weight = generator.getrandbits(generator.randint(1, 32))
            cases.append(gain_case(weight, generator.getrandbits(16)))
        else:
            divisor = generator.getrandbits(generator.randint(1, 24)) or 1
            dividend = generator.getrandbits(generator.randint(1, 40))
            cases.append(mean_case(dividend, divisor))

    # Exact quotient below 2^17, else only the top bit is defined
    lines = []
    for dividend, divisor in cases:
        if divisor == 0:
            continue
        quotient = dividend // divisor
        if quotient < QUOTIENT_LIMIT:
            lines.append("%012x %09x %05x 1" % (dividend, divisor, quotient))
        else:
            lines.append("%012x %09x %05x 0" % (dividend, divisor, QUOTIENT_LIMIT))
    with open(options.output, "w") as output:
        output.write("%d\n" % len(lines))
        output.write("\n".join(lines) + "\n")
    print("divider_vectors: %d vectors in %s" % (len(lines), options.output))


if __name__ == "__main__":
    main()
