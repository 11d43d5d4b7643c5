import operator

try:
    from . import coefficients
except ImportError:
    import coefficients

LANES = 4
OUTPUTS = 8
TAPS = 3
MIN_TAPS = 2
MAX_TAPS = 4
MAX_DELAY = 500
LATENCY = 18

FIR_SHIFT = 8
FIR_BITS = 10
IDFT_SCALE = 512
TWIDDLE = 362
DAC_SHIFT = 19
DAC_BITS = 8
DAC_LIMIT = (1 << (DAC_BITS - 1)) - 1  # symmetric, so -128 never appears

G = list(coefficients.TABLE)

ZERO = (0, 0)


# REGISTERS

ID_ADDRESS = 0x00
ENABLE_ADDRESS = 0x01
CLIP_ADDRESS = 0x02
VERSION = 0x02


def identity(taps=TAPS):
    return 0x43440000 | (VERSION << 8) | taps


ID = identity(TAPS)


def delay_address(lane):
    return 0x08 + 8 * lane


def tap_address(lane, tap):
    return 0x09 + 8 * lane + tap


def clamp_delay(value32):
    value = value32 & 0xFFFFFFFF
    return MAX_DELAY if value > MAX_DELAY else value


def tap_word(pair):
    return (pair[0] & 0xFF) | ((pair[1] & 0xFF) << 8)


def clears_clip(data):
    return data is not None and data & 1 == 1


def reset_taps(taps=TAPS):
    return [(127, 0)] + [ZERO] * (taps - 1)


def configuration_writes(enable, delay, tap):
    writes = []
    for lane in range(LANES):
        writes.append((delay_address(lane), delay[lane]))
        for j, pair in enumerate(tap[lane]):
            writes.append((tap_address(lane, j), tap_word(pair)))
    writes.append((ENABLE_ADDRESS, sum(bit << lane for lane, bit in enumerate(enable))))
    return writes


# ARITHMETIC

def round_shift(value, bits):
    if bits == 0:
        return value
    negative = 1 if value < 0 else 0
    return (value + (1 << (bits - 1)) - negative) >> bits


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_symmetric(value, limit):
    return max(-limit, min(limit, value))


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scale(k, a):
    return (k * a[0], k * a[1])


def times_j(a):
    return (-a[1], a[0])


def multiply(h, x):
    return (h[0] * x[0] - h[1] * x[1], h[0] * x[1] + h[1] * x[0])


def fir_sum(samples, taps):
    total = ZERO
    for h, x in zip(taps, samples):
        total = add(total, multiply(h, x))
    return total


def fir_rounded(samples, taps):
    total = fir_sum(samples, taps)
    return (round_shift(total[0], FIR_SHIFT), round_shift(total[1], FIR_SHIFT))


def fir_output(samples, taps):
    if len(samples) != len(taps):
        raise ValueError('fir_output needs one sample per tap')
    rounded = fir_rounded(samples, taps)
    return (sat(rounded[0], FIR_BITS), sat(rounded[1], FIR_BITS))


def pair_sums(z):
    a = add(z[1], z[2])
    b = sub(z[2], z[1])
    c = add(z[0], z[3])
    d = sub(z[3], z[0])
    return a, b, c, d


def idft(z):
    a, b, c, d = pair_sums(z)
    jb = times_j(b)
    jd = times_j(d)
    return [
        scale(IDFT_SCALE, add(c, a)),
        add(scale(IDFT_SCALE, jd), scale(TWIDDLE, add(a, jb))),
        scale(IDFT_SCALE, sub(jb, c)),
        add(scale(-IDFT_SCALE, jd), scale(TWIDDLE, sub(jb, a))),
        scale(IDFT_SCALE, sub(c, a)),
        sub(scale(IDFT_SCALE, jd), scale(TWIDDLE, add(a, jb))),
        scale(-IDFT_SCALE, add(c, jb)),
        add(scale(-IDFT_SCALE, jd), scale(TWIDDLE, sub(a, jb))),
    ]


