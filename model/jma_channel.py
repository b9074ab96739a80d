# ----------------------------------------------------------------------
# jma_channel.py   Realistic equalizer taps for tests and comparison
# ----------------------------------------------------------------------

import cmath
import math
import random

BINS = 64
TAPS = 32


def unitary(rng):
    """Random 2x2 unitary matrix with determinant 1."""
    theta = rng.uniform(0.0, math.pi)
    phi = rng.uniform(-math.pi, math.pi)
    psi = rng.uniform(-math.pi, math.pi)
    a = cmath.exp(1j * phi) * math.cos(theta / 2.0)
    b = cmath.exp(1j * psi) * math.sin(theta / 2.0)
    return [[a, -b.conjugate()], [b, a.conjugate()]]


def matmul(x, y):
    return [[x[0][0] * y[0][0] + x[0][1] * y[1][0], x[0][0] * y[0][1] + x[0][1] * y[1][1]],
            [x[1][0] * y[0][0] + x[1][1] * y[1][0], x[1][0] * y[0][1] + x[1][1] * y[1][1]]]


def response(f, params, u1, u2, u3=None):
    """Jones matrix of the taps at bin f. Without u3 the PDL and the DGD share one pair of
    axes; with u3 the PDL element u1 P and the DGD element D u2 are joined through u3, so
    their axes lie at independent angles."""
    omega = 2.0 * math.pi * f / BINS
    tau = params["dgd"]
    gain_fast = 1.0
    gain_slow = 10.0 ** (-params["pdl_db"] / 20.0)
    amplitude = math.exp(-params["narrowing"] * f * f)
    phase = 0.5 * params["dispersion"] * f * f - omega * params["main_tap"]
    scalar = amplitude * cmath.exp(1j * phase)
    if u3 is None:
        middle = [[gain_fast * cmath.exp(1j * tau * omega / 2.0), 0.0],
                  [0.0, gain_slow * cmath.exp(-1j * tau * omega / 2.0)]]
        m = matmul(matmul(u1, middle), u2)
    else:
        loss = [[gain_fast, 0.0], [0.0, gain_slow]]
        delay = [[cmath.exp(1j * tau * omega / 2.0), 0.0], [0.0, cmath.exp(-1j * tau * omega / 2.0)]]
        m = matmul(matmul(matmul(matmul(u1, loss), u3), delay), u2)
    return [[scalar * m[r][c] for c in range(2)] for r in range(2)]


def taps(params, seed=1, peak=400):
    """Four tap sets (xx, xy, yx, yy) of 32 integer (re, im) taps, 10-bit. With
    params["axes_apart"] true the PDL and DGD axes are drawn at independent angles."""
    rng = random.Random(seed)
    u1 = unitary(rng)
    u2 = unitary(rng)
    u3 = unitary(rng) if params.get("axes_apart") else None
    freq = {f: response(f, params, u1, u2, u3) for f in range(-32, 32)}
    sets = []
    for r, c in ((0, 0), (0, 1), (1, 0), (1, 1)):
        impulse = []
        for n in range(BINS):
            total = sum(freq[f][r][c] * cmath.exp(2j * math.pi * f * n / BINS) for f in range(-32, 32)) / BINS
            impulse.append(total)
        sets.append(impulse[:TAPS])
    largest = max(max(abs(v.real), abs(v.imag)) for s in sets for v in s)
    scale = peak / largest if largest else 1.0
    noise = params.get("noise", 0.0)
    out = []
    for s in sets:
        quantized = []
        for v in s:
            re = round(v.real * scale + rng.gauss(0.0, noise))
            im = round(v.imag * scale + rng.gauss(0.0, noise))
            quantized.append((max(-512, min(511, re)), max(-512, min(511, im))))
        out.append(quantized)
    return out


def default_params(**changes):
    params = {"pdl_db": 1.0, "dgd": 0.5, "dispersion": 0.0, "narrowing": 0.0, "main_tap": 16.0, "noise": 0.0}
    params.update(changes)
    return params
