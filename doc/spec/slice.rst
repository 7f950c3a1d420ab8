Slice
-----

Each of the four slices takes one lane of the probe stream, so slice ``k``
sees subcarrier ``4p + k`` at position ``p``. It accumulates the sums of its
512 positions into the macro of the measurement's slot, and when a measurement
is finished it reads them back once in a result pass and computes the mean
estimate, RxMER and pre-equalizer adjustment of every position. The ports and
their timing rules are in the "Probe analyzer interface", section "Partition
ports".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``pma_slice``
     - Reset register, the ``NUM_SLOTS`` slot macros, the macro port selection
       and the two bank read ports
   * - ``pma_slice_accum``
     - Input registers of the dispatch lane, probe power and the
       read-add-write of each pair of beats
   * - ``pma_slice_position``
     - Update of one position by one probe
   * - ``pma_slice_read_port``
     - Bank read mux and capture register of one reader, with its clock gate
   * - ``pma_slice_result``
     - Result pass pipeline, its clock gate and the ``res_`` and ``est_``
       output registers
   * - ``pma_slice_multiply``
     - Unsigned product over two cycles, four partial products and their sum
   * - ``pma_slice_normalize``
     - Leading-one normalization
   * - ``pma_slice_log2``
     - Base-2 logarithm with a 32-entry correction table
   * - ``pma_slice_reciprocal``, ``pma_slice_recip_seed``
     - Reciprocal of a normalized mantissa, with a generated 256-entry seed
       table
   * - ``pma_slice_divide``
     - Rounded division of a magnitude by the probe count
   * - ``pma_slice_peq_shift``
     - Scaling and saturation of a pre-equalizer product

Slot memories
~~~~~~~~~~~~~

The slice has one ``pma_sram_256x128`` per slot, ``NUM_SLOTS`` in all. They are
instances ``g_slot[k].u_sram`` of a generate loop, so the macro of slot ``k`` is
``g_slot[k].u_sram.u_macro``. A word holds two adjacent positions, position
``2w`` in the low half and ``2w + 1`` in the high half of word ``w``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Bits of a half
     - Field
     - Content
   * - ``[19:0]``
     - ``sum_re``
     - Sum of the derotated real parts, signed
   * - ``[39:20]``
     - ``sum_im``
     - Sum of the derotated imaginary parts, signed
   * - ``[63:40]``
     - ``power``
     - Sum of the rounded probe powers, unsigned, 0 for an excluded
       subcarrier

A macro serves accumulation or the result pass, whichever selects its slot in a
cycle. Both never select the same slot in one cycle, and an assertion checks
it. The write data bus is shared by all macros and comes from a register.

The macro output is valid only in the cycle after a read. Each reader
therefore has its own bank mux, an AND-OR of the six read buses with a
registered one-hot select, and a capture register right behind it. The capture
register is clocked through its own clock gate, opened only in the cycle after
a read, so the path from the macro through the mux ends on the register's data
pin with no enable logic. That path has a full cycle for the 218 ps access (240
ps with the 10% derate), the mux and the wiring over the macro row.

Accumulation
~~~~~~~~~~~~

The dispatch lane goes straight into the input registers. Beats come in pairs:
an even position on one cycle parity, and its odd position in the next cycle
or no beat at all. A pair reads its word once, adds both positions and writes
the word back three cycles after the read. Reads therefore fall on one parity
and writes on the other, so one single-port macro per slot is enough.

The read waits until the even beat has passed the power pipeline, because the
odd beat, one cycle behind, needs three cycles for its squares and rounding
before the add. The table counts cycles from the even beat at the slice ports,
and each row names the register that holds a beat in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Even beat
     - Odd beat
     - Slot macro
   * - 0
     - at the ports
     -
     -
   * - 1
     - input registers
     - at the ports
     -
   * - 2
     - clipped and derotated sample, partial squares
     - input registers
     -
   * - 3
     - square of each component
     - clipped and derotated sample, partial squares
     -
   * - 4
     - :math:`|y|^2` plus the rounding half
     - square of each component
     - read of word ``in_pos[8:1]``
   * - 5
     - rounded probe power
     - :math:`|y|^2` plus the rounding half
     - word through the bank mux into the capture register
   * - 6
     - held
     - rounded probe power
     - both positions added to the captured word
   * - 7
     -
     -
     - write