def branch(vhistory, p):
    total = ZERO
    for m in range(4):
        total = add(total, scale(G[p + 8 * m], vhistory[m]))
    return total


def dac_value(y):
    return sat_symmetric(round_shift(y, DAC_SHIFT), DAC_LIMIT)


def dac_code(y):
    return (dac_value(y[0]), dac_value(y[1]))


def is_limited(y):
    return abs(round_shift(y, DAC_SHIFT)) > DAC_LIMIT


def dac_sample(vhistory, p):
    return dac_code(branch(vhistory, p))


# CYCLE INPUTS

def make_cycle(taps=TAPS, **fields):
    cycle = {
        'sc_valid': 0,
        'sc_i': [0] * LANES,
        'sc_q': [0] * LANES,
        'reset': 0,
        'enable': [0] * LANES,
        'delay': [0] * LANES,
        'tap': [reset_taps(taps) for _ in range(LANES)],
        'clip_write': None,  # data of a CLIP write switching in this cycle
    }
    for key, value in fields.items():
        if key not in cycle:
            raise KeyError('unknown cycle field %r' % key)
        cycle[key] = value
    return cycle


def is_integer(value):
    try:
        return operator.index(value) == value
    except TypeError:
        return False


def check_bit(value, name, c):
    if not is_integer(value) or value not in (0, 1):
        raise ValueError('cycle %d: %s must be 0 or 1, got %r' % (c, name, value))


def check_lanes(values, name, c, low, high):
    if len(values) != LANES:
        raise ValueError('cycle %d: %s needs %d lanes, got %d' % (c, name, LANES, len(values)))
    for value in values:
        if not is_integer(value) or not low <= value <= high:
            raise ValueError('cycle %d: %s value %r outside %d..%d' % (c, name, value, low, high))


def check_cycle(cycle, c, taps):
    missing = {'sc_valid', 'sc_i', 'sc_q', 'reset', 'enable', 'delay', 'tap', 'clip_write'} - set(cycle)
    if missing:
        raise ValueError('cycle %d: missing %s' % (c, ', '.join(sorted(missing))))
    check_bit(cycle['sc_valid'], 'sc_valid', c)
    check_bit(cycle['reset'], 'reset', c)
    check_lanes(cycle['sc_i'], 'sc_i', c, -128, 127)
    check_lanes(cycle['sc_q'], 'sc_q', c, -128, 127)
    check_lanes(cycle['enable'], 'enable', c, 0, 1)
    check_lanes(cycle['delay'], 'delay', c, 0, MAX_DELAY)
    data = cycle['clip_write']
    if data is not None and (not is_integer(data) or not 0 <= data <= 0xFFFFFFFF):
        raise ValueError('cycle %d: clip_write must be None or a 32-bit word, got %r' % (c, data))
    if len(cycle['tap']) != LANES:
        raise ValueError('cycle %d: tap needs %d lanes' % (c, LANES))
    for lane_taps in cycle['tap']:
        if len(lane_taps) != taps:
            raise ValueError('cycle %d: tap needs %d pairs per lane, got %d' % (c, taps, len(lane_taps)))
        for pair in lane_taps:
            if len(pair) != 2 or not all(is_integer(value) and -128 <= value <= 127 for value in pair):
                raise ValueError('cycle %d: tap pair %r is not two values in -128..127' % (c, pair))


# EQUATIONS

