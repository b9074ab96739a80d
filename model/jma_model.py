# ----------------------------------------------------------------------
# jma_model.py   Bit-exact reference model of pennar-jma
# ----------------------------------------------------------------------

import math

from jma_arith import (ANGLE_BITS, CORDIC_GAIN, angle_to_phase, bitlen, check, check_unsigned, complex_add,
                       complex_multiply, complex_sub, constant_multiply, cordic_rotate, cordic_vector, isqrt,
                       log2_fixed, normalize_shift, saturate, shift, wrap)
from jma_fft import fft

# ======================================================================
# Constants
# ======================================================================

BINS = 64
FIT_BINS = list(range(-31, 32))
DGD_BINS = list(range(-30, 32))

# PDL: 10 log10(2) dB per log2 unit, Q.10 log2 in, 1/256 dB out
PDL_CONSTANT = math.floor(10.0 * math.log10(2.0) * 256.0 / 1024.0 * 65536.0 + 0.5)
PDL_SHIFT = 16
PDL_MAX = 0xFFFF

# Complex square root: removes the gain of one vectoring and one rotation
SQRT_GAIN_CONSTANT = math.floor(65536.0 / CORDIC_GAIN ** 1.5 + 0.5)
SQRT_GAIN_SHIFT = 16
SQRT_PRESCALE = 12

# Means over 63 bins and 62 pairs
MEAN63_CONSTANT = math.floor(65536.0 / 63.0 + 0.5)
MEAN62_CONSTANT = math.floor(65536.0 / 62.0 + 0.5)
MEAN_SHIFT = 16

# Least-squares fit over f = -31..31
FIT_N = 63
FIT_T2 = sum(f * f for f in FIT_BINS)
FIT_T4 = sum(f ** 4 for f in FIT_BINS)
FIT_DEN = FIT_N * FIT_T4 - FIT_T2 * FIT_T2
C1_SHIFT = 32
C1_CONSTANT = math.floor((1 << (8 + C1_SHIFT)) / FIT_T2 + 0.5)
C2_SHIFT = 40
C2_CONSTANT = math.floor((1 << (16 + C2_SHIFT)) / FIT_DEN + 0.5)

# Widths
MANTISSA_BITS = 10
DET_BITS = 22
FROB_BITS = 22
NORM_BITS = 14
SPLIT_BITS = 12
ROOT_BITS = 14
SCALE_BITS = 15
UNWRAP_BITS = 24
PHASE_MASK = 0xFFFF

# Register reset values
RESET_THRESHOLDS = {"pdl": 0x0600, "dgd": 0x0400, "disp": 0x0010_0000, "narrow": 0x0010_0000}
RESET_STEP = 0x8000


def fmod64(f):
    return f % BINS


# ======================================================================
# Jones unit, per bin
# ======================================================================

def mantissas(a, b, c, d):
    """The four elements of one bin on a common exponent, 10-bit signed."""
    x = normalize_shift([*a, *b, *c, *d], MANTISSA_BITS)
    return tuple((v[0] >> x, v[1] >> x) for v in (a, b, c, d)), x


def determinant(a, b, c, d):
    value = complex_sub(complex_multiply(a, d), complex_multiply(b, c))
    check(value[0], DET_BITS, "det re")
    check(value[1], DET_BITS, "det im")
    return value


def frobenius(a, b, c, d):
    value = sum(x[0] * x[0] + x[1] * x[1] for x in (a, b, c, d))
    check_unsigned(value, FROB_BITS, "frob")
    return value


def pdl_and_ld(det, frob, exponent):
    """PDL in 1/256 dB and log2|D| in Q.10 from the determinant and the Frobenius norm of the mantissas."""
    e = max(0, bitlen(frob) - NORM_BITS)
    fn = frob >> e
    drn = det[0] >> e
    din = det[1] >> e
    check(drn, NORM_BITS + 1, "drn")
    check(din, NORM_BITS + 1, "din")
    q = drn * drn + din * din
    check_unsigned(q, 2 * NORM_BITS, "q")
    disc = fn * fn - 4 * q
    if disc < 0:
        disc = 0
    root = isqrt(disc)
    s1n = fn + root
    check_unsigned(s1n, NORM_BITS + 1, "s1n")
    if q == 0:
        return PDL_MAX, 0, {"e": e, "fn": fn, "q": q, "root": root, "s1n": s1n}
    log_s1 = log2_fixed(s1n)
    log_q = log2_fixed(q)
    p = 2 * log_s1 - 2048 - log_q
    if p <= 0:
        pdl = 0
    else:
        pdl = min(PDL_MAX, constant_multiply(p, PDL_CONSTANT, PDL_SHIFT))
    ld = (log_q + 2048 * (e + 2 * exponent) + 1) >> 1
    return pdl, ld, {"e": e, "fn": fn, "q": q, "root": root, "s1n": s1n, "log_s1": log_s1, "log_q": log_q, "p": p}


