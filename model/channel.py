# Burst and channel synthesis

import cmath
import math
from dataclasses import dataclass

SAMPLE_RMS = 512.0
TAP_SCALE = 8
WHITENING_ONE = 1 << 14
TRAINING_LENGTH = 26

TAIL_SYMBOL = 0
TAIL_POSITIONS = (0, 1, 2, 145, 146, 147)
LEFT_DATA = range(3, 61)
TRAINING_START = 61
RIGHT_DATA = range(87, 145)
LAST_SYMBOL = 147
BURST_LENGTH = 156

# First sample position that follows the right half's model
RIGHT_MODEL_START = 65

# Training sequence codes 0 to 7, sent as symbol 0 for a 0 bit and 4 for a 1 bit
TRAINING_SEQUENCES = (
    '00100101110000100010010111',
    '00101101110111100010110111',
    '01000011101110100100001110',
    '01000111101101000100011110',
    '00011010111001000001101011',
    '01001110101100000100111010',
    '10100111110110001010011111',
    '11101111000100101110111100',
)

SYMBOL_VALUES = tuple(cmath.rect(1.0, math.pi * p / 4) for p in range(8))


@dataclass
class Channel:
    left: list
    right: list
    noise: list
    whitening: list
    estimate_rotation: complex = 1.0


@dataclass
class Burst:
    symbols: list
    samples: list
    estimate: list
    tsc: int
    label: str


# Word packing

def pack_fields(fields, width):
    word = 0
    for n, value in enumerate(fields):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


def pack_sample(y):
    return pack_fields((y[0][0], y[0][1], y[1][0], y[1][1]), 12)


def pack_pair(first, second):
    return pack_fields((first[0], first[1], second[0], second[1]), 16)


def pack_header(symbols, reserved):
    left = (symbols[61], symbols[62], symbols[63], symbols[64])
    right = (symbols[86], symbols[85], symbols[84], symbols[83])
    return pack_fields(left + right, 3) | (reserved << 24)


# Quantizers

def quantize(value, width, scale):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, math.floor(value * scale + 0.5)))


def quantize_complex(value, width, scale=1.0):
    return (quantize(value.real, width, scale), quantize(value.imag, width, scale))


# Symbols

def burst_symbols(rng, tsc, data=None):
    symbols = [None] * BURST_LENGTH
    for n in TAIL_POSITIONS:
        symbols[n] = TAIL_SYMBOL
    for k, bit in enumerate(TRAINING_SEQUENCES[tsc]):
        symbols[TRAINING_START + k] = 4 * int(bit)
    for n in list(LEFT_DATA) + list(RIGHT_DATA):
        symbols[n] = data(n) if data else rng.randrange(8)
    return symbols


def symbol_value(symbols, n):
    if 0 <= n <= LAST_SYMBOL:
        return SYMBOL_VALUES[symbols[n]]
    return 0.0


# Channels

def complex_gauss(rng, power):
    scale = math.sqrt(power / 2)
    return complex(rng.gauss(0.0, scale), rng.gauss(0.0, scale))


def tap_profile(rng, strong, echo=0.25):
    if strong:
        powers = [1.0] + [rng.uniform(0.02, echo) * 0.6 ** i for i in range(4)]
    else:
        powers = [rng.uniform(0.03, 0.12), 1.0] + [rng.uniform(0.05, 0.4) * 0.7 ** i for i in range(3)]
    total = sum(powers)
    return [cmath.rect(math.sqrt(power / total), rng.uniform(-math.pi, math.pi)) for power in powers]


def scale_taps(profile, rms):
    return [tap * rms for tap in profile]


def inverse_sqrt(matrix):
    a, b = matrix[0]
    _, d = matrix[1]
    root_det = math.sqrt((a * d - abs(b) ** 2).real)
    norm = math.sqrt((a + d).real + 2 * root_det)
    root = [[(a + root_det) / norm, b / norm], [b.conjugate() / norm, (d + root_det) / norm]]
    det = root[0][0] * root[1][1] - root[0][1] * root[1][0]
    return [[root[1][1] / det, -root[0][1] / det], [-root[1][0] / det, root[0][0] / det]]


def whitening_for(covariance, limit, fill=False):
    power = (covariance[0][0].real + covariance[1][1].real) / 2
    inverse = inverse_sqrt(covariance)
    matrix = [[entry * math.sqrt(power) for entry in row] for row in inverse]
    largest = max(max(abs(entry.real), abs(entry.imag)) for row in matrix for entry in row)
    if fill or largest > limit:
        matrix = [[entry * limit / largest for entry in row] for row in matrix]
    return matrix


