Fit engine
----------

The fit engine (``pma_fit``) turns the mean channel estimates of one result
pass into four numbers: group delay, phase, amplitude tilt and level. Each step
of a pass brings four adjacent subcarriers, x = 4p to 4p + 3, with p counted
from the step that carries ``est_first``. For every included subcarrier we take
the phase and the log magnitude of its estimate, unwrap the phase across the
band, and accumulate least-squares sums of both against x. After ``est_last``
the sums are captured and a sequential solver fits a straight line to each.

The reference model ``model/fit_arith.py`` is the definition of every result
bit. It is plain integer Python, and the RTL matches it exactly. The
sections below describe the same arithmetic for readers of the RTL.

Function
~~~~~~~~

For an included subcarrier with estimate v = re + j im the engine computes:

- a phase code φ, the angle of v in 2^-16 turn, wrapped to [-0.5, 0.5) turn;
- a log magnitude code L, 20 log10 \|v\| in 2^-12 dB (\|v\| in sample units),
  floored at 0.

The unwrapped phase u of the first included subcarrier of a pass is its φ.
Each later included subcarrier adds to the u of the previous included one the
difference of their φ codes wrapped to [-0.5, 0.5) turn. An excluded
subcarrier is skipped and enters no sum. In integer form, with u and the last
φ both starting at 0 for a pass, every included subcarrier does::

    u = u + wrap16(φ - φ_last)
    φ_last = φ

Over the included subcarriers the engine accumulates n, Sx = Σx,
Sxx = Σx², Sy = Σu and Sxy = Σxu for the phase, and Sy and Sxy of L for the
level. With D = n Sxx - Sx² the four results are exact rational numbers
rounded once:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Output
     - Value
     - Unit
   * - ``fit_delay``
     - -(n Sxy - Sx Sy) / D of the phase, times 2^8
     - 2^-24 turn per subcarrier (1.192 ps)
   * - ``fit_phase``
     - (Sxx Sy - Sx Sxy) / D of the phase
     - 2^-16 turn at x = 0
   * - ``fit_tilt``
     - (n Sxy - Sx Sy) / D of the level, times 2^8
     - 2^-20 dB per subcarrier
   * - ``fit_level``
     - (Sxx Sy - Sx Sxy) / D of the level, divided by 2^4
     - 2^-8 dB at x = 0
   * - ``fit_count``
     - n
     - subcarriers, 0 to 2048
   * - ``fit_status``
     - 1 when n < 2, else 0
     -

Rounding is to nearest with halves away from zero, and the result saturates to
the 24-bit range (-2^23 to 2^23 - 1). With n < 2 all four values are 0. With
two or more included subcarriers their positions differ, so D > 0 and there is
no singular case.

A zero estimate (re = im = 0) of an included subcarrier takes φ = 0 and L = 0.
L = 0 is also the code of \|v\| = 1, the smallest nonzero magnitude, so a zero
estimate counts as the quietest possible one. Note that its φ = 0 enters the
unwrap like any other phase.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Width
     - Scale and range
   * - Estimate re, im
     - 16, signed
     - sample units
   * - Phase code φ
     - 16, signed
     - 2^-16 turn, [-0.5, 0.5) turn
   * - CORDIC angle
     - 22, modulo
     - 2^-22 turn
   * - CORDIC x register
     - 18, unsigned
     - 2 K \|v\| 2^s, at least 2^16 for a nonzero estimate
   * - Log magnitude L
     - 19, unsigned
     - 2^-12 dB, 0 to 93.3 dB
   * - Unwrapped phase u
     - 27, signed
     - 2^-16 turn, \|u\| ≤ 2^26 (1024 turns)
   * - n, Sx, Sxx
     - 12, 21, 32, unsigned
     - at most 2048, 2,096,128 and 2,861,214,720
   * - Sy, Sxy of the phase
     - 38, 48, signed
     - \|Sy\| < 2^37, \|Sxy\| < 2^47
   * - Sy, Sxy of the level
     - 30, 40, unsigned
     - Sy < 2^30, Sxy < 2^40
   * - Denominator D
     - 41, unsigned
     - at most 1,466,015,154,176 (all 2048 included)
   * - Moment terms and accumulators
     - 40 (level), 48 (phase)
     - modulo 2^40 and 2^48, exact in the captured Sxy
   * - Solver accumulator
     - 71, signed
     - every dividend below 2^70, added as 48 and 23 bits
   * - Outputs
     - 24, signed
     - saturated

