import argparse
import bisect
import math
import os
import random
import sys

try:
    from . import cdpc_model as model
except ImportError:
    import cdpc_model as model

CORNERS = [(-128, -128), (-128, 127), (127, -128), (127, 127)]
WORKLOAD_DELAYS = [0, 37, 250, 500]
WORKLOAD_CYCLES = 1200
WORKLOAD_DRAIN = model.MAX_DELAY + model.LATENCY + 6  # FIR and branch history
WORKLOAD_VALID = 0.9
EXTREME_CYCLES = 200
EXTREME_DRAIN = model.LATENCY + 6
EXTREME_RUNS = [(20, 26), (90, 98), (150, 156)]
PREAMBLE = 600
ROUNDING_CYCLES = 1500
ROUNDING_DRAIN = model.LATENCY + 6
ROUNDING_LIMIT = 40                   # largest lane output aimed at
ROUNDING_NEAR = 16                    # steps of y either side of a code boundary
ROUNDING_MINIMUM = 20                 # near samples per branch and part
ROUNDING_RESIDUES = 8                 # per cycle, for the chosen odd branch
ROUNDING_CANDIDATES = 3
ROUNDING_COMPLETIONS = 32             # random lane values per candidate
ROUNDING_TIE_WEIGHT = 4
ROUNDING_ALONE = 32                   # impulses per lane and tap
ROUNDING_ALONE_MINIMUM = 8            # near sums per lane, tap and part from one tap alone
ROUNDING_SEARCH = 2                   # sample steps searched either side of the exact solution
FIR_PERIOD = 1 << model.FIR_SHIFT
FIR_HALF = FIR_PERIOD >> 1

# Tap 0 of each lane is near 128 in magnitude and within 10 degrees of an axis, so that the samples reach every lane
# output that the bank aims at, whatever the later taps add. The later taps are small and odd.
ROUNDING_TAPS = [
    [(-123, 21), (5, -3), (-3, 5), (1, 3)],
    [(125, -17), (-5, 2), (3, 3), (-1, -3)],
    [(-19, -124), (5, 3), (-3, 1), (3, -5)],
    [(13, 126), (-1, -5), (5, -3), (-3, 1)],
]
PERIOD = 1 << model.DAC_SHIFT
HALF = PERIOD >> 1
BOUNDARY_CODES = [-129, -128, -127, 127, 128]   # rounded branch sums aimed at
BOUNDARY_MINIMUM = 2                  # cycles per branch, part and rounded sum
BOUNDARY_CANDIDATES = 48
BOUNDARY_HOLDS = 400
BOUNDARY_DRAIN = model.LATENCY + 6

# Taps 0 and 1 of each lane are large and point the same way, so that a sample held for the lane's tap count gives a
# lane output of up to about 125 on either part. The later taps are small.
BOUNDARY_TAPS = [
    [(127, 0), (113, 31), (3, -5), (-1, 2)],
    [(-120, 40), (-127, 9), (-5, 3), (2, 1)],
    [(20, 126), (-9, 117), (1, 7), (-3, -1)],
    [(-33, -121), (5, -125), (-7, 1), (1, -2)],
]

FORMAT = """\
Each file starts with comment lines beginning with //: the first says the file
is generated, then the case and the line format, then one line per register
write in the order the bench issues them, as
    // csr AA DDDDDDDD        (word address, write data, hex)
Every other line is one clk cycle, seven hex fields separated by spaces:
    sc_valid sc_i sc_q dac_valid dac_i dac_q limited
    1 digit, 8, 8, 1 digit, 16, 16, 1 digit
with lane k in bits 8k+7:8k of sc_i and sc_q and sample p in bits 8p+7:8p of
dac_i and dac_q, two's complement. Drive the inputs of line n in stream cycle
n and expect its dac fields in the same cycle n, cycles numbered as in the
specification's Timing of the pipeline. The limited field is 1 when one of
the sixteen codes in dac_i and dac_q of that line was limited, its rounded
branch sum lying outside -127 to +127 (L of the specification's equation 7),
so CLIP is set from the next cycle. Before line 0 the bench leaves core
reset with sc_valid low, issues the writes, and after the last acknowledge
waits at least 32 cycles more with sc_valid still low. The data lines load
with $readmemh into a 64-bit array (seven words a cycle, comments skipped),
or line by line with $fgets into a string and
$sscanf(line, "%h %h %h %h %h %h %h", ...); the writes parse with
$sscanf(line, "// csr %h %h", address, data)."""