Normal operation follows these rules:

* The first probe of a measurement (``in_first``) writes without adding, so its
  pair skips the read.
* An excluded subcarrier is written as zero on every probe.
* When the odd beat of a pair is missing, the even half is written alone and
  the odd half keeps its old value. On a first probe the odd half is written as
  zero instead, since there is no old value. A missing odd beat ends the
  measurement in any case, so the choice is never seen in a result.
* A word is written seven cycles after its even beat. A later beat of the same
  word must not arrive before four cycles have passed, which a 512-beat symbol
  always meets, and an assertion watches for it.
* A result pass on a slot may reach the slice from the seventh cycle after the
  even beat of the slot's last pair, so that the last write is done before
  the first read of the pass. The macro assertion would catch an earlier
  start.

Both beats of a pair belong to one probe, so they carry the same slot, first
flag and power shift. The odd beat takes its first flag from the even beat.

Result pass
~~~~~~~~~~~

A result step reads nothing when it is odd. An even step reads word
``ctl_pos[8:1]`` of slot ``ctl_slot``, and the capture register keeps that word
until the next even step, so the odd step finds its half there even after a gap.
Steps may come in any cycle, one per cycle at most, but in position order with
each odd step after its even step.

Every ``ctl_`` input goes into a register first, and every ``res_`` and
``est_`` output comes from a register. The latencies are fixed, counted from
``ctl_valid`` at the slice ports:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Output
     - Latency in cycles
   * - ``est_valid`` and the other ``est_`` outputs
     - 13
   * - ``res_valid`` and the other ``res_`` outputs
     - 19

The stages below are numbered by the register that ends them, so stage 1 holds
the input registers and stage 19 the ``res_`` outputs. The pre-equalizer
chain is the longest, and the RxMER and the mean estimate run beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Pre-equalizer and common work
     - RxMER and mean estimate
   * - 1
     - input registers, read of even steps
     -
   * - 2
     - :math:`G N`
     -
   * - 3
     - :math:`G N` normalized, word captured
     -
   * - 4
     - half selected, magnitudes and signs of the sums
     - mean estimate starts (8 stages)
   * - 5
     - partial squares
     - :math:`N P`
   * - 6
     - :math:`S_{re}^2`, :math:`S_{im}^2`
     - :math:`N P 2^s`
   * - 7
     - :math:`A`
     - :math:`B`
   * - 8
     - :math:`A` normalized
     - :math:`B` normalized
   * - 9
     - reciprocal seed, shift :math:`k`
     - :math:`\lambda(A)`, :math:`\lambda(B)`
   * - 10, 11
     - seed error :math:`a r_0`
     - :math:`\lambda(A) - \lambda(B)`, times 12330
   * - 12
     - correction products
     - RxMER code
   * - 13
     - reciprocal :math:`r`
     - ``est_`` outputs
   * - 14, 15
     - :math:`g_m r`
     -
   * - 16, 17
     - :math:`q |S_{re}|`, :math:`q |S_{im}|`
     -
   * - 18
     - shift by :math:`k`, saturation
     -
   * - 19
     - rounding, sign, fixed codes, ``res_`` outputs
     -

The pipeline never stalls. Its registers behind stage 1 run on a gated clock
(``pma_clock_gate``), enabled while any step is in flight and during reset, so
the result datapath is quiet between passes.

Arithmetic
~~~~~~~~~~

The reference model (``slice_arith``) defines the slice arithmetic bit for bit,
and the RTL matches it exactly. This section states the same definition. Every
quantity is an integer, :math:`\lfloor x \rfloor` is the floor, and a position
holds the sums :math:`S = S_{re} + j S_{im}` and the power sum :math:`P`. A
measurement has :math:`N` probes (2 to 16), reference gain :math:`G` and power
shift :math:`s`.

