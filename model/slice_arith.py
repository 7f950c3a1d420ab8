#!/usr/bin/env python3
import math
import random
import sys
from fractions import Fraction

SAMPLE_MAX = 32767
SUM_W = 20
POW_W = 24
POW_MAX = (1 << POW_W) - 1
SUM_MIN = -(1 << (SUM_W - 1))
SUM_MAX = (1 << (SUM_W - 1)) - 1
MAX_SHIFT = 11
MIN_COUNT = 2
MAX_COUNT = 16

MER_TOP = 254
MER_EXCLUDED = 255
PEQ_MAX = 32767
PEQ_EXCLUDED = -32768

# log2(1 + f) - f at the centre of each 1/32 of the mantissa, 2^-10 units
LOG_CORRECTION = [
    7, 20, 31, 41, 50, 58, 65, 71, 76, 80, 83, 86, 87, 88, 88, 88,
    86, 84, 82, 79, 75, 71, 67, 61, 56, 50, 43, 36, 29, 21, 13, 4,
]

# 2^12 / (1 + (i + 0.5) / 256) rounded, the reciprocal seed for the eight bits below the
# leading one. The RTL table is generated from this list.
RECIP_SEED = [((1 << 22) + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256)]

# 40 log10((N - 1) / N) for N = 2 to 16, 2^-10 code units
COUNT_CORRECTION = [
    -12330, -7213, -5117, -3969, -3243, -2742, -2375, -2095,
    -1874, -1695, -1548, -1424, -1318, -1227, -1148,
]

# 40 log10(2), 2^-10 code units per log2 unit
MER_SCALE = 12330


# SAMPLE AND ACCUMULATION

def _check_int(name, value, low, high):
    if not isinstance(value, int) or value < low or value > high:
        raise ValueError(f"{name} = {value!r} is outside {low}..{high}")


def clip(x):
    _check_int("sample", x, -32768, 32767)
    return max(-SAMPLE_MAX, x)


def probe_power(y_re, y_im, shift):
    energy = y_re * y_re + y_im * y_im
    if shift > 0:
        energy = (energy + (1 << (shift - 1))) >> shift
    return max(energy, 1)


def accumulate(old, i, q, chip, excl, first, shift):
    _check_int("shift", shift, 0, MAX_SHIFT)
    y_re = clip(i)
    y_im = clip(q)
    if excl:
        return (0, 0, 0)
    if chip:
        y_re = -y_re
        y_im = -y_im
    power = probe_power(y_re, y_im, shift)
    if first:
        base_re, base_im, base_power = 0, 0, 0
    else:
        base_re, base_im, base_power = old
        _check_int("sum_re", base_re, SUM_MIN, SUM_MAX)
        _check_int("sum_im", base_im, SUM_MIN, SUM_MAX)
        _check_int("power", base_power, 0, POW_MAX)
    sum_re = base_re + y_re
    sum_im = base_im + y_im
    if not (SUM_MIN <= sum_re <= SUM_MAX and SUM_MIN <= sum_im <= SUM_MAX):
        raise OverflowError("sum leaves the 20-bit field")
    return (sum_re, sum_im, min(base_power + power, POW_MAX))


# ACCUMULATOR WORD

def _pack_position(position):
    sum_re, sum_im, power = position
    _check_int("sum_re", sum_re, SUM_MIN, SUM_MAX)
    _check_int("sum_im", sum_im, SUM_MIN, SUM_MAX)
    _check_int("power", power, 0, POW_MAX)
    mask = (1 << SUM_W) - 1
    return (sum_re & mask) | ((sum_im & mask) << SUM_W) | (power << (2 * SUM_W))


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def _unpack_position(bits):
    sum_re = _signed(bits, SUM_W)
    sum_im = _signed(bits >> SUM_W, SUM_W)
    power = (bits >> (2 * SUM_W)) & POW_MAX
    return (sum_re, sum_im, power)


def pack_word(lo, hi):
    return _pack_position(lo) | (_pack_position(hi) << 64)


def unpack_word(word):
    _check_int("word", word, 0, (1 << 128) - 1)
    return (_unpack_position(word & ((1 << 64) - 1)), _unpack_position(word >> 64))


# RESULT ARITHMETIC

def normalize(x, width):
    """Leading one of x moved to bit width-1; returns (exponent, mantissa)."""
    if x <= 0:
        return (0, 0)
    exponent = x.bit_length() - 1
    return (exponent, x << (width - 1 - exponent))


def log2_fixed(x):
    """log2(x) in 2^-10 units, for 1 <= x < 2^39."""
    exponent, mantissa = normalize(x, 39)
    fraction = (mantissa >> 28) & 0x3FF
    return (exponent << 10) + fraction + LOG_CORRECTION[fraction >> 5]


