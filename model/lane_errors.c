#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// TABLES OF fit_arith.py
static const int atan_table[15] = {
    309505, 163534, 83012, 41667, 20854, 10430, 5215, 2608,
    1304, 652, 326, 163, 81, 41, 20,
};

static int log_fraction_table[65] = {
    0, 552, 1095, 1630, 2157, 2676, 3188, 3693,
    4190, 4681, 5165, 5643, 6114, 6579, 7038, 7491,
    7939, 8381, 8817, 9249, 9675, 10096, 10512, 10923,
    11330, 11732, 12129, 12522, 12911, 13296, 13676, 14053,
    14425, 14794, 15159, 15520, 15878, 16232, 16582, 16929,
    17273, 17614, 17951, 18285, 18616, 18944, 19269, 19591,
    19910, 20226, 20539, 20850, 21158, 21464, 21766, 22067,
    22364, 22660, 22952, 23243, 23531, 23817, 24100, 24381,
    24660,
};

static const int log_exponent_table[16] = {
    -5416, 19244, 43905, 68565, 93225, 117886, 142546, 167206,
    191867, 216527, 241188, 265848, 290508, 315169, 339829, 364489,
};

#define CORDIC_STEPS 15
#define X_STEPS 9

struct lane {
    int phase;
    int level;
    int broken;    // a register bound of the model does not hold
};

struct extreme {
    double value;
    int re;
    int im;
};

struct extremes {
    struct extreme phase_low;
    struct extreme phase_high;
    struct extreme level_low;
    struct extreme level_high;
    long long broken;
};

// GCC shifts a negative value arithmetically, which is the floor that the model's >> gives.
static int64_t rounded_shift(int64_t value, int amount)
{
    return (value + ((int64_t)1 << (amount - 1))) >> amount;
}

static int wrap16(int64_t value)
{
    return (int)((value + 32768) & 0xFFFF) - 32768;
}

static int bit_length(int64_t value)
{
    return value ? 64 - __builtin_clzll((unsigned long long)value) : 0;
}

static struct lane compute_lane(int re, int im)
{
    struct lane result = {0, 0, 0};

    // FOLD AND NORMALIZE
    int64_t a = re < 0 ? -(int64_t)re : re;
    int64_t b = im < 0 ? -(int64_t)im : im;
    int swap = b > a;
    if (swap) {
        int64_t t = a;
        a = b;
        b = t;
    }
    int shift = a ? 16 - bit_length(a | b) : 15;
    int64_t x = (a << shift) << 1;
    int64_t y = (b << shift) << 1;
    int64_t z = 0;

    // ROTATIONS
    for (int i = 1; i <= CORDIC_STEPS; i++) {
        int width = 21 - i < 18 ? 21 - i : 18;
        if (y < -((int64_t)1 << (width - 1)) || y >= (int64_t)1 << (width - 1))
            result.broken = 1;
        int64_t x_step = rounded_shift(x, i);
        int64_t y_step = rounded_shift(y, i);
        if (i > X_STEPS) {
            if (y_step != 0)
                result.broken = 1;
            y_step = 0;
        }
        if (y >= 0) {
            x += y_step;
            y -= x_step;
            z += atan_table[i - 1];
        } else {
            x -= y_step;
            y += x_step;
            z -= atan_table[i - 1];
        }
    }
    if (x < 0 || x >= (int64_t)1 << 18)
        result.broken = 1;
    if (x == 0)
        return result;

    // PHASE FROM THE OCTANT
    int64_t quarter = (int64_t)1 << 20;
    int64_t angle = z;
    if (swap)
        angle = quarter - angle;
    if (re < 0)
        angle = 2 * quarter - angle;
    if (im < 0)
        angle = -angle;
    result.phase = wrap16(rounded_shift(angle, 6));

    // LOG MAGNITUDE
    int exponent = bit_length(x) - 1;
    int64_t normal = x << (17 - exponent);
    int segment = (int)((normal >> 11) & 63);
    int rest = (int)((normal >> 1) & 1023);
    int base = log_fraction_table[segment];
    int delta = log_fraction_table[segment + 1] - base;
    int index = exponent - shift - 1;
    if (index < 0 || index > 15) {
        result.broken = 1;
        return result;
    }
    int level = log_exponent_table[index] + base + (int)rounded_shift((int64_t)delta * rest, 10);
    result.level = level > 0 ? level : 0;
    return result;
}

// ERRORS AGAINST atan2 AND log10, AS IN THE MODEL'S SELF-TEST
static double phase_error(int re, int im, int phase)
{
    double exact = atan2(im, re) / (2 * M_PI) * 65536.0;
    double error = phase - exact + 32768.0;
    return error - 65536.0 * floor(error / 65536.0) - 32768.0;
}

static double level_error(int re, int im, int level)
{
    double exact = 20 * log10(hypot(re, im));
    return level - (exact > 0 ? exact : 0.0) * 4096.0;
}