# STIMULUS

def random_pair(generator):
    return (generator.randint(-128, 127), generator.randint(-128, 127))


def workload_taps(generator, taps):
    lanes = []
    for _ in range(model.LANES):
        main = tuple(generator.choice((-1, 1)) * generator.randint(70, 120) for _ in range(2))
        rest = [(generator.randint(-40, 40), generator.randint(-40, 40)) for _ in range(taps - 1)]
        lanes.append([main] + rest)
    return lanes


def extreme_taps(generator, taps):
    return [[CORNERS[0]] * taps] + [[generator.choice(CORNERS) for _ in range(taps)] for _ in range(model.LANES - 1)]


def workload_stream(generator):
    stream = []
    for c in range(WORKLOAD_CYCLES + WORKLOAD_DRAIN):
        valid = 1 if c < WORKLOAD_CYCLES and generator.random() < WORKLOAD_VALID else 0
        stream.append((valid, [random_pair(generator) for _ in range(model.LANES)]))
    return stream


def extreme_stream(generator):
    stream = []
    for c in range(EXTREME_CYCLES + EXTREME_DRAIN):
        if any(first <= c < last for first, last in EXTREME_RUNS):
            samples = [CORNERS[0]] * model.LANES
        else:
            samples = [generator.choice(CORNERS) for _ in range(model.LANES)]
        stream.append((1 if c < EXTREME_CYCLES else 0, samples))
    return stream


# ROUNDING STIMULUS

def rounding_taps(taps):
    return [lane[:taps] for lane in ROUNDING_TAPS]


def lane_values(z):
    return [(z[k], z[model.LANES + k]) for k in range(model.LANES)]


# A stuck bit of a branch sum moves a code only at a negative tie (stuck at 1) or at a negative
# tie plus the weight of that bit (stuck at 0), so those offsets are goals as well as the near ones.
# The near ones of them weigh as much as a tie.
def rounding_goals(step, half=HALF):
    goals = {}
    for sign in (-1, 1):
        for offset in range(-ROUNDING_NEAR, ROUNDING_NEAR + 1):
            goals[(sign, offset)] = 0
    offset = 2 * ROUNDING_NEAR
    while offset * step < half:
        goals[(-1, offset)] = 0
        offset *= 2
    return goals


def rounding_targets():
    targets = []
    for p in range(model.OUTPUTS):
        for part in range(2):
            weights = []
            for j in range(2 * model.LANES):
                unit = [0] * (2 * model.LANES)
                unit[j] = 1
                weights.append(model.idft(lane_values(unit))[p][part])
            step = 0
            for m in range(4):
                for weight in weights:
                    step = math.gcd(step, model.G[p + 8 * m] * weight)
            terms = [(j, weight) for j, weight in enumerate(weights) if weight]
            groups = {}
            for j, weight in terms:
                groups.setdefault(abs(weight), []).append((j, 1 if weight > 0 else -1))
            factor = model.G[p] * math.gcd(*weights)
            targets.append({'p': p, 'part': part, 'terms': terms, 'step': step, 'goals': rounding_goals(step),
                            'groups': sorted(groups.items(), reverse=True), 'grain': factor & -factor})
    return targets


