import argparse
import itertools
import math
import random
import sys
import unittest
from fractions import Fraction

try:
    from . import cdpc_model as model
    from . import coefficients
except ImportError:
    import cdpc_model as model
    import coefficients

CORNERS = [(-128, -128), (-128, 127), (127, -128), (127, 127)]
BINS = [-2, -1, 1, 2]


def reference_round(value, bits):
    exact = Fraction(value, 2 ** bits)
    magnitude = math.floor(abs(exact) + Fraction(1, 2))
    return magnitude if exact >= 0 else -magnitude


def running_cycles(count, taps=3, enable=(1, 1, 1, 1), delay=(0, 0, 0, 0), tap=None):
    lane_taps = tap if tap is not None else [model.reset_taps(taps) for _ in range(model.LANES)]
    return [model.make_cycle(taps, enable=list(enable), delay=list(delay), tap=[list(t) for t in lane_taps])
            for _ in range(count)]


def random_stream(cycles, lanes, first, last, generator):
    for c in range(first, last):
        cycles[c]['sc_valid'] = 1
        for k in lanes:
            cycles[c]['sc_i'][k] = generator.randint(-128, 127)
            cycles[c]['sc_q'][k] = generator.randint(-128, 127)


def pin_sample(cycles, k, c):
    if c < 0 or not cycles[c]['sc_valid']:
        return (0, 0)
    return (cycles[c]['sc_i'][k], cycles[c]['sc_q'][k])


def first_nonzero(outputs):
    for c, output in enumerate(outputs):
        if any(output['dac_i']) or any(output['dac_q']):
            return c
    return None


# ARITHMETIC

