#!/usr/bin/env python3
# Solver and cascade unit test vectors

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pnce_model import SolverState, signed, solver_finish, solver_local, sincos_cordic  # noqa: E402

SUBARRAYS = 8
CORR_BITS = 42
POWER_BITS = 40

# West sum modes
WEST_NONE = 0
WEST_RIGHT = 1
WEST_WRONG = 2

# Total modes
TOTAL_NONE = 0
TOTAL_RIGHT = 1
TOTAL_WRONG_THEN_RIGHT = 2
TOTAL_WRONG = 3
TOTAL_LATE = 4


def mask(value, bits):
    return value & ((1 << bits) - 1)


def log_uniform(generator, bits):
    length = generator.randint(0, bits)
    return generator.getrandbits(length) if length else 0


def correlations(generator, style):
    """Return corr_i, corr_q, corr_p for one symbol."""
    top = (1 << (CORR_BITS - 1)) - 1
    if style == "zero":
        return [0] * SUBARRAYS, [0] * SUBARRAYS, [0] * SUBARRAYS
    if style == "full":
        corr_i = [generator.choice([-(top + 1), top, 0]) for _ in range(SUBARRAYS)]
        corr_q = [generator.choice([-(top + 1), top, 0]) for _ in range(SUBARRAYS)]
        corr_p = [generator.choice([(1 << POWER_BITS) - 1, 0, 1]) for _ in range(SUBARRAYS)]
        return corr_i, corr_q, corr_p
    if style == "wrap":
        # Phases on both sides of half a turn
        corr_i, corr_q = [], []
        for _ in range(SUBARRAYS):
            magnitude = generator.randint(1 << 20, 1 << 40)
            corr_i.append(-magnitude)
            corr_q.append(generator.choice([-1, 1]) * generator.randint(0, magnitude >> 12))
        corr_p = [log_uniform(generator, POWER_BITS) for _ in range(SUBARRAYS)]
        return corr_i, corr_q, corr_p

    # A common phase with small offsets per subarray
    common = generator.random() * 2 * math.pi
    corr_i, corr_q, corr_p = [], [], []
    for _ in range(SUBARRAYS):
        amplitude = log_uniform(generator, CORR_BITS - 2)
        angle = common + generator.gauss(0, 0.2)
        corr_i.append(int(amplitude * math.cos(angle)))
        corr_q.append(int(amplitude * math.sin(angle)))
        corr_p.append(log_uniform(generator, POWER_BITS))
    return corr_i, corr_q, corr_p


def pick_settings(generator):
    lam = generator.choice([0, 1, 0x100, 0x100, 0x100, 0xFFFF, generator.getrandbits(16)])
    shift = generator.choice([0, 0, 4, 8, 16, 31, 32, 39, 40, 63, generator.randint(0, 63)])
    return lam, shift


def pick_part(generator):
    """Return (num, den, anchor) of a neighbour's share."""
    choice = generator.random()
    if choice < 0.15:
        return 0, 0, generator.randint(0, 1)
    if choice < 0.25:
        # Large sums that saturate the mean
        den = generator.randint(1, 64)
        return generator.choice([-1, 1]) * generator.randint(1 << 36, 1 << 37), den, generator.randint(0, 1)
    den = log_uniform(generator, 22)
    return den * generator.randint(-3000, 3000), den, generator.randint(0, 1)