Phase and magnitude
~~~~~~~~~~~~~~~~~~~

Each lane folds its estimate into the first octant and normalizes it before a
vectoring CORDIC:

1. a = \|re\|, b = \|im\|, swap when b > a, so that x0 = max and y0 = min;
2. both are shifted left by s (0 to 15), the leading zeros of a OR b in 16
   bits, so that bit 15 of x0 is set;
3. x = 2 x0 and y = 2 y0 (one guard bit).

The normalization gives every estimate the resolution of a full-scale one,
which matters for the deep notches of a real channel.

Iterations i = 1 to 15 follow. Iteration i turns clockwise when y ≥ 0:
x += d round(y / 2^i), y -= d round(x / 2^i), both from the x and y before the
iteration, with d = +1 for a clockwise turn and -1 otherwise, and
round(v / 2^i) = floor((v + 2^(i-1)) / 2^i). The first iteration is always
clockwise. From iteration 10 on \|y\| < 2^(i-1), so
round(y / 2^i) is 0 and x keeps its value. The definition leaves x unchanged
there, and the model checks the bound on every lane it computes. Before
iteration i the y register has min(18, 21 - i) bits, one more than the
largest \|y\| over all inputs needs. ``make lane-errors`` checks both on every
estimate.

The angle is z = Σ d_i A_i, where A_i = round(2^22 atan(2^-i) / 2π) is the
table in the model. The phase is rebuilt from the octant. When swapped,
z becomes 1/4 - z, then 1/2 - z for re < 0, then -z for im < 0. The sum is
rounded to 16 bits by adding 2^5 and dropping six bits. The RTL sums the
signed terms as one constant per octant plus the doubled terms whose sign is
positive. That is the same sum modulo 2^22.

The final x is 2 K \|v\| 2^s, where K = 1.1644353 is the product of
sqrt(1 + 2^-2i) for i = 1 to 15. Its leading one is bit 17 or bit 16 (e = 17
or 16). The 6 bits below it select a segment j
of a 64-entry table F(j) = round(4096 · 20 log10(1 + j/64)), and the next 10
bits r interpolate:

    L = E(e - s) + F(j) + round((F(j+1) - F(j)) r / 2^10)

E(c) = round(4096 · 20 log10(2^c / (2K))) for c = 1 to 16 removes the guard
bit, the gain and the shift. L below 0 becomes 0. Because \|v\| ≤ 46,341,
e - s never exceeds 16.

Unwrap and its range
~~~~~~~~~~~~~~~~~~~~

The unwrap is right when the true phase change between two consecutive
included subcarriers, noise included, is less than half a turn. At 50 kHz
spacing a group delay τ turns the phase by τ · g · 50 kHz between included
subcarriers g positions apart, so the largest delay handled across a gap of
g positions is \|τ\| < 0.5 / (g · 50 kHz).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Distance g of consecutive included subcarriers
     - Largest \|τ\|
   * - 1 (no exclusion)
     - 10 µs
   * - 8
     - 1.25 µs
   * - 32
     - 312 ns
   * - 128
     - 78.1 ns
   * - 512
     - 19.5 ns

The widest gap of the pass sets the limit. Beyond it the unwrap slips by a
whole turn at the gap and the fitted delay is wrong. The delay output spans
±0.5 turn per subcarrier, which is the ±10 µs of adjacent subcarriers, so it
saturates only in that case.

Pipeline
~~~~~~~~

