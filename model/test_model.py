#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pnce_model import (  # noqa: E402
    POSITION_EAST, POSITION_MIDDLE, POSITION_SINGLE, POSITION_WEST, REG_CTRL, REG_DMRS_MASK, REG_ERRORS,
    REG_ID, REG_LAMBDA, SUBCARRIERS, WEST_NONE, WEST_OK, WEST_WRONG_THEN_OK, Instance, SolverState, atan2_cordic, c_init,
    cascade_exchange, cascade_timed, estimate_group, floor_div_mean, gold_bits, reference_symbols, rotate,
    sincos_cordic,
    pack_fields, smooth, solver_finish, solver_local, unpack_fields,
)

results = {'passed': 0, 'failed': 0}


def check(name, got, expected):
    if got == expected:
        results['passed'] += 1
        print('ok   %s' % name)
    else:
        results['failed'] += 1
        print('FAIL %s: got %r, expected %r' % (name, got, expected))


# Register form of the Gold sequence, written apart from the model's list form
def gold_register(seed, count):
    x1 = 1
    x2 = seed
    for _ in range(1600):
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def test_gold():
    check('c_init slot 0 symbol 0 id 0', c_init(0, 0, 0), 131072)
    check('c_init slot 1 symbol 2 id 3', c_init(1, 2, 3), 131072 * 17 * 7 + 6)
    check('c_init wraps at 2^31', c_init(79, 13, 65535), (131072 * 1120 * 131071 + 131070) % (1 << 31))
    check('gold length', len(gold_bits(0, 0, 0)), SUBCARRIERS)
    for slot, symbol, nid in ((0, 0, 0), (7, 2, 0x86A1), (79, 13, 0xFFFF)):
        check('gold bits slot %d symbol %d id %d' % (slot, symbol, nid),
              gold_bits(slot, symbol, nid), gold_register(c_init(slot, symbol, nid), SUBCARRIERS))
    bits = gold_bits(0, 0, 0)
    check('reference symbol 0', reference_symbols(0, 0, 0)[0], (1 - 2 * bits[0], 1 - 2 * bits[1]))


def test_cordic():
    check('atan2 (2^21, 0)', atan2_cordic(1 << 21, 0), 0)
    check('atan2 (0, 2^21)', atan2_cordic(0, 1 << 21), 16384)
    check('atan2 (-2^21, 0)', atan2_cordic(-(1 << 21), 0), 32768)
    check('atan2 (0, -2^21)', atan2_cordic(0, -(1 << 21)), 49152)
    check('atan2 (0, 0)', atan2_cordic(0, 0), 0)

    # Unscaled tiny input, worked through the sixteen steps by hand
    check('atan2 (1, 0)', atan2_cordic(1, 0), 63738)
    check('atan2 (1000, 1000)', atan2_cordic(1000, 1000), 8188)
    check('atan2 of a 45-bit input', atan2_cordic(-(1 << 44), 0), 32768)

    check('sincos 0', sincos_cordic(0), (16383, 4))
    check('sincos quarter turn', sincos_cordic(16384), (0, 16389))
    check('sincos half turn', sincos_cordic(32768), (-16388, 1))
    check('sincos eighth turn', sincos_cordic(8192), (11586, 11585))
    check('sincos takes phase modulo 2^16', sincos_cordic(65536 + 8192), sincos_cordic(8192))


def test_rotation():
    check('rotate by exact one', rotate(-1234, 567, 16384, 0), (-1234, 567))
    check('rotate by sincos 0', rotate(1000, -2000, *sincos_cordic(0)), (1000, -2000))
    check('rotate quarter turn', rotate(1000, 0, 0, 16384), (0, 1000))
    check('rotate saturates', rotate(32767, 32767, 11585, 11585), (0, 32767))
    check('rotate rounds half up', rotate(1, 0, 8192, -8192), (1, 0))


def test_estimate():
    check('estimate group', estimate_group((6, -3), (2, 1)), ((2, 0), (1, -1)))
    check('estimate group saturates', estimate_group((65536, -65536), (65536, -65536)),
          ((32767, -32768), (0, 0)))
    check('smooth identity', smooth([5, -7, 9], 0, 0x4000, 0), [5, -7, 9])
    check('smooth quarter half quarter', smooth([100, 200, 300], 0x1000, 0x2000, 0x1000), [125, 200, 275])
    check('smooth negative coefficient', smooth([100, 200, 300], 0xC000, 0x4000, 0), [0, 100, 100])
    check('smooth complex', smooth([(4, 8), (8, 4)], 0, 0x4000, 0), [(4, 8), (8, 4)])


