#!/usr/bin/env python3
# Slice unit test vectors

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from pnce_model import (BEATS_PER_SYMBOL, SUBCARRIERS, WORDS, Config, Instance,  # noqa: E402
                        SymbolIn, gold_bits)

CHANNEL = 2
SUBARRAYS = (CHANNEL, CHANNEL + 4)
PORTS = (2 * CHANNEL, 2 * CHANNEL + 1, 2 * CHANNEL + 8, 2 * CHANNEL + 9)
EXTREMES = [-32768, -32767, -1, 0, 1, 32767]

# Symbols of the test: kind, est_valid seen by the slice, corr_keep, style of samples, PTRS_DENSE, PTRS_OFFSET
# (offset 23 with the sparse pattern ends on subcarrier 1583)
PLAN = [
    ('dmrs', 0, 1, 'channel', 1, 5),
    ('ptrs', 1, 1, 'channel', 1, 0),
    ('dmrs', 1, 1, 'extreme', 0, 23),
    ('ptrs', 1, 1, 'extreme', 0, 23),
    ('ptrs', 1, 1, 'channel', 0, 63),
    ('ptrs', 0, 1, 'channel', 1, 7),
    ('ptrs', 1, 0, 'channel', 1, 9),
    ('plain', 1, 1, 'channel', 1, 11),
]


def sample(rng, style, gain, reference):
    if style == 'extreme' and rng.random() < 0.5:
        return rng.choice(EXTREMES), rng.choice(EXTREMES)
    noise_i = rng.randint(-600, 600)
    noise_q = rng.randint(-600, 600)
    value_i = gain[0] * reference[0] - gain[1] * reference[1] + noise_i
    value_q = gain[0] * reference[1] + gain[1] * reference[0] + noise_q
    return max(-32768, min(32767, value_i)), max(-32768, min(32767, value_q))


def make_symbol(rng, cfg, slot, number, style):
    bits = gold_bits(slot, number, cfg.scrambling_id)
    user = (slot << 4) | number
    beats = []
    gains = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(16)]
    for subcarrier in range(SUBCARRIERS):
        n = subcarrier >> 1
        reference = (1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1])
        fields = [[], []]
        for port in range(16):
            drift = (subcarrier * (port + 3)) % 4000 - 2000
            gain = (gains[port][0] + drift, gains[port][1] - drift)
            fields[port >> 3].append(sample(rng, style, gain, reference))
        last = subcarrier == SUBCARRIERS - 1
        beats.append((0, user, fields[0]))
        beats.append((int(last), user, fields[1]))
    return beats, bits


def field_word(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def sram_word(estimates, port, address):
    layer0, layer1 = estimates[port]
    word = 0
    for slot, value in enumerate((layer0[2 * address], layer1[2 * address],
                                  layer0[2 * address + 1], layer1[2 * address + 1])):
        word |= field_word(*value) << (32 * slot)
    return word


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else 'vectors.txt'
    rng = random.Random(20261222)
    instance = Instance()
    lines = ['%032x' % len(PLAN)]
    stored = {port: [0] * WORDS for port in PORTS}

    for index, (kind, est_valid, keep, style, dense, offset) in enumerate(PLAN):
        # Configure the symbol
        cfg = Config()
        cfg.scrambling_id = rng.randint(0, 65535)
        cfg.ptrs_offset = offset
        cfg.ptrs_dense = dense
        if style == 'extreme':
            cfg.coef0, cfg.coef1, cfg.coef2 = 0x7FFF, 0x8000, 0x5A5A
        else:
            cfg.coef0 = rng.randint(0, 0x1800)
            cfg.coef2 = rng.randint(0, 0x1800)
            cfg.coef1 = (0x4000 - cfg.coef0 - cfg.coef2 + rng.randint(-256, 256)) & 0xFFFF
        slot = rng.randint(0, 79)
        number = rng.randint(0, 13)
        beats, bits = make_symbol(rng, cfg, slot, number, style)
        symbol = SymbolIn(beats, cfg, False)
        print('slice vectors: symbol %d %s est_valid=%d keep=%d slot=%d symbol=%d nid=%d offset=%d dense=%d'
              % (index, kind, est_valid, keep, slot, number, cfg.scrambling_id, cfg.ptrs_offset, cfg.ptrs_dense))

        # Run the model
        corr = ([0] * 8, [0] * 8, [0] * 8)
        if kind == 'dmrs':
            instance.estimate(symbol)
            for port in PORTS:
                stored[port] = [sram_word(instance.estimates, port, a) for a in range(WORDS)]
        elif kind == 'ptrs' and est_valid and keep:
            corr = instance.correlate(symbol)

        # Header: kind, est_valid, keep and the coefficients
        header = ((cfg.coef2 << 48) | (cfg.coef1 << 32) | (cfg.coef0 << 16) |
                  (keep << 3) | (est_valid << 2) | (int(kind == 'ptrs') << 1) | int(kind == 'dmrs'))
        lines.append('%032x' % header)

        # Beats of the channel, with the flags the input slice would give
        ptrs_set = set(cfg.ptrs_subcarriers())
        for beat in range(BEATS_PER_SYMBOL):
            subcarrier = beat >> 1
            n = subcarrier >> 1
            fields = beats[beat][2]
            data = field_word(*fields[2 * CHANNEL]) | (field_word(*fields[2 * CHANNEL + 1]) << 32)
            flags = (int(subcarrier in ptrs_set) << 2) | (bits[2 * n] << 1) | bits[2 * n + 1]
            lines.append('%032x' % ((flags << 64) | data))

        # Expected correlation of both subarrays, then every word of the four SRAMs
        for subarray in SUBARRAYS:
            value = (((corr[0][subarray] & ((1 << 42) - 1)) << 82) |
                     ((corr[1][subarray] & ((1 << 42) - 1)) << 40) |
                     (corr[2][subarray] & ((1 << 40) - 1)))
            lines.append('%032x' % value)
        for port in PORTS:
            for address in range(WORDS):
                lines.append('%032x' % stored[port][address])

    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('slice vectors: %d lines in %s' % (len(lines), path))


if __name__ == '__main__':
    main()
