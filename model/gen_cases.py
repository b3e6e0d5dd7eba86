#!/usr/bin/env python3
# Test vector generator

import argparse
import cmath
import copy
import math
import os
import random
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pnce_model import (  # noqa: E402
    BEATS_PER_SYMBOL, POSITION_EAST, POSITION_MIDDLE, POSITION_SINGLE, POSITION_WEST, PORTS, REG_CTRL,
    REG_DMRS_MASK, REG_ID, REG_LAMBDA, REG_PTRS_CFG, REG_PTRS_MASK, REG_SCRAMBLING_ID, REG_SMOOTH_C0,
    REG_SMOOTH_C1, REG_SMOOTH_C2, REG_WEIGHT_SHIFT, SUBARRAYS, SUBCARRIERS, WEST_NONE, WEST_OK, WEST_WRONG,
    WEST_WRONG_THEN_OK, Instance, Neighbour, cascade_exchange, pack_fields, reference_symbols,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FFT_SIZE = 2048
TWO_PI = 2.0 * math.pi


# Stimulus

class Radio:
    """Common oscillator phase per symbol time, in turns, with small per-subarray offsets."""

    def __init__(self, rng, start=0.0, step=0.004, wander=0.001, spread=0.002, phases=None):
        self.rng = rng
        self.start = start
        self.step = step
        self.wander = wander
        self.spread = spread
        self.fixed = phases or {}
        self.common = {}
        self.offsets = [rng.uniform(-spread, spread) for _ in range(SUBARRAYS)]
        self.jitter = {}

    def phase(self, time, subarray):
        if time not in self.common:
            if time in self.fixed:
                self.common[time] = self.fixed[time]
            else:
                self.common[time] = self.start + self.step * time + self.rng.gauss(0.0, self.wander)
            self.jitter[time] = [self.rng.gauss(0.0, self.spread / 4) for _ in range(SUBARRAYS)]
        return self.common[time] + self.offsets[subarray] + self.jitter[time][subarray]


class Carrier:
    """Channels of the sixteen ports of one carrier, two layers each."""

    def __init__(self, rng, amplitude=3000.0, taps=3, max_delay=12, noise=100.0, dead=None):
        self.rng = rng
        self.noise = noise
        self.dead = dead
        self.channels = []
        gains = [rng.uniform(0.4, 1.0) for _ in range(SUBARRAYS)]
        if dead is not None:
            gains[dead] = 0.0
        for port in range(PORTS):
            layers = []
            for _ in range(2):
                delays = sorted(rng.randrange(0, max_delay) for _ in range(taps))
                powers = [math.exp(-d / 8.0) for d in delays]
                norm = math.sqrt(sum(powers))
                coefficients = [amplitude * gains[port >> 1] * math.sqrt(p) / norm
                                * cmath.exp(1j * rng.uniform(0, TWO_PI)) for p in powers]
                response = []
                for k in range(SUBCARRIERS):
                    value = 0j
                    for delay, coefficient in zip(delays, coefficients):
                        value += coefficient * cmath.exp(-1j * TWO_PI * k * delay / FFT_SIZE)
                    response.append(value)
                layers.append(response)
            self.channels.append(layers)

    def qpsk(self):
        return complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) / math.sqrt(2)

    def symbol_beats(self, cfg, slot, symbol, radio, time, gain=1.0, length=BEATS_PER_SYMBOL, tag=None,
                     extremes=False):
        """Return the beats of one symbol as the bench sends them."""
        kind = cfg.kind(symbol)
        reference = reference_symbols(slot, symbol, cfg.scrambling_id)
        ptrs = set(cfg.ptrs_subcarriers()) if kind == 'ptrs' else set()
        rotations = [cmath.exp(1j * TWO_PI * radio.phase(time, s)) * gain for s in range(SUBARRAYS)]
        samples = [[None] * SUBCARRIERS for _ in range(PORTS)]
        for k in range(SUBCARRIERS):
            r_i, r_q = reference[k >> 1]
            pilot = complex(r_i, r_q) / math.sqrt(2)
            if kind == 'dmrs' and k % 2 == 0:
                layer0 = pilot
                layer1 = pilot if k % 4 == 0 else -pilot
            elif k in ptrs:
                layer0 = pilot
                layer1 = 0j
            else:
                layer0 = self.qpsk()
                layer1 = self.qpsk()
            for port in range(PORTS):
                value = self.channels[port][0][k] * layer0 + self.channels[port][1][k] * layer1
                value *= rotations[port >> 1]
                value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
                samples[port][k] = (clamp16(value.real), clamp16(value.imag))
                if port >> 1 == self.dead:
                    samples[port][k] = (0, 0)

        # Put the largest descrambled value on a few DMRS subcarriers
        if extremes and kind == 'dmrs':
            for k in range(0, SUBCARRIERS, 64):
                r_i, r_q = reference[k >> 1]
                samples[0][k] = (-32768 if r_i < 0 else 32767, -32768 if r_q < 0 else 32767)
                samples[1][k] = (-32768, -32768)

            # Alternate opposite corners group by group, so that the smoother drives every component to full
            # scale and any rotation saturates both I and Q in both directions
            for first, corner in ((129, (16383, 16383)), (145, (16383, -16383))):
                for m in range(first, first + 15):
                    sign = 1 if m % 2 == 0 else -1
                    a, b = sign * corner[0], sign * corner[1]
                    for k in (4 * m, 4 * m + 2):
                        r_i, r_q = reference[k >> 1]
                        for port in range(PORTS):
                            if port >> 1 != self.dead:
                                samples[port][k] = (a * r_i - b * r_q, a * r_q + b * r_i)

        user = ((slot & 0x7F) << 4) | ((symbol if tag is None else tag) & 0xF)
        beats = []
        for index in range(length):
            position = index % BEATS_PER_SYMBOL
            k = position >> 1
            half = position & 1
            fields = [samples[8 * half + f][k] for f in range(8)]
            beats.append((int(index == length - 1), user, fields))
        return beats


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def neighbour_correlation(rng, kind, est_valid, radio, time, dmrs_time, power):
    """Correlations of a modelled neighbour: phase change since its own DMRS symbol."""
    corr_i = [0] * SUBARRAYS
    corr_q = [0] * SUBARRAYS
    corr_p = [0] * SUBARRAYS
    if kind != 'ptrs' or not est_valid:
        return corr_i, corr_q, corr_p
    for s in range(SUBARRAYS):
        turn = radio.phase(time, s) - radio.phase(dmrs_time, s) + rng.gauss(0.0, 0.002)
        magnitude = 2.8 * power[s]
        corr_i[s] = int(round(magnitude * math.cos(TWO_PI * turn)))
        corr_q[s] = int(round(magnitude * math.sin(TWO_PI * turn)))
        corr_p[s] = int(power[s])
    return corr_i, corr_q, corr_p