Probe accumulation
^^^^^^^^^^^^^^^^^^

Each sample component is clipped to plus and minus 32767, so only -32768
changes. It is then derotated by the reference chip: a chip of 1 negates both
components, which gives :math:`y`. The probe power is

.. math::

   p = \max\left(1, \left\lfloor \frac{|y|^2 + 2^{s-1}}{2^s} \right\rfloor\right)
   \quad (s > 0), \qquad p = \max(1, |y|^2) \quad (s = 0).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Probe
     - ``sum_re``
     - ``sum_im``
     - ``power``
   * - excluded subcarrier
     - 0
     - 0
     - 0
   * - first probe
     - :math:`y_{re}`
     - :math:`y_{im}`
     - :math:`\min(p, 2^{24} - 1)`
   * - later probe
     - :math:`S_{re} + y_{re}`
     - :math:`S_{im} + y_{im}`
     - :math:`\min(P + p, 2^{24} - 1)`

The sums need no saturation, because 16 clipped samples add up to at most
524,272 in magnitude, below :math:`2^{19}`. A zero power field therefore marks
an excluded subcarrier, and every included one holds at least 1.

Mean estimate
^^^^^^^^^^^^^

Each component of the estimate is :math:`S/N` rounded to nearest, with ties
away from zero:

.. math::

   \hat m = \operatorname{sgn}(S) \left\lfloor \frac{|S| + \lfloor N/2 \rfloor}{N} \right\rfloor .

It is computed by restoring division with 15 quotient bits, which is exact
because :math:`|S| \le 32767 N`. An excluded subcarrier gives 0.

RxMER
^^^^^

With the exact mean :math:`m = S/N` and the unbiased noise
:math:`\sigma^2 = (P 2^s - |S|^2/N)/(N-1)`, the ratio is

.. math::

   \frac{|m|^2}{\sigma^2} = \frac{(N-1) A}{N B}, \qquad
   A = S_{re}^2 + S_{im}^2, \qquad B = N P 2^s - A .

Both :math:`A` and :math:`B` are below :math:`2^{39}`, and :math:`B` is exact,
so a high RxMER is not lost in the difference. The code is taken from the
first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - RxMER code
   * - :math:`P = 0`
     - 255 (excluded)
   * - :math:`B \le 0`
     - 254
   * - :math:`A = 0`
     - 0
   * - otherwise
     - :math:`\min(254, \max(0, \lfloor (12330 (\lambda(A) - \lambda(B)) + 1024 C_N + 2^{19}) / 2^{20} \rfloor))`

The logarithm :math:`\lambda(x)` is :math:`\log_2 x` in units of
:math:`2^{-10}`. With :math:`e = \lfloor \log_2 x \rfloor` and :math:`f` the 10
bits below the leading one of :math:`x`,

.. math::

   \lambda(x) = 1024 e + f + T\left[\lfloor f/32 \rfloor\right], \qquad
   T[i] = \operatorname{round}\left(1024 \left(\log_2(1 + c_i) - c_i\right)\right), \quad c_i = \frac{2i + 1}{64} .

:math:`T` has 32 entries (4 to 88). The other constants are
:math:`12330 = \operatorname{round}(1024 \cdot 40 \log_{10} 2)` and
:math:`C_N = \operatorname{round}(1024 \cdot 40 \log_{10}((N-1)/N))`, from
-12330 at :math:`N = 2` to -1148 at :math:`N = 16`. The code is in quarter dB,
so 254 stands for 63.5 dB.

Pre-equalizer
^^^^^^^^^^^^^

The adjustment is :math:`8192\, G\, m^* / |m|^2 = 8192\, G N S^* / A`, so it
needs one reciprocal of :math:`A` per subcarrier:

#. Normalize :math:`A`: :math:`e = \lfloor \log_2 A \rfloor` and
   :math:`a = \lfloor A\, 2^{23 - e} \rfloor`, so :math:`2^{23} \le a < 2^{24}`.