def reciprocal(a24):
    """2^44 / a24 for 2^23 <= a24 < 2^24: table seed and one Newton-Raphson step."""
    seed = RECIP_SEED[(a24 >> 15) & 255]
    product = a24 * seed
    if abs((product >> 12) - (1 << 23)) >= (1 << 15):
        raise AssertionError("Newton-Raphson error out of range")
    error = _signed(product >> 12, 16)
    return ((seed << 23) - seed * error) >> 14


def divide_round(magnitude, count):
    """round(magnitude / count), half up, as 15 restoring steps."""
    numerator = magnitude + (count >> 1)
    remainder = numerator >> 15
    if remainder >= count:
        raise ValueError("mean estimate exceeds 15 bits")
    quotient = 0
    for bit in range(14, -1, -1):
        remainder = (remainder << 1) | ((numerator >> bit) & 1)
        quotient <<= 1
        if remainder >= count:
            remainder -= count
            quotient |= 1
    return quotient


def mer_code(sum_sq, noise, count):
    if noise <= 0:
        return MER_TOP
    if sum_sq == 0:
        return 0
    difference = log2_fixed(sum_sq) - log2_fixed(noise)
    scaled = difference * MER_SCALE + (COUNT_CORRECTION[count - 2] << 10) + (1 << 19)
    return min(max(scaled >> 20, 0), MER_TOP)


def peq_magnitude(product, shift):
    if shift < 0:
        # A normalized gain keeps product >= 2^19 here, far above full scale.
        return 0 if product == 0 else PEQ_MAX
    halves = (product << 1) >> shift
    return min((halves + 1) >> 1, PEQ_MAX)


def result(sum_re, sum_im, power, count, gain, shift):
    _check_int("sum_re", sum_re, SUM_MIN, SUM_MAX)
    _check_int("sum_im", sum_im, SUM_MIN, SUM_MAX)
    _check_int("power", power, 0, POW_MAX)
    _check_int("count", count, MIN_COUNT, MAX_COUNT)
    _check_int("gain", gain, 0, 65535)
    _check_int("shift", shift, 0, MAX_SHIFT)

    if power == 0:
        return {"incl": 0, "sat": 0, "mer": MER_EXCLUDED,
                "peq_i": PEQ_EXCLUDED, "peq_q": PEQ_EXCLUDED, "est_re": 0, "est_im": 0}

    mag_re = abs(sum_re)
    mag_im = abs(sum_im)

    # Mean estimate
    est_re = divide_round(mag_re, count)
    est_im = divide_round(mag_im, count)
    if sum_re < 0:
        est_re = -est_re
    if sum_im < 0:
        est_im = -est_im

    # RxMER
    sum_sq = mag_re * mag_re + mag_im * mag_im
    noise = ((count * power) << shift) - sum_sq
    mer = mer_code(sum_sq, noise, count)

    # Pre-equalizer
    if sum_sq == 0:
        peq_i, peq_q = PEQ_MAX, 0
    else:
        exponent, mantissa = normalize(sum_sq, 39)
        recip = reciprocal(mantissa >> 15)
        gain_exponent, gain_mantissa = normalize(gain * count, 20)
        scale = (gain_mantissa * recip) >> 20
        peq_shift = exponent + 7 - gain_exponent
        peq_i = peq_magnitude(scale * mag_re, peq_shift)
        peq_q = peq_magnitude(scale * mag_im, peq_shift)
        if sum_re < 0:
            peq_i = -peq_i
        if sum_im > 0:
            peq_q = -peq_q

    return {"incl": 1, "sat": int(power == POW_MAX), "mer": mer,
            "peq_i": peq_i, "peq_q": peq_q, "est_re": est_re, "est_im": est_im}


def power_shift(count, gain):
    length = (2 * count * gain * gain - 1).bit_length() if gain else 0
    return min(11, max(0, length - 24))


# SELF-TEST

def _float_mer(sum_re, sum_im, power, count, shift):
    sum_sq = sum_re * sum_re + sum_im * sum_im
    noise = (count * power << shift) - sum_sq
    if noise <= 0:
        return MER_TOP
    if sum_sq == 0:
        return 0
    value = 40 * math.log10((count - 1) * sum_sq / (count * noise))
    return min(max(round(value), 0), MER_TOP)


def _exact_peq(sum_re, sum_im, count, gain):
    sum_sq = sum_re * sum_re + sum_im * sum_im
    if sum_sq == 0:
        return (Fraction(PEQ_MAX), Fraction(0))
    scale = Fraction(8192 * gain * count, sum_sq)
    return tuple(max(-PEQ_MAX, min(PEQ_MAX, value))
                 for value in (scale * sum_re, -scale * sum_im))