# Formats

def hex_signed(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), '0%dx' % digits)


def in_line(beat):
    last, user, fields = beat
    for value in (part for field in fields for part in field):
        if not -32768 <= value <= 32767:
            raise ValueError('sample %d does not fit 16 bits' % value)
    return '%d %03x %064x' % (last, user, pack_fields(fields))


def out_line(beat):
    last, user, keep, data = beat
    return '%d %x %08x %064x' % (last, user, keep, data)


class CaseWriter:
    def __init__(self, name, lanes, seed, folder):
        self.name = name
        self.lanes = lanes
        self.seed = seed
        self.folder = folder
        os.makedirs(folder, exist_ok=True)
        self.header = '# generated by model/gen_cases.py --lanes %d --seed %d (case %s)' % (lanes, seed, name)
        self.sizes = {}

    def write(self, filename, lines):
        path = os.path.join(self.folder, filename)
        with open(path, 'w') as handle:
            handle.write(self.header + '\n')
            for line in lines:
                handle.write(line + '\n')
        self.sizes[filename] = len(lines) + 1


# Single-instance cases

class Neighbourhood:
    """Modelled neighbours around the device, arranged per symbol from its position."""

    def __init__(self, rng, radio, count=3, dmrs_masks=None, ptrs_mask=0x3FFF, lambda_=0x0100, weight_shift=20):
        self.rng = rng
        self.radio = radio
        self.members = [Neighbour(lambda_, weight_shift) for _ in range(count)]
        self.dmrs_masks = dmrs_masks or [0x0004] * count
        self.ptrs_mask = ptrs_mask
        self.dmrs_time = [None] * count
        self.power = [[rng.uniform(0.6e9, 1.6e9) * 2.0 ** (weight_shift - 20) for _ in range(SUBARRAYS)]
                      for _ in range(count)]

    def exchange_alone(self, locals_in):
        count = len(self.members)
        positions = [POSITION_WEST] + [POSITION_MIDDLE] * (count - 2) + [POSITION_EAST]
        members = [(positions[i], locals_in[i], self.members[i].state) for i in range(count)]
        for member, local, result in zip(self.members, locals_in, cascade_exchange(members)):
            member.finish(local, result.total, result.total is None)

    def kind(self, index, tag):
        if (self.dmrs_masks[index] >> tag) & 1:
            return 'dmrs'
        if (self.ptrs_mask >> tag) & 1:
            return 'ptrs'
        return 'plain'

    def locals(self, tag, time):
        result = []
        for index, member in enumerate(self.members):
            kind = self.kind(index, tag)
            if kind == 'dmrs':
                self.dmrs_time[index] = time
            est_valid = member.est_valid or kind == 'dmrs'
            corr = neighbour_correlation(self.rng, kind, est_valid, self.radio, time,
                                         self.dmrs_time[index], self.power[index])
            result.append(member.local(kind, *corr))
        return result


def arrange(position, count):
    """Return the member order (device as 'dut', neighbours by index) and positions for one exchange."""
    if position == POSITION_SINGLE:
        return ['dut'], [POSITION_SINGLE]
    if position == POSITION_WEST:
        return ['dut'] + list(range(count)), [POSITION_WEST] + [POSITION_MIDDLE] * (count - 1) + [POSITION_EAST]
    if position == POSITION_EAST:
        return list(range(count)) + ['dut'], [POSITION_WEST] + [POSITION_MIDDLE] * (count - 1) + [POSITION_EAST]
    return ([0, 'dut'] + list(range(1, count)),
            [POSITION_WEST, POSITION_MIDDLE] + [POSITION_MIDDLE] * (count - 2) + [POSITION_EAST])


FLAG_NO_TOTAL = 1
FLAG_WRONG_TOTAL = 2
FLAG_WRONG_WEST = 4


class SymbolPlan:
    def __init__(self, slot, symbol, writes=(), west=WEST_OK, total=WEST_OK, length=BEATS_PER_SYMBOL,
                 gain=1.0, extremes=False, carrier=None, reset_before=None, west_carry=None):
        self.slot = slot
        self.symbol = symbol
        self.writes = list(writes)
        self.west = west
        self.total = total
        self.length = length
        self.gain = gain
        self.extremes = extremes
        self.carrier = carrier
        self.reset_before = reset_before
        self.west_carry = west_carry


def run_single(writer, rng, plans, radio, carriers, neighbourhood=None, lanes=8):
    dut = Instance(lanes)
    dummy_rng = random.Random(rng.random())
    config_lines = []
    in_lines = []
    out_lines = []
    out_reset_lines = []
    casc_lines = []
    expect_lines = []
    reset_index = None

    for index, plan in enumerate(plans):

        # Apply the writes for this symbol
        for addr, data in plan.writes:
            dut.apb_write(addr, data)
            config_lines.append('%03x %03x %08x' % (index, addr, data))

        # Generate and accept the symbol
        carrier = carriers[plan.carrier or 0]
        beats = carrier.symbol_beats(dut.apb, plan.slot, plan.symbol, radio, index, plan.gain, plan.length,
                                     extremes=plan.extremes)
        in_lines.extend(in_line(beat) for beat in beats)
        if plan.reset_before is not None:
            reset_index = index
        symbol = dut.accept_symbol(beats, plan.reset_before)
        local = dut.local(symbol)

        # Place the device among its neighbours
        position = symbol.cfg.position
        if neighbourhood is not None:
            neighbour_locals = neighbourhood.locals(symbol.tag, index)
            order, positions = arrange(position, len(neighbourhood.members))
            if plan.west_carry is not None:
                west = order[order.index('dut') - 1]
                neighbour_locals[west] = carry_west(neighbour_locals[west], local.num, plan.west_carry, rng)
        else:
            neighbour_locals = []
            order, positions = ['dut'], [POSITION_SINGLE]
            if position != POSITION_SINGLE:
                raise ValueError('a case without neighbours must use POSITION 3')
        members = []
        events = []
        for name, member_position in zip(order, positions):
            if name == 'dut':
                members.append((member_position, local, dut.state))
                events.append((plan.west, plan.total))
            else:
                members.append((member_position, neighbour_locals[name], neighbourhood.members[name].state))
                events.append((WEST_OK, WEST_OK))

        # Run the exchange
        exchange = cascade_exchange(members, events)
        if position == POSITION_SINGLE and neighbourhood is not None:
            neighbourhood.exchange_alone(neighbour_locals)
        dut_index = order.index('dut')
        mine = exchange[dut_index]
        dut.counters.west_timeout += mine.west_timeout
        dut.counters.total_timeout += mine.total_timeout
        dut.counters.tag_drop += mine.tag_drop
        casc_lines.append(casc_line(position, plan, exchange, members, dut_index, dummy_rng))

        # Close every member
        for name, result in zip(order, exchange):
            if name != 'dut':
                neighbourhood.members[name].finish(neighbour_locals[name], result.total, result.total is None)
        beats_out = dut.finish(symbol, local, mine.total, mine.total is None)
        target = out_lines if reset_index is None else out_reset_lines
        target.extend(out_line(beat) for beat in beats_out)
        expect_lines.append(symbol_summary(index, symbol, dut))

    writer.write('config.hex', config_lines)
    writer.write('in.hex', in_lines)
    writer.write('out.hex', out_lines)
    if reset_index is not None:
        writer.write('out_reset.hex', out_reset_lines)
    writer.write('casc.hex', casc_lines)

    summary = [
        'lanes %d' % lanes,
        'symbols %d' % len(plans),
        'beats_in %d' % len(in_lines),
        'beats_out %d' % len(out_lines),
    ]
    if reset_index is not None:
        summary += [
            'reset_symbol %d' % reset_index,
            'beats_out_reset %d' % len(out_reset_lines),
        ]
    summary += counter_lines(dut) + expect_lines + ramp_lines(radio, len(plans))
    writer.write('expect.txt', summary)
    return dut