def dgd(previous, current):
    """|arg(l1 conj l2)| of J(k) adj J(k-1), in units of 2pi/65536 per bin."""
    a, b, c, d = previous
    a1, b1, c1, d1 = current
    p1 = complex_multiply(a1, d)
    p2 = complex_multiply(b1, c)
    p3 = complex_multiply(c1, b)
    p4 = complex_multiply(d1, a)
    t = complex_add(complex_sub(p1, p2), complex_sub(p4, p3))
    h = complex_sub(complex_sub(p1, p2), complex_sub(p4, p3))
    m12 = complex_sub(complex_multiply(b1, a), complex_multiply(a1, b))
    m21 = complex_sub(complex_multiply(c1, d), complex_multiply(d1, c))
    for value, name in ((t, "t"), (h, "h")):
        check(value[0], 23, name)
        check(value[1], 23, name)
    for value, name in ((m12, "m12"), (m21, "m21")):
        check(value[0], 22, name)
        check(value[1], 22, name)

    # Split terms to 12 bits
    g = normalize_shift([*h, *m12, *m21], SPLIT_BITS)
    hn = (h[0] >> g, h[1] >> g)
    m12n = (m12[0] >> g, m12[1] >> g)
    m21n = (m21[0] >> g, m21[1] >> g)

    # Discriminant times four, to 14 bits by an even shift
    product = complex_multiply(m12n, m21n)
    square = complex_multiply(hn, hn)
    gn = (square[0] + 4 * product[0], square[1] + 4 * product[1])
    check(gn[0], 27, "gn re")
    check(gn[1], 27, "gn im")
    m = (normalize_shift(gn, ROOT_BITS) + 1) >> 1
    gm = (gn[0] >> (2 * m), gn[1] >> (2 * m))

    # Complex square root
    angle, magnitude = cordic_vector(gm[0], gm[1], ROOT_BITS)
    check_unsigned(magnitude, ROOT_BITS + 2, "sqrt magnitude")
    root = isqrt(magnitude << SQRT_PRESCALE)
    root = constant_multiply(root, SQRT_GAIN_CONSTANT, SQRT_GAIN_SHIFT)
    half = wrap(angle, ANGLE_BITS) >> 1
    s = cordic_rotate(root, half, ROOT_BITS)
    s_exponent = m + g - SQRT_PRESCALE // 2

    # Common scale of t and s
    top_t = bitlen(max(abs(t[0]), abs(t[1])))
    top_s = bitlen(max(abs(s[0]), abs(s[1])))
    top = max(top_t, top_s + s_exponent if top_s else 0)
    j = top - (SCALE_BITS - 1)
    tj = (shift(t[0], -j), shift(t[1], -j))
    sj = (shift(s[0], s_exponent - j), shift(s[1], s_exponent - j))
    check(tj[0], SCALE_BITS, "tj")
    check(tj[1], SCALE_BITS, "tj")
    check(sj[0], SCALE_BITS, "sj")
    check(sj[1], SCALE_BITS, "sj")

    # (t + s) conj(t - s)
    x = tj[0] * tj[0] + tj[1] * tj[1] - sj[0] * sj[0] - sj[1] * sj[1]
    y = 2 * (sj[1] * tj[0] - sj[0] * tj[1])
    check(x, 2 * SCALE_BITS + 1, "dgd x")
    check(y, 2 * SCALE_BITS + 2, "dgd y")
    v = normalize_shift([x, y], 18)
    phase_angle, _ = cordic_vector(x >> v, y >> v, 18)
    phase = angle_to_phase(phase_angle)
    signed = phase - 65536 if phase >= 32768 else phase
    return abs(signed), {"t": t, "h": h, "m12": m12, "m21": m21, "g": g, "gn": gn, "m": m, "s": s, "j": j, "x": x, "y": y}


def jones(bins):
    """bins: four lists of 64 (re, im), index = bin k. Returns per-bin results in pass order f = -32..31."""
    out = []
    previous = None
    for f in range(-32, 32):
        k = fmod64(f)
        element, exponent = mantissas(*(bins[e][k] for e in range(4)))
        det = determinant(*element)
        frob = frobenius(*element)
        pdl, ld, _ = pdl_and_ld(det, frob, exponent)
        if f >= -30:
            pair_dgd, _ = dgd(previous, element)
        else:
            pair_dgd = 0
        out.append({"f": f, "pdl": pdl, "dgd": pair_dgd, "det": det, "ld": ld, "frob": frob, "exponent": exponent})
        previous = element
    return out


# ======================================================================
# Fit unit
# ======================================================================

def det_phase(det):
    v = normalize_shift(det, 18)
    angle, _ = cordic_vector(det[0] >> v, det[1] >> v, 18)
    return angle_to_phase(angle)


