# ============================================================================
# rowfilter.py : bit-exact reference model of the row filter
# ============================================================================

import math

import numpy as np

ROWS = 256
CHANNELS = 1024
POINTS = 2048
HALF = 1024
TWIDDLE_ENTRIES = 513
KERNEL_ENTRIES = 1025

# ============================================================================
# Integer primitives
# ============================================================================

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def sat24(value):
    return np.clip(value, -(1 << 23), (1 << 23) - 1)


def clamp_index(index):
    return np.clip(index, 0, ROWS - 1)


def complex_multiply(real, imaginary, twiddle_real, twiddle_imaginary):
    product_real = round_shift(real * twiddle_real - imaginary * twiddle_imaginary, 15)
    product_imaginary = round_shift(real * twiddle_imaginary + imaginary * twiddle_real, 15)
    return product_real, product_imaginary


def need(real, imaginary):
    high = max(int(real.max()), int(imaginary.max()))
    low = min(int(real.min()), int(imaginary.min()))
    if low < -(1 << 22) or high >= (1 << 22):
        return 2
    if low < -(1 << 21) or high >= (1 << 21):
        return 1
    return 0


def apply_shift(real, imaginary, shift):
    if shift == 0:
        return real, imaginary
    return round_shift(real, shift), round_shift(imaginary, shift)

# ============================================================================
# Tables
# ============================================================================

def nominal_twiddles():
    return [int(math.floor(32768 * math.cos(math.pi * k / 1024) + 0.5)) for k in range(TWIDDLE_ENTRIES)]


# Ram-Lak taps h(0) = 1/4, h(n) = -1/(pi n)^2 for odd n and 0 for even n, |n| < 1024,
# taken through the 2048-point transform:
#   H[k] = round(32768 gain (1/4 - 2 sum over odd n of cos(pi k n / 1024) / (pi n)^2))
# H[1024] is about 0.5 at gain 1, and the taps sum to 1/2 in magnitude, so every
# 16-bit input line leaves within 2^22 at the output (256 times the convolution).
def ramp_kernel(gain=1.0):
    odd = np.arange(1, 1024, 2, dtype=np.float64)
    bins = np.arange(KERNEL_ENTRIES, dtype=np.float64)
    cosines = np.cos(np.pi * np.outer(bins, odd) / 1024)
    response = 0.25 - 2 * (cosines / (np.pi * odd) ** 2).sum(axis=1)
    kernel = []
    for value in response:
        entry = int(math.floor(32768 * gain * value + 0.5))
        kernel.append(max(-32768, min(32767, entry)))
    return kernel


def offset_spread(offsets):
    rows = [int(offset) >> 8 for offset in offsets]
    return max(rows) - min(rows)

# ============================================================================
# Transform index patterns
# ============================================================================

INDEX = np.arange(HALF, dtype=np.int64)

COSINE_INDEX = np.where(INDEX < 512, INDEX, 1024 - INDEX)
COSINE_SIGN = np.where(INDEX < 512, 1, -1)
SINE_INDEX = np.where(INDEX < 512, 512 - INDEX, INDEX - 512)

FORWARD_EXPONENTS = [(INDEX >> stage) << stage for stage in range(11)]
INVERSE_EXPONENTS = [(INDEX >> (10 - stage)) << (10 - stage) for stage in range(11)]

POSITION = np.arange(POINTS, dtype=np.int64)
BIN = np.zeros(POINTS, dtype=np.int64)
for bit in range(11):
    BIN |= ((POSITION >> bit) & 1) << (10 - bit)
KERNEL_INDEX = np.where(BIN <= 1024, BIN, 2048 - BIN)


def twiddle_pair(qtable, inverse):
    table = np.asarray(qtable, dtype=np.int64)
    cosine = COSINE_SIGN * table[COSINE_INDEX]
    sine = table[SINE_INDEX]
    if inverse:
        return cosine, sine
    return cosine, -sine

# ============================================================================
# Line-pair transform
# ============================================================================

def record(trace, name, shift, real, imaginary, overflow):
    if trace is None:
        return
    trace.append({
        "name": name,
        "shift": shift,
        "points": list(zip(real.tolist(), imaginary.tolist())),
        "overflow": overflow,
    })


