# ============================================================================
# hrpd_arith.py  Fixed-point arithmetic of the forward and estimation paths
# ============================================================================

import numpy as np

MASK16 = 0xFFFF
METRIC_ROTATIONS = 4

CORDIC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

CATMULL_ROM_TAPS = (
    (0, 1024, 0, 0),
    (-49, 987, 93, -7),
    (-72, 888, 232, -24),
    (-75, 745, 399, -45),
    (-64, 576, 576, -64),
    (-45, 399, 745, -75),
    (-24, 232, 888, -72),
    (-7, 93, 987, -49),
)


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# ============================================================================
# Power chain and replica gain
# ============================================================================

def power_chain(amplitude):
    a2 = (amplitude * amplitude) >> 8
    a3 = (a2 * amplitude) >> 12
    a4 = (a2 * a2) >> 16
    a5 = (a4 * amplitude) >> 12
    return a2, a3, a4, a5


def replica_magnitude(gain, power):
    return (gain * power) >> 18


# ============================================================================
# Rotator
# ============================================================================

def rotate(magnitude, alpha):
    quadrant = ((alpha + 8192) & MASK16) >> 14
    z = wrap_signed(alpha - 16384 * quadrant, 16)

    if quadrant == 0:
        x, y = magnitude, 0
    elif quadrant == 1:
        x, y = 0, magnitude
    elif quadrant == 2:
        x, y = -magnitude, 0
    else:
        x, y = 0, -magnitude

    for i, atan in enumerate(CORDIC_ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - atan
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + atan
    return x, y


def rotate_array(magnitude, alpha):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    alpha = np.asarray(alpha, dtype=np.int64)
    quadrant = ((alpha + 8192) & MASK16) >> 14
    z = ((alpha - 16384 * quadrant + 32768) & MASK16) - 32768

    zero = np.zeros_like(magnitude)
    x = np.select([quadrant == 0, quadrant == 2], [magnitude, -magnitude], zero)
    y = np.select([quadrant == 1, quadrant == 3], [magnitude, -magnitude], zero)

    for i, atan in enumerate(CORDIC_ATAN):
        sign = np.where(z >= 0, 1, -1)
        x, y, z = x - sign * (y >> i), y + sign * (x >> i), z - sign * atan
    return x, y


# ============================================================================
# Projection on the eight LO phases
# ============================================================================

def inverse_root2(value):
    return (value >> 1) + (value >> 3) + (value >> 4) + (value >> 6) + (value >> 8)


def project(x, y):
    u = inverse_root2(x + y)
    v = inverse_root2(y - x)
    return (x, u, y, v, -x, -u, -y, -v)


# ============================================================================
# Forward path of one sample
# ============================================================================

def forward_sample(amplitude, theta, weights, trims, g3, phi3, g5, phi5):
    """Codes and replica vectors of one stage-0 sample."""
    _, a3, _, a5 = power_chain(amplitude)
    theta3 = (theta + 2 * theta) & MASK16
    theta5 = (theta + 4 * theta) & MASK16
    x3, y3 = rotate(replica_magnitude(g3, a3), (theta3 + phi3) & MASK16)
    x5, y5 = rotate(replica_magnitude(g5, a5), (theta5 + phi5) & MASK16)
    proj3 = project(x3, y3)
    proj5 = project(x5, y5)

    codes = []
    for p in range(8):
        product = amplitude * (weights[p] + trims[p])
        total = (product >> 10) + proj3[p] + proj5[p] + 8
        codes.append(clamp(total >> 4, 0, 1023))
    return codes, (x3, y3), (x5, y5)


# ============================================================================
# Interpolation, correlation and energy
# ============================================================================

def lag_taps(fraction, lag):
    q = fraction + lag
    shift = q >> 3
    return shift, CATMULL_ROM_TAPS[q & 7]


def interpolate(feedback, fraction, lag, first=2, last=2044):
    """Interpolated feedback y[n] for n = first..last (feedback is one int64 array)."""
    shift, taps = lag_taps(fraction, lag)
    n = np.arange(first, last + 1)
    total = np.zeros(n.size, dtype=np.int64)
    for t, h in enumerate(taps):
        total += h * feedback[n + shift - 1 + t]
    return total >> 10


def correlate(y_i, y_q, b_i, b_q):
    real = ((y_i * b_i + y_q * b_q) >> 2).sum()
    imag = ((y_q * b_i - y_i * b_q) >> 2).sum()
    return wrap_signed(int(real), 40), wrap_signed(int(imag), 40)


def energy(b_i, b_q):
    return int(((b_i * b_i + b_q * b_q) >> 3).sum()) & ((1 << 40) - 1)


def metric(correlation):
    """M of section 7.6: abs(C) by four vectoring rotations, scaled by 55/64.

    The larger and smaller of the two parts, each inverted when negative
    (abs less one), start the rotations, which turn the vector toward the
    real axis with a gain of 1.1637. The scale of 1 - 1/8 - 1/64 leaves M
    within 0.2% below abs(C) at any phase.
    """
    real, imag = (part if part >= 0 else ~part for part in correlation)
    x, y = max(real, imag), min(real, imag)
    for shift in range(1, METRIC_ROTATIONS + 1):
        if y >= 0:
            x, y = x + (y >> shift), y - (x >> shift)
        else:
            x, y = x - (y >> shift), y + (x >> shift)
    return x - (x >> 3) - (x >> 6)


# ============================================================================
# Ratio comparison and delay tracking
# ============================================================================

def leading_one(value):
    return value.bit_length() - 1


def mantissa(value):
    e = leading_one(value)
    return value >> (e - 15) if e >= 15 else value << (15 - e)


def compare_ratios(num_a, den_a, num_b, den_b):
    """+1 when a is larger, -1 when b is larger, 0 when equal, None when undecided."""
    if den_a == 0 or den_b == 0:
        return None
    if num_a == 0 or num_b == 0:
        return (num_a != 0) - (num_b != 0)

    pa = mantissa(num_a) * mantissa(den_b)
    pb = mantissa(num_b) * mantissa(den_a)
    ea = leading_one(num_a) + leading_one(den_b)
    eb = leading_one(num_b) + leading_one(den_a)

    if ea >= eb + 2 or (ea == eb + 1 and 2 * pa > pb) or (ea == eb and pa > pb) or (ea == eb - 1 and pa > 2 * pb):
        return 1
    if eb >= ea + 2 or (eb == ea + 1 and 2 * pb > pa) or (eb == ea and pb > pa) or (eb == ea - 1 and pb > 2 * pa):
        return -1
    return 0


def capture_sign(capture):
    return -1 if (capture >> 1) & 1 == 0 else 1


def capture_lags(n_lag, capture):
    """Lags of capture c in ascending order, and the lag nearest on-time."""
    sigma = capture_sign(capture)
    if n_lag == 1:
        lag = (-1, 1, 0)[capture % 3]
        return (lag,), lag
    if n_lag == 2:
        return tuple(sorted((0, -1 if capture & 1 == 0 else 1))), 0
    if n_lag == 3:
        return (-1, 0, 1), 0
    if n_lag == 4:
        return tuple(sorted((-1, 0, 1, 2 * sigma))), 0
    return (-2, -1, 0, 1, 2), 0


def track_delay(n_lag, capture, metrics, weight_metric, weight_energy, delay, threshold, history):
    """Tracker step of one capture.

    metrics maps lag to M of the lag correlators, which correlate the weight
    basis except at the on-time lag, and weight_metric is M of the weight
    correlation, which stands for the on-time lag. history maps harmonic (0 or
    1) to the partner (numerator, denominator) stored by a capture of that
    harmonic; the partner of capture c is the one stored by capture c - 1, of
    the other harmonic. Returns the next delay and the partner this capture
    stores at its commit (or None to leave the stored one as it is).
    """
    harmonic = capture & 1
    sigma = capture_sign(capture)
    limit = threshold << 16
    step = 0
    store = None
    partner = history.get(1 - harmonic)
    fundamental = dict(metrics)
    fundamental[0] = weight_metric

    def direction(early_larger):
        if early_larger is None or early_larger == 0:
            return 0
        return -1 if early_larger > 0 else 1

    if n_lag == 1:
        phase = capture % 3
        if phase == 0:
            store = (weight_metric, weight_energy)
        elif phase == 1 and partner is not None:
            early, early_energy = partner
            late = weight_metric
            if max(early, late) >= limit:
                step = direction(compare_ratios(early, early_energy, late, weight_energy))
    elif n_lag == 2:
        if harmonic == 0:
            store = (fundamental[-1], fundamental[0])
        elif partner is not None:
            early = partner
            late = (fundamental[1], fundamental[0])
            if max(early[0], late[0]) >= limit:
                step = direction(compare_ratios(early[0], early[1], late[0], late[1]))
    else:
        early, late = fundamental[-1], fundamental[1]
        if max(early, late) >= limit:
            step = direction((early > late) - (early < late))
            outer = None
            if n_lag == 4:
                outer = 2 * sigma
            elif n_lag == 5 and fundamental[-2] != fundamental[2]:
                outer = -2 if fundamental[-2] > fundamental[2] else 2
            if outer is not None and fundamental[outer] > fundamental[0] and fundamental[0] >= limit:
                step = outer

    return clamp(delay + step, 0, 2047), store


# ============================================================================
# LMS update
# ============================================================================

def lms_update(gain, phase, trims, replica_corr, weight_corr, weight_energy,
               step_g, step_phi, step_trim, target_shift, update_coefficient=True):
    """With update_coefficient false, g, phi and the trims stay as they are."""
    if not update_coefficient:
        return gain, phase, list(trims)
    real, imag = replica_corr
    gain = clamp(gain - (real >> step_g), 0, 65535)
    phase = (phase - (imag >> step_phi)) & MASK16
    error_real = weight_corr[0] - (weight_energy >> target_shift)
    error_imag = weight_corr[1]
    projection = project(error_real, error_imag)
    trims = [clamp(t - (projection[p] >> step_trim), -512, 511) for p, t in enumerate(trims)]
    return gain, phase, trims