#. Seed: :math:`r_0 = R[i]` with :math:`i` the eight bits below the leading
   one of :math:`a` and :math:`R[i] = \operatorname{round}(2^{12}/(1 + (i + 0.5)/256))`,
   256 entries from 4088 to 2050.
#. One Newton-Raphson step: :math:`d = \lfloor a r_0 / 2^{12} \rfloor - 2^{23}`
   and :math:`r = \lfloor (2^{23} r_0 - r_0 d) / 2^{14} \rfloor`, so that
   :math:`r \approx 2^{44}/a` and :math:`2^{20} - 1 \le r < 2^{21}`.
#. Normalize the gain: :math:`g = \lfloor \log_2 (GN) \rfloor` and
   :math:`g_m = GN\, 2^{19 - g}` (0 when :math:`G = 0`), then
   :math:`q = \lfloor g_m r / 2^{20} \rfloor` and :math:`k = e + 7 - g`.
#. For each magnitude :math:`c` of :math:`S_{re}` and :math:`S_{im}`, with
   :math:`u = q c`: :math:`v = \min(32767, \lfloor (\lfloor 2u / 2^k \rfloor + 1)/2 \rfloor)`
   for :math:`k \ge 0`, and :math:`v = 32767` for :math:`k < 0` (0 when
   :math:`u = 0`).
#. ``peq_i`` is :math:`v_{re}` with the sign of :math:`S_{re}`, and ``peq_q`` is
   :math:`v_{im}` with the opposite sign of :math:`S_{im}`.

The step keeps :math:`|d| < 2^{15}`, so the hardware takes :math:`d` from 16
bits of the product. The model checks the bound. The seed table is generated
from the model's list, because 256 entries are too many to keep by hand.

Zero sums (:math:`A = 0`) give (32767, 0), and an excluded subcarrier gives
``16'h8000`` in both components.

The saturation flag is set for an included subcarrier whose power sum is
:math:`2^{24} - 1`.

Accuracy
^^^^^^^^

The model's self-test (run the model as a script) measures the approximations
against floating point and exact fractions computed from the same integer sums,
over random measurements of 2 to 16 probes, all gains and noise levels, random
field values, and every 16-bit reciprocal mantissa:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - Measured error
     - Bound held by the self-test
   * - RxMER before rounding to a code
     - 0.18 code
     - 0.25 code
   * - RxMER code
     - 1 code
     - 1 code of :math:`\operatorname{round}(40 \log_{10}(|m|^2/\sigma^2))`
   * - pre-equalizer
     - 0.57 LSB
     - 2 LSB of the exact value, saturated
   * - reciprocal :math:`r`
     - :math:`4.4 \times 10^{-6}` relative
     - :math:`2^{-17}` relative
   * - mean estimate
     - exact
     - exact

Because the error before rounding stays below half a code, the code is never
more than one step from the rounded floating-point value.

Supported range
^^^^^^^^^^^^^^^