def carry_west(west, own, bit, rng):
    """Give the west neighbour a sum whose add to the device's own num carries from one bit to the top."""

    # Keep the own num's set bit and complement the rest, so that bit generates a carry that every higher bit
    # propagates. Without that bit the west num is only large.
    mask = (1 << 40) - 1
    own &= mask
    if (own >> bit) & 1:
        num = (~own & mask & ~(1 << bit)) | (1 << bit)
    else:
        num = rng.randrange(1 << 32, 1 << 36)
    changed = copy.copy(west)
    changed.num = num - (1 << 40) if num >> 39 else num
    changed.den = rng.randrange(1 << 12, 1 << 14)
    changed.anchor = 1
    return changed


def ramp_lines(radio, count):
    return ['ramp %d 0x%04x' % (time, int(round(radio.common[time] * 65536)) & 0xFFFF) for time in range(count)]


def sum_fields(num, den, anchor):
    return '%s %s %d' % (hex_signed(num, 10), hex_signed(den, 6), anchor)


def casc_line(position, plan, exchange, members, index, dummy_rng):
    mine = exchange[index]
    flags = 0
    if plan.total in (WEST_NONE, WEST_WRONG):
        flags |= FLAG_NO_TOTAL
    if plan.total in (WEST_WRONG_THEN_OK, WEST_WRONG):
        flags |= FLAG_WRONG_TOTAL
    if plan.west == WEST_WRONG:
        flags |= FLAG_WRONG_WEST

    # West sum as the west neighbour sends it; an end ignores a made-up one
    if position in (POSITION_MIDDLE, POSITION_EAST):
        west_valid = int(plan.west != WEST_NONE)
        west = exchange[index - 1].east_sum if west_valid else (0, 0, 0)
    elif dummy_rng is not None:
        west_valid = 1
        west = (dummy_rng.randrange(-(1 << 37), 1 << 37), dummy_rng.randrange(0, 1 << 22), 1)
    else:
        west_valid = 0
        west = (0, 0, 0)

    # East part is the total less the device's own east sum, all zero when the east end sends no total
    total = exchange[-1].total_out
    east_num, east_den, east_anchor, phase = 0, 0, 0, 0
    if position in (POSITION_WEST, POSITION_MIDDLE):
        if total is not None:
            east_num = total[0] - mine.east_sum[0]
            east_den = total[1] - mine.east_sum[1]
            for _, local, _ in members[index + 1:]:
                east_anchor |= local.anchor
            phase = total[2]
        own = mine.east_sum + (0,)
    else:
        flags &= ~(FLAG_NO_TOTAL | FLAG_WRONG_TOTAL)
        own = (total[0], total[1], total[3], total[2]) if total is not None else (0, 0, 0, 0)
    return '%d %s %d %s %s %x %s %s' % (
        west_valid, '%d %s %s' % (west[2], hex_signed(west[0], 10), hex_signed(west[1], 6)),
        east_anchor, '%s %s' % (hex_signed(east_num, 10), hex_signed(east_den, 6)), hex_signed(phase, 4),
        flags, sum_fields(*own[:3]), hex_signed(own[3], 4))


def counter_lines(dut):
    counters = dut.counters
    return [
        'reg_symbols %d' % counters.symbols,
        'reg_errors 0x%08x' % counters.errors_register(),
        'errors_framing %d' % counters.framing,
        'errors_west_timeout %d' % counters.west_timeout,
        'errors_total_timeout %d' % counters.total_timeout,
        'errors_tag_drop %d' % counters.tag_drop,
    ]


def symbol_summary(index, symbol, dut):
    result = symbol.result
    state = dut.state
    return ('sym %d tag %x slot %d kind %s status %s est_valid %d num %s den %s theta %04x '
            'ref %04x ref_valid %d tp_valid %d phi %s x %s g %s' % (
                index, symbol.tag, symbol.slot, symbol.kind, symbol.reason, result.local.est_valid,
                hex_signed(result.local.num, 10), hex_signed(result.local.den, 6), result.theta,
                state.ref, state.ref_valid, state.tp_valid, ','.join('%04x' % p for p in result.phi),
                ','.join('%04x' % (x & 0xFFFF) for x in result.local.x),
                ','.join('%04x' % g for g in result.local.g)))


# Configuration writes

def ctrl(position, enable=1):
    return (REG_CTRL, enable | (position << 1))


def base_writes(rng, position, dmrs_mask, ptrs_mask, dense=0, offset=None, lambda_=0x0100, weight_shift=20,
                coefficients=(0x0000, 0x4000, 0x0000), scrambling_id=None):
    step = 24 if dense else 48
    if offset is None:
        offset = rng.randrange(0, step)
    if scrambling_id is None:
        scrambling_id = rng.randrange(0, 65536)
    return [
        (REG_DMRS_MASK, dmrs_mask),
        (REG_PTRS_MASK, ptrs_mask),
        (REG_PTRS_CFG, offset | (dense << 8)),
        (REG_SCRAMBLING_ID, scrambling_id),
        (REG_SMOOTH_C0, coefficients[0]),
        (REG_SMOOTH_C1, coefficients[1]),
        (REG_SMOOTH_C2, coefficients[2]),
        (REG_LAMBDA, lambda_),
        (REG_WEIGHT_SHIFT, weight_shift),
        ctrl(position),
    ]


def case_rng(seed, name):
    return random.Random(seed * 1000003 + zlib.crc32(name.encode()))