Stage k holds the registers written k cycles after a step is presented at the
ports. The port registers take ``est_*`` directly. A stage holds at most one
two-operand carry-propagate adder. A carry or a rounding bit goes in as the
carry of that adder, through an extra low bit, and a sum of several constants
selected by a few bits is a table. The one exception is the product of the
log interpolation, which is split into two 10 by 5 bit products.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Stage
     - Lanes (four copies)
     - Band
   * - 1
     - \|re\|, \|im\|
     -
   * - 2
     - octant, leading zeros and normalization
     -
   * - 3
     - iteration 1
     -
   * - 4 to 11
     - iterations 2 to 9, one per stage, final magnitude
     -
   * - 12
     - iteration 10, log tables
     -
   * - 13
     - iteration 11, E + F, interpolation product in two halves
     -
   * - 14
     - iteration 12, interpolation product
     -
   * - 15
     - iteration 13, log magnitude L
     -
   * - 16
     - iteration 14 and the direction of 15
     - position p and p², lane counts, level pair sums
   * - 17
     - angle in two partial sums
     - level step sums, lane counts times p and p²
   * - 18
     - phase code φ
     - level running sum, index step terms
   * - 19
     -
     - step differences of the unwrap, index accumulators, level moment
       term
   * - 20
     -
     - unwrap pair sums, level moment accumulator
   * - 21
     -
     - running sums inside the step, level Sxy capture
   * - 22
     -
     - offset loop, unwrapped u
   * - 23
     -
     - phase pair sums
   * - 24
     -
     - phase step sums
   * - 25
     -
     - phase running sum
   * - 26
     -
     - phase moment term
   * - 27
     -
     - phase moment accumulator
   * - 28
     -
     - phase Sxy capture, solver start

The CORDIC turns only y from iteration 10 on, one iteration per stage,
because the direction of each iteration is the sign of the y that the one
before leaves. The angle is summed from four tables of the turn bits. The
first holds the octant offset, the rounding, the constant and the terms of
iterations 1 to 3, and the others the terms of iterations 4 to 6, 7 to 9 and
10 to 15. Stage 17 adds them in two pairs and stage 18 adds the pairs.

The unwrap carries two things from step to step. The raw φ of the last
included subcarrier is carried through multiplexers only, in stage 19, and
each lane's difference to its predecessor is formed there. Stages 20 and 21
sum the differences inside the step, as pairs first. The only loop with an
adder is the offset in stage 22, which adds the step's total to the u of the
last included subcarrier. A step with ``est_first`` restarts both loops and
every accumulator.

The band forms the moments against x without a product by the position. For
a value y (L or u), let T_p be the sum of step p's values, M_p = Σ k y(4p + k)
its lane moment, and R_p = T_0 + ... + T_p the running sum. A pass of exactly
512 steps then gives::

    Sxy = Σ (4p T_p + M_p) = 2048 R_511 + Σ (M_p - 4 R_p)

R_511 is Sy. Each moment needs the running sum, one moment term M_p - 4 R_p
per step (zero in a bubble), a second accumulator, and an add of 2048 Sy at
the capture. The moment terms and their accumulators wrap at the width of
Sxy (40 bits for the level, 48 for the phase), which is exact because the
final Sxy fits. The identity holds only for a pass of positions 0 to 511, which
the interface guarantees and an assertion checks. For the index sums, p² is
kept by adding 2p + 1 at every step. Because n is at most 4 and Σk at most 6,
each of n p, (Σk) p and n p² is a sum of two shifted copies of p or p², and
Σk², which is below 16, fills the four low bits of 16 n p² in the step term.

A step's terms reach their accumulators, and a pass's sums are captured, at
these stages:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sum
     - Accumulated
     - Captured
   * - Sy of the level (running sum)
     - 18
     - 19
   * - n, Sx, Sxx
     - 19
     - 20
   * - Sxy of the level
     - 20
     - 21
   * - Sy of the phase (running sum)
     - 25
     - 26
   * - Sxy of the phase
     - 27
     - 28

Every sum is copied to its capture register one cycle after the pass's last
step was added, so a new pass can start in the cycle after ``est_last`` and
add into the same accumulators while the solver reads the copies.

