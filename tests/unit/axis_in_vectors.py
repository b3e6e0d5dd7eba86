#!/usr/bin/env python3
# Input side test vectors

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from pnce_model import (BEATS_PER_SYMBOL, PORTS, REG_CTRL, REG_DMRS_MASK, REG_LAMBDA,  # noqa: E402
                        REG_PTRS_CFG, REG_PTRS_MASK, REG_SCRAMBLING_ID, REG_SMOOTH_C0, REG_SMOOTH_C1,
                        REG_SMOOTH_C2, REG_WEIGHT_SHIFT, SUBARRAYS, SUBCARRIERS, WORDS, Instance,
                        gold_bits, pack_fields)

BEAT = 1
CONFIG = 2
RESET = 3
GAP = 5
CONTEXT = 8
CORR = 9
WORD = 10
COUNTS = 11
END = 15

DMRS_SYMBOLS = (2, 11)
PLAIN_SYMBOL = 13
EXTREMES = [-32768, -32767, -1, 0, 1, 32767]

# Stream plan: symbol number, length in beats (None = 3,168 with tlast on the last), reset before this beat,
# reset at the boundary followed by a start, style of samples
PLAN = [
    (2, None, None, False, 'channel'),
    (3, None, None, False, 'channel'),
    (4, 2000, None, False, 'channel'),
    (5, None, None, False, 'channel'),
    (11, 3172, None, False, 'channel'),
    (6, None, None, False, 'channel'),
    (2, None, None, False, 'extreme'),
    (7, None, None, False, 'extreme'),
    (13, None, None, False, 'channel'),
    (8, None, 1500, False, 'channel'),
    (9, None, None, False, 'channel'),
    (11, None, None, False, 'channel'),
    (12, None, None, False, 'channel'),
    (2, None, None, True, 'channel'),
    (3, None, None, False, 'channel'),
]


def record(kind, value):
    return '%080x' % ((kind << 312) | value)


def make_beats(rng, slot, number, nid, length, style):
    bits = gold_bits(slot, number, nid)
    user = (slot << 4) | number
    gains = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(PORTS)]
    beats = []
    for index in range(length):
        subcarrier = min(index >> 1, SUBCARRIERS - 1)
        n = subcarrier >> 1
        r_i, r_q = 1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]
        fields = []
        for field in range(8):
            port = field + 8 * (index & 1)
            if style == 'extreme' and rng.random() < 0.5:
                fields.append((rng.choice(EXTREMES), rng.choice(EXTREMES)))
                continue
            drift = (subcarrier * (port + 3)) % 4000 - 2000
            g_i, g_q = gains[port][0] + drift, gains[port][1] - drift
            value_i = g_i * r_i - g_q * r_q + rng.randint(-600, 600)
            value_q = g_i * r_q + g_q * r_i + rng.randint(-600, 600)
            fields.append((max(-32768, min(32767, value_i)), max(-32768, min(32767, value_q))))
        beats.append((int(index == length - 1), user, fields))
    return beats


def configure(instance, rng, style):
    values = {
        REG_DMRS_MASK: sum(1 << s for s in DMRS_SYMBOLS),
        REG_PTRS_MASK: 0x3FFF & ~(1 << PLAIN_SYMBOL),
        REG_PTRS_CFG: rng.choice([0, 23, rng.randint(0, 63)]) | (rng.randint(0, 1) << 8),
        REG_SCRAMBLING_ID: rng.randint(0, 65535),
        REG_LAMBDA: rng.randint(0, 65535),
        REG_WEIGHT_SHIFT: rng.randint(0, 63),
    }
    if style == 'extreme':
        values[REG_SMOOTH_C0], values[REG_SMOOTH_C1], values[REG_SMOOTH_C2] = 0x7FFF, 0x8000, 0x5A5A
    else:
        c0 = rng.randint(0, 0x1800)
        c2 = rng.randint(0, 0x1800)
        values[REG_SMOOTH_C0], values[REG_SMOOTH_C1], values[REG_SMOOTH_C2] = c0, 0x4000 - c0 - c2, c2
    for address, data in values.items():
        instance.apb_write(address, data)


