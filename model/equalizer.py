# Equalizer reference model

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

BURST_WORDS = 156
EST_WORDS = 13
HALF_STAGES = 58
SOFT_WORDS = 116
LEGAL_STATES = (2, 4, 8)
REVISIONS = ('base', 'eco')
MAX_SOFT_SHIFT = 15

PM_BITS = 18
PM_MODULUS = 1 << PM_BITS
INV_SQRT2 = 23170

# Gray bits (d0, d1, d2) of phase index p
SYMBOL_BITS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
)

LEFT_POSITIONS = tuple(60 - k for k in range(HALF_STAGES))
RIGHT_POSITIONS = tuple(87 + k for k in range(HALF_STAGES))
LEFT_SAMPLE_OFFSET = 4


# Arithmetic operators

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, x))


def ssat(x, width):
    high = (1 << (width - 1)) - 1
    return max(-high, min(high, x))


def mod(x):
    return x & (PM_MODULUS - 1)


def smod(x):
    x = mod(x)
    return x - PM_MODULUS if x >= PM_MODULUS // 2 else x


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_width(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ArithmeticError(f'{name} = {value} does not fit {width} bits')


# Complex helpers on (I, Q) integer pairs

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


# Word formats

def unpack_pairs(word, width):
    parts = [signed(word >> (width * n), width) for n in range(4)]
    return [(parts[0], parts[1]), (parts[2], parts[3])]


@dataclass
class Estimate:
    left_seeds: tuple
    right_seeds: tuple
    left_taps: list
    right_taps: list
    whitening: list


def unpack_estimate(words):
    if len(words) != EST_WORDS:
        raise ValueError(f'an estimate has {EST_WORDS} words, got {len(words)}')
    header = words[0]
    left_seeds = tuple((header >> (3 * n)) & 7 for n in range(4))
    right_seeds = tuple((header >> (12 + 3 * n)) & 7 for n in range(4))

    # Regroup tap words as taps[antenna][tap]
    def taps(first):
        per_tap = [unpack_pairs(words[first + i], 16) for i in range(5)]
        return [[per_tap[i][antenna] for i in range(5)] for antenna in range(2)]

    whitening = [unpack_pairs(words[11], 16), unpack_pairs(words[12], 16)]
    return Estimate(left_seeds, right_seeds, taps(1), taps(6), whitening)


# Whitening

def whiten_sample(whitening, sample):
    z = []
    for a in range(2):
        acc = cadd(cmul(whitening[a][0], sample[0]), cmul(whitening[a][1], sample[1]))
        for part in acc:
            check_width(part, 30, 'sample accumulator')
        z.append(tuple(sat(rnd(part, 13), 14) for part in acc))
    return z


def whiten_taps(whitening, taps):
    g = []
    for a in range(2):
        row = []
        for i in range(5):
            acc = cadd(cmul(whitening[a][0], taps[0][i]), cmul(whitening[a][1], taps[1][i]))
            for part in acc:
                check_width(part, 34, 'tap accumulator')
            row.append(tuple(sat(rnd(part, 14), 18) for part in acc))
        g.append(row)
    return g


def tap_table(g):
    table = []
    for a in range(2):
        row = []
        for i in range(5):
            g_real, g_imag = g[a][i]
            straight = (ssat(rnd(g_real, 2), 14), ssat(rnd(g_imag, 2), 14))
            diagonal = (ssat(rnd((g_real - g_imag) * INV_SQRT2, 17), 14),
                        ssat(rnd((g_real + g_imag) * INV_SQRT2, 17), 14))
            row.append((straight, diagonal))
        table.append(row)
    return table


def rotate(entry, x):
    real, imag = entry[x & 1]
    for _ in range(x >> 1):
        real, imag = -imag, real
    return (real, imag)


# Trellis

@dataclass
class Stage:
    position: int
    z: list
    path_metrics: list
    survivors: list
    feedback: list
    errors: list
    clipped: list
    branch_metrics: list
    candidates: list
    best: list
    diffs: tuple
    selected: list
    next_path_metrics: list
    next_survivors: list


def less(a, b, modulo):
    return smod(a - b) < 0 if modulo else a < b


def least(values, modulo):
    best = values[0]
    for value in values[1:]:
        if less(value, best, modulo):
            best = value
    return best


def run_half(stage_z, positions, table, seeds, num_states, modulo=True):
    if num_states not in LEGAL_STATES:
        raise ValueError(f'NUM_STATES must be one of {LEGAL_STATES}')
    branches_per_subset = 8 // num_states
    path_metrics = [0] * num_states
    survivors = [tuple(seeds)] * num_states
    stages = []

    for z, position in zip(stage_z, positions):

        # Sum the older taps per state
        feedback = []
        for s in range(num_states):
            per_antenna = []
            for a in range(2):
                total = (0, 0)
                for i in range(1, 5):
                    total = cadd(total, rotate(table[a][i], survivors[s][i - 1]))
                for part in total:
                    check_width(part, 16, 'feedback sum')
                per_antenna.append(total)
            feedback.append(per_antenna)

        # Form errors, branch metrics and candidates
        errors = []
        clipped = []
        branch_metrics = []
        candidates = []
        for s in range(num_states):
            state_errors = []
            state_clipped = []
            state_metrics = []
            state_candidates = []
            for p in range(8):
                branch_errors = []
                branch_clipped = []
                metric = 0
                for a in range(2):
                    error = csub(csub(z[a], feedback[s][a]), rotate(table[a][0], p))
                    for part in error:
                        check_width(part, 17, 'error')
                    clip = tuple(ssat(part >> 3, 8) for part in error)
                    metric += clip[0] * clip[0] + clip[1] * clip[1]
                    branch_errors.append(error)
                    branch_clipped.append(clip)
                candidate = path_metrics[s] + metric
                if modulo:
                    candidate = mod(candidate)
                state_errors.append(branch_errors)
                state_clipped.append(branch_clipped)
                state_metrics.append(metric)
                state_candidates.append(candidate)
            errors.append(state_errors)
            clipped.append(state_clipped)
            branch_metrics.append(state_metrics)
            candidates.append(state_candidates)

        # Form soft differences from this stage's candidates
        best = [least([candidates[s][p] for s in range(num_states)], modulo) for p in range(8)]
        diffs = []
        for b in range(3):
            best_one = least([best[p] for p in range(8) if SYMBOL_BITS[p][b] == 1], modulo)
            best_zero = least([best[p] for p in range(8) if SYMBOL_BITS[p][b] == 0], modulo)
            diffs.append(smod(best_one - best_zero) if modulo else best_one - best_zero)

        # Select the least candidate for each next state
        selected = []
        next_path_metrics = []
        next_survivors = []
        for t in range(num_states):
            choice = None
            for s in range(num_states):
                for k in range(branches_per_subset):
                    p = t + k * num_states
                    if choice is None or less(candidates[s][p], candidates[choice[0]][choice[1]], modulo):
                        choice = (s, p)
            s_sel, p_sel = choice
            selected.append(choice)
            next_path_metrics.append(candidates[s_sel][p_sel])
            next_survivors.append((p_sel,) + survivors[s_sel][:3])

        stages.append(Stage(position, z, path_metrics, survivors, feedback, errors, clipped,
                            branch_metrics, candidates, best, tuple(diffs), selected,
                            next_path_metrics, next_survivors))
        path_metrics = next_path_metrics
        survivors = next_survivors

    return stages


# Soft values

def round_away(diff, shift):
    if shift == 0:
        return diff
    half = 1 << (shift - 1)
    if diff >= 0:
        return (diff + half) >> shift
    return -((half - diff) >> shift)


def quantize(diff, shift, revision):
    if revision == 'base':
        value = diff >> shift
    elif revision == 'eco':
        value = round_away(diff, shift)
    else:
        raise ValueError(f'revision must be one of {REVISIONS}')
    return sat(value, 5)


def soft_word(diffs, shift, revision, last):
    word = 0
    for b, diff in enumerate(diffs):
        word |= (quantize(diff, shift, revision) & 0x1f) << (5 * b)
    return word | (int(last) << 15)


def erased_words():
    return [0] * (SOFT_WORDS - 1) + [1 << 15]


# Whole burst

@dataclass
class Detail:
    num_states: int
    estimate: Estimate
    samples: list
    z: dict
    taps: dict
    tables: dict
    left: list
    right: list

    def word_diffs(self):
        return [stage.diffs for stage in reversed(self.left)] + [stage.diffs for stage in self.right]


def equalize_detail(burst_words, estimate_words, num_states, modulo=True):
    if len(burst_words) != BURST_WORDS:
        raise ValueError(f'a burst has {BURST_WORDS} words, got {len(burst_words)}')
    estimate = unpack_estimate(estimate_words)
    samples = [unpack_pairs(word, 12) for word in burst_words]

    # Whiten the used samples and both halves' taps
    left_samples = [position + LEFT_SAMPLE_OFFSET for position in LEFT_POSITIONS]
    right_samples = list(RIGHT_POSITIONS)
    z = {n: whiten_sample(estimate.whitening, samples[n]) for n in left_samples + right_samples}
    taps = {'left': whiten_taps(estimate.whitening, estimate.left_taps),
            'right': whiten_taps(estimate.whitening, estimate.right_taps)}
    tables = {half: tap_table(taps[half]) for half in taps}

    # Run both halves outward from the midamble
    left = run_half([z[n] for n in left_samples], LEFT_POSITIONS, tables['left'],
                    estimate.left_seeds, num_states, modulo)
    right = run_half([z[n] for n in right_samples], RIGHT_POSITIONS, tables['right'],
                     estimate.right_seeds, num_states, modulo)
    return Detail(num_states, estimate, samples, z, taps, tables, left, right)


def soft_words(detail, shift, revision='base'):
    if not 0 <= shift <= MAX_SOFT_SHIFT:
        raise ValueError(f'SOFT_SHIFT must be 0 to {MAX_SOFT_SHIFT}')
    diffs = detail.word_diffs()
    return [soft_word(diffs[w], shift, revision, w == SOFT_WORDS - 1) for w in range(SOFT_WORDS)]


def equalize(burst_words, estimate_words, soft_shift, num_states, revision='base'):
    return soft_words(equalize_detail(burst_words, estimate_words, num_states), soft_shift, revision)


# Saturation counts for coverage

def clamp_hits(detail):
    hits = {}

    def count(site, value, low, high):
        key = (site, 'low' if value < low else 'high' if value > high else None)
        if key[1]:
            hits[key] = hits.get(key, 0) + 1

    for n, sample in enumerate(detail.samples):
        if n in detail.z:
            for a in range(2):
                acc = cadd(cmul(detail.estimate.whitening[a][0], sample[0]),
                           cmul(detail.estimate.whitening[a][1], sample[1]))
                for part in acc:
                    count('z', rnd(part, 13), -8192, 8191)
    for half, raw_taps in (('left', detail.estimate.left_taps), ('right', detail.estimate.right_taps)):
        for a in range(2):
            for i in range(5):
                acc = cadd(cmul(detail.estimate.whitening[a][0], raw_taps[0][i]),
                           cmul(detail.estimate.whitening[a][1], raw_taps[1][i]))
                for part in acc:
                    count('g', rnd(part, 14), -131072, 131071)
                g_real, g_imag = detail.taps[half][a][i]
                for part in (g_real, g_imag):
                    count('t0', rnd(part, 2), -8191, 8191)
                for part in (g_real - g_imag, g_real + g_imag):
                    count('t1', rnd(part * INV_SQRT2, 17), -8191, 8191)
    for stage in detail.left + detail.right:
        for state_errors in stage.errors:
            for branch_errors in state_errors:
                for error in branch_errors:
                    for part in error:
                        count('c', part >> 3, -127, 127)
        for diff in stage.diffs:
            count('soft', diff, -16, 15)
    return hits


# Text dump for debugging against the RTL

def format_stage(half, k, stage):
    lines = [f'{half} stage {k} symbol {stage.position}']
    lines.append(f'  z {stage.z}')
    for s, (metric, survivor) in enumerate(zip(stage.path_metrics, stage.survivors)):
        lines.append(f'  state {s} pm {metric} survivor {survivor} f {stage.feedback[s]}')
        lines.append(f'    bm {stage.branch_metrics[s]}')
        lines.append(f'    cand {stage.candidates[s]}')
    lines.append(f'  best {stage.best}')
    lines.append(f'  diffs {list(stage.diffs)}')
    lines.append(f'  selected {stage.selected}')
    return '\n'.join(lines)


def read_hex(path, width):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split('//')[0].strip()
        if line:
            values.append(int(line, 16) & ((1 << width) - 1))
    return values


def main():
    parser = argparse.ArgumentParser(description='Run the model on one burst of a case set and print its stages.')
    parser.add_argument('case_dir', help='for example tests/cases/n4/mixed')
    parser.add_argument('burst', type=int)
    parser.add_argument('--states', type=int, help='defaults to the n<N> of the case directory')
    parser.add_argument('--shift', type=int, default=0)
    parser.add_argument('--revision', choices=REVISIONS, default='base')
    parser.add_argument('--half', choices=('left', 'right'))
    parser.add_argument('--stage', type=int, help='print this stage of each half only')
    args = parser.parse_args()

    # Load the burst and its estimate
    case_dir = Path(args.case_dir)
    num_states = args.states or int(case_dir.resolve().parent.name.lstrip('n'))
    bursts = read_hex(case_dir / 'bursts.hex', 48)
    estimates = read_hex(case_dir / 'estimates.hex', 64)
    burst = bursts[args.burst * BURST_WORDS:(args.burst + 1) * BURST_WORDS]
    estimate = estimates[args.burst * EST_WORDS:(args.burst + 1) * EST_WORDS]
    detail = equalize_detail(burst, estimate, num_states)

    # Print tables, stages and soft words
    print(f'seeds left {detail.estimate.left_seeds} right {detail.estimate.right_seeds}')
    print(f'whitening {detail.estimate.whitening}')
    for half in ('left', 'right'):
        if args.half in (None, half):
            print(f'{half} g {detail.taps[half]}')
            print(f'{half} T {detail.tables[half]}')
            for k, stage in enumerate(getattr(detail, half)):
                if args.stage in (None, k):
                    print(format_stage(half, k, stage))
    words = soft_words(detail, args.shift, args.revision)
    print('soft ' + ' '.join(f'{word:04x}' for word in words))
    return 0


if __name__ == '__main__':
    sys.exit(main())
