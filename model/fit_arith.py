#!/usr/bin/env python3
import math
import random
import sys

# FORMATS
SUBCARRIERS = 2048
PHASE_BITS = 16          # phase code, 2^-16 turn
ANGLE_BITS = 22          # CORDIC angle, 2^-22 turn
NORMAL_BITS = 16         # folded estimate, normalized to bit 15
GUARD_BITS = 1
CORDIC_STEPS = 15        # iterations i = 1 to 15
X_STEPS = 9              # iterations that update x
MAGNITUDE_BITS = 18
LOG_BITS = 19            # log magnitude code, 2^-12 dB, unsigned
LOG_SCALE = 4096
SEGMENT_BITS = 6
INTERP_BITS = 10
FIT_BITS = 24
SOLVER_BITS = 71

# Angle of each rotation, round(atan(2^-i) / (2 pi) * 2^22) for i = 1 to 15
ATAN_TABLE = [
    309505, 163534, 83012, 41667, 20854, 10430, 5215, 2608,
    1304, 652, 326, 163, 81, 41, 20,
]

# Mantissa log, round(4096 * 20 * log10(1 + i / 64)) for i = 0 to 64
LOG_FRACTION_TABLE = [
    0, 552, 1095, 1630, 2157, 2676, 3188, 3693,
    4190, 4681, 5165, 5643, 6114, 6579, 7038, 7491,
    7939, 8381, 8817, 9249, 9675, 10096, 10512, 10923,
    11330, 11732, 12129, 12522, 12911, 13296, 13676, 14053,
    14425, 14794, 15159, 15520, 15878, 16232, 16582, 16929,
    17273, 17614, 17951, 18285, 18616, 18944, 19269, 19591,
    19910, 20226, 20539, 20850, 21158, 21464, 21766, 22067,
    22364, 22660, 22952, 23243, 23531, 23817, 24100, 24381,
    24660,
]

# Exponent log less guard bit and CORDIC gain,
# round(4096 * 20 * log10(2^c / (2 * K))) for c = 1 to 16
LOG_EXPONENT_FIRST = 1
LOG_EXPONENT_TABLE = [
    -5416, 19244, 43905, 68565, 93225, 117886, 142546, 167206,
    191867, 216527, 241188, 265848, 290508, 315169, 339829, 364489,
]


