#!/usr/bin/env python3
# Reference sequence vectors for the generator testbench

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pnce_model import SUBCARRIERS, gold_bits

CORNERS = [
    (0, 0, 0),
    (79, 13, 65535),
    (79, 13, 0),
    (0, 0, 65535),
    (1, 2, 1),
    (40, 7, 0x8000),
    (12, 2, 0x1FFF),
    (65, 11, 0x2000),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    # Pick the symbol contexts
    generator = random.Random(options.seed)
    cases = list(CORNERS)
    for _ in range(options.random):
        cases.append((generator.randrange(80), generator.randrange(14), generator.randrange(1 << 16)))

    # Write one context line and one bit line per case, c(0) first
    with open(options.output, "w") as output:
        output.write("%d\n" % len(cases))
        for slot, symbol, nid in cases:
            bits = gold_bits(slot, symbol, nid, SUBCARRIERS)
            output.write("%02x %x %04x\n" % (slot, symbol, nid))
            output.write("".join(str(bit) for bit in bits) + "\n")
    print("refgen_vectors: %d cases written to %s" % (len(cases), options.output))


if __name__ == "__main__":
    main()