def count_overflow(trace, *parts):
    if trace is None:
        return 0
    return sum(int(np.count_nonzero((part < -(1 << 23)) | (part >= (1 << 23)))) for part in parts)


def filter_pair(a, b, kernel, qtable, trace=None):
    forward_real, forward_imaginary = twiddle_pair(qtable, False)
    inverse_real, inverse_imaginary = twiddle_pair(qtable, True)
    gain = np.asarray(kernel, dtype=np.int64)[KERNEL_INDEX]

    # load, forward stage 0
    load_real = np.asarray(a, dtype=np.int64) * 32
    load_imaginary = np.asarray(b, dtype=np.int64) * 32
    rotated_real, rotated_imaginary = complex_multiply(load_real, load_imaginary, forward_real, forward_imaginary)
    real = np.empty(POINTS, dtype=np.int64)
    imaginary = np.empty(POINTS, dtype=np.int64)
    real[0::2] = load_real
    imaginary[0::2] = load_imaginary
    real[1::2] = wrap24(rotated_real)
    imaginary[1::2] = wrap24(rotated_imaginary)
    exponent = 0
    overflow = count_overflow(trace, load_real, load_imaginary, rotated_real, rotated_imaginary)
    record(trace, "forward 0", 0, real, imaginary, overflow)

    # forward stages 1 to 10
    for stage in range(1, 11):
        shift = need(real, imaginary)
        exponent += shift
        real, imaginary = apply_shift(real, imaginary, shift)
        exponents = FORWARD_EXPONENTS[stage]
        sum_real = real[:HALF] + real[HALF:]
        sum_imaginary = imaginary[:HALF] + imaginary[HALF:]
        rotated_real, rotated_imaginary = complex_multiply(
            real[:HALF] - real[HALF:], imaginary[:HALF] - imaginary[HALF:],
            forward_real[exponents], forward_imaginary[exponents])
        overflow = count_overflow(trace, sum_real, sum_imaginary, rotated_real, rotated_imaginary)
        real = np.empty(POINTS, dtype=np.int64)
        imaginary = np.empty(POINTS, dtype=np.int64)
        real[0::2] = wrap24(sum_real)
        imaginary[0::2] = wrap24(sum_imaginary)
        real[1::2] = wrap24(rotated_real)
        imaginary[1::2] = wrap24(rotated_imaginary)
        record(trace, "forward %d" % stage, shift, real, imaginary, overflow)

    # kernel pass
    shift = need(real, imaginary)
    exponent += shift
    real, imaginary = apply_shift(real, imaginary, shift)
    scaled_real = round_shift(real * gain, 15)
    scaled_imaginary = round_shift(imaginary * gain, 15)
    overflow = count_overflow(trace, scaled_real, scaled_imaginary)
    real = wrap24(scaled_real)
    imaginary = wrap24(scaled_imaginary)
    record(trace, "kernel", shift, real, imaginary, overflow)

    # inverse stages 0 to 9
    for stage in range(10):
        shift = need(real, imaginary)
        exponent += shift
        real, imaginary = apply_shift(real, imaginary, shift)
        exponents = INVERSE_EXPONENTS[stage]
        rotated_real, rotated_imaginary = complex_multiply(
            real[1::2], imaginary[1::2], inverse_real[exponents], inverse_imaginary[exponents])
        sum_real = real[0::2] + rotated_real
        sum_imaginary = imaginary[0::2] + rotated_imaginary
        difference_real = real[0::2] - rotated_real
        difference_imaginary = imaginary[0::2] - rotated_imaginary
        overflow = count_overflow(trace, sum_real, sum_imaginary, difference_real, difference_imaginary)
        real = np.concatenate((wrap24(sum_real), wrap24(difference_real)))
        imaginary = np.concatenate((wrap24(sum_imaginary), wrap24(difference_imaginary)))
        record(trace, "inverse %d" % stage, shift, real, imaginary, overflow)

    # inverse stage 10 and output scaling
    shift = need(real, imaginary)
    exponent += shift
    real, imaginary = apply_shift(real, imaginary, shift)
    rotated_real, rotated_imaginary = complex_multiply(
        real[1::2], imaginary[1::2], inverse_real[INDEX], inverse_imaginary[INDEX])
    sum_real = real[0::2] + rotated_real
    sum_imaginary = imaginary[0::2] + rotated_imaginary
    if exponent >= 8:
        out_a = sat24(sum_real << (exponent - 8))
        out_b = sat24(sum_imaginary << (exponent - 8))
    else:
        out_a = sat24(round_shift(sum_real, 8 - exponent))
        out_b = sat24(round_shift(sum_imaginary, 8 - exponent))
    if trace is not None:
        trace.append({
            "name": "inverse 10",
            "shift": shift,
            "exponent": exponent,
            "points": list(zip(sum_real.tolist(), sum_imaginary.tolist())),
            "overflow": 0,
        })
    return out_a, out_b