def covariance_for(powers, correlation):
    cross = correlation * math.sqrt(powers[0] * powers[1])
    return [[complex(powers[0]), cross], [cross.conjugate(), complex(powers[1])]]


def random_channel(rng, strong=True, snr_db=None, correlation=0j, level=1.0, whitening_limit=1.6,
                   estimate_rotation=1.0, fill_whitening=False, echo=0.25):
    antenna_rms = [level * SAMPLE_RMS * math.sqrt(rng.uniform(0.7, 1.3)) for _ in range(2)]
    if snr_db is None:
        signal = antenna_rms
        noise = None
        design = covariance_for((1.0, 1.0), correlation)
    else:
        ratio = 10 ** (snr_db / 10)
        signal = [rms * math.sqrt(ratio / (1 + ratio)) for rms in antenna_rms]
        noise = covariance_for([rms ** 2 / (1 + ratio) for rms in antenna_rms], correlation)
        design = noise
    left = [scale_taps(tap_profile(rng, strong, echo), signal[a]) for a in range(2)]
    right = [scale_taps(tap_profile(rng, strong, echo), signal[a]) for a in range(2)]
    whitening = whitening_for(design, whitening_limit, fill_whitening)
    return Channel(left, right, noise, whitening, estimate_rotation)


def random_correlation(rng, low, high):
    return cmath.rect(rng.uniform(low, high), rng.uniform(-math.pi, math.pi))


# Samples and estimate

def noise_vector(rng, covariance):
    if covariance is None:
        return (0j, 0j)
    first = math.sqrt(covariance[0][0].real)
    cross = covariance[1][0] / first
    second = math.sqrt(covariance[1][1].real - abs(cross) ** 2)
    w0 = complex_gauss(rng, 1.0)
    w1 = complex_gauss(rng, 1.0)
    return (first * w0, cross * w0 + second * w1)


def synthesize_samples(rng, symbols, channel):
    words = []
    for n in range(BURST_LENGTH):
        noise = noise_vector(rng, channel.noise)
        y = []
        for a in range(2):
            # Delay the left model by four symbols so that its tap 0 lands on a[n-4]
            if n < RIGHT_MODEL_START:
                value = sum(channel.left[a][i] * symbol_value(symbols, n - 4 + i) for i in range(5))
            else:
                value = sum(channel.right[a][i] * symbol_value(symbols, n - i) for i in range(5))
            y.append(quantize_complex(value + noise[a], 12))
        words.append(pack_sample(y))
    return words


def estimate_taps(rng, taps, channel):
    words = []
    for i in range(5):
        pair = []
        for a in range(2):
            if channel.noise is None:
                error = 0j
            else:
                error_power = channel.noise[a][a].real / TRAINING_LENGTH
                error = complex_gauss(rng, error_power)
            pair.append(quantize_complex(taps[a][i] * channel.estimate_rotation + error, 16, TAP_SCALE))
        words.append(pack_pair(pair[0], pair[1]))
    return words


def estimate_words(rng, symbols, channel, reserved):
    whitening = [[quantize_complex(entry, 16, WHITENING_ONE) for entry in row] for row in channel.whitening]
    words = [pack_header(symbols, reserved)]
    words += estimate_taps(rng, channel.left, channel)
    words += estimate_taps(rng, channel.right, channel)
    words.append(pack_pair(whitening[0][0], whitening[0][1]))
    words.append(pack_pair(whitening[1][0], whitening[1][1]))
    return words


def make_burst(rng, channel, tsc, label, data=None, reserved_random=False):
    symbols = burst_symbols(rng, tsc, data)
    samples = synthesize_samples(rng, symbols, channel)
    reserved = tsc
    if reserved_random:
        reserved |= rng.getrandbits(37) << 3
    estimate = estimate_words(rng, symbols, channel, reserved)
    return Burst(symbols, samples, estimate, tsc, label)


# Extreme inputs

def rail_burst(rng, tsc, label):
    symbols = burst_symbols(rng, tsc)
    rails = (-2048, 2047)
    samples = [pack_fields([rng.choice(rails) for _ in range(4)], 12) for _ in range(BURST_LENGTH)]

    # Line up all four products of antenna 0's tap sums, so that its whitened
    # taps leave the 18-bit range high and low on alternate taps
    upward = (-32768, 32767)
    downward = (32767, -32768)
    estimate = [pack_header(symbols, tsc)]
    for half in range(2):
        for i in range(5):
            tap = upward if (i + half) % 2 == 0 else downward
            estimate.append(pack_pair(tap, tap))
    estimate.append(pack_pair((-32768, -32768), (-32768, -32768)))
    estimate.append(pack_pair((32767, -32768), (-32768, 32767)))
    return Burst(symbols, samples, estimate, tsc, label)