def _measure(rng, count, gain, noise_rms, full_scale=False):
    shift = power_shift(count, gain)
    channel = complex(rng.uniform(0.5, 1.5), rng.uniform(-0.5, 0.5))
    channel *= rng.choice([1, 1j, -1, -1j])
    state = (0, 0, 0)
    for probe in range(count):
        chip = rng.getrandbits(1)
        value = gain * channel * (-1 if chip else 1)
        value += complex(rng.gauss(0, noise_rms), rng.gauss(0, noise_rms))
        i = max(-32768, min(32767, round(value.real)))
        q = max(-32768, min(32767, round(value.imag)))
        if full_scale:
            i = rng.choice([-32768, 32767])
            q = rng.choice([-32768, 32767])
        state = accumulate(state, i, q, chip, 0, probe == 0, shift)
    return state + (count, gain, shift)


def _check_result(case, failures, stats):
    sum_re, sum_im, power, count, gain, shift = case
    out = result(*case)
    if power == 0:
        return
    for name, total in (("est_re", sum_re), ("est_im", sum_im)):
        exact = Fraction(abs(total), count)
        expected = math.floor(exact + Fraction(1, 2))
        if total < 0:
            expected = -expected
        if out[name] != expected:
            failures.append(f"{name} {case}: {out[name]} != {expected}")
    reference = _float_mer(sum_re, sum_im, power, count, shift)
    stats["mer"] = max(stats["mer"], abs(out["mer"] - reference))
    if abs(out["mer"] - reference) > 1:
        failures.append(f"mer {case}: {out['mer']} against {reference}")
    exact = _exact_peq(sum_re, sum_im, count, gain)
    for name, value in zip(("peq_i", "peq_q"), exact):
        error = abs(out[name] - value)
        stats["peq"] = max(stats["peq"], float(error))
        if error > 2:
            failures.append(f"{name} {case}: {out[name]} against {float(value):.3f}")