class Arithmetic(unittest.TestCase):

    def test_rounding_ties(self):
        self.assertEqual(model.round_shift(5, 1), 3)
        self.assertEqual(model.round_shift(-5, 1), -3)
        self.assertEqual(model.round_shift(3, 1), 2)
        self.assertEqual(model.round_shift(-3, 1), -2)
        self.assertEqual(model.round_shift(128, 8), 1)
        self.assertEqual(model.round_shift(-128, 8), -1)
        self.assertEqual(model.round_shift(127, 8), 0)
        self.assertEqual(model.round_shift(-127, 8), 0)
        self.assertEqual(model.round_shift(3 << 18, 19), 2)
        self.assertEqual(model.round_shift(-3 << 18, 19), -2)
        for bits in (1, 2, 8, 19):
            for value in range(-5 * 2 ** bits, 5 * 2 ** bits + 1, max(1, 2 ** bits // 16)):
                self.assertEqual(model.round_shift(value, bits), reference_round(value, bits), (value, bits))

    def test_saturation(self):
        self.assertEqual(model.sat(512, 10), 511)
        self.assertEqual(model.sat(-513, 10), -512)
        self.assertEqual(model.sat(-512, 10), -512)
        self.assertEqual(model.sat(128, 8), 127)
        self.assertEqual(model.sat(-129, 8), -128)

    def test_dac_codes_are_symmetric(self):
        period = 1 << model.DAC_SHIFT
        half = period >> 1
        cases = [
            (-766430160, -127), (-129 * period, -127), (-128 * period - half, -127), (-128 * period, -127),
            (-127 * period - half, -127), (-127 * period - half + 1, -127), (-127 * period, -127),
            (-126 * period - half, -127), (-126 * period - half + 1, -126), (-1, 0), (0, 0),
            (126 * period + half - 1, 126), (126 * period + half, 127), (127 * period, 127),
            (127 * period + half - 1, 127), (127 * period + half, 127), (128 * period, 127), (766430160, 127),
        ]
        for y, code in cases:
            self.assertEqual(model.dac_value(y), code, y)
            self.assertEqual(model.dac_code((y, -y)), (code, -code), y)
        for y in range(-130 * period, 130 * period, period // 64 + 1):
            expected = max(-127, min(127, reference_round(y, model.DAC_SHIFT)))
            self.assertEqual(model.dac_value(y), expected, y)
        self.assertEqual(model.DAC_LIMIT, 127)

    def test_fir_saturation_at_four_taps(self):
        extreme = (-128, -128)
        self.assertEqual(model.fir_sum([extreme] * 4, [extreme] * 4), (0, 131072))
        self.assertEqual(model.fir_rounded([extreme] * 4, [extreme] * 4), (0, 512))
        self.assertEqual(model.fir_output([extreme] * 4, [extreme] * 4), (0, 511))
        self.assertEqual(model.fir_output([extreme] * 3, [extreme] * 3), (0, 384))

    def test_fir_saturates_only_at_the_extreme(self):
        products = {}
        for h, x in itertools.product(CORNERS, CORNERS):
            products[(h, x)] = model.multiply(h, x)
        for taps in (2, 3, 4):
            saturating = []
            for combination in itertools.product(products, repeat=taps):
                total = (sum(products[pair][0] for pair in combination), sum(products[pair][1] for pair in combination))
                for part in total:
                    rounded = model.round_shift(part, model.FIR_SHIFT)
                    if rounded != model.sat(rounded, model.FIR_BITS):
                        saturating.append((combination, rounded))
            if taps < 4:
                self.assertEqual(saturating, [])
            else:
                self.assertEqual(saturating, [(((CORNERS[0], CORNERS[0]),) * 4, 512)])

    def test_idft_against_dft(self):
        generator = random.Random(11)
        cases = [list(z) for z in itertools.product([(-512, -512), (511, 511), (-512, 511), (511, -512)], repeat=4)]
        cases += [[(generator.randint(-512, 511), generator.randint(-512, 511)) for _ in range(4)] for _ in range(2000)]
        cases += [[(1, 0) if k == lane else (0, 0) for k in range(4)] for lane in range(4)]
        cases += [[(0, 1) if k == lane else (0, 0) for k in range(4)] for lane in range(4)]
        peak = 0
        for z in cases:
            got = model.idft(z)
            for p in range(8):
                real = 0
                imaginary = 0
                for k in range(4):
                    angle = 2 * math.pi * BINS[k] * p / 8
                    cosine = round(512 * math.cos(angle))
                    sine = round(512 * math.sin(angle))
                    self.assertIn(abs(cosine), (0, 362, 512))
                    real += cosine * z[k][0] - sine * z[k][1]
                    imaginary += cosine * z[k][1] + sine * z[k][0]
                self.assertEqual(got[p], (real, imaginary), (z, p))
                peak = max(peak, abs(real), abs(imaginary))
        self.assertLessEqual(peak, 1265664)
        self.assertLess(peak, 2 ** 21)

    def test_register_helpers(self):
        self.assertEqual(model.clamp_delay(0), 0)
        self.assertEqual(model.clamp_delay(500), 500)
        self.assertEqual(model.clamp_delay(501), 500)
        self.assertEqual(model.clamp_delay(512), 500)
        self.assertEqual(model.clamp_delay(0xFFFFFFFF), 500)
        self.assertEqual(model.clamp_delay(0x00010005), 500)
        self.assertEqual(model.ID, 0x43440203)
        self.assertEqual(model.identity(4), 0x43440204)


# DAC CODE RANGE

class CodeRange(unittest.TestCase):

    def test_full_scale_stays_symmetric(self):
        generator = random.Random(12)
        for taps in (2, 3, 4):
            tap = [[generator.choice(CORNERS) for _ in range(taps)] for _ in range(model.LANES)]
            cycles = running_cycles(400, taps, tap=tap)
            for c in range(400):
                cycles[c]['sc_valid'] = 1
                for k in range(model.LANES):
                    cycles[c]['sc_i'][k], cycles[c]['sc_q'][k] = generator.choice(CORNERS)
            trace = model.simulate_trace(cycles, taps)
            rounded = set()
            for row in trace['y']:
                for y in row:
                    rounded.update(model.round_shift(part, model.DAC_SHIFT) for part in y)
            for aimed in (-129, -128, -127, 127, 128):
                self.assertIn(aimed, rounded, (taps, aimed))
            codes = set()
            for output in trace['outputs']:
                codes.update(output['dac_i'] + output['dac_q'])
            self.assertEqual((min(codes), max(codes)), (-127, 127), taps)


# PIPELINE TIMING

class Timing(unittest.TestCase):

    def test_impulse_latency(self):
        for taps in (2, 3, 4):
            for lane in range(4):
                for delay in (0, 1, 37, 500):
                    cycles = running_cycles(40 + delay, taps, delay=[delay] * 4)
                    cycles[10]['sc_valid'] = 1
                    cycles[10]['sc_i'][lane] = 127
                    cycles[10]['sc_q'][lane] = 127
                    trace = model.simulate_trace(cycles, taps)
                    self.assertEqual(first_nonzero(trace['outputs']), 10 + 18 + delay, (taps, lane, delay))
                    nonzero_u = [c for c in range(len(cycles)) if trace['u'][lane][c] != (0, 0)]
                    self.assertEqual(nonzero_u, [10 + 7 + delay])
                    self.assertEqual(trace['outputs'][10 + 18]['dac_valid'], 1)

    def test_dac_valid_and_reset(self):
        generator = random.Random(5)
        cycles = running_cycles(200)
        random_stream(cycles, range(4), 0, 200, generator)
        for c in range(200):
            cycles[c]['sc_valid'] = generator.randint(0, 1)
        for c in range(100, 140):
            cycles[c]['reset'] = 1
            cycles[c]['enable'] = [0] * 4
        outputs = model.simulate(cycles)
        for c in range(200):
            blocked = c < 18 or any(cycles[i]['reset'] for i in range(c - 18, c))
            expected = 0 if blocked else cycles[c - 18]['sc_valid']
            self.assertEqual(outputs[c]['dac_valid'], expected, c)
        for c in range(101, 141):
            self.assertEqual(outputs[c]['dac_i'] + outputs[c]['dac_q'], [0] * 16, c)

    def test_taps_parameter_range(self):
        for taps in (1, 5):
            with self.assertRaises(ValueError):
                model.simulate([model.make_cycle(3)], taps)


# CONFIGURATION CHANGES

class Configuration(unittest.TestCase):

    def test_delay_switch_is_clean(self):
        generator = random.Random(7)
        for old, new in ((0, 500), (500, 0), (37, 38), (38, 37), (250, 1), (3, 100)):
            switch = 700
            cycles = running_cycles(switch + 600, delay=[old] * 4)
            random_stream(cycles, range(4), 0, len(cycles), generator)
            for c in range(switch, len(cycles)):
                cycles[c]['delay'] = [new] * 4
            trace = model.simulate_trace(cycles)
            for k in range(4):
                for c in range(switch - 100, len(cycles)):
                    delay = old if c < switch + 4 else new
                    self.assertEqual(trace['u'][k][c], pin_sample(cycles, k, c - 7 - delay), (old, new, k, c))

    def test_tap_switch(self):
        generator = random.Random(8)
        switch = 60
        first = [[(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(3)] for _ in range(4)]
        second = [[(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(3)] for _ in range(4)]
        cycles = running_cycles(120, tap=first)
        random_stream(cycles, range(4), 0, 120, generator)
        for c in range(switch, 120):
            cycles[c]['tap'] = [list(t) for t in second]
        trace = model.simulate_trace(cycles)
        for k in range(4):
            for c in range(switch - 10, 120):
                lane_taps = first[k] if c < switch + 3 else second[k]
                samples = [trace['u'][k][c - 4 - j] for j in range(3)]
                self.assertEqual(trace['z'][k][c], model.fir_output(samples, lane_taps), (k, c))

    def test_fill_rule_after_enable(self):
        generator = random.Random(9)
        for delay in (0, 37, 500):
            start = 600
            cycles = running_cycles(start + 700, enable=(0, 0, 0, 0), delay=[delay] * 4)
            random_stream(cycles, range(4), 0, len(cycles), generator)
            for c in range(start, len(cycles)):
                cycles[c]['enable'] = [0, 1, 0, 0]
            trace = model.simulate_trace(cycles)
            for c in range(len(cycles)):
                expected = pin_sample(cycles, 1, c - 7 - delay) if c >= start + 7 + delay else (0, 0)
                self.assertEqual(trace['u'][1][c], expected, (delay, c))
            self.assertEqual(first_nonzero(trace['outputs']), start + 18 + delay)

    def test_restart_reads_no_stale_samples(self):
        generator = random.Random(10)
        delay = 200
        cycles = running_cycles(1200, enable=(0, 0, 1, 0), delay=[delay] * 4)
        random_stream(cycles, range(4), 0, 1200, generator)
        for c in range(400, 420):
            cycles[c]['enable'] = [0, 0, 0, 0]
        trace = model.simulate_trace(cycles)
        for c in range(401, 420):
            self.assertEqual(trace['z'][2][c], (0, 0), c)
        for c in range(420, 1200):
            expected = pin_sample(cycles, 2, c - 7 - delay) if c >= 420 + 7 + delay else (0, 0)
            self.assertEqual(trace['u'][2][c], expected, c)


# POLYPHASE

class Polyphase(unittest.TestCase):

    def test_branch_impulse_response(self):
        designed = coefficients.design()
        cycles = running_cycles(60)
        cycles[10]['sc_valid'] = 1
        cycles[10]['sc_i'][1] = 127
        cycles[10]['sc_q'][1] = 127
        trace = model.simulate_trace(cycles)
        nonzero_v = [c for c in range(60) if any(value != (0, 0) for value in trace['v'][c])]
        self.assertEqual(nonzero_v, [10 + 14])
        impulse = trace['v'][10 + 14]
        for p in range(8):
            self.assertNotEqual(impulse[p], (0, 0), p)
            for c in range(60):
                m = c - (10 + 18)
                expected = model.scale(designed[p + 8 * m], impulse[p]) if 0 <= m < 4 else (0, 0)
                self.assertEqual(trace['y'][c][p], expected, (p, c))
                got = (trace['outputs'][c]['dac_i'][p], trace['outputs'][c]['dac_q'][p])
                self.assertEqual(got, model.dac_code(expected), (p, c))


# CLAMP STATUS

# A tap of (-128, -128) turns the sample (-v, v) into the lane output (v, 0). An impulse on all four lanes then gives
# branch 0 the rounded sum 508 * 512 * S / 2^19 in cycle n + 20, S being the sum of the four v, and keeps every other
# rounded sum inside the code range. S = 258 rounds to 128 and S = 257 to 127.
CLAMP_TAP = (-128, -128)
CLAMP_DELAY = 20
OVER = (65, 65, 64, 64)
EDGE = (65, 64, 64, 64)


def clamp_cycles(count, impulses, taps=3):
    tap = [[CLAMP_TAP] + [model.ZERO] * (taps - 1) for _ in range(model.LANES)]
    cycles = running_cycles(count, taps, tap=tap)
    for n, lanes in impulses.items():
        cycles[n]['sc_valid'] = 1
        cycles[n]['sc_i'] = [-value for value in lanes]
        cycles[n]['sc_q'] = list(lanes)
    return cycles


def hold_reset(cycles, first, last):
    for c in range(first, len(cycles)):
        cycles[c]['enable'] = [0] * model.LANES
        cycles[c]['reset'] = 1 if c < last else 0


def limited_by_definition(trace):
    flags = []
    for row in trace['y']:
        codes = [reference_round(part, model.DAC_SHIFT) for y in row for part in y]
        flags.append(int(any(not -127 <= code <= 127 for code in codes)))
    return flags


def ones(flags):
    return [c for c, flag in enumerate(flags) if flag]


class ClampStatus(unittest.TestCase):

    def test_limited_at_the_code_boundary(self):
        for taps in (2, 3, 4):
            for sign in (1, -1):
                for lanes, expected in ((OVER, [10 + CLAMP_DELAY]), (EDGE, [])):
                    cycles = clamp_cycles(60, {10: [sign * value for value in lanes]}, taps)
                    trace = model.simulate_trace(cycles, taps)
                    self.assertEqual(ones(trace['limited']), expected, (taps, sign, lanes))
                    self.assertEqual(trace['outputs'][10 + CLAMP_DELAY]['dac_i'][0], sign * 127, (taps, sign, lanes))
                    rounded = model.round_shift(trace['y'][10 + CLAMP_DELAY][0][0], model.DAC_SHIFT)
                    self.assertEqual(rounded, sign * (128 if lanes == OVER else 127))

    def test_limited_follows_the_rounded_sums(self):
        generator = random.Random(13)
        for taps in (2, 3, 4):
            tap = [[generator.choice(CORNERS) for _ in range(taps)] for _ in range(model.LANES)]
            cycles = running_cycles(300, taps, tap=tap)
            for c in range(40, 200):
                cycles[c]['sc_valid'] = generator.randint(0, 1)
                for k in range(model.LANES):
                    cycles[c]['sc_i'][k], cycles[c]['sc_q'][k] = generator.choice(CORNERS)
            trace = model.simulate_trace(cycles, taps)
            self.assertEqual(trace['limited'], limited_by_definition(trace), taps)
            self.assertIn(0, trace['limited'][40 + 18:200])
            self.assertIn(1, trace['limited'])

    def test_limited_ignores_the_reset_term(self):
        cycles = clamp_cycles(120, {10: OVER})
        hold_reset(cycles, 25, 70)
        trace = model.simulate_trace(cycles)
        self.assertEqual(ones(trace['limited']), [10 + CLAMP_DELAY])
        self.assertEqual(trace['outputs'][10 + CLAMP_DELAY]['dac_i'], [0] * model.OUTPUTS)
        self.assertEqual(ones(trace['clip']), [])

    def test_clip_set_from_the_next_cycle(self):
        cycles = clamp_cycles(200, {10: OVER, 60: OVER})
        trace = model.simulate_trace(cycles)
        code = 10 + CLAMP_DELAY
        self.assertEqual(trace['clip'], [0] * (code + 1) + [1] * (200 - code - 1))
        self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, code + 1), 0)
        self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, code + 2), 1)

    def test_clip_keeps_no_count(self):
        generator = random.Random(14)
        tap = [[generator.choice(CORNERS) for _ in range(3)] for _ in range(model.LANES)]
        cycles = running_cycles(200, tap=tap)
        for c in range(100):
            cycles[c]['sc_valid'] = 1
            for k in range(model.LANES):
                cycles[c]['sc_i'][k], cycles[c]['sc_q'][k] = generator.choice(CORNERS)
        cycles[150]['clip_write'] = 1
        trace = model.simulate_trace(cycles)
        self.assertGreater(sum(trace['limited']), 10)
        first = trace['limited'].index(1)
        self.assertEqual(trace['clip'][first + 1:150], [1] * (149 - first))
        self.assertEqual(trace['clip'][150:], [0] * 50)

    def test_clear(self):
        cycles = clamp_cycles(200, {10: OVER, 100: OVER})
        cycles[50]['clip_write'] = 1
        trace = model.simulate_trace(cycles)
        self.assertEqual(trace['clip'][31:50], [1] * 19)
        self.assertEqual(trace['clip'][50:121], [0] * 71)
        self.assertEqual(trace['clip'][121:], [1] * 79)
        self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, 50), 1)
        self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, 51), 0)

    def test_set_meets_clear(self):
        code = 60 + CLAMP_DELAY
        for switch, expected in ((code, [0, 1, 1]), (code + 1, [1, 1, 1]), (code + 2, [None, 1, 0])):
            cycles = clamp_cycles(150, {10: OVER, 60: OVER})
            cycles[switch]['clip_write'] = 1
            trace = model.simulate_trace(cycles)
            for c, value in zip((code, code + 1, code + 2), expected):
                if value is not None:
                    self.assertEqual(trace['clip'][c], value, (switch, c))
            self.assertEqual(trace['clip'][code + 3:], [1 if switch <= code + 1 else 0] * (150 - code - 3), switch)

    def test_write_with_bit_0_low(self):
        cycles = clamp_cycles(200, {10: OVER})
        for c, data in ((20, 0xFFFFFFFE), (50, 0), (80, 0xFFFFFFFE), (110, 0x2), (140, 0xFFFFFFFF)):
            cycles[c]['clip_write'] = data
        trace = model.simulate_trace(cycles)
        self.assertEqual(trace['clip'][:31], [0] * 31)
        self.assertEqual(trace['clip'][31:140], [1] * 109)
        self.assertEqual(trace['clip'][140:], [0] * 60)

    def test_reset_wins(self):
        code = 10 + CLAMP_DELAY

        # code in the cycle before R, then a read and a clear in the first cycle after R
        cycles = clamp_cycles(150, {10: OVER})
        hold_reset(cycles, code + 1, code + 41)
        cycles[code + 41]['clip_write'] = 1
        trace = model.simulate_trace(cycles)
        self.assertEqual(ones(trace['clip']), [code + 1])
        self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, code + 41), 0)

        # code in the first cycle of R
        cycles = clamp_cycles(150, {10: OVER})
        hold_reset(cycles, code, code + 40)
        trace = model.simulate_trace(cycles)
        self.assertEqual(ones(trace['limited']), [code])
        self.assertEqual(ones(trace['clip']), [])

        # CLIP set long before R
        cycles = clamp_cycles(200, {10: OVER})
        hold_reset(cycles, 100, 140)
        trace = model.simulate_trace(cycles)
        self.assertEqual(trace['clip'][code + 1:101], [1] * (100 - code))
        self.assertEqual(trace['clip'][101:], [0] * 99)

    def test_idle_keeps_clip(self):
        cycles = clamp_cycles(200, {10: OVER, 60: OVER})
        for c in range(40, 200):
            cycles[c]['enable'] = [0] * model.LANES
        trace = model.simulate_trace(cycles)
        self.assertEqual(ones(trace['limited']), [10 + CLAMP_DELAY])
        self.assertEqual(trace['clip'][31:], [1] * 169)

    def test_register_reads(self):
        for taps in (2, 3, 4):
            cycles = clamp_cycles(100, {10: OVER}, taps)
            for c in range(50, 100):
                cycles[c]['enable'] = [1, 0, 1, 1]
                cycles[c]['delay'] = [500, 1, 0, 37]
            trace = model.simulate_trace(cycles, taps)
            self.assertEqual(model.read_register(model.ID_ADDRESS, cycles, trace, 99, taps), 0x43440200 | taps)
            self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, 99, taps), 1)
            self.assertEqual(model.read_register(model.ENABLE_ADDRESS, cycles, trace, 99, taps), 0xD)
            self.assertEqual(model.read_register(model.delay_address(0), cycles, trace, 99, taps), 500)
            self.assertEqual(model.read_register(model.delay_address(3), cycles, trace, 99, taps), 37)
            self.assertEqual(model.read_register(model.tap_address(2, 0), cycles, trace, 99, taps), 0x8080)
            for address in range(0x03, 0x08):
                self.assertEqual(model.read_register(address, cycles, trace, 99, taps), 0, hex(address))
            for address in [model.tap_address(k, j) for k in range(model.LANES) for j in range(taps, model.MAX_TAPS)]:
                self.assertEqual(model.read_register(address, cycles, trace, 99, taps), 0, hex(address))
            for address in range(0x25, 0x40):
                self.assertEqual(model.read_register(address, cycles, trace, 99, taps), 0, hex(address))
            self.assertEqual(model.read_register(model.ENABLE_ADDRESS, cycles, trace, 0, taps), 0)
            self.assertEqual(model.read_register(model.tap_address(1, 0), cycles, trace, 0, taps), 0x7F)
            self.assertEqual(model.read_register(model.CLIP_ADDRESS, cycles, trace, 0, taps), 0)
            with self.assertRaises(ValueError):
                model.read_register(model.CLIP_ADDRESS, cycles, trace, 101, taps)

    def test_clip_write_is_checked(self):
        for data in (-1, 1 << 32, 0.5, '1'):
            cycles = clamp_cycles(40, {})
            cycles[5]['clip_write'] = data
            with self.assertRaises(ValueError):
                model.simulate(cycles)


def main():
    parser = argparse.ArgumentParser(
        description='Self-checks of the reference model. Any failure gives a nonzero exit.')
    parser.add_argument('--perturb-coefficient', type=int, metavar='N',
                        help='add 1 to g[N] in the model first; the polyphase check must then fail')
    options, remaining = parser.parse_known_args()
    if options.perturb_coefficient is not None:
        model.G[options.perturb_coefficient] += 1
    unittest.main(argv=[sys.argv[0]] + remaining)


if __name__ == '__main__':
    main()