def make_segment(generator, position, symbols):
    state = SolverState()
    est_valid = 0
    counts = {"west": 0, "total": 0, "drop": 0}
    cases = {"contributing": 0, "restart": 0, "acquire": 0, "dmrs_ref": 0, "dmrs_lost": 0, "den_zero": 0,
             "mean_high": 0, "mean_low": 0, "timeout_ref": 0}
    records = []
    takes_west = position in (0, 2)
    closes_chain = position in (2, 3)

    for index in range(symbols):
        tag = generator.randint(0, 13)

        # Kind and estimate state
        roll = generator.random()
        kind = "dmrs" if roll < 0.15 else ("plain" if roll < 0.3 else "ptrs")
        good = 1 if generator.random() < 0.9 else 0
        if kind == "dmrs" and good:
            est_valid = 1
        if generator.random() < 0.05:
            est_valid = 0
        dmrs = 1 if kind == "dmrs" else 0
        ptrs = 1 if kind == "ptrs" or (kind == "dmrs" and generator.random() < 0.3) else 0

        lam, shift = pick_settings(generator)
        style = generator.choices(["normal", "zero", "full", "wrap"], [0.75, 0.08, 0.07, 0.1])[0]
        corr_i, corr_q, corr_p = correlations(generator, style)
        local = solver_local(corr_i, corr_q, corr_p, state, {"lambda": lam, "weight_shift": shift}, kind, est_valid,
                             good)

        # Cascade events
        west_mode = generator.choices([WEST_RIGHT, WEST_NONE, WEST_WRONG], [0.8, 0.1, 0.1])[0]
        total_mode = generator.choices([TOTAL_RIGHT, TOTAL_NONE, TOTAL_WRONG_THEN_RIGHT, TOTAL_WRONG, TOTAL_LATE],
                                       [0.7, 0.07, 0.1, 0.06, 0.07])[0]
        west_delay = generator.randint(0, 200)
        total_delay = generator.randint(2, 60)
        ready_delay = generator.choice([0, 0, 1, 2, generator.randint(0, 40)])
        west = pick_part(generator)
        east = pick_part(generator)
        if state.tp_valid and generator.random() < 0.85:
            phase = state.theta_prev
        else:
            phase = generator.getrandbits(16)

        # Running sum sent east
        own = (local.num, local.den, local.anchor)
        if takes_west and west_mode == WEST_RIGHT:
            joined = (own[0] + west[0], own[1] + west[1], own[2] | west[2])
        else:
            joined = own
            if takes_west:
                counts["west"] += 1
                if west_mode == WEST_WRONG:
                    counts["drop"] += 1
        joined = (signed(joined[0], 40), mask(joined[1], 24), joined[2])

        # Total as the chain returns it
        if closes_chain:
            total_mode = TOTAL_RIGHT
            total = (joined[0], joined[1], state.theta_prev if state.tp_valid else 0, joined[2])
        else:
            total = (signed(joined[0] + east[0], 40), mask(joined[1] + east[1], 24), phase, joined[2] | east[2])
            if total_mode in (TOTAL_WRONG_THEN_RIGHT, TOTAL_WRONG, TOTAL_LATE):
                counts["drop"] += 1
            if total_mode in (TOTAL_NONE, TOTAL_WRONG, TOTAL_LATE):
                counts["total"] += 1
        before = SolverState(state.theta_prev, state.tp_valid, state.ref, state.ref_valid)
        if total_mode in (TOTAL_RIGHT, TOTAL_WRONG_THEN_RIGHT):
            result = solver_finish(total[0], total[1], total[2], total[3], local, state)
            cases["restart"] += result.origin_restart
            cases["den_zero"] += total[1] == 0
            cases["mean_high"] += result.mean == 32767
            cases["mean_low"] += result.mean == -32768
            if kind == "dmrs" and good:
                cases["dmrs_ref" if state.ref_valid else "dmrs_lost"] += 1
            elif not before.ref_valid or result.origin_restart:
                cases["acquire"] += state.ref_valid
        else:
            result = solver_finish(0, 0, 0, 0, local, state, timeout=True)
            cases["timeout_ref"] += state.ref_valid
        cases["contributing"] += local.contributing

        phasors = [sincos_cordic(phi) for phi in result.phi]
        records.append([
            "%x %x %x %x %x %04x %02x %x %x %03x %03x %04x %02x"
            % (tag, good, dmrs, ptrs, est_valid, lam, shift, west_mode, total_mode, west_delay, total_delay,
               phase, ready_delay),
            "%010x %06x %x %010x %06x %x" % (mask(west[0], 40), west[1], west[2], mask(east[0], 40), east[1], east[2]),
            " ".join(["%011x" % mask(value, CORR_BITS) for value in corr_i + corr_q]
                     + ["%010x" % value for value in corr_p]),
            "%010x %06x %x %010x %06x %x" % (mask(local.num, 40), local.den, local.anchor, mask(joined[0], 40),
                                             joined[1], joined[2]),
            "%x %x %04x " % (good, 1 - est_valid, total[2] & 0xFFFF)
            + " ".join("%04x" % (cos & 0xFFFF) for cos, _ in phasors) + " "
            + " ".join("%04x" % (sin & 0xFFFF) for _, sin in phasors),
        ])
    return records, counts, cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--symbols", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    positions = [0, 1, 2, 3, 0]
    with open(options.output, "w") as output:
        output.write("%d\n" % len(positions))
        for position in positions:
            records, counts, cases = make_segment(generator, position, options.symbols)
            print("solver_vectors: position %d, %s" % (position, ", ".join("%s %d" % item for item in cases.items())))
            output.write("%x %x\n" % (position, len(records)))
            for record in records:
                output.write("\n".join(record) + "\n")
            output.write("%x %x %x\n" % (counts["west"], counts["total"], counts["drop"]))
    print("solver_vectors: %d segments of %d symbols in %s" % (len(positions), options.symbols, options.output))


if __name__ == "__main__":
    main()