def self_test():
    failures = []
    stats = {"mer": 0, "peq": 0.0, "log": 0.0}
    rng = random.Random(20240611)

    # Tables against their definitions
    for i in range(32):
        centre = (2 * i + 1) / 64
        if LOG_CORRECTION[i] != round(1024 * (math.log2(1 + centre) - centre)):
            failures.append(f"log correction {i}")
    for count in range(MIN_COUNT, MAX_COUNT + 1):
        if COUNT_CORRECTION[count - 2] != round(40 * math.log10((count - 1) / count) * 1024):
            failures.append(f"count correction {count}")
    if MER_SCALE != round(40 * math.log10(2) * 1024):
        failures.append("mer scale")

    # Clipping and accumulation
    if (clip(-32768), clip(-32767), clip(32767)) != (-32767, -32767, 32767):
        failures.append("clip")
    if accumulate((5, 6, 7), 100, -3, 1, 1, 0, 4) != (0, 0, 0):
        failures.append("excluded position")
    if accumulate((5, 6, 7), 0, 0, 0, 0, 1, 3) != (0, 0, 1):
        failures.append("power floor")
    if accumulate((5, 6, 7), 100, -3, 1, 0, 0, 2) != (-95, 9, 7 + 2502):
        failures.append("derotation and rounding")
    if accumulate((0, 0, POW_MAX - 3), 32767, 32767, 0, 0, 0, 0)[2] != POW_MAX:
        failures.append("power saturation")
    state = (0, 0, 0)
    for probe in range(16):
        state = accumulate(state, -32768, -32768, 0, 0, probe == 0, 11)
    if state != (-16 * 32767, -16 * 32767, 16 * 1048512):
        failures.append(f"full scale {state}")
    try:
        accumulate((SUM_MAX, 0, 1), 1, 0, 0, 0, 0, 0)
        failures.append("sum overflow not raised")
    except OverflowError:
        pass

    # Word format
    for _ in range(1000):
        lo = (rng.randint(SUM_MIN, SUM_MAX), rng.randint(SUM_MIN, SUM_MAX), rng.randint(0, POW_MAX))
        hi = (rng.randint(SUM_MIN, SUM_MAX), rng.randint(SUM_MIN, SUM_MAX), rng.randint(0, POW_MAX))
        if unpack_word(pack_word(lo, hi)) != (lo, hi):
            failures.append(f"word {lo} {hi}")
    if pack_word((-1, 0, 0), (0, 0, 1)) != (0xFFFFF | (1 << 104)):
        failures.append("word layout")

    # Reciprocal over every 16-bit mantissa, low bits at both ends
    for i in range(256):
        if abs(RECIP_SEED[i] - 2 ** 12 / (1 + (i + 0.5) / 256)) > 0.5:
            failures.append(f"reciprocal seed {i}")
    worst = 0.0
    for top in range(1 << 16):
        for low in (0, 0x7F):
            a24 = (1 << 23) | (top << 7) | low
            recip = reciprocal(a24)
            worst = max(worst, abs(recip * a24 / 2 ** 44 - 1))
            if not (1 << 20) - 1 <= recip < (1 << 21):
                failures.append(f"reciprocal range {a24}")
    if worst > 2 ** -17:
        failures.append(f"reciprocal error {worst:.3g}")

    # Logarithm over the whole field range, before rounding to a code
    for _ in range(50000):
        sum_sq = rng.randint(1, (1 << 39) - 1) >> rng.randint(0, 38)
        noise = rng.randint(1, (1 << 39) - 1) >> rng.randint(0, 38)
        count = rng.randint(MIN_COUNT, MAX_COUNT)
        if sum_sq == 0 or noise == 0:
            continue
        difference = log2_fixed(sum_sq) - log2_fixed(noise)
        scaled = difference * MER_SCALE + (COUNT_CORRECTION[count - 2] << 10)
        exact = 40 * math.log10((count - 1) * sum_sq / (count * noise))
        stats["log"] = max(stats["log"], abs(scaled / 2 ** 20 - exact))
    if stats["log"] > 0.25:
        failures.append(f"logarithm error {stats['log']:.3f} code")

    # Fixed codes
    excluded = result(123, -4, 0, 4, 1000, 3)
    if excluded != {"incl": 0, "sat": 0, "mer": 255, "peq_i": -32768, "peq_q": -32768,
                    "est_re": 0, "est_im": 0}:
        failures.append(f"excluded {excluded}")
    zero = result(0, 0, 9, 4, 1000, 0)
    if (zero["peq_i"], zero["peq_q"], zero["mer"], zero["est_re"]) != (32767, 0, 0, 0):
        failures.append(f"zero mean {zero}")
    if result(4000, 0, 4000000, 2, 2000, 1)["mer"] != 254:
        failures.append("noise at or below zero")
    if result(100, 0, POW_MAX, 16, 100, 0)["sat"] != 1:
        failures.append("saturation flag")

    # Two probes 18 dB below full scale
    shift = power_shift(2, 4038)
    state = accumulate((0, 0, 0), 4065, 0, 0, 0, 1, shift)
    state = accumulate(state, 4012, 0, 0, 0, 0, shift)
    example = result(*state, 2, 4038, shift)
    if not 160 <= example["mer"] <= 164:
        failures.append(f"example at 40.6 dB gives code {example['mer']}")

    # Measurements over the supported range
    for _ in range(20000):
        count = rng.randint(MIN_COUNT, MAX_COUNT)
        gain = rng.choice([rng.randint(0, 65535), rng.randint(1, 2000), rng.randint(2000, 23000)])
        noise_rms = gain * 10 ** (-rng.uniform(-1, 4.5))
        _check_result(_measure(rng, count, gain, noise_rms), failures, stats)
    for count in (2, 16):
        for gain in (1, 4038, 23170, 65535):
            _check_result(_measure(rng, count, gain, 0, full_scale=True), failures, stats)

    # Raw field values, including inconsistent powers
    for _ in range(20000):
        count = rng.randint(MIN_COUNT, MAX_COUNT)
        scale = 1 << rng.randint(0, 15)
        sum_re = rng.randint(-count * 32767, count * 32767) // scale
        sum_im = rng.randint(-count * 32767, count * 32767) // scale
        power = rng.choice([rng.randint(1, POW_MAX), rng.randint(1, 1 << rng.randint(1, 24))])
        _check_result((sum_re, sum_im, power, count, rng.randint(0, 65535), rng.randint(0, 11)),
                      failures, stats)

    print(f"largest mer difference {stats['mer']} code, before rounding {stats['log']:.3f} code")
    print(f"largest pre-equalizer error {stats['peq']:.3f} LSB, reciprocal error {worst:.3g}")
    for failure in failures[:20]:
        print("FAIL", failure)
    print("self-test", "FAILED" if failures else "passed")
    return not failures


def write_seed_table(path):
    lines = [
        "// Generated by model/slice_arith.py from RECIP_SEED: do not edit, regenerate with",
        "// python3 model/slice_arith.py --write-seed-table rtl/slice/pma_slice_recip_seed.sv",
        "module pma_slice_recip_seed (",
        "  input  logic [7:0]  index,",
        "  output logic [11:0] seed",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for i, value in enumerate(RECIP_SEED):
        lines.append(f"      8'd{i}: seed = 12'd{value};")
    lines += ["    endcase", "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--write-seed-table":
        write_seed_table(sys.argv[2])
        sys.exit(0)
    sys.exit(0 if self_test() else 1)