# Cases

def case_workload(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    neighbours = Neighbourhood(rng, radio, dmrs_masks=[0x0804, 0x0004, 0x0084], ptrs_mask=0x2AAA)
    slot = 7
    plans = [SymbolPlan(slot, symbol) for symbol in range(14)]
    plans[0].writes = base_writes(rng, POSITION_MIDDLE, 0x0804, 0x2AAA, offset=4 * rng.randrange(0, 12) + 1)
    run_single(writer, rng, plans, radio, [carrier], neighbours, lanes)


def case_channels(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=-0.006)
    carrier = Carrier(rng, taps=6, max_delay=64, noise=160.0)
    plans = [SymbolPlan(11, symbol) for symbol in (2, 3, 4, 5, 6)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x0068, dense=1,
                                  coefficients=(0x1000, 0x2000, 0x1000), weight_shift=21)
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_corner_values(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=0.1, phases={0: 0.1, 1: 0.53, 2: 0.62, 3: 0.63, 4: 0.64, 5: 0.9})
    carrier = Carrier(rng, amplitude=9000.0, dead=7)
    plans = [
        SymbolPlan(79, 2, gain=1.5, extremes=True),
        SymbolPlan(79, 3),
        SymbolPlan(79, 4),
        SymbolPlan(79, 5, writes=[(REG_LAMBDA, 0x0000)]),
        SymbolPlan(79, 6, writes=[(REG_LAMBDA, 0xFFFF), (REG_WEIGHT_SHIFT, 0x3F)]),
        SymbolPlan(79, 7, writes=[(REG_WEIGHT_SHIFT, 0x00)], gain=3.0),
    ]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x00F8, offset=47, lambda_=0x0100,
                                  weight_shift=22, coefficients=(0x8000, 0x7FFF, 0x2000), scrambling_id=0xFFFF)
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_chain_ends(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.005)
    carrier = Carrier(rng)
    neighbours = Neighbourhood(rng, radio, dmrs_masks=[0x0004, 0x0004, 0x0008], ptrs_mask=0x00F8)
    plans = [SymbolPlan(30, symbol) for symbol in range(2, 8)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x00F8)
    plans[2].writes = [ctrl(POSITION_WEST)]
    plans[4].writes = [ctrl(POSITION_EAST)]
    run_single(writer, rng, plans, radio, [carrier], neighbours, lanes)


def case_tag_errors(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.003)
    carrier = Carrier(rng)
    neighbours = Neighbourhood(rng, radio, dmrs_masks=[0x0004, 0x0004, 0x0004], ptrs_mask=0x1FF8)
    plans = [
        SymbolPlan(12, 2),
        SymbolPlan(12, 3, west=WEST_WRONG),
        SymbolPlan(12, 4, west=WEST_NONE, total=WEST_WRONG_THEN_OK),
        SymbolPlan(12, 5, total=WEST_NONE),
        SymbolPlan(12, 6, total=WEST_WRONG),
        SymbolPlan(12, 7, length=BEATS_PER_SYMBOL - 168),
        SymbolPlan(12, 8, length=BEATS_PER_SYMBOL + 32),
        SymbolPlan(12, 9),
        SymbolPlan(12, 10, writes=[(REG_DMRS_MASK, 0x0504), (REG_PTRS_MASK, 0x3FF8), (REG_LAMBDA, 0xFFFF),
                                     (REG_WEIGHT_SHIFT, 0)]),
        SymbolPlan(12, 11, west_carry=29),
        SymbolPlan(12, 12, west_carry=29),
        SymbolPlan(12, 13, west_carry=25),
    ]
    plans[0].writes = base_writes(rng, POSITION_MIDDLE, 0x0104, 0x1FF8)
    run_single(writer, rng, plans, radio, [carrier], neighbours, lanes)


