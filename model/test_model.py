# Reference model checks

import sys
import time

import equalizer as eq
import gen_cases

STATES = gen_cases.STATES
SHIFTS = gen_cases.SHIFTS
LEFT_WORDS = range(0, eq.HALF_STAGES)
RIGHT_WORDS = range(eq.HALF_STAGES, eq.SOFT_WORDS)
MAX_CASE_BYTES = 6_000_000

# Gray bits d0 d1 d2 of each phase index, kept apart from the model's own table
GRAY = ('111', '011', '010', '000', '001', '101', '100', '110')

passes = []
failures = []


def report(name, ok, note=''):
    print(f'{"PASS" if ok else "FAIL"} {name}' + (f' ({note})' if note else ''), flush=True)
    (passes if ok else failures).append(name)


def fields(word):
    return [eq.signed(word >> (5 * b), 5) for b in range(3)]


def sign_misses(words, symbols, word_range):
    positions = list(range(3, 61)) + list(range(87, 145))
    misses = []
    for w in word_range:
        for b, value in enumerate(fields(words[w])):
            if value == 0 or (value > 0) != (GRAY[symbols[positions[w]]][b] == '0'):
                misses.append((w, b, value))
    return misses


def has_empty_side(symbols):
    return any(len({GRAY[p][b] for p in symbols}) == 1 for b in range(3))


# Operators and formats against hand-worked values

def check_operators():
    expected = [
        (eq.rnd(5, 1), 3), (eq.rnd(-5, 1), -2), (eq.rnd(-6, 2), -1),
        (eq.sat(300, 8), 127), (eq.sat(-300, 8), -128), (eq.ssat(-300, 8), -127),
        (eq.mod(-1), 262143), (eq.smod(1 << 17), -131072), (eq.smod(-1), -1),
        (eq.round_away(3, 1), 2), (eq.round_away(-3, 1), -2), (eq.round_away(1, 1), 1),
        (eq.round_away(-1, 1), -1), (eq.round_away(5, 2), 1), (eq.round_away(-6, 2), -2),
        (eq.round_away(-5, 2), -1), (eq.round_away(12, 3), 2), (eq.round_away(11, 3), 1),
        (eq.quantize(-1, 1, 'base'), -1), (eq.quantize(1, 1, 'base'), 0),
        (eq.quantize(1000, 0, 'base'), 15), (eq.quantize(-1000, 3, 'eco'), -16),
        (eq.unpack_pairs(0x8007ff001fff, 12), [(-1, 1), (2047, -2048)]),
        (eq.whiten_sample([[(16384, 0), (0, 0)], [(0, 0), (16384, 0)]], [(100, -37), (5, 7)]),
         [(200, -74), (10, 14)]),
        (eq.whiten_sample([[(16384, 0), (0, 16384)], [(0, 0), (0, 0)]], [(100, -37), (5, 7)])[0],
         (186, -64)),
    ]
    table = eq.tap_table([[(4096, 0)] * 5, [(0, -4096)] * 5])
    expected += [
        (table[0][0], ((1024, 0), (724, 724))),
        (table[1][0], ((0, -1024), (724, -724))),
        (eq.rotate(table[0][0], 2), (0, 1024)),
        (eq.rotate(table[0][0], 3), (-724, 724)),
        (eq.rotate(table[0][0], 7), (724, -724)),
    ]
    header = 1 | 2 << 3 | 3 << 6 | 4 << 9 | 5 << 12 | 6 << 15 | 7 << 18 | 0 << 21 | 0x5a << 24
    estimate = eq.unpack_estimate([header] + [0] * 12)
    expected += [(estimate.left_seeds, (1, 2, 3, 4)), (estimate.right_seeds, (5, 6, 7, 0))]
    wrong = [n for n, (got, want) in enumerate(expected) if got != want]
    report('operators and formats', not wrong, f'{len(expected)} values' + (f', wrong {wrong}' if wrong else ''))


def check_erased():
    words = eq.erased_words()
    ok = len(words) == eq.SOFT_WORDS and words[-1] == 0x8000 and not any(words[:-1])
    report('erased burst', ok, f'{len(words)} words, last {words[-1]:04x}')


# Transmitted bits recovered without noise

def check_signs(sets, details):
    for num_states in STATES:
        for name in ('noisefree', 'singlepath', 'agree'):
            left = right = 0
            for burst, detail in zip(sets[name], details[num_states, name]):
                words = eq.soft_words(detail, 0)
                left += len(sign_misses(words, burst.symbols, LEFT_WORDS))
                right += len(sign_misses(words, burst.symbols, RIGHT_WORDS))
            count = len(sets[name]) * eq.SOFT_WORDS * 3
            report(f'signs n{num_states}/{name}', left == 0 and right == 0,
                   f'{count} values, misses left {left} right {right}')


def check_reversed_taps(sets):
    for num_states in STATES:
        zeros = wrong = right_misses = 0
        for burst in sets['singlepath']:
            estimate = list(burst.estimate)
            estimate[1:6] = reversed(estimate[1:6])
            words = eq.equalize(burst.samples, estimate, 0, num_states)
            misses = sign_misses(words, burst.symbols, LEFT_WORDS)
            zeros += sum(1 for miss in misses if miss[2] == 0)
            wrong += sum(1 for miss in misses if miss[2] != 0)
            right_misses += len(sign_misses(words, burst.symbols, RIGHT_WORDS))
        every_left = len(sets['singlepath']) * eq.HALF_STAGES * 3
        report(f'reversed left taps break the left half, n{num_states}',
               zeros + wrong == every_left and right_misses == 0,
               f'left {zeros} zero and {wrong} wrong of {every_left}, right misses {right_misses}')