// Errors are compared to 10^-9, because atan2 of a mirrored estimate can differ in its last
// bits. A tie keeps the larger re, then the larger im, so that the report does not depend on
// the order in which the threads finish.
static void keep(struct extreme *slot, double value, int re, int im, int higher)
{
    long long key = llround(value * 1e9);
    long long best = llround(slot->value * 1e9);
    int better = higher ? key > best : key < best;
    int earlier = re > slot->re || (re == slot->re && im > slot->im);
    if (better || (key == best && earlier)) {
        slot->value = value;
        slot->re = re;
        slot->im = im;
    }
}

static void merge(struct extremes *total, const struct extremes *part)
{
    keep(&total->phase_low, part->phase_low.value, part->phase_low.re, part->phase_low.im, 0);
    keep(&total->phase_high, part->phase_high.value, part->phase_high.re, part->phase_high.im, 1);
    keep(&total->level_low, part->level_low.value, part->level_low.re, part->level_low.im, 0);
    keep(&total->level_high, part->level_high.value, part->level_high.re, part->level_high.im, 1);
    total->broken += part->broken;
}

static struct extremes empty_extremes(void)
{
    struct extremes e;
    struct extreme start = {0.0, -32769, -32769};
    e.phase_low = start;
    e.phase_high = start;
    e.level_low = start;
    e.level_high = start;
    e.broken = 0;
    return e;
}

static struct extremes scan_row(int re)
{
    struct extremes row = empty_extremes();
    for (int im = 32767; im >= -32768; im--) {
        struct lane lane = compute_lane(re, im);
        row.broken += lane.broken;
        if (re == 0 && im == 0) {
            row.broken += lane.phase != 0 || lane.level != 0;
            continue;
        }
        double phase = phase_error(re, im, lane.phase);
        double level = level_error(re, im, lane.level);
        keep(&row.phase_low, phase, re, im, 0);
        keep(&row.phase_high, phase, re, im, 1);
        keep(&row.level_low, level, re, im, 0);
        keep(&row.level_high, level, re, im, 1);
    }
    return row;
}

static int run_exhaustive(int threads)
{
    struct extremes total = empty_extremes();

#pragma omp parallel for schedule(dynamic, 64) num_threads(threads)
    for (int re = 32767; re >= -32768; re--) {
        struct extremes row = scan_row(re);
#pragma omp critical
        merge(&total, &row);
    }

    printf("estimates: 4294967296\n");
    printf("phase error (2^-16 turn): %+.4f at (%d, %d), %+.4f at (%d, %d)\n",
           total.phase_low.value, total.phase_low.re, total.phase_low.im,
           total.phase_high.value, total.phase_high.re, total.phase_high.im);
    printf("level error (2^-12 dB): %+.4f at (%d, %d), %+.4f at (%d, %d)\n",
           total.level_low.value, total.level_low.re, total.level_low.im,
           total.level_high.value, total.level_high.re, total.level_high.im);
    printf("register bounds broken: %lld\n", total.broken);
    return total.broken != 0;
}

// Reads "re im" lines and writes "re im phase level phase_error level_error" lines.
static int run_lanes(void)
{
    int re;
    int im;
    int broken = 0;
    while (scanf("%d %d", &re, &im) == 2) {
        if (re < -32768 || re > 32767 || im < -32768 || im > 32767) {
            fprintf(stderr, "lane_errors: estimate (%d, %d) out of range\n", re, im);
            return 1;
        }
        struct lane lane = compute_lane(re, im);
        broken |= lane.broken;
        double phase = re || im ? phase_error(re, im, lane.phase) : 0.0;
        double level = re || im ? level_error(re, im, lane.level) : 0.0;
        printf("%d %d %d %d %.9f %.9f\n", re, im, lane.phase, lane.level, phase, level);
    }
    if (!feof(stdin)) {
        fprintf(stderr, "lane_errors: unreadable input\n");
        return 1;
    }
    if (broken)
        fprintf(stderr, "lane_errors: a register bound does not hold\n");
    return broken;
}

int main(int argc, char **argv)
{
    int threads = 4;
    int lanes = 0;

    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--lanes")) {
            lanes = 1;
        } else if (!strcmp(argv[i], "--corrupt")) {
            // One wrong entry, for seeing the cross-check fail
            log_fraction_table[32] += 1;
        } else if (!strcmp(argv[i], "--threads") && i + 1 < argc) {
            threads = atoi(argv[++i]);
        } else {
            fprintf(stderr, "usage: lane_errors [--threads N] [--lanes] [--corrupt]\n");
            return 2;
        }
    }
    if (threads < 1 || threads > 4) {
        fprintf(stderr, "lane_errors: 1 to 4 threads\n");
        return 2;
    }

    return lanes ? run_lanes() : run_exhaustive(threads);
}