def case_apb_change(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    plans = [SymbolPlan(21, symbol) for symbol in range(5)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0001, 0x0002, weight_shift=20)
    plans[1].writes = [(REG_PTRS_CFG, 0x105), (REG_LAMBDA, 0x0400), (REG_WEIGHT_SHIFT, 18)]
    plans[2].writes = [(REG_SCRAMBLING_ID, rng.randrange(0, 65536)), (REG_SMOOTH_C0, 0xF000),
                       (REG_SMOOTH_C1, 0x5000), (REG_SMOOTH_C2, 0x0800), (REG_DMRS_MASK, 0x0004)]
    plans[3].writes = [(REG_PTRS_MASK, 0x0008), (REG_ID, 0x12345678), (0x02C, 0xFFFFFFFF), (0x040, 1)]
    plans[4].writes = [ctrl(POSITION_SINGLE), (REG_PTRS_MASK, 0x0000)]
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_two_slots(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carriers = [Carrier(rng), Carrier(rng)]
    plans = [
        SymbolPlan(4, 2, carrier=0),
        SymbolPlan(4, 3, carrier=0),
        SymbolPlan(5, 2, carrier=1),
        SymbolPlan(5, 3, carrier=1),
    ]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x0008)
    run_single(writer, rng, plans, radio, carriers, None, lanes)


def case_first_weights(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    plans = [SymbolPlan(0, symbol) for symbol in range(4)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x0009)
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_resets(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    neighbours = Neighbourhood(rng, radio, dmrs_masks=[0x0004, 0x0044, 0x0004], ptrs_mask=0x00B8)
    plans = [SymbolPlan(40, symbol) for symbol in range(2, 8)]
    plans[0].writes = base_writes(rng, POSITION_MIDDLE, 0x0044, 0x00B8)
    plans[2].reset_before = 1584
    run_single(writer, rng, plans, radio, [carrier], neighbours, lanes)


def case_negative_mean(writer, seed, lanes):
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=-0.005)
    carrier = Carrier(rng, dead=2)
    plans = [SymbolPlan(50, symbol) for symbol in range(2, 9)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x01F8, dense=1, lambda_=0x4000, weight_shift=0)
    plans[6].writes = [(REG_LAMBDA, 0x0000)]
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


# Port timing cases at POSITION 3, where the bench times each symbol's local sum by its total

def case_local_sum(writer, seed, lanes):
    # Every kind of symbol once or more: plain, PTRS at offset 23 with dense spacing, good DMRS, DMRS cut short
    # by tlast on beat 1,000, 3,165 and 3,164, a one-beat PTRS symbol behind the first of those, and two short
    # symbols behind a good DMRS symbol. Beat 3,165 completes DMRS group 395, which leaves the longest drain. A
    # second slot takes estimates again and ends with a one-beat DMRS symbol.
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    lengths = {5: 1001, 6: 1, 9: 1, 10: 2, 11: 3166, 12: 3165}
    plans = [SymbolPlan(40, symbol, length=lengths.get(symbol, BEATS_PER_SYMBOL)) for symbol in range(14)]
    plans += [SymbolPlan(41, 2), SymbolPlan(41, 3), SymbolPlan(41, 5, length=1)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x1924, 0x22CA, dense=1, offset=23)
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_late_write(writer, seed, lanes):
    # Keep the reset configuration, so that symbol 1 is plain and 2 a DMRS symbol. The bench starts the write of
    # DMRS_MASK after the first beat of symbol 2 has transferred, so only symbol 3 takes the new value.
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    plans = [SymbolPlan(9, symbol) for symbol in (1, 2, 3)]
    plans[0].writes = [ctrl(POSITION_SINGLE)]
    plans[2].writes = [(REG_DMRS_MASK, 0x0008)]
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_enable_pause(writer, seed, lanes):
    # DMRS symbol 0, then PTRS symbols back to back. The bench clears ENABLE so that it reaches clk in the cycle in
    # which the first beat of symbol 3 transfers, writes SCRAMBLING_ID and DMRS_MASK during the pause, and sets
    # ENABLE again. Symbol 3 keeps the old values, symbol 4 is a DMRS symbol under the new scrambling ID, and
    # symbol 5 takes its estimates.
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    plans = [SymbolPlan(17, symbol) for symbol in range(6)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0001, 0x3FFE, offset=4, weight_shift=0,
                                  scrambling_id=0x69D9)
    plans[4].writes = [ctrl(POSITION_SINGLE, enable=0), (REG_SCRAMBLING_ID, 0x1090), (REG_DMRS_MASK, 0x0011),
                       ctrl(POSITION_SINGLE)]
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


def case_one_beat(writer, seed, lanes):
    # A good DMRS symbol, a one-beat symbol whose only beat carries tlast, and a good PTRS symbol
    rng = case_rng(seed, writer.name)
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.004)
    carrier = Carrier(rng)
    plans = [SymbolPlan(20, 2), SymbolPlan(20, 3, length=1), SymbolPlan(20, 4)]
    plans[0].writes = base_writes(rng, POSITION_SINGLE, 0x0004, 0x0018, offset=4 * rng.randrange(0, 12) + 1)
    run_single(writer, rng, plans, radio, [carrier], None, lanes)


# Chain of four

from pnce_model import (  # noqa: E402
    PhaseTrack, cascade_timed, included_members, origin_terms, solver_local, step_count, sum_delay, terms_sum,
    unpack_fields,
)

# Rotation error of the chain stimulus outside any recovery, in 1/65536 of a turn. It covers the subarrays'
# own phase jitter, the PTRS noise and the rounding of the weights.
ROTATION_EPSILON = 256

# Reset points of the chain cases, numbered as expect.txt gives them: rst_n at beat RESET_BEAT of the symbol,
# after the last beat and before the sum leaves, or after the sum leaves and while the total passes
RESET_INSIDE = 0
RESET_SUM = 1
RESET_TOTAL = 2
RESET_LAST = 3
RESET_BEAT = 1584


class ChainReset:
    """A reset of one chain instance. A reset with a release is held from the point in symbol into symbol
    release, where rst_n rises at beat RESET_BEAT, and the instance drops every symbol in between. A reset at
    RESET_LAST falls shortly before the instance's last beat of symbol, so it drops that symbol as well, and it
    lasts hold cycles, which end inside symbol release."""

    def __init__(self, instance, symbol, point, release=None, hold=None):
        self.instance = instance
        self.symbol = symbol
        self.point = point
        self.release = release
        self.hold = hold


def case_chain4(writer, seed, lanes):
    run_chain(writer, case_rng(seed, writer.name), lanes, [ChainReset(3, 2, RESET_INSIDE)])


def case_chain4_late(writer, seed, lanes):
    # Use the stimulus of chain4, so that only the reset differs. The lost sum changes the total of symbol 2 and
    # every phase after it, so none of the expected files of chain4 apply.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(0, 2, RESET_SUM)])


def case_chain4_late_east(writer, seed, lanes):
    # Reset the east end instead, so that no total of symbol 2 comes back and every other instance times out.
    # Every instance drops its ref at the next total, the first of the east end's new origin.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(3, 2, RESET_SUM)])


# The skew cases reset instance 1 after its last beat of symbol 2, so instance 2 times out on the west sum and
# sends its own sum alone 162 cycles after its local sum. The tuples give the cycles in which the local sums of
# symbol 2 are ready, and the bench delays each carrier's input to match. Every kind of symbol gives its local sum
# the same number of cycles after its last beat, so the spread of the local sums is the same in every symbol.
SKEW_DMRS_MASKS = (0x0011, 0x0002, 0x0004, 0x0011)


def case_chain4_skew_take(writer, seed, lanes):
    # The east end is three cycles behind instance 2 and takes the late sum in the last cycle of its wait.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 60, 148, 151),
              dmrs_masks=SKEW_DMRS_MASKS)


def case_chain4_skew_bound(writer, seed, lanes):
    # The east end is two cycles behind instance 2 and times out as well. Its total reaches the west end in the
    # last cycle of that instance's wait, 151 cycles of skew being the bound.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 60, 149, 151),
              dmrs_masks=SKEW_DMRS_MASKS)


def case_chain4_skew_beyond(writer, seed, lanes):
    # One cycle more skew than the bound, so the west end times out on the total.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM)], ready=(0, 61, 150, 152),
              dmrs_masks=SKEW_DMRS_MASKS)


def case_chain4_skew_beyond_east(writer, seed, lanes):
    # As chain4_skew_beyond, with the east end also reset inside symbol 3. The west end alone missed the total of
    # 2, and instance 2 measures 3 with the old origin, so the first total of the new origin has D > 0 and only the
    # missed total tells the west end to drop its ref.
    run_chain(writer, case_rng(seed, 'chain4'), lanes, [ChainReset(1, 2, RESET_SUM), ChainReset(3, 3, RESET_INSIDE)],
              ready=(0, 61, 150, 152), dmrs_masks=SKEW_DMRS_MASKS)


# The burst cases send one carrier's DMRS symbol 2 back to back, held back so that its last beat comes a set number
# of cycles after the other carriers' last beat of it, which reach the port at the radio's rate. Every carrier's
# local sum follows its own last beat by the same number of cycles, so the carriers' local sums of symbol 2 are
# as far apart as their last beats, within the skew bound. The model takes every exchange as in time.
BURST_SYMBOLS = 6


class Burst:
    def __init__(self, instance, symbol, cycles):
        self.instance = instance
        self.symbol = symbol
        self.cycles = cycles