# Modulo path metrics against plain integers

def check_modulo(sets, details):
    for num_states in STATES:
        mismatches = 0
        spread = 0
        wraps = 0
        for burst, detail in zip(sets['mixed'], details[num_states, 'mixed']):
            plain = eq.equalize_detail(burst.samples, burst.estimate, num_states, modulo=False)
            for modular, exact in zip(detail.left + detail.right, plain.left + plain.right):
                if modular.selected != exact.selected or modular.diffs != exact.diffs:
                    mismatches += 1
                if modular.next_path_metrics != [eq.mod(metric) for metric in exact.next_path_metrics]:
                    mismatches += 1
                values = [value for row in exact.candidates for value in row]
                spread = max(spread, max(values) - min(values))
                wraps += sum(1 for metric in exact.next_path_metrics if metric >= eq.PM_MODULUS)
            for shift in SHIFTS:
                for revision in eq.REVISIONS:
                    if eq.soft_words(detail, shift, revision) != eq.soft_words(plain, shift, revision):
                        mismatches += 1
        report(f'modulo order matches plain integers, n{num_states}',
               mismatches == 0 and spread < 1 << 17 and wraps > 0,
               f'mismatches {mismatches}, largest spread {spread}, wrapped metrics {wraps}')


# ECO rounding against truncation

def check_rounding(details):
    for num_states in STATES:
        changed = {shift: 0 for shift in SHIFTS}
        faults = 0
        for name in gen_cases.SEEDS:
            for detail in details[num_states, name]:
                diffs = detail.word_diffs()
                for shift in SHIFTS:
                    base = eq.soft_words(detail, shift, 'base')
                    eco = eq.soft_words(detail, shift, 'eco')
                    for w in range(eq.SOFT_WORDS):
                        if base[w] >> 15 != eco[w] >> 15:
                            faults += 1
                        for b, (truncated, rounded) in enumerate(zip(fields(base[w]), fields(eco[w]))):
                            remainder = diffs[w][b] - ((diffs[w][b] >> shift) << shift)
                            rounds_up = shift > 0 and (2 * remainder > 1 << shift or
                                                       (2 * remainder == 1 << shift and diffs[w][b] > 0))
                            if truncated != rounded:
                                changed[shift] += 1
                                if not rounds_up or rounded != truncated + 1:
                                    faults += 1
                            elif rounds_up and -16 <= diffs[w][b] >> shift <= 14:
                                faults += 1
        report(f'rounding changes only rounded values, n{num_states}',
               faults == 0 and changed[0] == 0 and changed[1] > 0 and changed[3] > 0,
               f'faults {faults}, changed values per shift {changed}')


# Directed and coverage sets

def check_agree(details):
    for num_states in STATES:
        disagree = 0
        single_empty = 0
        for detail in details[num_states, 'agree']:
            for stage in detail.left + detail.right:
                for depth in (2, 3):
                    older = {survivor[depth - 1] for survivor in stage.survivors}
                    if len(older) != 1:
                        disagree += 1

        # Skip each half's first stage, whose survivors all hold the seeds
        for half in ('left', 'right'):
            for stage in getattr(details[num_states, 'agree'][1], half)[1:]:
                if has_empty_side({survivor[0] for survivor in stage.survivors}):
                    single_empty += 1
        ok = disagree == 0 and (num_states != 4 or single_empty > 0)
        report(f'agree survivors share older symbols, n{num_states}', ok,
               f'older symbols differing in {disagree} stages, newest symbols with an empty side in {single_empty} stages')


def check_clamps(details):
    sites = ('z', 'g', 't0', 't1', 'c', 'soft')
    wanted = {'saturate': sites, 'mixed': ('z', 'c', 'soft')}
    for num_states in STATES:
        for name, names in wanted.items():
            hits = {}
            for detail in details[num_states, name]:
                for key, count in eq.clamp_hits(detail).items():
                    hits[key] = hits.get(key, 0) + count
            missing = [f'{site} {side}' for site in names for side in ('low', 'high') if (site, side) not in hits]
            report(f'clamps reached n{num_states}/{name}', not missing,
                   f'missing {missing}' if missing else f'{len(names) * 2} clamp ends')


# Committed cases against the generator

def check_files(files):
    stale = []
    for relative, text in sorted(files.items()):
        path = gen_cases.CASES / relative
        if not path.exists() or path.read_text() != text:
            stale.append(relative)
    present = {str(path.relative_to(gen_cases.CASES)) for path in gen_cases.CASES.glob('n*/*/*')}
    extra = sorted(present - set(files))
    size = sum(len(text) for text in files.values())
    report('committed cases match the generator', not stale and not extra and size < MAX_CASE_BYTES,
           f'{len(files)} files, {size} bytes, stale {stale[:5]}, extra {extra[:5]}')


def main():
    start = time.time()
    print('generating cases', flush=True)
    sets, details, files = gen_cases.generate(progress=lambda line: print('  ' + line, flush=True))

    checks = [
        ('operators', check_operators, ()),
        ('erased', check_erased, ()),
        ('signs', check_signs, (sets, details)),
        ('reversed taps', check_reversed_taps, (sets,)),
        ('modulo', check_modulo, (sets, details)),
        ('rounding', check_rounding, (details,)),
        ('agree', check_agree, (details,)),
        ('clamps', check_clamps, (details,)),
        ('files', check_files, (files,)),
    ]
    for name, check, arguments in checks:
        step = time.time()
        print(f'checking {name}', flush=True)
        check(*arguments)
        print(f'  {time.time() - step:.1f} s', flush=True)

    print(f'{time.time() - start:.1f} s in all')
    if failures:
        print('failed: ' + ', '.join(failures))
    print(f'{len(passes)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