def test_solver():
    check('mean rounds half up', floor_div_mean(7, 2), 4)
    check('mean floors negative', floor_div_mean(-7, 2), -3)
    check('mean of exact negative', floor_div_mean(-10, 4), -2)
    check('mean with zero weight', floor_div_mean(5, 0), 0)
    check('mean saturates', floor_div_mean(-10 ** 9, 1), -32768)

    # Eight equal subarrays, each 100 behind theta_prev
    state = SolverState(theta_prev=100, tp_valid=1, ref=0, ref_valid=1)
    cfg = {'lambda': 256, 'weight_shift': 0}
    local = solver_local([1 << 21] * 8, [0] * 8, [256] * 8, state, cfg, 'ptrs')
    check('local x', local.x, [-100] * 8)
    check('local g', local.g, [32768] * 8)
    check('local a', local.a, [1024] * 8)
    check('local sums', (local.num, local.den, local.anchor), (-819200, 8192, 1))
    result = solver_finish(local.num, local.den, 100, 1, local, state)
    check('finish mean and theta', (result.mean, result.theta), (-100, 0))
    check('finish phi', result.phi, [0] * 8)
    check('finish state', (state.theta_prev, state.tp_valid, state.ref_valid), (0, 1, 1))

    # Chain phase differs from own theta_prev, so ref is taken again
    state = SolverState(theta_prev=100, tp_valid=1, ref=0, ref_valid=1)
    local = solver_local([1 << 21] * 8, [0] * 8, [256] * 8, state, cfg, 'ptrs')
    result = solver_finish(0, 8192, 300, 1, local, state)
    check('origin restart takes ref', (state.ref, state.ref_valid, result.phi), (300, 1, [0] * 8))

    # Missing total keeps theta_prev
    state = SolverState(theta_prev=500, tp_valid=1, ref=200, ref_valid=1)
    local = solver_local([0] * 8, [0] * 8, [0] * 8, state, cfg, 'plain')
    result = solver_finish(0, 0, 0, 0, local, state, timeout=True)
    check('timeout phi', result.phi, [300] * 8)
    check('timeout state', (state.theta_prev, state.tp_valid), (500, 0))

    # DMRS with an anchored chain but no measurement drops ref
    state = SolverState(theta_prev=500, tp_valid=1, ref=200, ref_valid=1)
    local = solver_local([0] * 8, [0] * 8, [0] * 8, state, cfg, 'dmrs')
    check('dmrs anchor own', local.anchor, 0)
    solver_finish(0, 0, 500, 1, local, state)
    check('dmrs without measurement', state.ref_valid, 0)


def test_cascade():
    cfg = {'lambda': 256, 'weight_shift': 0}
    states = [SolverState(theta_prev=0, tp_valid=1, ref=0, ref_valid=1) for _ in range(3)]
    locals_in = [solver_local([1 << 21] * 8, [0] * 8, [256] * 8, state, cfg, 'ptrs') for state in states]
    states[2].theta_prev = 0
    members = [(POSITION_WEST, locals_in[0], states[0]), (POSITION_MIDDLE, locals_in[1], states[1]),
               (POSITION_EAST, locals_in[2], states[2])]
    exchange = cascade_exchange(members)
    check('cascade total', exchange[0].total, (0, 3 * 8192, 0, 1))
    check('cascade east sums', [e.east_sum for e in exchange], [(0, 8192, 1), (0, 16384, 1), None])

    events = [(WEST_OK, WEST_NONE), (WEST_WRONG_THEN_OK, WEST_OK), (WEST_NONE, WEST_OK)]
    exchange = cascade_exchange(members, events)
    check('cascade west timeout', (exchange[2].west_timeout, exchange[2].total[1]), (1, 8192))
    check('cascade dropped tag', exchange[1].tag_drop, 1)
    check('cascade total timeout', (exchange[0].total, exchange[0].total_timeout), (None, 1))