def config_record(instance, start):
    cfg = instance.cfg
    value = (cfg.dmrs_mask | (cfg.ptrs_mask << 14) | (cfg.ptrs_offset << 28) | (cfg.ptrs_dense << 34) |
             (cfg.scrambling_id << 35) | (cfg.coef0 << 51) | (cfg.coef1 << 67) | (cfg.coef2 << 83) |
             (cfg.lambda_ << 99) | (cfg.weight_shift << 115) | (int(start) << 121))
    return record(CONFIG, value)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else 'vectors.txt'
    rng = random.Random(5318)
    instance = Instance()
    lines = []
    framing_total = 0

    # Configure and enable, which ends resync
    configure(instance, rng, 'channel')
    instance.apb_write(REG_CTRL, 1)
    lines.append(config_record(instance, True))

    for index, (number, length, reset_before, boundary_reset, style) in enumerate(PLAN):
        if boundary_reset:
            instance.reset_compute()
            lines.append(record(RESET, 60))
            instance.apb_write(REG_CTRL, 0)
            instance.apb_write(REG_CTRL, 1)
            lines.append(config_record(instance, True))
        elif index > 0:
            configure(instance, rng, style)
            lines.append(config_record(instance, False))
        if rng.random() < 0.5:
            lines.append(record(GAP, rng.choice([3, 20, 40, 120])))

        slot = rng.randint(0, 79)
        beats = make_beats(rng, slot, number, instance.cfg.scrambling_id, length or BEATS_PER_SYMBOL, style)
        for beat_index, (last, user, fields) in enumerate(beats):
            if beat_index == reset_before:
                lines.append(record(RESET, 60))
            elif beat_index == 700 and rng.random() < 0.5:
                lines.append(record(GAP, 50))
            lines.append(record(BEAT, (last << 267) | (user << 256) | pack_fields(fields)))

        # Run the model over the symbol as the input side closes it
        symbol = instance.accept_symbol(beats, reset_before)
        kind, est_valid, corr_i, corr_q, corr_p = instance.front_end(symbol)
        framing_total += int(symbol.reason == 'framing')
        check_words = int(kind == 'dmrs' and symbol.good)
        print('input vectors: symbol %d number %d slot %d %s good=%d tag=%d est_valid=%d' %
              (index, number, slot, kind, symbol.good, symbol.tag, est_valid))
        context = (symbol.tag | (symbol.good << 4) | (int(kind == 'dmrs') << 5) | (int(kind == 'ptrs') << 6) |
                   (est_valid << 7) | (symbol.cfg.lambda_ << 8) | (symbol.cfg.weight_shift << 24) |
                   (check_words << 30))
        lines.append(record(CONTEXT, context))
        for s in range(SUBARRAYS):
            value = ((corr_i[s] & ((1 << 42) - 1)) | ((corr_q[s] & ((1 << 42) - 1)) << 42) |
                     ((corr_p[s] & ((1 << 40) - 1)) << 84) | (s << 124))
            lines.append(record(CORR, value))
        if check_words:
            for port in range(PORTS):
                layer0, layer1 = instance.estimates[port]
                for address in range(WORDS):
                    word = 0
                    for slot_index, value in enumerate((layer0[2 * address], layer1[2 * address],
                                                        layer0[2 * address + 1], layer1[2 * address + 1])):
                        word |= (((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)) << (32 * slot_index)
                    lines.append(record(WORD, word | (address << 128) | (port << 136)))

    counters = instance.counters
    lines.append(record(COUNTS, counters.symbols | (counters.errors_register() << 32) | (framing_total << 64)))
    lines.append(record(END, 0))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('input vectors: %d records in %s' % (len(lines), path))


if __name__ == '__main__':
    main()
