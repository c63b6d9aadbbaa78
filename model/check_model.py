#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-check of the row filter reference model
# ============================================================================

import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import rowfilter

# --break flips the sign of the inverse twiddle, and checks 1 and 2 must then fail.
BREAK = "--break" in sys.argv[1:]

CORRECT_TWIDDLE_PAIR = rowfilter.twiddle_pair


def broken_twiddle_pair(qtable, inverse):
    return CORRECT_TWIDDLE_PAIR(qtable, False)


if BREAK:
    rowfilter.twiddle_pair = broken_twiddle_pair

QTABLE = rowfilter.nominal_twiddles()
RAMP = rowfilter.ramp_kernel()
FLAT = [32767] * rowfilter.KERNEL_ENTRIES

failures = 0


def report(number, passed, text):
    global failures
    if not passed:
        failures += 1
    print("%s  %d  %s" % ("PASS" if passed else "FAIL", number, text))


def reference_line(line, kernel):
    bins = np.arange(rowfilter.POINTS)
    gain = np.asarray(kernel, dtype=np.float64)[np.where(bins <= 1024, bins, 2048 - bins)] / 32768
    padded = np.concatenate((np.asarray(line, dtype=np.float64), np.zeros(rowfilter.HALF)))
    return 256 * np.fft.ifft(np.fft.fft(padded) * gain).real[:rowfilter.HALF]


def random_pair(generator, bits):
    low, high = -(1 << (bits - 1)), 1 << (bits - 1)
    return generator.integers(low, high, rowfilter.HALF), generator.integers(low, high, rowfilter.HALF)

# ============================================================================
# 1. Transform pair and output scaling
# ============================================================================

def check_identity():
    generator = np.random.default_rng(1)
    limit = 6
    worst = 0.0
    for _ in range(4):
        a, b = random_pair(generator, 16)
        out_a, out_b = rowfilter.filter_pair(a, b, FLAT, QTABLE)
        for out, line in ((out_a, a), (out_b, b)):
            expected = 256 * line * (32767 / 32768)
            worst = max(worst, float(np.abs(out - expected).max()) / 256)
    report(1, worst <= limit,
           "flat kernel returns 256 x input: worst error %.2f input LSB (limit %d)" % (worst, limit))

# ============================================================================
# 2. Ramp filter against a floating-point reference
# ============================================================================

def check_reference():
    generator = np.random.default_rng(2)
    limit = 2.0 ** -12
    worst = 0.0
    for bits in (12, 16):
        for _ in range(8):
            a, b = random_pair(generator, bits)
            out_a, out_b = rowfilter.filter_pair(a, b, RAMP, QTABLE)
            for out, line in ((out_a, a), (out_b, b)):
                expected = reference_line(line, RAMP)
                worst = max(worst, float(np.abs(out - expected).max() / np.abs(expected).max()))
    report(2, worst <= limit,
           "ramp kernel against floating point: worst error %.2e of peak output (limit 2^-12)" % worst)

# ============================================================================
# 3. Block exponent at full scale
# ============================================================================

def check_full_scale():
    generator = np.random.default_rng(3)
    ones = np.ones(rowfilter.HALF, dtype=np.int64)
    alternating = np.where(np.arange(rowfilter.HALF) % 2 == 0, 32767, -32768)
    impulse = np.zeros(rowfilter.HALF, dtype=np.int64)
    impulse[0] = 32767
    signs = np.where(generator.integers(0, 2, rowfilter.HALF) == 1, 32767, -32768)
    cases = [
        (32767 * ones, -32768 * ones),
        (alternating, -alternating),
        (signs, impulse),
    ]
    overflow = 0
    lowest = None
    error = 0.0
    for kernel in (FLAT, RAMP):
        for a, b in cases:
            trace = []
            out_a, out_b = rowfilter.filter_pair(a, b, kernel, QTABLE, trace)
            overflow += sum(entry["overflow"] for entry in trace)
            exponent = trace[-1]["exponent"]
            lowest = exponent if lowest is None else min(lowest, exponent)
            for out, line in ((out_a, a), (out_b, b)):
                expected = np.clip(reference_line(line, kernel), -(1 << 23), (1 << 23) - 1)
                error = max(error, float(np.abs(out - expected).max()) / (1 << 23))
    report(3, overflow == 0 and lowest > 0 and error <= 2.0 ** -12,
           "full-scale inputs: smallest E %d, %d parts beyond 24 bits, worst error %.2e of full scale"
           % (lowest, overflow, error))

# ============================================================================
# 4. Forward and inverse interpolation
# ============================================================================