def wrap(value, bits=PHASE_BITS):
    """Two's complement wrap into [-2^(bits-1), 2^(bits-1))."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def _saturate(value, bits=FIT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# PER-LANE ARITHMETIC

def _fold(re, im):
    """Octant fold and normalization.

    Returns (x0, y0, shift, swap, negative re, negative im) with
    x0 >= y0 >= 0, both shifted left by the same amount so that bit 15 of
    x0 is set (x0 = y0 = 0 for a zero estimate).
    """
    a = abs(re)
    b = abs(im)
    swap = b > a
    if swap:
        a, b = b, a
    shift = NORMAL_BITS - (a | b).bit_length() if a else NORMAL_BITS - 1
    return a << shift, b << shift, shift, swap, re < 0, im < 0


def _rounded_shift(value, amount):
    return (value + (1 << (amount - 1))) >> amount


def _y_width(iteration):
    """Signed width of the y register that enters an iteration."""
    return min(18, 21 - iteration)


def cordic(re, im):
    """Vectoring CORDIC on one estimate.

    Returns (phase, magnitude, shift): the phase code in 2^-16 turn, wrapped
    to [-0.5, 0.5) turn, the final x register, which is 2 * K * |v| * 2^shift
    with K the gain of iterations 1 to 15, and the normalization shift.
    """
    x0, y0, shift, swap, negative_re, negative_im = _fold(re, im)
    x = x0 << GUARD_BITS
    y = y0 << GUARD_BITS
    z = 0
    for i in range(1, CORDIC_STEPS + 1):
        assert -(1 << (_y_width(i) - 1)) <= y < 1 << (_y_width(i) - 1)
        x_step = _rounded_shift(x, i)
        y_step = _rounded_shift(y, i)
        if i > X_STEPS:
            # |y| < 2^(i-1) from here on, so x would not change
            assert y_step == 0
            y_step = 0
        if y >= 0:
            x, y, z = x + y_step, y - x_step, z + ATAN_TABLE[i - 1]
        else:
            x, y, z = x - y_step, y + x_step, z - ATAN_TABLE[i - 1]
    assert 0 <= x < 1 << MAGNITUDE_BITS
    if x == 0:
        return 0, 0, shift

    quarter = 1 << (ANGLE_BITS - 2)
    angle = z
    if swap:
        angle = quarter - angle
    if negative_re:
        angle = 2 * quarter - angle
    if negative_im:
        angle = -angle
    rounded = _rounded_shift(angle, ANGLE_BITS - PHASE_BITS)
    return wrap(rounded), x, shift


def log_magnitude(magnitude, shift):
    """Log magnitude in 2^-12 dB of the estimate, floored at 0.

    magnitude and shift are the second and third results of cordic().
    """
    if magnitude == 0:
        return 0
    exponent = magnitude.bit_length() - 1
    normal = magnitude << (MAGNITUDE_BITS - 1 - exponent)
    segment = (normal >> (MAGNITUDE_BITS - 1 - SEGMENT_BITS)) & ((1 << SEGMENT_BITS) - 1)
    rest_shift = MAGNITUDE_BITS - 1 - SEGMENT_BITS - INTERP_BITS
    rest = (normal >> rest_shift) & ((1 << INTERP_BITS) - 1)
    base = LOG_FRACTION_TABLE[segment]
    delta = LOG_FRACTION_TABLE[segment + 1] - base
    interp = _rounded_shift(delta * rest, INTERP_BITS)
    value = LOG_EXPONENT_TABLE[exponent - shift - LOG_EXPONENT_FIRST] + base + interp
    return max(0, value)


def _lane(re, im):
    """Phase code and log magnitude code of one estimate."""
    phase, magnitude, shift = cordic(re, im)
    return phase, log_magnitude(magnitude, shift)


# SUMS

def _sums(estimates):
    """Unwrap and least-squares sums over one pass of 2048 estimates."""
    assert len(estimates) == SUBCARRIERS
    total = dict(n=0, sx=0, sxx=0, sy_phase=0, sxy_phase=0, sy_level=0, sxy_level=0)
    last_phase = 0
    unwrapped = 0
    for x, (incl, re, im) in enumerate(estimates):
        if not incl:
            continue
        phase, level = _lane(re, im)
        unwrapped += wrap(phase - last_phase)
        last_phase = phase
        assert -(1 << 26) <= unwrapped < 1 << 26
        assert 0 <= level < 1 << LOG_BITS
        total["n"] += 1
        total["sx"] += x
        total["sxx"] += x * x
        total["sy_phase"] += unwrapped
        total["sxy_phase"] += x * unwrapped
        total["sy_level"] += level
        total["sxy_level"] += x * level
    return total


# SOLVER

def _scale(numerator, denominator, up, down):
    """round(numerator * 2^up / (denominator * 2^down)), half away from zero, saturated."""
    dividend = abs(numerator) * 2 ** (up + 1) + denominator * 2 ** down
    assert dividend < 2 ** (SOLVER_BITS - 1)
    magnitude = dividend // (denominator * 2 ** (down + 1))
    if numerator < 0:
        return _saturate(-magnitude)
    return _saturate(magnitude)


def _solve(total):
    n = total["n"]
    assert 0 <= total["sx"] < 2 ** 21 and 0 <= total["sxx"] < 2 ** 32
    assert -2 ** 37 <= total["sy_phase"] < 2 ** 37 and -2 ** 47 <= total["sxy_phase"] < 2 ** 47
    assert 0 <= total["sy_level"] < 2 ** 30 and 0 <= total["sxy_level"] < 2 ** 40
    if n < 2:
        return dict(status=1, count=n, delay=0, phase=0, tilt=0, level=0)
    sx = total["sx"]
    sxx = total["sxx"]
    denominator = n * sxx - sx * sx
    slope_phase = n * total["sxy_phase"] - sx * total["sy_phase"]
    offset_phase = sxx * total["sy_phase"] - sx * total["sxy_phase"]
    slope_level = n * total["sxy_level"] - sx * total["sy_level"]
    offset_level = sxx * total["sy_level"] - sx * total["sxy_level"]
    assert 0 < denominator < 2 ** 41
    return dict(
        status=0,
        count=n,
        delay=_scale(-slope_phase, denominator, 8, 0),
        phase=_scale(offset_phase, denominator, 0, 0),
        tilt=_scale(slope_level, denominator, 8, 0),
        level=_scale(offset_level, denominator, 0, 4),
    )


def fit(estimates):
    """Fit of one pass: estimates is a list of 2048 (incl, re, im) in subcarrier order."""
    return _solve(_sums(estimates))


# FLOATING-POINT REFERENCE

def _float_fit(estimates):
    """Least-squares fit of the same data in floating point, in output units."""
    points = []
    last_phase = 0.0
    unwrapped = 0.0
    for x, (incl, re, im) in enumerate(estimates):
        if not incl:
            continue
        if re == 0 and im == 0:
            phase = 0.0
            level = 0.0
        else:
            phase = math.atan2(im, re) / (2 * math.pi)
            level = max(0.0, 20 * math.log10(math.hypot(re, im)))
        step = phase - last_phase
        step -= math.floor(step + 0.5)
        unwrapped += step
        last_phase = phase
        points.append((x, unwrapped, level))
    n = len(points)
    if n < 2:
        return dict(status=1, count=n, delay=0.0, phase=0.0, tilt=0.0, level=0.0)
    mean_x = math.fsum(p[0] for p in points) / n
    mean_phase = math.fsum(p[1] for p in points) / n
    mean_level = math.fsum(p[2] for p in points) / n
    sxx = math.fsum((p[0] - mean_x) ** 2 for p in points)
    slope_phase = math.fsum((p[0] - mean_x) * (p[1] - mean_phase) for p in points) / sxx
    slope_level = math.fsum((p[0] - mean_x) * (p[2] - mean_level) for p in points) / sxx
    return dict(
        status=0,
        count=n,
        delay=-slope_phase * 2 ** 24,
        phase=(mean_phase - slope_phase * mean_x) * 2 ** 16,
        tilt=slope_level * 2 ** 20,
        level=(mean_level - slope_level * mean_x) * 2 ** 8,
    )


# SELF-TEST

SPACING_HZ = 50e3
# Per-lane bounds just above the largest errors over every estimate (make lane-errors)
PHASE_ERROR = 1.38       # 2^-16 turn
LEVEL_ERROR = 3.13       # 2^-12 dB


def _channel(delay_s, tilt_db, level_db, phase_turn, include, noise=0.0, seed=1):
    """Estimates of a channel with a group delay and a linear tilt in dB."""
    generator = random.Random(seed)
    estimates = []
    for x in range(SUBCARRIERS):
        if not include(x):
            estimates.append((0, 0, 0))
            continue
        amplitude = 10 ** ((level_db + tilt_db * x) / 20)
        angle = 2 * math.pi * (phase_turn - x * SPACING_HZ * delay_s)
        re = amplitude * math.cos(angle) + generator.gauss(0, noise)
        im = amplitude * math.sin(angle) + generator.gauss(0, noise)
        re = max(-32768, min(32767, round(re)))
        im = max(-32768, min(32767, round(im)))
        estimates.append((1, re, im))
    return estimates


def _check_tables():
    failures = []
    for i in range(1, CORDIC_STEPS + 1):
        if ATAN_TABLE[i - 1] != round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_BITS):
            failures.append("atan table entry %d" % i)
    for i in range(65):
        if LOG_FRACTION_TABLE[i] != round(LOG_SCALE * 20 * math.log10(1 + i / 64)):
            failures.append("log fraction entry %d" % i)
    gain = 1.0
    for i in range(1, CORDIC_STEPS + 1):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    for index, value in enumerate(LOG_EXPONENT_TABLE):
        exponent = index + LOG_EXPONENT_FIRST
        expected = round(LOG_SCALE * 20 * math.log10(2.0 ** exponent / (2 ** GUARD_BITS * gain)))
        if value != expected:
            failures.append("log exponent entry %d" % exponent)
    return failures


def _check_lanes():
    """Per-lane phase and log magnitude against atan2 and log10."""
    failures = []
    generator = random.Random(7)
    cases = [(re, im) for re in (-32768, -32767, -1, 0, 1, 32767) for im in (-32768, -32767, -1, 0, 1, 32767)]
    for _ in range(20000):
        amplitude = 2 ** generator.uniform(0, 15.5)
        angle = generator.uniform(-math.pi, math.pi)
        re = max(-32768, min(32767, round(amplitude * math.cos(angle))))
        im = max(-32768, min(32767, round(amplitude * math.sin(angle))))
        cases.append((re, im))
    for re, im in cases:
        phase, level = _lane(re, im)
        if re == 0 and im == 0:
            if phase != 0 or level != 0:
                failures.append("zero estimate: phase %d, level %d" % (phase, level))
            continue
        exact = math.atan2(im, re) / (2 * math.pi) * 2 ** PHASE_BITS
        phase_error = (phase - exact + 2 ** 15) % 2 ** 16 - 2 ** 15
        level_error = level - max(0.0, 20 * math.log10(math.hypot(re, im))) * LOG_SCALE
        if abs(phase_error) > PHASE_ERROR or abs(level_error) > LEVEL_ERROR:
            failures.append("lane (%d, %d): phase error %.2f, level error %.2f"
                            % (re, im, phase_error, level_error))
    for value in (-32769, -32768, -1, 0, 32767, 32768, 65535):
        if wrap(value) != ((value + 32768) % 65536) - 32768:
            failures.append("wrap %d" % value)
    return failures


def _tolerances(estimates):
    """Output error bounds from the per-lane bounds and the included positions."""
    positions = [x for x, (incl, re, im) in enumerate(estimates) if incl]
    n = len(positions)
    mean = sum(positions) / n
    spread = sum((x - mean) ** 2 for x in positions)
    slope_gain = sum(abs(x - mean) for x in positions) / spread
    offset_gain = sum(abs(1 / n - mean * (x - mean) / spread) for x in positions)
    return dict(
        delay=slope_gain * PHASE_ERROR * 2 ** 8 + 1,
        phase=offset_gain * PHASE_ERROR + 1,
        tilt=slope_gain * LEVEL_ERROR * 2 ** 8 + 1,
        level=offset_gain * LEVEL_ERROR / 16 + 1,
    )


def _check_fit(name, estimates, truth=None):
    """Fixed-point fit against the floating-point fit of the same data."""
    failures = []
    fixed = fit(estimates)
    reference = _float_fit(estimates)
    if fixed["status"] != reference["status"] or fixed["count"] != reference["count"]:
        failures.append("%s: status %d count %d, reference %d %d" % (
            name, fixed["status"], fixed["count"], reference["status"], reference["count"]))
        return failures
    if fixed["status"] != 0:
        return failures
    for key, tolerance in _tolerances(estimates).items():
        if abs(fixed[key] - reference[key]) > tolerance:
            failures.append("%s: %s %d, reference %.2f, tolerance %.2f" % (
                name, key, fixed[key], reference[key], tolerance))
    if truth is not None:
        for key, (value, tolerance) in truth.items():
            if abs(fixed[key] - value) > tolerance:
                failures.append("%s: %s %d, channel %.1f" % (name, key, fixed[key], value))
    return failures


def _delay_code(delay_s):
    return delay_s * SPACING_HZ * 2 ** 24


def _self_test():
    failures = _check_tables() + _check_lanes()

    # WIDE CHANNEL
    delay = 1.8e-6
    tilt = -4.0 / 2048
    wide = _channel(delay, tilt, 78.0, 0.1, lambda x: True, noise=20.0, seed=2)
    failures += _check_fit("wide", wide, dict(
        delay=(_delay_code(delay), 40), tilt=(tilt * 2 ** 20, 60), level=(78.0 * 256, 8)))

    # NARROW CHANNEL
    delay = 0.9e-6
    tilt = 3.0 / 480
    narrow = _channel(delay, tilt, 70.0, -0.3, lambda x: 800 <= x < 1280, noise=20.0, seed=3)
    failures += _check_fit("narrow", narrow, dict(
        delay=(_delay_code(delay), 400), tilt=(tilt * 2 ** 20, 1000)))

    # INTERIOR GAP OF 128, AN EXCLUDED GROUP, ONE ZERO ESTIMATE
    delay = 70e-9
    tilt = 2.0 / 2048

    def gapped_include(x):
        return not (900 <= x < 1027 or 1600 <= x < 1604)
    gapped = _channel(delay, tilt, 80.0, 0.45, gapped_include, noise=8.0, seed=4)
    gapped[300] = (1, 0, 0)
    failures += _check_fit("gapped", gapped, dict(delay=(_delay_code(delay), 40)))

    # FULL-SCALE AND LOW-LEVEL ESTIMATES
    loud = _channel(3.0e-6, -1.0 / 2048, 90.0, 0.0, lambda x: x % 3 != 1, noise=0.0, seed=5)
    failures += _check_fit("loud", loud, dict(delay=(_delay_code(3.0e-6), 20)))
    quiet = _channel(0.5e-6, 0.0, 40.0, 0.2, lambda x: x % 5 == 0, noise=0.5, seed=6)
    failures += _check_fit("quiet", quiet)

    # SATURATION
    alternating = [(1, 32767 if x % 2 == 0 else -32768, 0) for x in range(SUBCARRIERS)]
    result = fit(alternating)
    if result["delay"] != 2 ** 23 - 1 or result["phase"] != 0:
        failures.append("half a turn per subcarrier: %s" % result)
    far = [(0, 0, 0)] * (SUBCARRIERS - 2) + [(1, 32767, 0), (1, 1, -1)]
    result = fit(far)
    if (result["delay"], result["phase"], result["tilt"], result["level"]) != (
            2 ** 21, 2 ** 23 - 1, -2 ** 23, 2 ** 23 - 1):
        failures.append("two subcarriers at the top of the band: %s" % result)

    # TOO FEW INCLUDED SUBCARRIERS
    for count in (0, 1):
        few = _channel(1e-6, 0.0, 70.0, 0.0, lambda x: x < count, seed=7)
        result = fit(few)
        if result != dict(status=1, count=count, delay=0, phase=0, tilt=0, level=0):
            failures.append("too few (%d): %s" % (count, result))
    pair = _channel(1e-6, 0.0, 70.0, 0.0, lambda x: x in (5, 2047), seed=8)
    failures += _check_fit("pair", pair)

    # RANDOM CHANNELS
    generator = random.Random(11)
    for case in range(6):
        low = generator.randrange(0, 1500)
        high = generator.randrange(low + 64, 2049)
        gap_start = generator.randrange(low, high)
        gap = generator.randrange(0, 100)
        delay = generator.uniform(-4e-9, 4e-9) * 500 / (gap + 1)

        def random_include(x, low=low, high=high, gap_start=gap_start, gap=gap):
            return low <= x < high and not gap_start <= x < gap_start + gap
        estimates = _channel(delay, generator.uniform(-0.004, 0.004), generator.uniform(50, 85),
                            generator.uniform(-0.5, 0.5), random_include,
                            noise=generator.uniform(0, 50), seed=20 + case)
        failures += _check_fit("random %d" % case, estimates)

    return failures


if __name__ == "__main__":
    problems = _self_test()
    for line in problems:
        print("FAIL " + line)
    if problems:
        print("fit_arith self-test: %d failures" % len(problems))
        sys.exit(1)
    print("fit_arith self-test: pass")
