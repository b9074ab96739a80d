# ----------------------------------------------------------------------
# jma_arith.py   Integer primitives shared by the Jones and fit model
# ----------------------------------------------------------------------

import math

# CORDIC
CORDIC_ITERATIONS = 16
ANGLE_BITS = 20
PHASE_BITS = 16
ANGLE_TABLE = [math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_BITS) / (2.0 * math.pi) + 0.5)
               for i in range(CORDIC_ITERATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))

# Logarithm table: 7 mantissa bits, 10 fraction bits
LOG_INDEX_BITS = 7
LOG_FRAC_BITS = 10
LOG_TABLE = [math.floor((1 << LOG_FRAC_BITS) * math.log2(1.0 + i / (1 << LOG_INDEX_BITS)) + 0.5)
             for i in range(1 << LOG_INDEX_BITS)]


def bitlen(value):
    """Bits of a non-negative integer, 0 for 0."""
    assert value >= 0
    return value.bit_length()


def wrap(value, bits):
    """Two's complement wrap to a signed field."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(value, bits, where):
    if not fits(value, bits):
        raise OverflowError(f"{where}: {value} does not fit {bits} signed bits")


def check_unsigned(value, bits, where):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{where}: {value} does not fit {bits} unsigned bits")


def shift(value, amount):
    """Left for a positive amount, arithmetic (floor) right for a negative one."""
    return value << amount if amount >= 0 else value >> -amount


def normalize_shift(values, bits):
    """Right shift that brings every signed value into `bits` signed bits."""
    largest = max(abs(v) for v in values)
    return max(0, bitlen(largest) - (bits - 1))


def cordic_vector(x, y, in_bits):
    """Angle of (x, y) in units of 2pi/2^20 (unsigned, mod 2^20) and magnitude times the gain."""
    check(x, in_bits, "cordic x")
    check(y, in_bits, "cordic y")
    if x == 0 and y == 0:
        return 0, 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        check(x, in_bits + 2, "cordic x internal")
        check(y, in_bits + 2, "cordic y internal")
    return z & ((1 << ANGLE_BITS) - 1), x


def cordic_rotate(x, angle, in_bits):
    """Rotate (x, 0) by a signed angle of at most pi/2 in units of 2pi/2^20."""
    check(x, in_bits, "cordic x")
    assert abs(angle) <= 1 << (ANGLE_BITS - 2)
    y = 0
    z = angle
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        check(x, in_bits + 2, "cordic x internal")
        check(y, in_bits + 2, "cordic y internal")
    return x, y


def angle_to_phase(angle):
    """20-bit angle to 16-bit phase, rounded half up, wrapping."""
    return ((angle + (1 << (ANGLE_BITS - PHASE_BITS - 1))) >> (ANGLE_BITS - PHASE_BITS)) & ((1 << PHASE_BITS) - 1)


def log2_fixed(value):
    """log2 in Q.10 by leading-one position and a 128-entry table; 0 for 0."""
    if value == 0:
        return 0
    top = bitlen(value) - 1
    if top >= LOG_INDEX_BITS:
        index = (value >> (top - LOG_INDEX_BITS)) & ((1 << LOG_INDEX_BITS) - 1)
    else:
        index = (value << (LOG_INDEX_BITS - top)) & ((1 << LOG_INDEX_BITS) - 1)
    return (top << LOG_FRAC_BITS) + LOG_TABLE[index]


def isqrt(value):
    assert value >= 0
    return math.isqrt(value)


def constant_multiply(value, constant, shift_bits):
    """(value * constant + 2^(shift-1)) >> shift, exact."""
    return (value * constant + (1 << (shift_bits - 1))) >> shift_bits


def saturate(value, bits):
    hi = (1 << (bits - 1)) - 1
    lo = -(1 << (bits - 1))
    return max(lo, min(hi, value))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])