def check_interpolation():
    generator = np.random.default_rng(4)
    channel = np.arange(rowfilter.CHANNELS)
    row = np.arange(rowfilter.ROWS)[:, None]

    # integer offsets round trip
    rows = generator.integers(-32768, 32768, (rowfilter.ROWS, rowfilter.CHANNELS))
    whole = generator.integers(-2, 4, rowfilter.CHANNELS)
    lines = rowfilter.forward_lines(rows, whole * 256)
    out = rowfilter.inverse_rows(lines * 256, whole * 256)
    inside = (row - whole[None, :] >= 0) & (row - whole[None, :] <= 255)
    round_trip = bool(np.array_equal(out[inside], rows[inside] * 256))

    # hand-computed values, samples (37 r + 11 c) mod 4001 - 2000 and lines 1000 l + c
    offsets = np.zeros(rowfilter.CHANNELS, dtype=np.int64)
    offsets[[3, 100, 513, 1023]] = [64, -200, 300, -1]
    samples = (37 * row + 11 * channel[None, :]) % 4001 - 2000
    lines = rowfilter.forward_lines(samples, offsets)
    forward_expected = [(10, 3, -1588), (0, 100, -900), (37, 100, 440), (254, 513, 1075), (128, 1023, 1986)]
    forward_match = all(int(lines[line, column]) == value for line, column, value in forward_expected)
    filtered = 1000 * row + channel[None, :]
    out = rowfilter.inverse_rows(filtered, offsets)
    inverse_expected = [(20, 3, 19753), (255, 100, 255100), (37, 100, 37881), (0, 513, 513), (128, 1023, 129027)]
    inverse_match = all(int(out[r, column]) == value for r, column, value in inverse_expected)

    report(4, round_trip and forward_match and inverse_match,
           "interpolation: integer round trip %s, forward values %s, inverse values %s"
           % (round_trip, forward_match, inverse_match))

# ============================================================================
# 5. Clamping at the view edges
# ============================================================================

def check_clamping():
    offsets = np.where(np.arange(rowfilter.CHANNELS) % 2 == 0, 128, -128)
    forward_first, forward_second, _ = rowfilter.forward_taps(offsets)
    inverse_first, inverse_second, _ = rowfilter.inverse_taps(offsets)
    taps = (forward_first, forward_second, inverse_first, inverse_second)
    in_view = all(int(tap.min()) >= 0 and int(tap.max()) <= 255 for tap in taps)

    # rows and lines read at the edges, channel 0 at +0.5 and channel 1 at -0.5
    edges = [
        (forward_first[0, 1], 0), (forward_second[0, 1], 0),
        (forward_first[255, 0], 255), (forward_second[255, 0], 255),
        (forward_first[255, 1], 254), (forward_second[255, 1], 255),
        (inverse_first[0, 0], 0), (inverse_second[0, 0], 0),
        (inverse_first[255, 1], 255), (inverse_second[255, 1], 255),
        (inverse_first[0, 1], 0), (inverse_second[0, 1], 1),
    ]
    edge_match = all(int(tap) == expected for tap, expected in edges)

    # a view whose rows are all 1000 gives 1000 at every line, so nothing outside it was read
    view = np.full((rowfilter.ROWS, rowfilter.CHANNELS), 1000)
    lines = rowfilter.forward_lines(view, offsets)
    out = rowfilter.inverse_rows(lines, offsets)
    constant = bool((lines == 1000).all() and (out == 1000).all())

    report(5, in_view and edge_match and constant,
           "clamping at +0.5 and -0.5 rows: indices in view %s, edge taps %s, constant view kept %s"
           % (in_view, edge_match, constant))

# ============================================================================
# 6. Offset spread
# ============================================================================

def check_spread():
    generator = np.random.default_rng(6)
    channel = np.arange(rowfilter.CHANNELS)
    ten_rows = (channel % 10) * 256 + generator.integers(0, 256, rowfilter.CHANNELS)
    within_five = generator.integers(-3 * 256, 3 * 256, rowfilter.CHANNELS)
    spread_ten = rowfilter.offset_spread(ten_rows.tolist())
    spread_five = rowfilter.offset_spread(within_five.tolist())
    report(6, spread_ten == 9 and spread_five <= 5,
           "offset spread: rows 0 to 9 give %d, a table within -3 to +2 rows gives %d"
           % (spread_ten, spread_five))

# ============================================================================
# 7. A broken inverse twiddle is caught
# ============================================================================

def check_broken():
    global failures
    saved_failures = failures
    saved_output = sys.stdout
    selected = rowfilter.twiddle_pair
    rowfilter.twiddle_pair = broken_twiddle_pair
    sys.stdout = open(os.devnull, "w")
    try:
        check_identity()
        check_reference()
    finally:
        sys.stdout.close()
        sys.stdout = saved_output
        rowfilter.twiddle_pair = selected
    caught = failures - saved_failures
    failures = saved_failures
    report(7, caught == 2, "inverse twiddle sign flipped: %d of checks 1 and 2 fail" % caught)


check_identity()
check_reference()
check_full_scale()
check_interpolation()
check_clamping()
check_spread()
check_broken()
sys.exit(1 if failures else 0)