def test_missed_total():
    cfg = {'lambda': 256, 'weight_shift': 0}

    # An instance that missed the previous total restarts on the next one, even with the same phase
    state = SolverState(theta_prev=500, tp_valid=0, ref=200, ref_valid=1)
    local = solver_local([0] * 8, [0] * 8, [0] * 8, state, cfg, 'plain')
    result = solver_finish(0, 0, 500, 0, local, state)
    check('restart after a missed total', (result.origin_restart, state.ref_valid, result.phi), (1, 0, [0] * 8))
    state = SolverState(theta_prev=500, tp_valid=1, ref=200, ref_valid=1)
    result = solver_finish(0, 0, 500, 0, local, state)
    check('no restart after a taken total', (result.origin_restart, state.ref_valid, result.phi), (0, 1, [300] * 8))

    # A middle instance in reset forwards the total, and an east end in reset sends none
    states = [SolverState(theta_prev=9, tp_valid=1, ref=0, ref_valid=1) for _ in range(3)]
    locals_in = [solver_local([1 << 21] * 8, [0] * 8, [256] * 8, state, cfg, 'ptrs') for state in states]
    members = [(POSITION_WEST, locals_in[0], states[0]), (POSITION_MIDDLE, locals_in[1], states[1]),
               (POSITION_EAST, locals_in[2], states[2])]
    exchange = cascade_exchange(members, in_reset=(1,))
    check('forwarded through reset', (exchange[0].total, exchange[1].total, exchange[0].total_timeout),
          (exchange[2].total, None, 0))
    exchange = cascade_exchange(members, in_reset=(2,))
    check('east end in reset', (exchange[0].total, exchange[0].total_timeout, exchange[1].total_timeout),
          (None, 1, 1))
    exchange = cascade_timed(members, [0, 10, 20], in_reset=(1,))
    check('timed forward through reset', (exchange[0].total is not None, exchange[1].tag_drop), (True, 0))


def test_instance():
    dut = Instance(8)
    check('register ID', dut.apb_read(REG_ID), 0x504E4345)
    check('write to ID fails', dut.apb_write(REG_ID, 1), 'error')
    check('enable starts', dut.apb_write(REG_CTRL, 1 | (POSITION_SINGLE << 1)), 'start')
    dut.apb_write(REG_DMRS_MASK, 0x0004)

    # DMRS of amplitude 1000 on layer 0 of every port
    reference = reference_symbols(3, 2, 0)
    beats = []
    for k in range(SUBCARRIERS):
        r_i, r_q = reference[k >> 1]
        sample = (1000 * r_i, 1000 * r_q) if k % 2 == 0 else (0, 0)
        for half in range(2):
            beats.append((int(k == SUBCARRIERS - 1 and half == 1), (3 << 4) | 2, [sample] * 8))
    symbol = dut.accept_symbol(beats)
    local = dut.local(symbol)
    exchange = cascade_exchange([(POSITION_SINGLE, local, dut.state)])
    out = dut.finish(symbol, local, exchange[0].total)
    check('dmrs estimate', dut.estimates[5][0][17], (1000, 0))
    check('output beat count', len(out), SUBCARRIERS)
    check('first output beat', out[0], (0, 2, 0xFFFFFFFF, int('03e80000' * 8, 16)))
    check('second output beat', out[1], (0, 2, 0xFFFFFFFF, 0))
    check('last output beat', out[-1][:3], (1, 2, 0xFFFFFFFF))

    # Short symbol is a framing error and clears the estimates
    symbol = dut.accept_symbol(beats[:100] + [(1, (3 << 4) | 2, [(0, 0)] * 8)])
    local = dut.local(symbol)
    exchange = cascade_exchange([(POSITION_SINGLE, local, dut.state)])
    out = dut.finish(symbol, local, exchange[0].total)
    check('framing error', (symbol.reason, dut.est_valid, len(out)), ('framing', 0, 0))
    check('errors register', dut.apb_read(REG_ERRORS), 0x00000001)

    # Return registers to reset values on presetn
    dut.apb_write(REG_LAMBDA, 0x1234)
    dut.reset_apb()
    check('presetn resets LAMBDA', dut.apb_read(REG_LAMBDA), 0x0100)

    # Pack fields with I in the upper half
    fields = [(-1, 2), (32767, -32768)] + [(0, 0)] * 6
    check('pack fields', pack_fields(fields) & ((1 << 64) - 1), 0x7FFF8000FFFF0002)
    check('unpack fields', unpack_fields(pack_fields(fields)), fields)

    # Fewer lanes give more passes
    check('three lanes', len(Instance(3).output_beats(0, [[(1, 1)] * SUBCARRIERS] * 8)), 3 * SUBCARRIERS)


def main():
    for test in (test_gold, test_cordic, test_rotation, test_estimate, test_solver, test_cascade, test_missed_total,
                 test_instance):
        print('%s ...' % test.__name__)
        test()
    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
