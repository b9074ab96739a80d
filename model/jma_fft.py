# ----------------------------------------------------------------------
# jma_fft.py   Bit-exact 64-point radix-2^2 FFT of one tap set
# ----------------------------------------------------------------------

import math

N = 64
TAPS = 32
TAP_BITS = 10
BIN_BITS = 14
TWIDDLE_BITS = 12
TWIDDLE_FRAC = 11

# Output width of each stage: BF2I and BF2II of the three stage pairs
STAGE_BITS = [11, 12, 13, 14, 14, 14]
TWIDDLE_OUT_BITS = [12, 14]
SCALED_STAGES = [4, 5]

# Quarter q of a stage pair holds bins k = k0 (mod 4), k0 = QUARTER_BIN[q]
QUARTER_BIN = [0, 2, 1, 3]


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(value, bits, where):
    if not fits(value, bits):
        raise OverflowError(f"{where}: {value} does not fit {bits} bits")


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def round_half_up(value):
    return math.floor(value + 0.5)


def twiddle(exponent):
    """W64^exponent as 12-bit signed (re, im), value / 2^11."""
    angle = 2.0 * math.pi * exponent / N
    limit_hi = (1 << (TWIDDLE_BITS - 1)) - 1
    limit_lo = -(1 << (TWIDDLE_BITS - 1))
    re = min(limit_hi, max(limit_lo, round_half_up(math.cos(angle) * (1 << TWIDDLE_FRAC))))
    im = min(limit_hi, max(limit_lo, round_half_up(-math.sin(angle) * (1 << TWIDDLE_FRAC))))
    return re, im


def twiddle_multiply(x, w):
    """Exact complex product, then round half up at 2^-11."""
    half = 1 << (TWIDDLE_FRAC - 1)
    re = (x[0] * w[0] - x[1] * w[1] + half) >> TWIDDLE_FRAC
    im = (x[0] * w[1] + x[1] * w[0] + half) >> TWIDDLE_FRAC
    return re, im


def butterfly(a, b, scaled):
    total = (a[0] + b[0], a[1] + b[1])
    diff = (a[0] - b[0], a[1] - b[1])
    if scaled:
        total = ((total[0] + 1) >> 1, (total[1] + 1) >> 1)
        diff = ((diff[0] + 1) >> 1, (diff[1] + 1) >> 1)
    return total, diff


def minus_j(x):
    return (x[1], -x[0])


def twiddle_exponent(pair, position):
    """Exponent of W64 applied after stage pair `pair` at array position `position`."""
    span = N >> (2 * pair)
    quarter = (position % span) // (span // 4)
    offset = position % (span // 4)
    return (offset * QUARTER_BIN[quarter]) << (2 * pair)


def fft(taps):
    """taps: 32 (re, im) pairs, 10-bit signed. Returns 64 bins (re, im), index = bin k."""
    assert len(taps) == TAPS
    x = [tuple(t) for t in taps] + [(0, 0)] * (N - TAPS)
    for value in x:
        check(value[0], TAP_BITS, "tap")
        check(value[1], TAP_BITS, "tap")

    stage = 0
    for pair in range(3):
        span = N >> (2 * pair)
        half = span // 2
        quarter = span // 4

        # BF2I over the block halves
        y = list(x)
        for base in range(0, N, span):
            for n in range(half):
                y[base + n], y[base + n + half] = butterfly(x[base + n], x[base + n + half], stage in SCALED_STAGES)
        for value in y:
            check(value[0], STAGE_BITS[stage], f"stage {stage + 1}")
            check(value[1], STAGE_BITS[stage], f"stage {stage + 1}")
        x = y
        stage += 1

        # BF2II with the trivial -j in the last quarter
        y = list(x)
        for base in range(0, N, span):
            for sub in (0, half):
                for n in range(quarter):
                    upper = x[base + sub + n]
                    lower = x[base + sub + n + quarter]
                    if sub:
                        lower = minus_j(lower)
                    y[base + sub + n], y[base + sub + n + quarter] = butterfly(upper, lower, stage in SCALED_STAGES)
        for value in y:
            check(value[0], STAGE_BITS[stage], f"stage {stage + 1}")
            check(value[1], STAGE_BITS[stage], f"stage {stage + 1}")
        x = y
        stage += 1

        # Twiddle multiplier after the first two pairs
        if pair < 2:
            y = []
            for position, value in enumerate(x):
                exponent = twiddle_exponent(pair, position)
                # W64^0 = 1 has no 12-bit code, so it bypasses the multiplier
                if exponent == 0:
                    y.append(value)
                else:
                    y.append(twiddle_multiply(value, twiddle(exponent)))
            for value in y:
                check(value[0], TWIDDLE_OUT_BITS[pair], f"twiddle {pair + 1}")
                check(value[1], TWIDDLE_OUT_BITS[pair], f"twiddle {pair + 1}")
            x = y

    # Output position p holds bin bitrev(p)
    bins = [None] * N
    for position, value in enumerate(x):
        bins[bitrev(position, 6)] = value
    return bins


def output_order():
    """Bin index k emitted at each output position, in stream order."""
    return [bitrev(position, 6) for position in range(N)]
