# pnce reference model

SUBCARRIERS = 1584
BEATS_PER_SYMBOL = 2 * SUBCARRIERS
GROUPS = 396
WORDS = 198
PORTS = 16
SUBARRAYS = 8
GOLD_NC = 1600

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_START = 9949


# Arithmetic

def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def phase16(value):
    return value & 0xFFFF


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Reference sequence

def c_init(slot, symbol, nid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def gold_bits(slot, symbol, nid, count=SUBCARRIERS):
    seed = c_init(slot, symbol, nid)
    length = GOLD_NC + count
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (seed >> i) & 1
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(count)]


def reference_symbols(slot, symbol, nid):
    bits = gold_bits(slot, symbol, nid)
    return [(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(SUBCARRIERS // 2)]


# DMRS estimate

def descramble(y_i, y_q, r_i, r_q):
    return (y_i * r_i + y_q * r_q, y_q * r_i - y_i * r_q)


def estimate_group(z0, z2):
    h0 = (sat16((z0[0] + z2[0] + 2) >> 2), sat16((z0[1] + z2[1] + 2) >> 2))
    h1 = (sat16((z0[0] - z2[0] + 2) >> 2), sat16((z0[1] - z2[1] + 2) >> 2))
    return h0, h1


def smooth(h_list, c0, c1, c2):
    c0, c1, c2 = signed(c0, 16), signed(c1, 16), signed(c2, 16)
    if h_list and isinstance(h_list[0], tuple):
        parts = [smooth([h[k] for h in h_list], c0, c1, c2) for k in range(len(h_list[0]))]
        return list(zip(*parts))
    last = len(h_list) - 1
    result = []
    for m in range(len(h_list)):
        before = h_list[max(m - 1, 0)]
        after = h_list[min(m + 1, last)]
        result.append(sat16((c0 * before + c1 * h_list[m] + c2 * after + 8192) >> 14))
    return result


# CORDIC

def atan2_cordic(ci, cq):
    if ci == 0 and cq == 0:
        return 0
    shift = max(0, (abs(ci) | abs(cq)).bit_length() - 22)
    x = ci >> shift
    y = cq >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & 0xFFFF


def sincos_cordic(phi):
    phi = wrap16(phi)
    if -16384 <= phi <= 16383:
        x, z = CORDIC_START, phi
    else:
        x, z = -CORDIC_START, wrap16(phi - 32768)
    y = 0
    for i, angle in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def rotate(e_i, e_q, cos, sin):
    w_i = sat16((e_i * cos - e_q * sin + 8192) >> 14)
    w_q = sat16((e_i * sin + e_q * cos + 8192) >> 14)
    return w_i, w_q


# Solver

def floor_div_mean(num, den):
    if den == 0:
        return 0
    return sat16((num + den // 2) // den)


class SolverState:
    def __init__(self, theta_prev=0, tp_valid=0, ref=0, ref_valid=0):
        self.theta_prev = phase16(theta_prev)
        self.tp_valid = tp_valid
        self.ref = phase16(ref)
        self.ref_valid = ref_valid

    def __repr__(self):
        return ('SolverState(theta_prev=%d, tp_valid=%d, ref=%d, ref_valid=%d)'
                % (self.theta_prev, self.tp_valid, self.ref, self.ref_valid))


class SolverLocal:
    pass


def _solver_settings(cfg):
    if isinstance(cfg, dict):
        return cfg['lambda'], cfg['weight_shift']
    return cfg.lambda_, cfg.weight_shift


def solver_local(corr_i, corr_q, corr_p, state, cfg, kind, est_valid=1, good=1):
    lam, weight_shift = _solver_settings(cfg)
    local = SolverLocal()
    local.kind = kind
    local.est_valid = 1 if est_valid else 0
    local.good = 1 if good else 0

    # Force zero correlation outside a good PTRS symbol with estimates
    measured = kind == 'ptrs' and est_valid and good
    corr_i = list(corr_i) if measured else [0] * SUBARRAYS
    corr_q = list(corr_q) if measured else [0] * SUBARRAYS
    corr_p = list(corr_p) if measured else [0] * SUBARRAYS

    local.corr_i, local.corr_q, local.corr_p = corr_i, corr_q, corr_p
    local.arg, local.x, local.w, local.g, local.a = [], [], [], [], []
    for s in range(SUBARRAYS):
        arg = atan2_cordic(corr_i[s], corr_q[s])
        x = wrap16(arg + state.ref - state.theta_prev)
        w = min(corr_p[s] >> weight_shift, (1 << 32) - 1)
        g = 0 if w + lam == 0 else min(65535, (w * 65536) // (w + lam))
        a = (lam * g + 4096) >> 13
        local.arg.append(arg)
        local.x.append(x)
        local.w.append(w)
        local.g.append(g)
        local.a.append(a)

    local.contributing = int(kind == 'ptrs' and bool(est_valid) and bool(state.ref_valid)
                             and bool(state.tp_valid) and bool(good))
    if local.contributing:
        local.num = sum(a * x for a, x in zip(local.a, local.x))
        local.den = sum(local.a)
    else:
        local.num = 0
        local.den = 0
    local.anchor = int(bool(est_valid) and bool(state.ref_valid) and bool(state.tp_valid)
                       and kind != 'dmrs' and bool(good))
    local.sum_i = sum(corr_i)
    local.sum_q = sum(corr_q)
    local.sum_p = sum(corr_p)
    return local


class SolverResult:
    pass


def solver_finish(total_num, total_den, total_phase, total_anchor, local, state, timeout=False):
    result = SolverResult()
    result.timeout = bool(timeout)

    # Apply the missing-total rule
    if timeout:
        if local.kind == 'dmrs' and local.good:
            state.ref_valid = 0
        result.mean = 0
        result.theta = state.theta_prev
        result.delta = [0] * SUBARRAYS
        if state.ref_valid:
            result.phi = [phase16(state.theta_prev - state.ref)] * SUBARRAYS
        else:
            result.phi = [0] * SUBARRAYS
        state.tp_valid = 0
        return result

    num = signed(total_num, 40)
    den = total_den & 0xFFFFFF
    phase = phase16(total_phase)

    # Take up the chain phase, restarting the origin if it moved or if the previous total was missed
    result.origin_restart = int(not state.tp_valid or phase != state.theta_prev)
    if result.origin_restart:
        state.ref_valid = 0

    mean = floor_div_mean(num, den)
    theta = phase16(phase + mean)
    if local.contributing:
        delta = [(g * (x - mean) + 32768) >> 16 for g, x in zip(local.g, local.x)]
    else:
        delta = [0] * SUBARRAYS

    # Choose the rotation
    if local.kind == 'dmrs' and local.good:
        if den > 0 or not total_anchor:
            state.ref = theta
            state.ref_valid = 1
        else:
            state.ref_valid = 0
        phi = [0] * SUBARRAYS
    elif (local.kind != 'dmrs' and not state.ref_valid and local.est_valid
          and den > 0 and local.sum_p > 0):
        state.ref = phase16(theta - atan2_cordic(local.sum_i, local.sum_q))
        state.ref_valid = 1
        delta = [0] * SUBARRAYS
        phi = [phase16(theta - state.ref)] * SUBARRAYS
    elif state.ref_valid:
        phi = [phase16(theta + d - state.ref) for d in delta]
    else:
        phi = [0] * SUBARRAYS

    state.theta_prev = theta
    state.tp_valid = 1
    result.mean = mean
    result.theta = theta
    result.delta = delta
    result.phi = phi
    return result


# Registers

REG_ID = 0x000
REG_CTRL = 0x004
REG_DMRS_MASK = 0x008
REG_PTRS_MASK = 0x00C
REG_PTRS_CFG = 0x010
REG_SCRAMBLING_ID = 0x014
REG_SMOOTH_C0 = 0x018
REG_SMOOTH_C1 = 0x01C
REG_SMOOTH_C2 = 0x020
REG_LAMBDA = 0x024
REG_WEIGHT_SHIFT = 0x028
REG_STALLS = 0x030
REG_SYMBOLS = 0x034
REG_ERRORS = 0x038

ID_VALUE = 0x504E4345

POSITION_MIDDLE = 0
POSITION_WEST = 1
POSITION_EAST = 2
POSITION_SINGLE = 3


class Config:
    def __init__(self):
        self.enable = 0
        self.position = POSITION_MIDDLE
        self.dmrs_mask = 0x0004
        self.ptrs_mask = 0x0000
        self.ptrs_offset = 0
        self.ptrs_dense = 0
        self.scrambling_id = 0
        self.coef0 = 0x0000
        self.coef1 = 0x4000
        self.coef2 = 0x0000
        self.lambda_ = 0x0100
        self.weight_shift = 0

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def write(self, addr, data):
        """Apply an APB write; return 'start', 'update' or 'error'."""
        addr &= 0xFFC
        was_enabled = self.enable
        if addr == REG_CTRL:
            self.enable = data & 1
            self.position = (data >> 1) & 3
        elif addr == REG_DMRS_MASK:
            self.dmrs_mask = data & 0x3FFF
        elif addr == REG_PTRS_MASK:
            self.ptrs_mask = data & 0x3FFF
        elif addr == REG_PTRS_CFG:
            self.ptrs_offset = data & 0x3F
            self.ptrs_dense = (data >> 8) & 1
        elif addr == REG_SCRAMBLING_ID:
            self.scrambling_id = data & 0xFFFF
        elif addr == REG_SMOOTH_C0:
            self.coef0 = data & 0xFFFF
        elif addr == REG_SMOOTH_C1:
            self.coef1 = data & 0xFFFF
        elif addr == REG_SMOOTH_C2:
            self.coef2 = data & 0xFFFF
        elif addr == REG_LAMBDA:
            self.lambda_ = data & 0xFFFF
        elif addr == REG_WEIGHT_SHIFT:
            self.weight_shift = data & 0x3F
        else:
            return 'error'
        if addr == REG_CTRL and not was_enabled and self.enable:
            return 'start'
        return 'update'

    def read(self, addr):
        addr &= 0xFFC
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.enable | (self.position << 1),
            REG_DMRS_MASK: self.dmrs_mask,
            REG_PTRS_MASK: self.ptrs_mask,
            REG_PTRS_CFG: self.ptrs_offset | (self.ptrs_dense << 8),
            REG_SCRAMBLING_ID: self.scrambling_id,
            REG_SMOOTH_C0: self.coef0,
            REG_SMOOTH_C1: self.coef1,
            REG_SMOOTH_C2: self.coef2,
            REG_LAMBDA: self.lambda_,
            REG_WEIGHT_SHIFT: self.weight_shift,
        }
        return values.get(addr)

    def kind(self, symbol):
        if symbol < 14 and (self.dmrs_mask >> symbol) & 1:
            return 'dmrs'
        if symbol < 14 and (self.ptrs_mask >> symbol) & 1:
            return 'ptrs'
        return 'plain'

    def ptrs_subcarriers(self):
        step = 24 if self.ptrs_dense else 48
        return list(range(self.ptrs_offset, SUBCARRIERS, step))


# Beats

def port_sample(beats, port, subcarrier):
    return beats[2 * subcarrier + (port >> 3)][2][port & 7]


def pack_fields(fields):
    value = 0
    for index, (i_part, q_part) in enumerate(fields):
        value |= (((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)) << (32 * index)
    return value


def unpack_fields(value):
    fields = []
    for index in range(8):
        word = (value >> (32 * index)) & 0xFFFFFFFF
        fields.append((signed(word >> 16, 16), signed(word, 16)))
    return fields


class SymbolIn:
    """One symbol as the input side closed it at its tlast beat."""

    def __init__(self, beats, cfg, resync):
        self.beats = beats
        self.cfg = cfg
        first_user = beats[0][1]
        last_user = beats[-1][1]
        self.slot = (first_user >> 4) & 0x7F
        self.symbol = first_user & 0xF
        self.complete = len(beats) == BEATS_PER_SYMBOL
        if resync:
            self.reason = 'resync'
        elif not self.complete:
            self.reason = 'framing'
        else:
            self.reason = 'good'
        self.good = int(self.reason == 'good')
        self.tag = self.symbol if self.good else last_user & 0xF
        self.kind = cfg.kind(self.symbol)


# Instance

class Counters:
    def __init__(self):
        self.symbols = 0
        self.framing = 0
        self.west_timeout = 0
        self.total_timeout = 0
        self.tag_drop = 0

    def errors_register(self):
        fields = [self.framing, self.west_timeout, self.total_timeout, self.tag_drop]
        value = 0
        for index, count in enumerate(fields):
            value |= min(count, 255) << (8 * index)
        return value


class Instance:
    def __init__(self, lanes=8):
        if not 1 <= lanes <= 8:
            raise ValueError('lanes must be 1 to 8')
        self.lanes = lanes
        self.apb = Config()
        self.reset_compute()

    # Resets and configuration

    def reset_compute(self):
        self.state = SolverState()
        self.est_valid = 0
        self.estimates = [None] * PORTS
        self.counters = Counters()
        self.resync = True

        # The APB side resends its registers with start = 0 after rst_n
        self.cfg = self.apb.copy()

    def reset_apb(self):
        self.apb = Config()
        self.cfg = self.apb.copy()

    def apb_write(self, addr, data):
        outcome = self.apb.write(addr, data)
        if outcome == 'error':
            return outcome
        self.cfg = self.apb.copy()
        if outcome == 'start':
            self.resync = False
        return outcome

    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == REG_STALLS:
            return None
        if addr == REG_SYMBOLS:
            return self.counters.symbols & 0xFFFFFFFF
        if addr == REG_ERRORS:
            return self.counters.errors_register()
        return self.apb.read(addr)

    # Input side

    def accept_symbol(self, beats, reset_before=None):
        """Accept one stream symbol (through its tlast beat); rst_n may hit before beat reset_before."""
        if reset_before is not None:
            self.reset_compute()
            beats = beats[reset_before:]
        symbol = SymbolIn(beats, self.cfg.copy(), self.resync)
        self.resync = False
        if symbol.reason == 'framing':
            self.counters.framing += 1
        if symbol.good:
            self.counters.symbols += 1
        return symbol

    def front_end(self, symbol):
        """Run the estimator or the correlator; return (kind, est_valid, corr_i, corr_q, corr_p)."""
        zeros = [0] * SUBARRAYS
        if not symbol.good:
            if symbol.reason == 'framing' and symbol.kind == 'dmrs':
                self.est_valid = 0
                self.estimates = [None] * PORTS
            return symbol.kind, self.est_valid, zeros, zeros[:], zeros[:]

        if symbol.kind == 'dmrs':
            self.estimate(symbol)
            self.est_valid = 1
            return symbol.kind, self.est_valid, zeros, zeros[:], zeros[:]

        if symbol.kind == 'ptrs' and self.est_valid:
            return (symbol.kind, self.est_valid) + self.correlate(symbol)
        return symbol.kind, self.est_valid, zeros, zeros[:], zeros[:]

    def estimate(self, symbol):
        cfg = symbol.cfg
        reference = reference_symbols(symbol.slot, symbol.symbol, cfg.scrambling_id)
        for port in range(PORTS):
            layer0 = []
            layer1 = []
            for group in range(GROUPS):
                k0 = 4 * group
                k2 = k0 + 2
                y0 = port_sample(symbol.beats, port, k0)
                y2 = port_sample(symbol.beats, port, k2)
                z0 = descramble(y0[0], y0[1], *reference[k0 >> 1])
                z2 = descramble(y2[0], y2[1], *reference[k2 >> 1])
                h0, h1 = estimate_group(z0, z2)
                layer0.append(h0)
                layer1.append(h1)
            self.estimates[port] = (smooth(layer0, cfg.coef0, cfg.coef1, cfg.coef2),
                                    smooth(layer1, cfg.coef0, cfg.coef1, cfg.coef2))

    def correlate(self, symbol):
        cfg = symbol.cfg
        reference = reference_symbols(symbol.slot, symbol.symbol, cfg.scrambling_id)
        corr_i = [0] * SUBARRAYS
        corr_q = [0] * SUBARRAYS
        corr_p = [0] * SUBARRAYS
        for k in cfg.ptrs_subcarriers():
            r_i, r_q = reference[k >> 1]
            for port in range(PORTS):
                s = port >> 1
                y_i, y_q = port_sample(symbol.beats, port, k)
                z_i, z_q = descramble(y_i, y_q, r_i, r_q)
                h_i, h_q = self.estimates[port][0][k >> 2]
                corr_i[s] += z_i * h_i + z_q * h_q
                corr_q[s] += z_q * h_i - z_i * h_q
                corr_p[s] += h_i * h_i + h_q * h_q
        return corr_i, corr_q, corr_p

    def local(self, symbol):
        kind, est_valid, corr_i, corr_q, corr_p = self.front_end(symbol)
        return solver_local(corr_i, corr_q, corr_p, self.state,
                            {'lambda': symbol.cfg.lambda_, 'weight_shift': symbol.cfg.weight_shift},
                            kind, est_valid, symbol.good)

    # Output side

    def weights(self, symbol, phi, est_valid):
        """Return the 1,584 weights of every subarray in stream order."""
        result = []
        for s in range(SUBARRAYS):
            if not est_valid:
                result.append([(0, 0)] * SUBCARRIERS)
                continue
            cos, sin = sincos_cordic(phi[s])
            sequence = []
            for word in range(WORDS):
                for port in (2 * s, 2 * s + 1):
                    layers = self.estimates[port]
                    for group in (2 * word, 2 * word + 1):
                        for layer in (0, 1):
                            e_i, e_q = layers[layer][group]
                            sequence.append(rotate(e_i, e_q, cos, sin))
            result.append(sequence)
        return result

    def output_beats(self, tag, weights):
        """Return (last, user, keep, data) for every output beat of one symbol."""
        passes = -(-SUBARRAYS // self.lanes)
        beats = []
        for q in range(passes):
            lanes_used = [j for j in range(self.lanes) if q * self.lanes + j < SUBARRAYS]
            keep = 0
            for j in lanes_used:
                keep |= 0xF << (4 * j)
            for i in range(SUBCARRIERS):
                fields = [(0, 0)] * 8
                for j in lanes_used:
                    fields[j] = weights[q * self.lanes + j][i]
                last = int(q == passes - 1 and i == SUBCARRIERS - 1)
                beats.append((last, tag, keep, pack_fields(fields)))
        return beats

    def finish(self, symbol, local, total, timeout=False):
        """Close the solver pass of one symbol; return its output beats (empty when discarded)."""
        if timeout:
            result = solver_finish(0, 0, 0, 0, local, self.state, timeout=True)
        else:
            result = solver_finish(total[0], total[1], total[2], total[3], local, self.state)
        result.local = local
        symbol.result = result
        if not symbol.good:
            return []
        weights = self.weights(symbol, result.phi, local.est_valid)
        return self.output_beats(symbol.tag, weights)


# Cascade

WEST_OK = 1
WEST_NONE = 0
WEST_WRONG_THEN_OK = 2
WEST_WRONG = 3


class Exchange:
    pass


def cascade_exchange(members, events=None, in_reset=()):
    """Run one tag through a chain.

    members is a list of (position, local, state), west first. events gives, per member, the west mode and
    the total mode seen at its own edge (1 normal, 0 nothing arrives, 2 wrong tag then the right one,
    3 wrong tag only). in_reset lists the members that are in reset when the total passes them. Such a member
    forwards the total and takes nothing, and an east end in reset sends no total. Returns one Exchange per
    member.
    """
    count = len(members)
    if events is None:
        events = [(WEST_OK, WEST_OK)] * count
    results = [Exchange() for _ in range(count)]

    # Running sums west to east
    east_end = None
    previous = None
    for index, (position, local, state) in enumerate(members):
        result = results[index]
        result.west_timeout = 0
        result.tag_drop = 0
        result.total_timeout = 0
        own = (local.num, local.den, local.anchor)
        result.own = own
        result.west_in = None
        west_mode, _ = events[index]
        if position in (POSITION_WEST, POSITION_SINGLE):
            combined = own
        else:
            if west_mode in (WEST_WRONG_THEN_OK, WEST_WRONG):
                result.tag_drop += 1
            if previous is not None and west_mode in (WEST_OK, WEST_WRONG_THEN_OK):
                result.west_in = previous
                combined = (previous[0] + own[0], previous[1] + own[1], previous[2] | own[2])
            else:
                result.west_timeout += 1
                combined = own
        combined = (signed(combined[0], 40), combined[1] & 0xFFFFFF, combined[2])
        if position in (POSITION_EAST, POSITION_SINGLE):
            result.east_sum = None
            phase = state.theta_prev if state.tp_valid else 0
            east_end = index
            total = None if index in in_reset else (combined[0], combined[1], phase, combined[2])
            break
        result.east_sum = combined
        previous = combined
    if east_end is None or east_end != count - 1:
        raise ValueError('a chain must end with an east end or a single instance')

    # Totals east to west
    results[east_end].total = total
    results[east_end].total_out = total
    carried = total
    for index in range(east_end - 1, -1, -1):
        result = results[index]
        _, total_mode = events[index]
        if index in in_reset:
            result.total = None
            result.total_out = carried
            continue
        if total_mode in (WEST_WRONG_THEN_OK, WEST_WRONG):
            result.tag_drop += 1
        if carried is not None and total_mode in (WEST_OK, WEST_WRONG_THEN_OK):
            result.total = carried
        else:
            result.total = None
            result.total_timeout += 1
        carried = result.total
        result.total_out = carried
    return results


# Cascade timing

WEST_WAIT = 160
TOTAL_WAIT = 320

# Cycles from the handshake of a symbol's last beat to the cycle in which its local sum is ready, the same for
# every kind of symbol
SUM_DELAY = 143


def sum_delay(kind, good=1):
    return SUM_DELAY


def cascade_timed(members, ready, in_reset=()):
    """Run one tag through a chain whose local sums are ready in the given cycles.

    members is as for cascade_exchange. ready gives, per member, the cycle in which its local sum is ready, or
    None for a member in reset, which sends no sum. A west sum sent to such a member is taken to arrive before
    its reset, which clears it. The member is out of reset again when the total passes, so it forwards the
    total and counts it as dropped, unless in_reset lists it. A member in in_reset is still in reset when the
    total passes, forwards it and counts nothing, and an east end in reset sends no total. A pulse is timed by
    the cycle in which it is on the pins. Returns one Exchange per member with the fields of cascade_exchange
    and the cycles of its pulses.
    """
    count = len(members)
    results = [Exchange() for _ in range(count)]
    previous = None
    total = None
    closing = None
    for index, (position, local, state) in enumerate(members):
        result = results[index]
        result.west_timeout = 0
        result.tag_drop = 0
        result.total_timeout = 0
        result.late_west = 0
        result.own = (local.num, local.den, local.anchor)
        result.west_in = None
        result.east_sum = result.own
        result.sent = None
        result.total_cycle = None
        result.lost = ready[index] is None
        if result.lost:
            previous = None
            continue

        # Take the west sum if its pulse comes within the wait, else send the own sum alone
        cycle = ready[index]
        combined = result.own
        if position in (POSITION_WEST, POSITION_SINGLE):
            sent = cycle + 2
        elif previous is not None and previous[1] <= cycle + WEST_WAIT - 1:
            result.west_in = previous[0]
            combined = (previous[0][0] + local.num, previous[0][1] + local.den, previous[0][2] | local.anchor)
            sent = max(cycle, previous[1]) + 2
        else:
            result.west_timeout = 1
            result.late_west = int(previous is not None)
            sent = cycle + WEST_WAIT + 2
        combined = (signed(combined[0], 40), combined[1] & 0xFFFFFF, combined[2])
        result.sent = sent
        if position in (POSITION_EAST, POSITION_SINGLE):
            phase = state.theta_prev if state.tp_valid else 0
            total = None if index in in_reset else (combined[0], combined[1], phase, combined[2])
            closing = index
        else:
            result.east_sum = combined
            previous = (combined, sent)
    if members[-1][0] not in (POSITION_EAST, POSITION_SINGLE):
        raise ValueError('a chain must end with an east end or a single instance')

    # Return the total, two cycles a hop, and take it within the wait
    for index, result in enumerate(results):
        result.total = None
        result.total_out = total
        if total is None:
            result.total_timeout = int(not result.lost and index not in in_reset)
            continue
        result.total_cycle = results[closing].sent + 1 + 2 * (closing - index)
        if index in in_reset:
            continue
        if result.lost:
            result.tag_drop += 1
        elif result.total_cycle <= ready[index] + TOTAL_WAIT:
            result.total = total
        else:
            result.total_timeout = 1
            result.tag_drop += 1
    return results


def included_members(exchange):
    """Indices of the members whose own sums reached the chain's total."""
    index = len(exchange) - 1
    if exchange[index].lost:
        return []
    included = [index]
    while exchange[index].west_in is not None:
        index -= 1
        included.append(index)
    return included


# Common-phase content of solver values
# A phase is kept as a weighted sum of the oscillator's common phase at each symbol, {symbol: weight}. Every value
# that the solver forms is a difference, so the weights add up to zero, and its error against the ramp spans at most
# step_count() phase steps. The origin that an east end starts after its reset is a term ('origin', symbol) of its
# own, which stands for the common phase of the symbol before. In every rotation it must cancel, or the error grows
# with the time that the chain has run on an older origin.

def terms_sum(*parts):
    combined = {}
    for scale, terms in parts:
        for symbol, weight in terms.items():
            combined[symbol] = combined.get(symbol, 0.0) + scale * weight
    return {symbol: weight for symbol, weight in combined.items() if abs(weight) > 1e-9}


def span(later, earlier):
    return terms_sum((1, {later: 1.0}), (-1, {earlier: 1.0}))


def origin_phase(time):
    """Terms of the phase 0 that an east end sends with the total of symbol time while its tp_valid is 0."""
    return {time - 1: 1.0, ('origin', time): -1.0}


def origin_terms(terms):
    return {key: weight for key, weight in terms.items() if isinstance(key, tuple)}


def on_symbols(terms):
    """Put every origin term on the symbol whose phase it stands for."""
    return terms_sum(*[(weight, {key[1] - 1 if isinstance(key, tuple) else key: 1.0}) for key, weight in terms.items()])


def step_count(terms):
    terms = on_symbols(terms)
    if not terms:
        return 0.0
    count = 0.0
    partial = 0.0
    for symbol in range(min(terms), max(terms)):
        partial += terms.get(symbol, 0.0)
        count += abs(partial)
    return count


class PhaseTrack:
    """Follows theta_prev and ref of one instance as common-phase terms, beside the solver's own values."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.theta_prev = {}
        self.ref = {}
        self.estimate = None

    def sent_phase(self, time, state):
        """Terms of the phase that the instance sends with its total of symbol time, as an east end."""
        return self.theta_prev if state.tp_valid else origin_phase(time)

    def measure(self, time, local, state):
        """Form the terms of x_s and of the own num, before the exchange."""
        self.time = time
        self.local = local
        self.ref_valid = state.ref_valid
        self.arg = span(time, self.estimate) if local.contributing else {}
        self.x = terms_sum((1, self.arg), (1, self.ref), (-1, self.theta_prev)) if local.contributing else {}
        self.num = terms_sum((sum(local.a), self.x)) if local.contributing else {}

    def finish(self, result, state, total_num, total_phase, total_den):
        """Close the symbol; return the error terms of each subarray's rotation, or None without weights."""
        local = self.local
        time = self.time
        dmrs = local.kind == 'dmrs' and local.good
        if dmrs:
            self.estimate = time

        # Take up theta as the solver does
        if result.timeout:
            theta = self.theta_prev
            mean = {}
        else:
            mean = terms_sum((1.0 / total_den, total_num)) if total_den else {}
            theta = terms_sum((1, total_phase), (1, mean))
        if dmrs:
            if state.ref_valid:
                self.ref = theta
            phi = [{}] * SUBARRAYS
        elif result.timeout:
            phi = [terms_sum((1, self.theta_prev), (-1, self.ref)) if self.ref_valid else {}] * SUBARRAYS
        elif state.ref_valid and not (self.ref_valid and not result.origin_restart):
            self.ref = terms_sum((1, theta), (-1, span(time, self.estimate)))
            phi = [terms_sum((1, theta), (-1, self.ref))] * SUBARRAYS
        elif state.ref_valid:
            phi = []
            for g in local.g:
                delta = terms_sum((g / 65536.0, self.x), (-g / 65536.0, mean)) if local.contributing else {}
                phi.append(terms_sum((1, theta), (1, delta), (-1, self.ref)))
        else:
            phi = [{}] * SUBARRAYS
        if not result.timeout:
            self.theta_prev = theta
        if not local.good or not local.est_valid:
            return None
        ideal = span(time, self.estimate)
        return [terms_sum((1, p), (-1, ideal)) for p in phi]


class Neighbour:
    """A chain member seen only through its correlations."""

    def __init__(self, lambda_=0x0100, weight_shift=0):
        self.state = SolverState()
        self.est_valid = 0
        self.lambda_ = lambda_
        self.weight_shift = weight_shift

    def local(self, kind, corr_i, corr_q, corr_p, good=1):
        if kind == 'dmrs' and good:
            self.est_valid = 1
        return solver_local(corr_i, corr_q, corr_p, self.state,
                            {'lambda': self.lambda_, 'weight_shift': self.weight_shift},
                            kind, self.est_valid, good)

    def finish(self, local, total, timeout=False):
        if timeout:
            return solver_finish(0, 0, 0, 0, local, self.state, timeout=True)
        return solver_finish(total[0], total[1], total[2], total[3], local, self.state)
