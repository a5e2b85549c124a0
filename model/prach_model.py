"""Bit-exact model of the PRACH and SRS correlation analyzer."""

import math
from collections import namedtuple

POINTS = 1024
STAGES = 10
NUM_LANES = 3
LATENCY = 6330
FORMAT_LENGTHS = {0: 839, 1: 139}

Transform = namedtuple("Transform", "samples shifts exponent input_ranges output_ranges")
Window = namedtuple("Window", "index peak peak_delay total final_read")
Result = namedtuple("Result", "largest transform power profile")


def round_half_up(value):
    return math.floor(value + 0.5)


def saturate(value):
    return max(-32767, min(32767, value))


def pack_complex(value):
    real, imaginary = value
    return (imaginary & 0xFFFF) << 16 | (real & 0xFFFF)


def unpack_complex(word):
    real = word & 0xFFFF
    imaginary = (word >> 16) & 0xFFFF
    return real - ((real & 0x8000) << 1), imaginary - ((imaginary & 0x8000) << 1)


def make_tag(format_code, symbol=0, port=0):
    return port << 6 | symbol << 2 | format_code


def bit_reverse(value, bits=10):
    result = 0
    for _ in range(bits):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


# Record float

def record_float(x):
    if x == 0:
        return 0
    n = x.bit_length() - 1
    if n > 62:
        return 0xFFFF
    if n >= 10:
        mantissa = (x >> (n - 10)) & 0x3FF
    else:
        mantissa = (x << (10 - n)) & 0x3FF
    return (n + 1) << 10 | mantissa


def float_value(code):
    if code == 0:
        return 0
    exponent = code >> 10
    significand = 1024 + (code & 0x3FF)
    if exponent >= 11:
        return significand << (exponent - 11)
    return significand >> (11 - exponent)


# Tables

def twiddle_table():
    table = []
    for r in range(256):
        angle = 2 * math.pi * r / POINTS
        cosine = min(32767, round_half_up(32768 * math.cos(angle)))
        sine = min(32767, round_half_up(32768 * math.sin(angle)))
        table.append((cosine, sine))
    return table


def twiddle(table, exponent):
    if exponent < 256:
        return table[exponent]
    cosine, sine = table[exponent - 256]
    return -sine, cosine


def zadoff_chu(root_index, prime, length):
    """Q1.15 coefficients, extended cyclically past the prime and zero past length."""
    sequence = []
    for n in range(length):
        m = n % prime
        step = (root_index * m * (m + 1)) % (2 * prime)
        angle = -math.pi * step / prime
        sequence.append((round_half_up(32767 * math.cos(angle)),
                         round_half_up(32767 * math.sin(angle))))
    return sequence + [(0, 0)] * (POINTS - length)


def unit_root():
    return [(32767, 0)] * POINTS


def pass_start(table):
    start, length = table[-1]
    return (start + length) % POINTS


# Correlator

def correlate(subcarriers, root, length):
    bins = [(0, 0)] * POINTS
    largest = 0
    for k in range(length):
        y_re, y_im = subcarriers[k]
        x_re, x_im = root[k]
        p_re = saturate((y_re * x_re + y_im * x_im + (1 << 14)) >> 15)
        p_im = saturate((y_im * x_re - y_re * x_im + (1 << 14)) >> 15)
        bins[k] = (p_re, p_im)
        largest = max(largest, abs(p_re), abs(p_im))
    return bins, largest


# IFFT with block floating point

def block_shift(largest):
    if largest >= 1 << 14:
        return 2
    if largest >= 1 << 13:
        return 1
    return 0


def inverse_fft(bins, largest, table):
    x = list(bins)
    shifts = []
    input_ranges = []
    output_ranges = []
    for s in range(STAGES):
        shift = block_shift(largest)
        shifts.append(shift)
        span = 512 >> s
        input_low = input_high = output_low = output_high = 0
        largest = 0
        for i in range(POINTS):
            if i & span:
                continue
            a_re = x[i][0] >> shift
            a_im = x[i][1] >> shift
            b_re = x[i + span][0] >> shift
            b_im = x[i + span][1] >> shift
            input_low = min(input_low, a_re, a_im, b_re, b_im)
            input_high = max(input_high, a_re, a_im, b_re, b_im)

            sum_re = a_re + b_re
            sum_im = a_im + b_im
            d_re = a_re - b_re
            d_im = a_im - b_im
            cosine, sine = twiddle(table, (i % span) << s)
            out_re = (d_re * cosine - d_im * sine + (1 << 14)) >> 15
            out_im = (d_re * sine + d_im * cosine + (1 << 14)) >> 15
            x[i] = (sum_re, sum_im)
            x[i + span] = (out_re, out_im)

            output_low = min(output_low, sum_re, sum_im, out_re, out_im)
            output_high = max(output_high, sum_re, sum_im, out_re, out_im)
        largest = max(-output_low, output_high)
        input_ranges.append((input_low, input_high))
        output_ranges.append((output_low, output_high))
    return Transform(x, shifts, sum(shifts), input_ranges, output_ranges)


# Readout, power and profile

def delay_powers(samples):
    power = []
    for d in range(POINTS):
        re, im = samples[bit_reverse(d)]
        power.append(re * re + im * im)
    return power


def profile_floats(power, exponent):
    return [record_float(p << (2 * exponent)) for p in power]


# Peak tracker

def track(power, table):
    start0 = pass_start(table)
    ends = [(start + length - 1) % POINTS for start, length in table]
    windows = []
    w = 0
    is_open = False
    for r in range(POINTS):
        d = (start0 + r) % POINTS
        if not is_open and w < len(table) and d == table[w][0]:
            is_open = True
            peak = -1
            total = 0
        if is_open:
            if power[d] > peak:
                peak = power[d]
                peak_delay = d
            total += power[d]
            if d == ends[w]:
                windows.append(Window(w, peak, peak_delay, total, r))
                is_open = False
                w += 1
    return windows


def record_word(tag, window, window_count, exponent, sequence=0, threshold=None):
    peak_float = record_float(window.peak << (2 * exponent))
    total_float = record_float(window.total << (2 * exponent))
    word = (tag >> 6) << 62
    word |= ((tag >> 2) & 0xF) << 58
    word |= (tag & 3) << 56
    word |= window.index << 50
    word |= window.peak_delay << 40
    word |= peak_float << 24
    word |= total_float << 8
    word |= (sequence & 0x3F) << 2
    if threshold is not None and peak_float >= threshold:
        word |= 2
    if window.index == window_count - 1:
        word |= 1
    return word


# Whole occasion

def analyze(subcarriers, root, length, table):
    bins, largest = correlate(subcarriers, root, length)
    transform = inverse_fft(bins, largest, table)
    power = delay_powers(transform.samples)
    return Result(largest, transform, power, profile_floats(power, transform.exponent))


def records(result, tag, windows_table, sequence=0, threshold=None):
    exponent = result.transform.exponent
    windows = track(result.power, windows_table)
    words = [record_word(tag, window, len(windows_table), exponent, sequence, threshold)
             for window in windows]
    return words, [window.final_read for window in windows]
