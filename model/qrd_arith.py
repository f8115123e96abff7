# Bit-exact arithmetic of the generation cell, rotation cells, phase multiplier and back-substitution unit

import math

ENTRY_BITS = 16
ENTRY_FRACTION = 12
ENTRY_MAX = 32767

COEF_FRACTION = 11
COEF_MAX = 2047
C_ONE = 2048

RSQRT_FRACTION = 14
RSQRT_MAX = 32767
RSQRT_INDEX_BITS = 7
RSQRT_BASE_BITS = 15
RSQRT_SLOPE_BITS = 13
RSQRT_SLOPE_SHIFT = 12
RSQRT_SEGMENTS = 1 << RSQRT_INDEX_BITS

ACCUMULATOR_BITS = 40

# phase factor with the identity flag, and the identity itself
PHASE_ONE = (0, 0, True)


def round_half_up(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


def round_saturate(value, shift, limit=ENTRY_MAX):
    return saturate(round_half_up(value, shift), limit)


# reciprocal square root table

def _segment_points(index):
    # Each segment covers 256 fraction steps. The lower octave (a in [1/4, 1/2)) steps by
    # 2^-16 and the upper octave (a in [1/2, 1)) by 2^-15, because the curve is flatter there.
    if index < 64:
        start = (1 << 14) + (index << 8)
        step = 1
    else:
        start = (1 << 15) + ((index - 64) << 9)
        step = 2
    return start, step


def _table_error(base, slope, start, step):
    worst = 0.0
    for fraction in range(256):
        value = base - ((slope * fraction + (1 << (RSQRT_SLOPE_SHIFT - 1))) >> RSQRT_SLOPE_SHIFT)
        low = (start + step * fraction) / 65536.0
        high = (start + step * (fraction + 1)) / 65536.0
        for a in (low, high):
            worst = max(worst, abs(value - (1 << RSQRT_FRACTION) / math.sqrt(a)))
    return worst


def _fit_segment(index):
    start, step = _segment_points(index)
    target = [(1 << RSQRT_FRACTION) / math.sqrt((start + step * (f + 0.5)) / 65536.0) for f in range(256)]
    slope_exact = (target[0] - target[255]) / 255.0 * (1 << RSQRT_SLOPE_SHIFT)
    offsets = [target[f] + slope_exact * f / (1 << RSQRT_SLOPE_SHIFT) for f in range(256)]
    base_exact = (max(offsets) + min(offsets)) / 2.0

    best = None
    for slope in range(int(slope_exact) - 2, int(slope_exact) + 4):
        for base in range(int(base_exact) - 1, int(base_exact) + 3):
            base = min(base, RSQRT_MAX)
            error = _table_error(base, slope, start, step)
            if best is None or error < best[0]:
                best = (error, base, slope)
    return best[1], best[2]


def _build_table():
    return [_fit_segment(index) for index in range(RSQRT_SEGMENTS)]


RSQRT_TABLE = _build_table()


def rsqrt_normalize(value):
    """Even normalisation of an unsigned 32-bit value: (u, half_shift) with u = value << 2*half_shift in [2^30, 2^32)."""
    assert 0 < value < (1 << 32)
    half_shift = (32 - value.bit_length()) >> 1
    return value << (2 * half_shift), half_shift


def rsqrt_index(normalized):
    mantissa = normalized >> 16
    if mantissa >> 15:
        return 64 | ((mantissa >> 9) & 63), (mantissa >> 1) & 255
    return (mantissa >> 8) & 63, mantissa & 255


def rsqrt_lookup(index, fraction):
    base, slope = RSQRT_TABLE[index]
    return base - ((slope * fraction + (1 << (RSQRT_SLOPE_SHIFT - 1))) >> RSQRT_SLOPE_SHIFT)


def rsqrt(value):
    """Returns (mantissa, half_shift, zero). 1/sqrt(value) = mantissa * 2^(half_shift - 30)."""
    if value == 0:
        return 0, 0, True
    normalized, half_shift = rsqrt_normalize(value)
    index, fraction = rsqrt_index(normalized)
    return rsqrt_lookup(index, fraction), half_shift, False


def square_root(value, mantissa, half_shift):
    """sqrt(value) from its rsqrt, rounded to an integer and saturated to the entry range."""
    if value == 0:
        return 0, False
    normalized, _ = rsqrt_normalize(value)
    return round_saturate((normalized >> 17) * mantissa, 13 + half_shift)


# generation cell

def magnitude_squared(z):
    return z[0] * z[0] + z[1] * z[1]


def pivot_phase(x):
    """Phase factor p = x/|x| and magnitude m of a pivot at column start. Returns (p, m, zero, saturated)."""
    energy = magnitude_squared(x)
    mantissa, half_shift, zero = rsqrt(energy)
    if zero:
        return PHASE_ONE, 0, True, False
    m, saturated = square_root(energy, mantissa, half_shift)
    shift = 19 - half_shift
    real, _ = round_saturate(x[0] * mantissa, shift, COEF_MAX)
    imag, _ = round_saturate(x[1] * mantissa, shift, COEF_MAX)
    if round_half_up(x[0] * mantissa, shift) == C_ONE and imag == 0:
        return PHASE_ONE, m, False, saturated
    return (real, imag, False), m, False, saturated


def rotation_coefficients(m, y, p):
    """c, s and the next pivot magnitude for pivot magnitude m and entry y. Returns (c, s, m_next, saturated)."""
    energy = m * m + magnitude_squared(y)
    mantissa, half_shift, _ = rsqrt(energy)

    c = min(round_half_up(m * mantissa, 19 - half_shift), C_ONE)

    w_real = round_half_up(y[0] * mantissa, 16 - half_shift)
    w_imag = round_half_up(y[1] * mantissa, 16 - half_shift)
    assert abs(w_real) <= 16385 and abs(w_imag) <= 16385

    if p[2]:
        s_real = round_saturate(w_real, 3, COEF_MAX)[0]
        s_imag = round_saturate(-w_imag, 3, COEF_MAX)[0]
    else:
        s_real = round_saturate(p[0] * w_real + p[1] * w_imag, 14, COEF_MAX)[0]
        s_imag = round_saturate(p[1] * w_real - p[0] * w_imag, 14, COEF_MAX)[0]

    m_next, saturated = square_root(energy, mantissa, half_shift)
    return c, (s_real, s_imag), m_next, saturated


# rotation cell

def rotate_pair(c, s, x, y):
    """x' = c x + s y, y' = -conj(s) x + c y. Returns (x', y', saturated)."""
    sr, si = s
    xr, xi = x
    yr, yi = y
    xr_new, f0 = round_saturate(c * xr + sr * yr - si * yi, COEF_FRACTION)
    xi_new, f1 = round_saturate(c * xi + sr * yi + si * yr, COEF_FRACTION)
    yr_new, f2 = round_saturate(c * yr - sr * xr - si * xi, COEF_FRACTION)
    yi_new, f3 = round_saturate(c * yi + si * xr - sr * xi, COEF_FRACTION)
    return (xr_new, xi_new), (yr_new, yi_new), f0 or f1 or f2 or f3


def rotate_rows(c, s, pivot_row, row, column):
    """Rotates two rows from column on, in place. The eliminated entry row[column] is written as exact zero."""
    saturated = False
    for k in range(column, len(row)):
        pivot_row[k], row[k], flag = rotate_pair(c, s, pivot_row[k], row[k])
        saturated = saturated or flag
    row[column] = (0, 0)
    return saturated


def is_skipped(y):
    return y[0] == 0 and y[1] == 0


# phase multiplier

def phase_entry(p, e):
    """conj(p) e, rounded once per component. Returns (entry, saturated)."""
    if p[2]:
        return e, False
    real, f0 = round_saturate(p[0] * e[0] + p[1] * e[1], COEF_FRACTION)
    imag, f1 = round_saturate(p[0] * e[1] - p[1] * e[0], COEF_FRACTION)
    return (real, imag), f0 or f1


def finish_row(p, m, row, column):
    """Finished row: diagonal (m, 0), entries past it multiplied by conj(p), zeros before it."""
    finished = [(0, 0)] * len(row)
    finished[column] = (m, 0)
    saturated = False
    for k in range(column + 1, len(row)):
        finished[k], flag = phase_entry(p, row[k])
        saturated = saturated or flag
    return finished, saturated


# back-substitution unit

def reciprocal(m):
    """Reciprocal of a diagonal m >= 0 as (mantissa, shift, zero). 1/m = mantissa * 2^(shift - 18) in entry units."""
    return rsqrt(m * m)


def backsub_accumulate(b, row, x, column):
    """b_i * 2^12 - sum over k > i of R[i][k] x_k, exact. Returns the complex accumulator."""
    real = b[0] << ENTRY_FRACTION
    imag = b[1] << ENTRY_FRACTION
    for k in range(column + 1, len(row)):
        rr, ri = row[k]
        xr, xi = x[k]
        real -= rr * xr - ri * xi
        imag -= rr * xi + ri * xr
    limit = 1 << (ACCUMULATOR_BITS - 1)
    assert -limit <= real < limit and -limit <= imag < limit
    return real, imag


def backsub_scale(accumulator, recip):
    """Rounds the accumulator to an entry, then multiplies by the reciprocal. Returns (x_i, saturated)."""
    mantissa, shift, zero = recip
    tr, f0 = round_saturate(accumulator[0], ENTRY_FRACTION)
    ti, f1 = round_saturate(accumulator[1], ENTRY_FRACTION)
    if zero:
        return (0, 0), f0 or f1
    xr, f2 = round_saturate(tr * mantissa, 18 - shift)
    xi, f3 = round_saturate(ti * mantissa, 18 - shift)
    return (xr, xi), f0 or f1 or f2 or f3


def back_substitute(rows, recips, b, known):
    """Solves finished rows 0..15 for x_0..x_15 given b_0..b_15 and x_16..x_63. Returns (x, saturated)."""
    size = len(rows)
    x = [(0, 0)] * size + list(known)
    saturated = False
    for i in reversed(range(size)):
        accumulator = backsub_accumulate(b[i], rows[i], x, i)
        x[i], flag = backsub_scale(accumulator, recips[i])
        saturated = saturated or flag
    return x[:size], saturated