# Nearest boundary between two unsaturated codes, and the distance to it in steps of y
def boundary_offset(y, step):
    rest = (y - HALF) % PERIOD
    boundary = y - rest if rest < HALF else y - rest + PERIOD
    below = (boundary - HALF) >> model.DAC_SHIFT
    if below < -model.DAC_LIMIT or below + 1 > model.DAC_LIMIT:
        return None
    return (1 if boundary > 0 else -1, (y - boundary) // step)


def goal_weight(target, key):
    count = target['goals'].get(key)
    if count is None:
        return 0
    sign, offset = key
    stuck = offset == 0 or sign < 0 and 0 < offset <= ROUNDING_NEAR and offset & (offset - 1) == 0
    return (ROUNDING_TIE_WEIGHT if stuck else 1) / (1 + count)


# The current sample moves y only in multiples of the power of two in g[p] times the IDFT weights,
# so a residue is reachable only from histories that agree with it there.
def reachable_residues(target, history):
    residues = {}
    for key in target['goals']:
        residue = (HALF + key[1] * target['step']) % PERIOD
        if (residue - history) % target['grain'] == 0:
            residues[residue] = max(residues.get(residue, 0), goal_weight(target, key))
    return residues


def branch_sum(target, history, z):
    return history + model.G[target['p']] * sum(weight * z[j] for j, weight in target['terms'])


# An odd branch sums to y = history + g (512 P + 362 Q), P and Q being the signed lane sums of the
# two weight groups. Each P leaves a linear congruence for Q modulo 2^19, solved by an inverse.
def group_sums(target, history, residue):
    gain = model.G[target['p']]
    (outer_weight, outer), (inner_weight, inner) = target['groups']
    outer_range = ROUNDING_LIMIT * len(outer)
    inner_range = ROUNDING_LIMIT * len(inner)
    factor = gain * inner_weight
    shift = (factor & -factor).bit_length() - 1
    modulus = PERIOD >> shift
    inverse = pow((factor >> shift) % modulus, -1, modulus)
    for outer_sum in range(-outer_range, outer_range + 1):
        rest = residue - history - gain * outer_weight * outer_sum
        if rest % (1 << shift):
            continue
        inner_sum = (rest >> shift) * inverse % modulus
        inner_sum = (inner_sum + inner_range) % modulus - inner_range
        while inner_sum <= inner_range:
            yield outer_sum, inner_sum
            inner_sum += modulus


def random_lanes(generator):
    return [generator.randint(-ROUNDING_LIMIT, ROUNDING_LIMIT) for _ in range(2 * model.LANES)]


def complete_sums(generator, groups, sums):
    z = random_lanes(generator)
    for (_, members), total in zip(groups, sums):
        members = list(members)
        generator.shuffle(members)
        remaining = total
        for n, (j, sign) in enumerate(members):
            left = len(members) - n - 1
            if left:
                value = generator.randint(max(-ROUNDING_LIMIT, remaining - ROUNDING_LIMIT * left),
                                          min(ROUNDING_LIMIT, remaining + ROUNDING_LIMIT * left))
            else:
                value = remaining
            z[j] = sign * value
            remaining -= value
    return z


def score(targets, histories, z):
    total = 0
    for target, history in zip(targets, histories):
        total += goal_weight(target, boundary_offset(branch_sum(target, history, z), target['step']))
    return total


def rounding_lanes(generator, targets):
    odd = [target for target in targets if target['p'] % 2]
    recent = [[model.ZERO] * model.OUTPUTS for _ in range(3)]
    lanes = []
    for c in range(ROUNDING_CYCLES):
        histories = [model.branch([model.ZERO] + [v[target['p']] for v in recent], target['p'])[target['part']]
                     for target in targets]

        # one odd branch onto its least covered residues
        best = None
        for n in range(len(odd)):
            target = odd[(c + n) % len(odd)]
            history = histories[targets.index(target)]
            residues = reachable_residues(target, history)
            value = max(residues.values(), default=0)
            if best is None or value > best[0]:
                best = (value, target, history, residues)
        _, target, history, residues = best
        found = []
        reached = 0
        for residue in sorted(residues, key=lambda r: (-residues[r], r)):
            solutions = list(group_sums(target, history, residue))
            for sums in solutions:
                z = complete_sums(generator, target['groups'], sums)
                key = boundary_offset(branch_sum(target, history, z), target['step'])
                found.append((goal_weight(target, key), sums))
            if solutions:
                reached += 1
            if reached == ROUNDING_RESIDUES:
                break
        found.sort(key=lambda item: -item[0])
        candidates = [sums for _, sums in found[:ROUNDING_CANDIDATES]] or [None]

        # the other branches from the free lanes
        best = None
        for sums in candidates:
            for _ in range(ROUNDING_COMPLETIONS):
                if sums is None:
                    z = random_lanes(generator)
                else:
                    z = complete_sums(generator, target['groups'], sums)
                value = score(targets, histories, z)
                if best is None or value > best[0]:
                    best = (value, z)
        z = best[1]
        for other, history in zip(targets, histories):
            key = boundary_offset(branch_sum(other, history, z), other['step'])
            if key in other['goals']:
                other['goals'][key] += 1
        lanes.append(z)
        recent = [model.idft(lane_values(z))] + recent[:2]
    return lanes


# FIR ROUNDING
# The FIR rounds its tap sum S by 8 bits, so the same goals apply to S with a step of 1: ties of either sign, S
# within 16 of a tie, and negative ties plus 32 and 64.
def fir_offset(total):
    rest = (total - FIR_HALF) % FIR_PERIOD
    boundary = total - rest if rest < FIR_HALF else total - rest + FIR_PERIOD
    return (1 if boundary > 0 else -1, total - boundary)


def fir_target():
    return {'goals': rounding_goals(1, FIR_HALF)}


def fir_weight(target, total):
    return goal_weight(target, fir_offset(total))


def fir_count(target, total):
    key = fir_offset(total)
    if key in target['goals']:
        target['goals'][key] += 1


# With tap 0 near 128 in magnitude the sample lattice is finer than a rounding cell of the lane output, so every
# lane output has a sample within a step or two of the exact complex solution.
def lane_samples(first, rest, z):
    norm = first[0] ** 2 + first[1] ** 2
    centre = (FIR_PERIOD * z[0] - rest[0], FIR_PERIOD * z[1] - rest[1])
    exact = ((first[0] * centre[0] + first[1] * centre[1]) / norm, (first[0] * centre[1] - first[1] * centre[0]) / norm)
    found = []
    for i in range(round(exact[0]) - ROUNDING_SEARCH, round(exact[0]) + ROUNDING_SEARCH + 1):
        for q in range(round(exact[1]) - ROUNDING_SEARCH, round(exact[1]) + ROUNDING_SEARCH + 1):
            if -128 <= i <= 127 and -128 <= q <= 127:
                total = model.add(model.multiply(first, (i, q)), rest)
                if (model.round_shift(total[0], model.FIR_SHIFT), model.round_shift(total[1], model.FIR_SHIFT)) == z:
                    found.append(((i, q), total))
    return found


# The bank's lane outputs come first: each cycle's samples are solved from them and the lane's history, choosing
# among the solutions the one whose tap sums come nearest the FIR goals of all taps together.
def together_samples(generator, lanes, tap, targets):
    samples = []
    for z in lanes:
        row = []
        for k in range(model.LANES):
            history = [samples[-j][k] if j <= len(samples) else model.ZERO for j in range(1, len(tap[k]))]
            rest = model.fir_sum(history, tap[k][1:])
            found = lane_samples(tap[k][0], rest, (z[k], z[model.LANES + k]))
            if not found:
                raise SystemExit('no sample gives lane output %r on lane %d' % ((z[k], z[model.LANES + k]), k))
            generator.shuffle(found)
            sample, total = max(found, key=lambda item: fir_weight(targets[k][0], item[1][0]) +
                                fir_weight(targets[k][1], item[1][1]))
            fir_count(targets[k][0], total[0])
            fir_count(targets[k][1], total[1])
            row.append(sample)
        samples.append(row)
    return samples


# Impulses a lane's tap count apart put each tap alone on the tap sum, one cycle after another. Each impulse aims
# one tap and part at its least covered goal.
def alone_samples(generator, tap, targets):
    taps = len(tap[0])
    reach = []
    for k in range(model.LANES):
        reach.append([])
        for j in range(taps):
            keys = [{}, {}]
            for i in range(-128, 128):
                for q in range(-128, 128):
                    product = model.multiply(tap[k][j], (i, q))
                    for part in range(2):
                        keys[part].setdefault(fir_offset(product[part]), []).append((i, q))
            reach[k].append(keys)
    samples = [[model.ZERO] * model.LANES for _ in range(taps - 1)]
    for n in range(ROUNDING_ALONE * taps):
        row = []
        for k in range(model.LANES):
            j = n % taps
            part = (n // taps + k) % 2
            target = targets[k][j][part]
            key = max(sorted(reach[k][j][part]), key=lambda key: (goal_weight(target, key), generator.random()))
            sample = generator.choice(reach[k][j][part][key])
            for other in range(taps):
                product = model.multiply(tap[k][other], sample)
                fir_count(targets[k][other][0], product[0])
                fir_count(targets[k][other][1], product[1])
            row.append(sample)
        samples.append(row)
        samples.extend([[model.ZERO] * model.LANES for _ in range(taps - 1)])
    return samples


def rounding_stream(generator, lanes, taps):
    tap = rounding_taps(taps)
    together = [[fir_target(), fir_target()] for _ in range(model.LANES)]
    alone = [[[fir_target(), fir_target()] for _ in range(taps)] for _ in range(model.LANES)]
    samples = together_samples(generator, lanes, tap, together) + alone_samples(generator, tap, alone)
    stream = [(1, row) for row in samples]
    for _ in range(ROUNDING_DRAIN):
        stream.append((0, [model.ZERO] * model.LANES))
    return stream, len(lanes)


# BOUNDARY STIMULUS
# Each hold keeps every lane's sample for the tap count and four cycles more, so that at its end every branch sum is
# the branch's coefficient sum times its IDFT output of the held lane outputs.
def boundary_taps(taps):
    return [lane[:taps] for lane in BOUNDARY_TAPS]


def held_samples(tap):
    reach = []
    for lane_taps in tap:
        total = (sum(h[0] for h in lane_taps), sum(h[1] for h in lane_taps))
        samples = {}
        for i in range(-128, 128):
            for q in range(-128, 128):
                z = model.fir_output([(i, q)], [total])
                samples.setdefault(z, []).append((i, q))
        reach.append(samples)
    return reach


# Lane outputs by the value of one part: for part 0, the Q values that each I value allows, and the other way round
def held_parts(samples):
    parts = [{}, {}]
    for z in samples:
        parts[0].setdefault(z[1], []).append(z[0])
        parts[1].setdefault(z[0], []).append(z[1])
    return [{other: sorted(values) for other, values in part.items()} for part in parts]


def branch_gains():
    return [sum(model.G[p + 8 * m] for m in range(4)) for p in range(model.OUTPUTS)]


def lane_weights():
    weights = {}
    for k in range(model.LANES):
        for which in range(2):
            unit = [model.ZERO] * model.LANES
            unit[k] = (1, 0) if which == 0 else (0, 1)
            weights[(k, which)] = model.idft(unit)
    return weights


def steady_codes(lanes, gains):
    v = model.idft(lanes)
    return [(p, part, model.round_shift(gains[p] * v[p][part], model.DAC_SHIFT))
            for p in range(model.OUTPUTS) for part in range(2)]


# Starts from random held outputs and moves one lane part at a time towards the aimed code, until the branch reaches it.
def aimed_lanes(generator, outputs, parts, weights, gains, aim):
    p, part, code = aim
    lanes = [generator.choice(choices) for choices in outputs]
    terms = [key for key, v in weights.items() if v[p][part]]
    generator.shuffle(terms)
    for k, which in terms:
        if (p, part, code) in steady_codes(lanes, gains):
            return lanes
        weight = weights[(k, which)][p][part]
        rest = model.idft(lanes)[p][part] - weight * lanes[k][which]
        wanted = (code * PERIOD / gains[p] - rest) / weight
        values = parts[k][which][lanes[k][1 - which]]
        n = bisect.bisect_left(values, wanted)
        value = min(values[max(0, n - 1):n + 1], key=lambda v: abs(v - wanted))
        lanes[k] = (value, lanes[k][1]) if which == 0 else (lanes[k][0], value)
    return lanes if (p, part, code) in steady_codes(lanes, gains) else None


def boundary_lanes(generator, reach):
    gains = branch_gains()
    weights = lane_weights()
    outputs = [sorted(samples) for samples in reach]
    parts = [held_parts(samples) for samples in reach]
    goals = {(p, part, code): 0 for p in range(model.OUTPUTS) for part in range(2) for code in BOUNDARY_CODES}
    holds = []
    while min(goals.values()) < BOUNDARY_MINIMUM:
        if len(holds) == BOUNDARY_HOLDS:
            raise SystemExit('boundary codes still missing after %d holds' % BOUNDARY_HOLDS)
        aim = min(goals, key=lambda key: (goals[key], generator.random()))
        best = None
        for _ in range(BOUNDARY_CANDIDATES):
            lanes = aimed_lanes(generator, outputs, parts, weights, gains, aim)
            if lanes is None:
                continue
            value = sum(1 / (1 + goals[key]) for key in steady_codes(lanes, gains) if key in goals)
            if best is None or value > best[0]:
                best = (value, lanes)
        if best is None:
            raise SystemExit('no held lane outputs round branch %d %s to %d' % (aim[0], 'IQ'[aim[1]], aim[2]))
        for key in steady_codes(best[1], gains):
            if key in goals:
                goals[key] += 1
        holds.append(best[1])
    return holds


def boundary_stream(generator, taps):
    tap = boundary_taps(taps)
    reach = held_samples(tap)
    stream = []
    for lanes in boundary_lanes(generator, reach):
        row = [generator.choice(reach[k][z]) for k, z in enumerate(lanes)]
        stream.extend((1, row) for _ in range(taps + 4))
    for _ in range(BOUNDARY_DRAIN):
        stream.append((0, [model.ZERO] * model.LANES))
    return stream


# MODEL RUN

def build_cycles(stream, taps, delay, tap, preamble, enable_from):
    cycles = []
    for c in range(preamble + len(stream)):
        cycle = model.make_cycle(taps, delay=list(delay), tap=[list(t) for t in tap])
        cycle['enable'] = [1] * model.LANES if c >= enable_from else [0] * model.LANES
        if c >= preamble:
            valid, samples = stream[c - preamble]
            cycle['sc_valid'] = valid
            cycle['sc_i'] = [pair[0] for pair in samples]
            cycle['sc_q'] = [pair[1] for pair in samples]
        cycles.append(cycle)
    return cycles


def run_case(stream, taps, delay, tap):
    cycles = build_cycles(stream, taps, delay, tap, PREAMBLE, 0)
    trace = model.simulate_trace(cycles, taps)

    # The header promises that any enable before line 0 gives the same vectors.
    late = model.simulate_trace(build_cycles(stream, taps, delay, tap, 64, 63), taps)
    if late['outputs'][64:] != trace['outputs'][PREAMBLE:] or late['limited'][64:] != trace['limited'][PREAMBLE:]:
        raise SystemExit('vectors depend on when the lanes were enabled')

    return cycles[PREAMBLE:], trace, PREAMBLE


def count_fir_saturations(trace):
    count = 0
    for rounded_lane, lane in zip(trace['z_rounded'], trace['z']):
        for rounded, value in zip(rounded_lane, lane):
            count += (rounded[0] != value[0]) + (rounded[1] != value[1])
    return count


def count_boundaries(trace, first):
    counts = []
    for target in rounding_targets():
        near = 0
        ties = {-1: 0, 1: 0}
        for row in trace['y'][first:]:
            key = boundary_offset(row[target['p']][target['part']], target['step'])
            if key is not None and abs(key[1]) <= ROUNDING_NEAR:
                near += 1
                if key[1] == 0:
                    ties[key[0]] += 1
        counts.append((target, near, ties))
    return counts


# Counts the lane's tap sums near a tie, in the stream's own cycles; with a tap named, only the cycles in which that
# tap alone has a sample.
def count_fir_boundaries(stream, first, last, k, part, tap, alone):
    near = 0
    ties = {-1: 0, 1: 0}
    for n in range(first, last):
        samples = [stream[n - j][1][k] if n >= j and stream[n - j][0] else model.ZERO for j in range(len(tap))]
        if alone is not None and [j for j, x in enumerate(samples) if x != model.ZERO] != [alone]:
            continue
        key = fir_offset(model.fir_sum(samples, tap)[part])
        if abs(key[1]) <= ROUNDING_NEAR:
            near += 1
            if key[1] == 0:
                ties[key[0]] += 1
    return near, ties[1], ties[-1]


def count_dac_saturations(trace, first):
    count = 0
    for row in trace['y'][first:]:
        for y in row:
            for part in y:
                count += model.round_shift(part, model.DAC_SHIFT) != model.dac_value(part)
    return count


def count_limited_cycles(trace, first):
    count = 0
    for row in trace['y'][first:]:
        parts = [part for y in row for part in y]
        count += any(model.round_shift(part, model.DAC_SHIFT) != model.dac_value(part) for part in parts)
    return count


def check_limited(path, limited, trace, first):
    expected = count_limited_cycles(trace, first)
    print('%s: limited codes in %d cycles' % (os.path.basename(path), limited))
    if limited != expected:
        print('FAIL: %d lines flag limited codes but %d cycles have them' % (limited, expected))
        return 1
    return 0


def count_codes(trace, first):
    counts = {}
    for row in trace['y'][first:]:
        for p, y in enumerate(row):
            for part in range(2):
                key = (p, part, model.round_shift(y[part], model.DAC_SHIFT))
                counts[key] = counts.get(key, 0) + 1
    return counts


# FILE

def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def write_case(path, title, taps, cycles, trace, first, writes):
    outputs = trace['outputs'][first:]
    limited = trace['limited'][first:]
    with open(path, 'w') as stream:
        stream.write('// generated by model/make_vectors.py from the reference model; do not edit\n')
        stream.write('// %s, TAPS %d, %d cycles\n' % (title, taps, len(cycles)))
        stream.write('// line: sc_valid sc_i sc_q dac_valid dac_i dac_q limited (hex); '
                     'dac_* expected in the same cycle\n')
        stream.write('// limited: 1 when a code on dac_* in that cycle was limited, '
                     'so CLIP is set from the next cycle\n')
        stream.write('// before line 0: from core reset with sc_valid low, these writes, then 32 cycles or more\n')
        for address, data in writes:
            stream.write('// csr %02x %08x\n' % (address, data))
        for cycle, output, flag in zip(cycles, outputs, limited):
            stream.write('%x %08x %08x %x %016x %016x %x\n' % (
                cycle['sc_valid'], pack(cycle['sc_i'], 8), pack(cycle['sc_q'], 8),
                output['dac_valid'], pack(output['dac_i'], 8), pack(output['dac_q'], 8), flag))
    return sum(limited)


def main():
    default_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    parser = argparse.ArgumentParser(
        description='Write the model vector files model_workload_tapsN.hex, model_extremes_tapsN.hex, '
                    'model_rounding_tapsN.hex and model_boundary_tapsN.hex for TAPS N = 2, 3 and 4.',
        epilog=FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--directory', default=default_directory, help='output directory (default tests/cases)')
    options = parser.parse_args()

    failures = 0
    lanes = rounding_lanes(random.Random(3000), rounding_targets())
    for taps in (2, 3, 4):

        # WORKLOAD
        generator = random.Random(1000 + taps)
        tap = workload_taps(generator, taps)
        stream = workload_stream(generator)
        cycles, trace, first = run_case(stream, taps, WORKLOAD_DELAYS, tap)
        outputs = trace['outputs'][first:]
        path = os.path.join(options.directory, 'model_workload_taps%d.hex' % taps)
        writes = model.configuration_writes([1] * model.LANES, WORKLOAD_DELAYS, tap)
        limited = write_case(path, 'workload', taps, cycles, trace, first, writes)
        failures += check_limited(path, limited, trace, first)
        clipped = count_dac_saturations(trace, first)
        share = clipped / (16 * len(outputs))
        print('%s: %d cycles, %d valid outputs, DAC saturation %.2f%%' % (
            os.path.basename(path), len(cycles), sum(o['dac_valid'] for o in outputs), 100 * share))
        if share > 0.02:
            print('FAIL: workload saturates the DAC codes in more than 2% of samples')
            failures += 1

        # EXTREMES
        generator = random.Random(2000 + taps)
        tap = extreme_taps(generator, taps)
        stream = extreme_stream(generator)
        cycles, trace, first = run_case(stream, taps, [0] * model.LANES, tap)
        outputs = trace['outputs'][first:]
        path = os.path.join(options.directory, 'model_extremes_taps%d.hex' % taps)
        writes = model.configuration_writes([1] * model.LANES, [0] * model.LANES, tap)
        limited = write_case(path, 'extremes', taps, cycles, trace, first, writes)
        failures += check_limited(path, limited, trace, first)
        saturations = count_fir_saturations(trace)
        print('%s: %d cycles, FIR saturations (+512 to +511) %d, DAC saturations %d' % (
            os.path.basename(path), len(cycles), saturations, count_dac_saturations(trace, first)))
        if (saturations > 0) != (taps == 4):
            print('FAIL: FIR saturation count %d is wrong for TAPS %d' % (saturations, taps))
            failures += 1

        # ROUNDING
        tap = rounding_taps(taps)
        rounding, together = rounding_stream(random.Random(3000 + taps), lanes, taps)
        cycles, trace, first = run_case(rounding, taps, [0] * model.LANES, tap)
        outputs = trace['outputs'][first:]
        path = os.path.join(options.directory, 'model_rounding_taps%d.hex' % taps)
        writes = model.configuration_writes([1] * model.LANES, [0] * model.LANES, tap)
        limited = write_case(path, 'rounding', taps, cycles, trace, first, writes)
        failures += check_limited(path, limited, trace, first)
        print('%s: %d cycles; branch sums within %d steps of a code boundary (ties above zero, below zero)' % (
            os.path.basename(path), len(cycles), ROUNDING_NEAR))
        for target, near, ties in count_boundaries(trace, first):
            print('  branch %d %s, step %d: %d near, ties %d and %d' % (
                target['p'], 'IQ'[target['part']], target['step'], near, ties[1], ties[-1]))
            if near < ROUNDING_MINIMUM or not ties[1] or not ties[-1]:
                print('FAIL: branch %d %s has %d near samples and ties %d and %d' % (
                    target['p'], 'IQ'[target['part']], near, ties[1], ties[-1]))
                failures += 1
        print('  FIR tap sums within %d of a tie (ties above zero, below zero), all taps together in the first %d '
              'cycles, then each tap alone' % (ROUNDING_NEAR, together))
        for k in range(model.LANES):
            for part in range(2):
                counts = [count_fir_boundaries(rounding, 0, together, k, part, tap[k], None)]
                counts += [count_fir_boundaries(rounding, together, len(rounding), k, part, tap[k], j)
                           for j in range(taps)]
                print('  lane %d %s: together %d near, ties %d and %d; alone %s' % (
                    k, 'IQ'[part], counts[0][0], counts[0][1], counts[0][2],
                    ', '.join('tap %d %d near, ties %d and %d' % ((j,) + count) for j, count in enumerate(counts[1:]))))
                minimum = [ROUNDING_MINIMUM] + [ROUNDING_ALONE_MINIMUM] * taps
                for count, least in zip(counts, minimum):
                    if count[0] < least or not count[1] or not count[2]:
                        print('FAIL: lane %d %s has too few FIR sums near a tie' % (k, 'IQ'[part]))
                        failures += 1

        # BOUNDARY
        tap = boundary_taps(taps)
        stream = boundary_stream(random.Random(4000 + taps), taps)
        cycles, trace, first = run_case(stream, taps, [0] * model.LANES, tap)
        outputs = trace['outputs'][first:]
        path = os.path.join(options.directory, 'model_boundary_taps%d.hex' % taps)
        writes = model.configuration_writes([1] * model.LANES, [0] * model.LANES, tap)
        limited = write_case(path, 'boundary', taps, cycles, trace, first, writes)
        failures += check_limited(path, limited, trace, first)
        counts = count_codes(trace, first)
        print('%s: %d cycles; branch sums rounding to %s' % (
            os.path.basename(path), len(cycles), ', '.join('%+d' % code for code in BOUNDARY_CODES)))
        for p in range(model.OUTPUTS):
            for part in range(2):
                reached = [counts.get((p, part, code), 0) for code in BOUNDARY_CODES]
                print('  branch %d %s: %s' % (p, 'IQ'[part], ', '.join('%d' % n for n in reached)))
                if min(reached) < BOUNDARY_MINIMUM:
                    print('FAIL: branch %d %s reaches a boundary code fewer than %d times' % (
                        p, 'IQ'[part], BOUNDARY_MINIMUM))
                    failures += 1
        codes = [code for output in outputs for code in output['dac_i'] + output['dac_q']]
        if (min(codes), max(codes)) != (-model.DAC_LIMIT, model.DAC_LIMIT):
            print('FAIL: DAC codes span %d to %d' % (min(codes), max(codes)))
            failures += 1

    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