def simulate_trace(cycles, taps=TAPS):
    if taps not in range(MIN_TAPS, MAX_TAPS + 1):
        raise ValueError('taps must be %d to %d, got %r' % (MIN_TAPS, MAX_TAPS, taps))
    for c, cycle in enumerate(cycles):
        check_cycle(cycle, c, taps)
    count = len(cycles)
    idle = make_cycle(taps, reset=1)

    def at(c):
        return cycles[c] if c >= 0 else idle

    def running(k, c):
        return c >= 0 and cycles[c]['enable'][k] == 1 and cycles[c]['reset'] == 0

    def x(k, c):
        cycle = at(c)
        if not cycle['sc_valid']:
            return ZERO
        return (cycle['sc_i'][k], cycle['sc_q'][k])

    # 1. lane start
    start = [[None] * count for _ in range(LANES)]
    for k in range(LANES):
        for c in range(count):
            if running(k, c):
                start[k][c] = start[k][c - 1] if c > 0 and start[k][c - 1] is not None else c

    # 2. delay-line output
    u = [[ZERO] * count for _ in range(LANES)]
    for k in range(LANES):
        for c in range(count):
            if running(k, c - 1):
                s = c - 7 - at(c - 4)['delay'][k]
                if s >= start[k][c - 1]:
                    u[k][c] = x(k, s)

    def u_at(k, c):
        return u[k][c] if c >= 0 else ZERO

    # 3. lane output
    z = [[ZERO] * count for _ in range(LANES)]
    z_rounded = [[ZERO] * count for _ in range(LANES)]
    for k in range(LANES):
        for c in range(count):
            if running(k, c - 1):
                samples = [u_at(k, c - 4 - j) for j in range(taps)]
                lane_taps = at(c - 3)['tap'][k]
                z_rounded[k][c] = fir_rounded(samples, lane_taps)
                z[k][c] = fir_output(samples, lane_taps)

    def z_at(k, c):
        return z[k][c] if c >= 0 else ZERO

    # 4. IDFT output
    v = [idft([z_at(k, c - 3) for k in range(LANES)]) for c in range(count)]

    def v_at(c, p):
        return v[c][p] if c >= 0 else ZERO

    # 5. DAC samples
    y = [[ZERO] * OUTPUTS for _ in range(count)]
    o = [[ZERO] * OUTPUTS for _ in range(count)]
    for c in range(count):
        for p in range(OUTPUTS):
            y[c][p] = branch([v_at(c - 4 - m, p) for m in range(4)], p)
            if not at(c - 1)['reset']:
                o[c][p] = dac_code(y[c][p])

    # 6. dac_valid
    valid = [0] * count
    for c in range(count):
        if at(c - LATENCY)['sc_valid'] and not any(at(i)['reset'] for i in range(c - LATENCY, c)):
            valid[c] = 1

    # 7. clamp status
    limited = [int(any(is_limited(part) for sample in y[c] for part in sample)) for c in range(count)]
    clip = [0] * count
    for c in range(1, count):
        if cycles[c - 1]['reset']:
            clip[c] = 0
        elif limited[c - 1]:
            clip[c] = 1
        elif clears_clip(cycles[c]['clip_write']):
            clip[c] = 0
        else:
            clip[c] = clip[c - 1]

    outputs = [{'dac_valid': valid[c],
                'dac_i': [o[c][p][0] for p in range(OUTPUTS)],
                'dac_q': [o[c][p][1] for p in range(OUTPUTS)]} for c in range(count)]
    return {'start': start, 'u': u, 'z': z, 'z_rounded': z_rounded, 'v': v, 'y': y,
            'limited': limited, 'clip': clip, 'outputs': outputs}


def simulate(cycles, taps=TAPS):
    return simulate_trace(cycles, taps)['outputs']


# REGISTER READS

# A read whose switch cycle is s returns the registers as they stand in cycle s - 1. The tap fields take a TAP write one
# cycle after its switch cycle, which no read can see, because accesses reach the core at least 20 cycles apart.
def read_register(address, cycles, trace, s, taps=TAPS):
    if not 0 <= s <= len(cycles):
        raise ValueError('switch cycle %r outside 0..%d' % (s, len(cycles)))
    cycle = cycles[s - 1] if s > 0 else make_cycle(taps, reset=1)
    clip = trace['clip'][s - 1] if s > 0 else 0
    if address == ID_ADDRESS:
        return identity(taps)
    if address == ENABLE_ADDRESS:
        return sum(bit << lane for lane, bit in enumerate(cycle['enable']))
    if address == CLIP_ADDRESS:
        return clip
    for lane in range(LANES):
        if address == delay_address(lane):
            return cycle['delay'][lane]
        for j in range(taps):
            if address == tap_address(lane, j):
                return tap_word(cycle['tap'][lane][j])
    return 0