def case_chain4_burst_west(writer, seed, lanes):
    # The west end takes DMRS in symbol 2 and the others in 3, and the west end's last beat of 2 comes 129 cycles
    # after the others'. Every instance also takes DMRS in symbol 0, so that the others measure symbol 2 and its
    # total shows who took part. No instance times out.
    run_chain(writer, case_rng(seed, writer.name), lanes, [], dmrs_masks=(0x0005, 0x0009, 0x0009, 0x0009),
              symbol_count=BURST_SYMBOLS, ptrs_mask=0x3FFF, burst=Burst(0, 2, 129))


def case_chain4_burst_east(writer, seed, lanes):
    # The east end takes DMRS in symbol 2 and the others in 3, and its last beat of 2 comes 128 cycles after the
    # west end's. With DMRS in symbol 0 as well, the west end holds a ref when the total of 2 is due. Instance 2
    # is reset shortly before its last beat of 2 and held for 600 cycles, past the exchange, so the east end times
    # out on the west sum and the total passes instance 2 in reset. The west end takes that total.
    run_chain(writer, case_rng(seed, writer.name), lanes, [ChainReset(2, 2, RESET_LAST, release=3, hold=600)],
              dmrs_masks=(0x0009, 0x0009, 0x0009, 0x0005), symbol_count=BURST_SYMBOLS, ptrs_mask=0x3FFF,
              burst=Burst(3, 2, 128))


# The longer reset cases share one stimulus of eight symbols. Instances 1 to 3 take a second DMRS symbol at 6, so
# that an instance whose estimates a reset cleared has weights again at the end.
LONG_SYMBOLS = 8
LONG_DMRS_MASKS = (0x0012, 0x0042, 0x0044, 0x0051)


def run_long(writer, seed, lanes, resets):
    run_chain(writer, case_rng(seed, 'chain4_long'), lanes, resets, dmrs_masks=LONG_DMRS_MASKS,
              symbol_count=LONG_SYMBOLS)


def case_chain4_held_east(writer, seed, lanes):
    # Hold the east end in reset from its last beat of symbol 2 into symbol 4, so that every other instance times
    # out on the totals of 2 and 3. The east end drops symbol 3, as a radio would go on sending it, and its first
    # total, that of 4, starts the new origin.
    run_long(writer, seed, lanes, [ChainReset(3, 2, RESET_SUM, release=4)])


def case_chain4_middle_sum(writer, seed, lanes):
    # Instance 2 loses the west sum of symbol 3 and its own, so the east end times out on the west sum.
    run_long(writer, seed, lanes, [ChainReset(2, 3, RESET_SUM)])


def case_chain4_middle_total(writer, seed, lanes):
    # Instance 2 is in reset while the total of symbol 3 passes it. It forwards the total, so instances 0 and 1
    # take it and keep their ref.
    run_long(writer, seed, lanes, [ChainReset(2, 3, RESET_TOTAL)])


def case_chain4_east_then_middle(writer, seed, lanes):
    # The east end is reset after its last beat of symbol 2, and instance 1 while the total of 3, the first of the
    # new origin, passes it.
    run_long(writer, seed, lanes, [ChainReset(3, 2, RESET_SUM), ChainReset(1, 3, RESET_TOTAL)])


def case_chain4_middle_then_east(writer, seed, lanes):
    # Instance 2 is reset while the total of symbol 2 passes it, and the east end after its last beat of 3.
    run_long(writer, seed, lanes, [ChainReset(2, 2, RESET_TOTAL), ChainReset(3, 3, RESET_SUM)])


def case_chain4_all(writer, seed, lanes):
    # Reset every instance together inside symbol 2, as at power-up.
    run_long(writer, seed, lanes, [ChainReset(index, 2, RESET_INSIDE) for index in range(4)])


def case_chain4_middle_sum_dmrs(writer, seed, lanes):
    # Instance 2 loses the west sum of symbol 4, and with it the anchor bit of instance 1, which measures 4. The ends
    # take DMRS at 4, so the total has D = 0 and anchor 0, and both record a ref without the drift since symbol 3.
    run_long(writer, seed, lanes, [ChainReset(2, 4, RESET_SUM)])


# A middle instance discards symbol 4 by a short symbol while every other instance takes DMRS in it. Each instance
# takes DMRS again at 7 or 8, so that every ref recorded at 4 is replaced before the last symbol.
DISCARD_SYMBOLS = 10
DISCARD_DMRS_MASKS = (0x0112, 0x0081, 0x0114, 0x0091)
DISCARD_SHORT = 168


def case_chain4_discard_dmrs(writer, seed, lanes):
    # The anchor bit of instance 1 is lost with its symbol, so the total of 4 has D = 0 and anchor 0, and instances
    # 0, 2 and 3 record a ref without the drift since symbol 3, with no reset at all.
    run_chain(writer, case_rng(seed, writer.name), lanes, [], dmrs_masks=DISCARD_DMRS_MASKS,
              symbol_count=DISCARD_SYMBOLS, discards=[(1, 4)])


def input_skews(ready, kinds):
    """Delay each carrier's input so that its local sum is ready in the given cycle."""
    skews = [cycle - sum_delay(kind) for cycle, kind in zip(ready, kinds)]
    lowest = min(skews)
    return [skew - lowest for skew in skews]