The sums are exact, so the power rounding and the 24-bit power field set the
range. The power shift (see the "Probe analyzer interface", section "Probe
reference") makes
:math:`2^{L-1} < 2 N G^2 \le 2^L` with :math:`s = L - 24` unless it is clamped,
so that

.. math::

   2^{22} < \frac{N G^2}{2^s} \le 2^{23} .

We draw the following from it.

* Headroom. The power sum saturates when the mean :math:`|y|^2` over the
  probes reaches :math:`(2^{24} - 1) 2^s / N`, which lies between just under
  :math:`2 G^2` (where :math:`N G^2 / 2^s = 2^{23}`) and :math:`4 G^2`. Signals
  about 3 to 6 dB above the reference gain set ``res_sat``. For example, with
  :math:`N = 2`, :math:`G = 4096` and :math:`s = 2`, two probes of
  :math:`|y|^2 = 2 G^2` add 8,388,608 each and saturate. At :math:`s = 11` even
  full-scale samples stay below the limit (16 probes give 16,776,192). At
  :math:`s = 0`
  (:math:`G \le 2896/\sqrt{N}`) the power is exact.
* Rounding floor. Each probe's power is off by at most half a unit of
  :math:`2^s`, so the noise estimate is off by at most
  :math:`N 2^{s-1} / (N - 1)`. Relative to the signal :math:`G^2` this is at
  most :math:`N^2 / ((N - 1) 2^{23})`, that is -63.2 dB at :math:`N = 2` and
  -56.9 dB at :math:`N = 16`.
* Guaranteed range. The code stays within one step (0.25 dB, a 6% error in
  :math:`\sigma^2`) of the value from exact power sums up to 12.2 dB below
  that floor, that is up to 51.0 dB at :math:`N = 2` and 44.7 dB at
  :math:`N = 16`.
* Typical range. The rounding errors of noisy probes are close to uniform and
  partly cancel, with a standard deviation of :math:`2^s \sqrt{N/12}` in the
  power sum. The typical floor is then -67.1 dB at :math:`N = 2` and -65.3 dB
  at :math:`N = 16`, and one-step accuracy holds up to about 55 dB and 53 dB.
* Above the floor the code still rises with the true RxMER, and the top code
  of 63.5 dB is reached only when the estimated noise is that small.

As an example, take a signal 18 dB below full scale (:math:`G = 4038`) with
two probes, samples 4065 and 4012 and :math:`Q = 0`. The shift is
:math:`s = 2`, the power sum is 4,131,056 + 4,024,036 = 8,155,092, and
:math:`S = 8077`. Then :math:`A = 65{,}237{,}929` and :math:`B = 2807`
(2809 with exact powers), so the ratio is 11,621 or 40.65 dB, and the code is
163. With a fixed shift of 11 the same samples would give :math:`B = -937` and
the top code.

Reset, clocking and test
~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is registered once in the slice, and that register is the
synchronous reset of every control register and of the ``res_`` and ``est_``
outputs, which are all 0 in reset. Datapath registers have no reset. The gated
result clock runs during reset, so the reset reaches its registers.

The slice has three clock gates: one for the result pipeline and one for each
capture register. All three take ``scan_en`` as their test enable. ``scan_out``
is tied to zero and ``scan_in`` is left unread in the RTL, because the flow
stitches the four chains. ``test_mode`` is not needed and is left unread.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Promise of the interface it checks
   * - no read and write of accumulation in one cycle
     - even beats come on one cycle parity
   * - odd beat without its even beat, odd beat of another probe
     - an odd position follows its even position in the next cycle
   * - even beat directly after an even beat
     - a pair is closed by its odd beat or by a null beat
   * - read of a word whose write is still in flight
     - a word is read once per symbol
   * - accumulation and result pass on one slot macro
     - a result pass reads only a finished slot

Timing and size
~~~~~~~~~~~~~~~

The stages were cut from trial synthesis with the ASAP7 slow libraries. Yosys
and ABC map to about 35 to 60 ps per gate at the slow corner, and a 16x16
multiplier lands near 900 ps, which leaves no room for wiring in a 980 ps
cycle. We therefore keep every product to about 12x12 bits per cycle
(``pma_slice_multiply`` splits both operands) and give the power rounding, the
normalizations and the reciprocal steps their own stages. The ``res_`` latency
is 19 cycles as a result, and the slice holds about 3,500 registers.

* Trial synthesis with the flow's settings (LVT and RVT, speed script) gives
  about 28,200 cells and 8 macros. Before placement, at 980 ps with 5% derate
  and 30 ps uncertainty, the worst slack is -60 to -110 ps, which moves by
  about 50 ps between ABC runs on nearly the same RTL. With Booth multipliers (``synth -booth``) it is about
  32,200 cells and the worst slack is -2 ps.
* A plain ``synth`` and ``abc`` on the RVT slow libraries gives about 23,100
  cells. The estimate of 21,000 cells did not allow for the extra stages.
* The deepest stages are the partial products of the pre-equalizer and scale
  multiplies, the accumulation add and write data, and :math:`B`. The B0
  period of 941 ps is not met before placement, and the known paths are those
  stages.