# ============================================================================
# Interpolation
# ============================================================================

def split_offsets(offsets):
    table = np.asarray(offsets, dtype=np.int64)
    return table >> 8, table & 255


def forward_taps(offsets):
    whole, fraction = split_offsets(offsets)
    line = np.arange(ROWS, dtype=np.int64)[:, None]
    first = clamp_index(line + whole[None, :])
    second = clamp_index(line + whole[None, :] + 1)
    return first, second, fraction


def inverse_taps(offsets):
    whole, fraction = split_offsets(offsets)
    row = np.arange(ROWS, dtype=np.int64)[:, None]
    base = row - whole[None, :] - 1
    return clamp_index(base), clamp_index(base + 1), fraction


def forward_lines(rows, offsets):
    samples = np.asarray(rows, dtype=np.int64)
    first, second, fraction = forward_taps(offsets)
    channel = np.arange(CHANNELS, dtype=np.int64)[None, :]
    return ((256 - fraction) * samples[first, channel] + fraction * samples[second, channel] + 128) >> 8


def inverse_rows(lines, offsets):
    filtered = np.asarray(lines, dtype=np.int64)
    first, second, fraction = inverse_taps(offsets)
    channel = np.arange(CHANNELS, dtype=np.int64)[None, :]
    return (fraction * filtered[first, channel] + (256 - fraction) * filtered[second, channel] + 128) >> 8


def filter_view(rows, offsets, kernel, qtable):
    lines = forward_lines(rows, offsets)
    filtered = np.empty_like(lines)
    for pair in range(ROWS // 2):
        filtered[2 * pair], filtered[2 * pair + 1] = filter_pair(lines[2 * pair], lines[2 * pair + 1], kernel, qtable)
    return inverse_rows(filtered, offsets)

# ============================================================================
# Register windows
# ============================================================================

def pack_entries(entries):
    words = []
    for index in range(0, len(entries), 2):
        low = int(entries[index]) & 0xFFFF
        high = int(entries[index + 1]) & 0xFFFF if index + 1 < len(entries) else 0
        words.append(low | (high << 16))
    return words


def offset_registers(offsets):
    return pack_entries(offsets)


def kernel_registers(kernel):
    return pack_entries(kernel)


def twiddle_registers(qtable):
    return pack_entries(qtable)

# ============================================================================
# Stream beats
# ============================================================================

def pack_beats(samples, width, per_beat):
    values = np.asarray(samples, dtype=np.int64).reshape(-1) & ((1 << width) - 1)
    octets = values.astype("<u4").view(np.uint8).reshape(-1, 4)[:, :width // 8]
    data = octets.tobytes()
    size = per_beat * width // 8
    return [int.from_bytes(data[start:start + size], "little") for start in range(0, len(data), size)]


def ingest_beats(rows):
    return pack_beats(rows, 16, 8)


def output_beats(out_rows):
    return pack_beats(out_rows, 24, 8)


def pair_beats(a, b):
    lines = np.stack((np.asarray(a).reshape(-1, 4), np.asarray(b).reshape(-1, 4)), axis=1)
    return pack_beats(lines, 16, 8)


def result_beats(out_a, out_b):
    lines = np.stack((np.asarray(out_a).reshape(-1, 4), np.asarray(out_b).reshape(-1, 4)), axis=1)
    return pack_beats(lines, 24, 8)