def fit(per_bin, step):
    """Adds phase and unwrapped phase to each bin, and returns the fit results."""
    previous = None
    unwrapped = 0
    s0 = s1 = s2 = 0
    p0 = p2 = 0
    for entry in per_bin:
        f = entry["f"]
        phase = det_phase(entry["det"])
        entry["phase"] = phase
        if f == -32:
            unwrapped = 0
        elif f == -31:
            unwrapped = wrap(phase, 16)
        else:
            unwrapped = wrap(unwrapped + wrap(phase - previous - step, 16), 24)
        entry["unwrap"] = unwrapped
        previous = phase
        if f >= -31:
            s0 += unwrapped
            s1 += f * unwrapped
            s2 += f * f * unwrapped
            p0 += entry["ld"]
            p2 += f * f * entry["ld"]
    check(s0, 28, "s0")
    check(s1, 32, "s1")
    check(s2, 37, "s2")
    check_unsigned(p0, 23, "p0")
    check_unsigned(p2, 32, "p2")
    c1 = saturate(constant_multiply(s1, C1_CONSTANT, C1_SHIFT), 32)
    numerator = FIT_N * s2 - FIT_T2 * s0
    check(numerator, 44, "c2 numerator")
    c2 = saturate(constant_multiply(numerator, C2_CONSTANT, C2_SHIFT), 32)
    narrow_numerator = FIT_N * p2 - FIT_T2 * p0
    check(narrow_numerator, 44, "n2 numerator")
    n2 = saturate(constant_multiply(narrow_numerator, C2_CONSTANT, C2_SHIFT), 32)
    ld_mean = constant_multiply(p0, MEAN63_CONSTANT, MEAN_SHIFT)
    return {"c1": c1, "c2": c2, "n2": n2, "ld_mean": ld_mean, "s0": s0, "s1": s1, "s2": s2, "p0": p0, "p2": p2}


# ======================================================================
# Summary and capture words
# ======================================================================

def summary_fields(per_bin):
    pdl_values = [e["pdl"] for e in per_bin if e["f"] >= -31]
    dgd_values = [e["dgd"] for e in per_bin if e["f"] >= -30]
    return {
        "pdl_max": max(pdl_values),
        "pdl_mean": constant_multiply(sum(pdl_values), MEAN63_CONSTANT, MEAN_SHIFT),
        "dgd_max": max(dgd_values),
        "dgd_mean": constant_multiply(sum(dgd_values), MEAN62_CONSTANT, MEAN_SHIFT),
    }


def alarms(fields, fit_result, thresholds):
    c2 = fit_result["c2"]
    n2 = fit_result["n2"]
    bits = 0
    if fields["pdl_max"] > thresholds["pdl"]:
        bits |= 1
    if fields["dgd_max"] > thresholds["dgd"]:
        bits |= 2
    if abs(c2) > thresholds["disp"]:
        bits |= 4
    if n2 < 0 and -n2 > thresholds["narrow"]:
        bits |= 8
    return bits


def summary_beats(result, descriptor, thresholds):
    """The four 64-bit summary beats. descriptor: sc, seq, long, short, id, captured."""
    fields = result["fields"]
    fit_result = result["fit"]
    alarm_bits = alarms(fields, fit_result, thresholds)
    beat0 = (descriptor["sc"] & 0xF)
    beat0 |= (descriptor["seq"] & 0xFFFF) << 4
    beat0 |= int(descriptor["long"]) << 20
    beat0 |= int(descriptor["short"]) << 21
    beat0 |= int(descriptor["id"]) << 22
    beat0 |= int(descriptor["captured"]) << 23
    beat0 |= alarm_bits << 24
    beat0 |= fields["pdl_max"] << 32
    beat0 |= fields["pdl_mean"] << 48
    beat1 = fields["dgd_max"] | (fields["dgd_mean"] << 16)
    beat2 = (fit_result["c1"] & 0xFFFFFFFF) | ((fit_result["c2"] & 0xFFFFFFFF) << 32)
    beat3 = (fit_result["n2"] & 0xFFFFFFFF) | ((fit_result["ld_mean"] & 0xFFFF) << 32)
    return [beat0, beat1, beat2, beat3], alarm_bits


def capture_words(per_bin):
    """{f mod 64: (word0, word1)} for the result SRAMs: phase, ld and unwrap in 0, PDL and DGD in 1."""
    words = {}
    for e in per_bin:
        word0 = e["phase"] | (e["ld"] << 16) | ((e["unwrap"] & 0xFFFFFF) << 32)
        word1 = e["pdl"] | (e["dgd"] << 16)
        words[fmod64(e["f"])] = (word0, word1)
    return words


# ======================================================================
# Snapshot
# ======================================================================

def effective_taps(beats):
    """Taps of the four sets as analyzed: beats after the last marker read as zero, at most 32."""
    taps = [[(0, 0)] * 32 for _ in range(4)]
    for n, beat in enumerate(beats[:32]):
        for e in range(4):
            taps[e][n] = beat[e]
    return taps


def analyze(taps, step=RESET_STEP):
    """taps: four lists of 32 (re, im). Returns bins, per-bin results, summary fields and fit."""
    bins = [fft(taps[e]) for e in range(4)]
    per_bin = jones(bins)
    fit_result = fit(per_bin, step)
    return {"bins": bins, "per_bin": per_bin, "fields": summary_fields(per_bin), "fit": fit_result,
            "words": capture_words(per_bin)}