After placement at 980 ps, with ideal clocks and placement parasitics, one
endpoint of CORDIC iteration 3 misses by 9.2 ps and five more by less than
1 ps (TNS -11.2 ps). At 941 ps, 412 endpoints miss by up to 48.2 ps. The run
record "Fit engine: setup paths at the 58% outline" gives the figures.

Solver
~~~~~~

The solver has one 71-bit accumulator, with its adder split into a low part
of 48 bits and a high part of 23 bits. The low part adds in the cycle of a
step and registers its carry. The high part adds in the next cycle, from that
carry and registered operands. Each part takes its carry through an extra low
bit, so both are two-operand adders. Products are formed by shift and add, one
multiplier bit per cycle, with n (12 bits), Sx (21) or Sxx (32) as the
multiplier, and the high half of a product's last step settles in the cycle
after it. D fits in the low part, so the next step can load it at once.

For a result scaled by 2^a / 2^b, both multiplicands of the numerator are
loaded already shifted left by a + 1, so the difference of the two products
is N 2^(a+1). After one settle cycle, a round step forms the dividend
X = \|N\| 2^(a+1) + D 2^b, and a load cycle reads its high half from the
adder and sets up the division. The quotient is X / 2^(b+1) over D, rounded
down, which is \|N\| 2^a / (D 2^b) rounded to nearest with halves away from
zero. It is a restoring division, one quotient bit per cycle, on the low part
alone. After the first quotient bit the remainder stays below 2^42, except in
a result that saturates, where only the first bit is used. Twenty-four
quotient bits follow, and a set top bit means a rounded magnitude of 2^23 or
more, which saturates.

A result step thus takes a load, the first product (12 cycles by n or 32 by
Sxx), a load, the second product (21 cycles by Sx), a settle, a round, a load,
24 quotient bits and a write.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Note
   * - D = n Sxx - Sx²
     - 35
     - kept for all four divisions
   * - delay: n Sxy - Sx Sy, divide
     - 63
     - a = 8, sign inverted
   * - phase: Sxx Sy - Sx Sxy, divide
     - 83
     - a = 0
   * - tilt: as delay, for L
     - 63
     - a = 8
   * - level: as phase, for L
     - 83
     - b = 4
   * - Total
     - 327
     -

The sequence does not depend on the data, so the latency is fixed. The flags
reach the solver's start 28 cycles after ``est_last`` is presented, the first
load follows one cycle later, and the sequence takes 327 cycles, so
``fit_valid`` is high 356 cycles after the cycle in which ``est_last`` is
presented. That is within the 400 cycles that the interface allows, and
shorter than a pass of 512 steps, so the solver is always idle when the next
pass is captured. ``fit_delay``, ``fit_phase`` and ``fit_tilt`` are written as
each is solved. All fields are valid in the ``fit_valid`` cycle and hold
until the next solve begins.

The dividends stay below 2^70 because the slope of the unwrapped phase is
within half a turn per subcarrier, \|u\| ≤ 2^26 and L < 2^19. The model checks
this bound and the denominator range on every fit.

Accuracy
~~~~~~~~

We compare φ and L with atan2 and log10 of the same integer estimate over
every estimate, all 2^32 pairs (re, im), in ``make lane-errors``. The largest
errors are:

- φ, 1.377 · 2^-16 turn, at (16387, 463);
- L, -3.13 · 2^-12 dB at (31731, 2329) and +1.98 · 2^-12 dB at (8804, 2388).

The model's self-test bounds them at 1.38 · 2^-16 turn and 3.13 · 2^-12 dB
(0.0008 dB). A fit is then within the error these bounds can cause through the
least-squares weights of its included positions, plus one output unit for the
rounding. For a full band that is about 1.5 units of delay, 2.2 of tilt, 3.3
of phase and 1.3 of level. The weights grow as fewer positions are included.
With subcarriers 0 and 1 alone the delay is within 2 · 1.38 · 2^8 + 1 = 708
units, and estimates of (2215, -18871) and (-17103, 1737) give 4,777,216
against 4,776,550.3 from atan2. The measured errors of the full-band and
narrow cases of the self-test are within 0.5 units. The estimates' own noise
is far larger than any of this.