def beat_weights(beats, lanes):
    """Split one symbol's output beats into the 1,584 weights of each subarray."""
    weights = [[] for _ in range(SUBARRAYS)]
    for number, (_, _, _, data) in enumerate(beats):
        fields = unpack_fields(data)
        for lane in range(lanes):
            subarray = (number // SUBCARRIERS) * lanes + lane
            if subarray < SUBARRAYS:
                weights[subarray].append(fields[lane])
    return weights


def measured_rotation(weights, reference):
    """Angle of sum(w * conj(r)) for each subarray, in 1/65536 of a turn, as the bench measures it."""
    angles = []
    for ours, theirs in zip(weights, reference):
        real = sum(w[0] * r[0] + w[1] * r[1] for w, r in zip(ours, theirs))
        imag = sum(w[1] * r[0] - w[0] * r[1] for w, r in zip(ours, theirs))
        angles.append(math.atan2(imag, real) / (2 * math.pi) * 65536.0)
    return angles


def turn_difference(value):
    return (value + 32768.0) % 65536.0 - 32768.0


def run_chain(writer, rng, lanes, resets, ready=None, dmrs_masks=(0x0012, 0x0002, 0x0004, 0x0011), symbol_count=6,
              discards=(), ptrs_mask=None, burst=None):
    radio = Radio(rng, start=rng.uniform(0, 1), step=0.005)
    count = 4
    east = count - 1
    positions = [POSITION_WEST, POSITION_MIDDLE, POSITION_MIDDLE, POSITION_EAST]
    if ptrs_mask is None:
        ptrs_mask = (1 << symbol_count) - 1
    symbols = list(range(symbol_count))
    slot = 17

    instances = [Instance(lanes) for _ in range(count)]
    tracks = [PhaseTrack() for _ in range(count)]
    carriers = [Carrier(rng) for _ in range(count)]
    config_lines = [[] for _ in range(count)]
    in_lines = [[] for _ in range(count)]
    out_lines = [[] for _ in range(count)]
    out_reset_lines = [[] for _ in range(count)]
    casc_lines = [[] for _ in range(count)]
    expect_lines = [[] for _ in range(count)]
    timing_lines = [[] for _ in range(count)]
    total_lines = []
    rotations = []
    held_drop = [0] * count
    reference = [None] * count
    first_reset = {}
    for reset in resets:
        first_reset[reset.instance] = min(first_reset.get(reset.instance, reset.symbol), reset.symbol)

    def reset_at(index, time, point):
        return any(r.instance == index and r.symbol == time and r.point == point for r in resets)

    def held(index, time):
        return any(r.instance == index and r.release is not None and time < r.release and
                   (r.symbol < time or (r.symbol == time and r.point == RESET_LAST)) for r in resets)

    def released(index, time):
        return any(r.instance == index and r.release == time for r in resets)

    # Configure every instance
    for index, instance in enumerate(instances):
        offset = 4 * rng.randrange(0, 12) + 1
        for addr, data in base_writes(rng, positions[index], dmrs_masks[index], ptrs_mask, offset=offset):
            instance.apb_write(addr, data)
            config_lines[index].append('%03x %03x %08x' % (0, addr, data))

    # Delay the inputs for the local sums of the reset symbol
    skews = None
    if ready is not None:
        kinds = [instance.cfg.kind(symbols[resets[0].symbol]) for instance in instances]
        skews = input_skews(ready, kinds)

    for time, symbol_number in enumerate(symbols):

        # Accept one symbol on every instance that is out of reset
        symbols_in = [None] * count
        locals_in = [None] * count
        for index, instance in enumerate(instances):

            # Shorten a discarded symbol, so that it ends with a framing error
            length = BEATS_PER_SYMBOL - DISCARD_SHORT if (index, time) in discards else BEATS_PER_SYMBOL
            beats = carriers[index].symbol_beats(instance.apb, slot, symbol_number, radio, time, length=length)
            in_lines[index].extend(in_line(beat) for beat in beats)
            if held(index, time):
                continue
            inside = reset_at(index, time, RESET_INSIDE) or released(index, time)
            if inside:
                tracks[index].reset()
                reference[index] = None
                held_drop[index] = 0
            symbol = instance.accept_symbol(beats, RESET_BEAT if inside else None)
            symbols_in[index] = symbol
            locals_in[index] = instance.local(symbol)
            tracks[index].measure(time, locals_in[index], instance.state)
        if len({symbol.tag for symbol in symbols_in if symbol is not None}) != 1:
            raise ValueError('chain symbols must carry one tag')

        # Find the members that lose their sum, and those in reset while the total passes
        # A member held in reset takes no symbol and stands in the chain with an empty sum.
        absent = [symbol is None for symbol in symbols_in]
        sum_lost = [absent[i] or reset_at(i, time, RESET_SUM) for i in range(count)]
        in_reset = [i for i in range(count)
                    if absent[i] or reset_at(i, time, RESET_TOTAL) or (i == east and sum_lost[i])]
        for index in range(count):
            if absent[index]:
                locals_in[index] = solver_local([0] * SUBARRAYS, [0] * SUBARRAYS, [0] * SUBARRAYS,
                                                instances[index].state, {'lambda': 0, 'weight_shift': 0}, 'plain',
                                                0, 0)

        # Run the exchange along the chain
        members = [(positions[i], locals_in[i], instances[i].state) for i in range(count)]
        if skews is not None:
            cycles = [skews[i] + sum_delay(locals_in[i].kind, locals_in[i].good) for i in range(count)]
            for index in range(count):
                if sum_lost[index]:
                    cycles[index] = None
            exchange = cascade_timed(members, cycles, in_reset)
            for index, cycle in enumerate(cycles):
                if cycle is not None:
                    timing_lines[index].append('ready_%d %d' % (time, cycle))
        else:

            # Lose the sum of a reset instance. Its east neighbour times out and sends its own sum alone, and the
            # instances further east are late enough to take that sum within their own wait.
            events = [(WEST_OK, WEST_OK)] * count
            for index in range(east):
                if sum_lost[index]:
                    events[index + 1] = (WEST_NONE, WEST_OK)
            exchange = cascade_exchange(members, events, in_reset)
            for index, result in enumerate(exchange):
                result.lost = sum_lost[index]
                result.late_west = 0

            # An instance reset before its sum is out of reset again when the total passes, so it drops and
            # counts it. An east end holds the west sum when the reset falls and sends no total.
            for index in range(east):
                if sum_lost[index] and index not in in_reset and exchange[east].total_out is not None:
                    exchange[index].tag_drop += 1
        total = exchange[east].total_out
        if total is not None:
            total_lines.append('%x %s %s' % (symbols_in[east].tag, sum_fields(total[0], total[1], total[3]),
                                             hex_signed(total[2], 4)))
        for index in range(count):
            result = exchange[index]
            west = WEST_NONE if result.west_timeout else WEST_OK
            total_mode = WEST_NONE if result.total_timeout or (total is None and index != east) else WEST_OK
            plan = SymbolPlan(slot, symbol_number, west=west, total=total_mode)
            casc_lines[index].append(casc_line(positions[index], plan, exchange, members, index, None))

        # Collect the common-phase terms of the total before any instance moves on
        total_phase = tracks[east].sent_phase(time, instances[east].state)
        total_num = terms_sum(*[(1, tracks[i].num) for i in included_members(exchange)])
        total_den = total[1] if total is not None else 0

        # Close every instance
        for index, instance in enumerate(instances):
            result = exchange[index]
            symbol = symbols_in[index]
            if symbol is None:
                continue

            # Clear a reset instance before its sum leaves, or while the total passes
            if reset_at(index, time, RESET_SUM) or reset_at(index, time, RESET_TOTAL):
                instance.reset_compute()
                tracks[index].reset()
                reference[index] = None
                held_drop[index] = 0
                instance.counters.tag_drop += result.tag_drop
                expect_lines[index].append('sym %d tag %x slot %d kind %s status reset' % (
                    time, symbol.tag, slot, symbol.kind))
                continue

            # Count a late west sum when the next local sum is ready
            instance.counters.tag_drop += held_drop[index]
            held_drop[index] = result.late_west
            instance.counters.west_timeout += result.west_timeout
            instance.counters.total_timeout += result.total_timeout
            instance.counters.tag_drop += result.tag_drop
            beats_out = instance.finish(symbol, locals_in[index], result.total, result.total is None)
            after = time >= first_reset.get(index, len(symbols))
            (out_reset_lines if after else out_lines)[index].extend(out_line(beat) for beat in beats_out)
            expect_lines[index].append(symbol_summary(time, symbol, instance))
            if result.total is not None:
                expect_lines[index].append('restart_%d %d' % (symbol.tag, symbol.result.origin_restart))
            errors = tracks[index].finish(symbol.result, instance.state, total_num, total_phase, total_den)
            if errors is not None:
                origins = [origin_terms(terms) for terms in errors if origin_terms(terms)]
                if origins:
                    raise ValueError('instance %d symbol %d: rotation error holds the phase of an origin (%s), so '
                                     'it grows with the time that the chain ran on it' % (index, time, origins[0]))
                weights = beat_weights(beats_out, lanes)
                if tracks[index].estimate == time:
                    reference[index] = weights
                rotations.append((index, time, symbol.tag, tracks[index].estimate,
                                  max(step_count(terms) for terms in errors),
                                  measured_rotation(weights, reference[index])))

    # Bound every rotation by the steps of the ramp that its error terms span
    ramp = [int(round(radio.common[time] * 65536)) & 0xFFFF for time in range(len(symbols))]
    step = max(abs(turn_difference(ramp[time + 1] - ramp[time])) for time in range(len(symbols) - 1))
    rotation_lines = []
    for index, time, tag, estimate, steps, angles in rotations:
        ideal = (ramp[time] - ramp[estimate]) & 0xFFFF
        bound = ROTATION_EPSILON + int(math.ceil(steps * step))
        worst = max(abs(turn_difference(angle - ideal)) for angle in angles)
        if worst > bound:
            raise ValueError('instance %d symbol %d: rotation off by %.0f, beyond the bound %d' % (index, time, worst,
                                                                                                 bound))
        rotation_lines.append('%x %x %x %04x %04x %04x' % (index, tag, symbols[estimate], ideal, bound,
                                                            int(math.ceil(worst))))

    for index in range(count):
        writer.write('config%d.hex' % index, config_lines[index])
        writer.write('in%d.hex' % index, in_lines[index])
        writer.write('casc%d.hex' % index, casc_lines[index])
        writer.write('out%d.hex' % index, out_lines[index])
        if index in first_reset:
            writer.write('out%d_reset.hex' % index, out_reset_lines[index])
    writer.write('totals.hex', total_lines)
    writer.write('rotation.hex', rotation_lines)

    summary = [
        'lanes %d' % lanes,
        'instances %d' % count,
        'symbols %d' % len(symbols),
        'resets %d' % len(resets),
    ]
    for number, reset in enumerate(resets):
        summary += [
            'reset%d.instance %d' % (number, reset.instance),
            'reset%d.symbol %d' % (number, reset.symbol),
            'reset%d.point %d' % (number, reset.point),
        ]
        if reset.release is not None:
            summary.append('reset%d.release %d' % (number, reset.release))
        if reset.hold is not None:
            summary.append('reset%d.hold %d' % (number, reset.hold))
    if burst is not None:
        summary += [
            'burst.instance %d' % burst.instance,
            'burst.symbol %d' % burst.symbol,
            'burst.cycles %d' % burst.cycles,
        ]
    summary += [
        'phase_step %d' % int(math.ceil(step)),
        'rotation_epsilon %d' % ROTATION_EPSILON,
    ]
    for index, instance in enumerate(instances):
        summary.append('%d.position %d' % (index, positions[index]))
        if skews is not None:
            summary.append('%d.skew %d' % (index, skews[index]))
        elif burst is not None:
            summary.append('%d.skew 0' % index)
        summary.append('%d.beats_in %d' % (index, len(in_lines[index])))
        summary.append('%d.beats_out %d' % (index, len(out_lines[index])))
        if index in first_reset:
            summary.append('%d.beats_out_reset %d' % (index, len(out_reset_lines[index])))
        summary += ['%d.%s' % (index, line) for line in counter_lines(instance)]
        summary += ['%d.%s' % (index, line) for line in timing_lines[index]]
        summary += ['%d.%s' % (index, line) for line in expect_lines[index]]
    summary += ramp_lines(radio, len(symbols))
    writer.write('expect.txt', summary)


CASES = [
    ('workload', case_workload),
    ('channels', case_channels),
    ('corner_values', case_corner_values),
    ('chain_ends', case_chain_ends),
    ('tag_errors', case_tag_errors),
    ('apb_change', case_apb_change),
    ('two_slots', case_two_slots),
    ('first_weights', case_first_weights),
    ('resets', case_resets),
    ('negative_mean', case_negative_mean),
    ('local_sum', case_local_sum),
    ('late_write', case_late_write),
    ('one_beat', case_one_beat),
    ('enable_pause', case_enable_pause),
    ('chain4', case_chain4),
    ('chain4_late', case_chain4_late),
    ('chain4_late_east', case_chain4_late_east),
    ('chain4_skew_take', case_chain4_skew_take),
    ('chain4_skew_bound', case_chain4_skew_bound),
    ('chain4_skew_beyond', case_chain4_skew_beyond),
    ('chain4_skew_beyond_east', case_chain4_skew_beyond_east),
    ('chain4_burst_west', case_chain4_burst_west),
    ('chain4_burst_east', case_chain4_burst_east),
    ('chain4_held_east', case_chain4_held_east),
    ('chain4_middle_sum', case_chain4_middle_sum),
    ('chain4_middle_total', case_chain4_middle_total),
    ('chain4_east_then_middle', case_chain4_east_then_middle),
    ('chain4_middle_then_east', case_chain4_middle_then_east),
    ('chain4_all', case_chain4_all),
    ('chain4_middle_sum_dmrs', case_chain4_middle_sum_dmrs),
    ('chain4_discard_dmrs', case_chain4_discard_dmrs),
]


def main():
    parser = argparse.ArgumentParser(description='Write the test vectors of tests/cases/.')
    parser.add_argument('--lanes', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    args = parser.parse_args()

    names = [name for name, _ in CASES]
    selected = args.cases or names
    for name in selected:
        if name not in names:
            parser.error('unknown case %s' % name)

    for name, function in CASES:
        if name not in selected:
            continue
        print('case %s ...' % name, flush=True)
        writer = CaseWriter(name, args.lanes, args.seed, os.path.join(args.out, name))
        function(writer, args.seed, args.lanes)
        sizes = ', '.join('%s %d' % item for item in sorted(writer.sizes.items()))
        print('case %s done: %s' % (name, sizes), flush=True)


if __name__ == '__main__':
    main()
