#!/usr/bin/env python3
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit_arith  # noqa: E402

THREADS = 4


def _estimates():
    cases = [
        (16387, 463), (16821, 1487), (2215, -18871), (-17103, 1737), (31731, 2329),
    ]
    corners = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)
    cases += [(re_, im) for re_ in corners for im in corners]
    cases += [(re_, im) for re_ in range(-20, 21) for im in range(-20, 21)]
    generator = random.Random(5)
    for _ in range(3000):
        cases.append((generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)))
    for _ in range(3000):
        bits = generator.randrange(1, 17)
        cases.append((generator.randrange(-(1 << bits), 1 << bits),
                      generator.randrange(-(1 << bits), 1 << bits)))
    return [(max(-32768, min(32767, re_)), max(-32768, min(32767, im))) for re_, im in cases]


def _mismatches(program, estimates, *flags):
    """Lanes of the C program that differ from fit_arith._lane."""
    text = "".join("%d %d\n" % pair for pair in estimates)
    run = subprocess.run([program, "--lanes", *flags], input=text, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("FAIL %s --lanes %s: exit %d\n%s" % (program, " ".join(flags), run.returncode, run.stderr))
    lines = run.stdout.splitlines()
    if len(lines) != len(estimates):
        sys.exit("FAIL %s --lanes: %d lines for %d estimates" % (program, len(lines), len(estimates)))
    wrong = []
    for (re_, im), line in zip(estimates, lines):
        fields = line.split()
        phase, level = fit_arith._lane(re_, im)
        same = [int(f) for f in fields[:4]] == [re_, im, phase, level]
        if same and (re_ or im):
            exact_phase = math.atan2(im, re_) / (2 * math.pi) * 2 ** 16
            phase_error = (phase - exact_phase + 2 ** 15) % 2 ** 16 - 2 ** 15
            magnitude = math.hypot(re_, im)
            level_error = level - max(0.0, 20 * math.log10(magnitude)) * fit_arith.LOG_SCALE
            same = abs(float(fields[4]) - phase_error) < 1e-6 and abs(float(fields[5]) - level_error) < 1e-6
        if not same:
            wrong.append("(%d, %d): C %s, model %d %d" % (re_, im, " ".join(fields[2:]), phase, level))
    return wrong


def _exhaustive(program):
    run = subprocess.run([program, "--threads", str(THREADS)], capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0:
        sys.exit("FAIL %s: exit %d\n%s" % (program, run.returncode, run.stderr))
    number = r"([-+][0-9.]+) at \((-?\d+), (-?\d+)\)"
    found = {}
    for name in ("phase", "level"):
        match = re.search(r"^%s error .*: %s, %s$" % (name, number, number), run.stdout, re.M)
        if match is None:
            sys.exit("FAIL no %s error line in the output" % name)
        found[name] = (float(match.group(1)), float(match.group(4)))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lane_errors.py PROGRAM")
    program = sys.argv[1]

    # CROSS-CHECK AGAINST THE MODEL
    estimates = _estimates()
    wrong = _mismatches(program, estimates)
    if wrong:
        print("\n".join("FAIL " + line for line in wrong[:20]))
        sys.exit("FAIL %d of %d lanes differ from fit_arith" % (len(wrong), len(estimates)))
    print("cross-check: %d lanes equal to fit_arith" % len(estimates))
    wrong = _mismatches(program, estimates, "--corrupt")
    if not wrong:
        sys.exit("FAIL a corrupted log table entry went unnoticed")
    print("cross-check with a corrupted log table entry: %d lanes differ, as they must" % len(wrong))

    # EVERY ESTIMATE
    found = _exhaustive(program)
    phase = max(abs(value) for value in found["phase"])
    level = max(abs(value) for value in found["level"])
    if phase > fit_arith.PHASE_ERROR or level > fit_arith.LEVEL_ERROR:
        sys.exit("FAIL the self-test bounds %.2f and %.2f are below the largest errors"
                 % (fit_arith.PHASE_ERROR, fit_arith.LEVEL_ERROR))
    band = fit_arith._tolerances([(1, 0, 0)] * fit_arith.SUBCARRIERS)
    print("self-test lane bounds: %.2f (phase), %.2f (level)" % (fit_arith.PHASE_ERROR, fit_arith.LEVEL_ERROR))
    print("full-band fit bounds: delay %.2f, tilt %.2f, phase %.2f, level %.2f" % (
        band["delay"], band["tilt"], band["phase"], band["level"]))


if __name__ == "__main__":
    main()