The self-test covers a full band with a 1.8 µs delay and a 4 dB tilt, a narrow
channel (subcarriers 800 to 1279), an interior gap of 128 positions at 70 ns,
an all-excluded group of four, a zero estimate, full-scale and 40 dB channels,
saturation, n = 0, 1 and 2, and random channels.

Clocking, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~

Everything behind the port registers runs on a clock from ``pma_clock_gate``
with ``scan_en`` as its test enable. The enable is on while the synchronized
reset is low, while a step is at the ports, from ``est_first`` to ``est_last``,
while any stage holds a step, and while the solver runs or ``fit_valid`` is
high. Between passes the datapath clock stops.

``core_rst_n`` is registered once, and that flop is the synchronous reset of
the stage flags, the pass state, the solver sequence and the outputs.
Datapath registers have no reset, because ``est_first`` restarts every loop
and accumulator. The port registers have no reset either. A step is taken in
any cycle in which ``core_rst_n`` is high, including the first one after it
rises, and a step presented while it is low is dropped. A reset ends the pass
in progress and any solve, and gives no fit for them.

``scan_out`` is tied to 0 and ``scan_in`` is not read, since the flow
stitches the chains. ``test_mode`` is not read either, because the partition
has no asynchronous reset and its only clock gate takes ``scan_en`` as test
enable.

Interface checks
~~~~~~~~~~~~~~~~

Immediate assertions in the RTL check what the interface promises:

- ``est_first`` comes only outside a pass;
- every other step comes inside a pass, between ``est_first`` and
  ``est_last``;
- ``est_last`` comes on position 511 of its pass;
- a pass never ends while the fit of the previous one is being solved.

Verification
~~~~~~~~~~~~

``python3 model/fit_arith.py`` runs the self-test and exits with 1 on a
failure. It checks the tables against their formulas, the lanes against
atan2 and log10, and the fits against a floating-point least-squares fit of
the same data and against the channel that made the data. It was seen to fail
on a channel whose delay is too large for its gap.

``make lane-errors`` builds ``model/lane_errors.c``, a C copy of the lane
arithmetic, and runs it through ``model/lane_errors.py``. The C lanes must
equal the model's on 7,750 estimates, and must differ from them when one log
table entry is changed (``--corrupt``). The program then finds the largest
lane errors over every estimate, checks the y and x register bounds on each,
and fails when the self-test's bounds lie below the errors. It takes about six
minutes on four threads and is not part of CI.

Before the sums and the solver were pipelined as above, the RTL was compared
bit for bit with the model in a stand-alone simulation of ``pma_fit``. That
run had 952 passes of random channels with delay, tilt and noise, exclusion
patterns, garbage in excluded lanes, the corner cases above, back-to-back
passes, gaps between steps and between passes, and 134 core resets in
mid-pass, each followed by a step in the first cycle after reset. Every fit
matched. It has not been repeated on the current RTL.

The current RTL passes the top-level testbench, which compares every fit bit
for bit with the model. After the lanes and the band were pipelined for the
58% outline, the lanes (CORDIC, angle and log magnitude) were compared bit for
bit with the model in a stand-alone simulation of 66,786 estimates: every one
with \|re\| and \|im\| up to 40, all pairs of 15 corner values (0, ±1, ±2,
full scale, powers of two) and random estimates of every amplitude. All
matched. In a stand-alone full-band pass of ``pma_fit``, ``fit_valid`` came
three cycles later than on the RTL before the change, 356 cycles after
``est_last``, and the fit was unchanged. The six-pass stand-alone run and its four-state run
were made on the RTL before that change and have not been repeated, and no
stand-alone run has had a reset in mid-pass. In the project the partition is
tested where it stands, by the top-level testbench.
