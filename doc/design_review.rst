Design review
=============

The plan was reviewed against the requirements before any design work. Each
finding is a concrete failing case, and its fix is now part of "Probe analyzer
specification". Every case is covered by a testbench run or a flow run.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A channel with an excluded band was accumulated with its mask, but the
       result pass could not tell excluded positions, so the fit took phase and
       log magnitude of zero estimates.
     - high
     - Excluded positions are written as zero and included power is floored at
       1, so a zero power field marks exclusion. Every result and estimate
       carries an include bit, and the fit leaves excluded positions out.
     - ``exclusion``
   * - 2
     - Full-scale samples over 16 probes overflowed a 64-bit position holding
       three exact sums.
     - high
     - Fields of 20, 20 and 24 bits, samples clipped to plus and minus 32767,
       power rounded, at most 16 probes.
     - ``saturation``
   * - 3
     - With one domain of the receive FIFO reset, the core popped entries 16
       writes old, and ``ing_ready`` stayed high into a reader held in reset.
     - high
     - Either reset empties both sides of the FIFO, each side leaves reset on
       its own clock, and ``ing_ready`` is low until both are out (see also 11
       and 15).
     - ``rx_reset``, ``core_reset``
   * - 4
     - A context or mask write in mid-measurement left the old slot
       accumulating for ever, or mixed sums taken with two masks.
     - high
     - The slot copies its configuration at the first probe. A context write to
       the owning modem, or a mask write to its channel, ends the measurement
       with ``ABORTED``.
     - ``config``
   * - 5
     - A symbol cut after beat 510 paired the next symbol's first beat with the
       old one, and a probe landed in another modem's slot.
     - high
     - A valid bit on every dispatched beat and a position check in the parser.
       A cut symbol is closed with a null beat and its measurement aborted.
     - ``framing``
   * - 6
     - The 182 x 96 um slice had its rows at 43% instead of 52%, mostly in
       macro channels, while its 12 um datapath band needed about 113% after
       scan and repair.
     - high
     - Mirrored macro pairs on four shared 6 um channels and a 20 um south band,
       about 158 x 104 um.
     - placement of the slice, with our floorplan check
   * - 7
     - One probe gives zero noise, and two probes read 3.0 dB high.
     - medium
     - Probe count 2 to 16, and the noise scaled by N/(N-1).
     - ``counts``
   * - 8
     - One modem probed on two channels accumulated both into one slot.
     - medium
     - A slot is owned by channel and modem, and a probe from the other channel
       is dropped and counted.
     - ``slots``
   * - 9
     - Thirty-two mask writes during one 642-beat result packet filled the
       response queue, and the parser stopped the probe stream.
     - medium
     - A queue of 8 responses, and at most 8 configuration packets outstanding
       in the interface.
     - ``backpressure``
   * - 10
     - The cell ceilings are twice the estimates, and the B0 period is bound by
       no limit.
     - not taken
     - Synthesis settings alone move the count by half, so the ceilings stay
       and the planned size is held by the reported cell counts. B0's 941 ps is
       a goal in its own sign-off configuration, because the A0 clock entry
       binds first.
     - B0 configuration at the ECO stage

Further cases
-------------

Five further cases were found by reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 11
     - A receive reset alone reached running core flops of the FIFO without
       synchronization, and the write pointer could clear while the core still
       read, so old entries were popped again.
     - high
     - The core side synchronizes the assertion as well as the release, stops
       reading and clears on one core edge. The receive side clears its write
       pointer only after the core side has acknowledged.
     - ``rx_reset``
   * - 12
     - A context write for a modem in its result pass freed the slot while the
       pass still read its macro, and a new probe could accumulate into it.
     - high
     - A context write ends only accumulating or finished measurements. A
       draining one completes, and the response reports ``COMPLETING``.
     - ``config``
   * - 13
     - The top's IR analysis loaded its own cells and macros but not the four
       slices and the fit engine, so the drop on the top grid read low.
     - medium
     - The top's IR run loads each partition instance with its total power from
       partition sign-off, spread over its supply pins, and fails with a
       partition unloaded. Open until the IR runs exist.
     - IR analysis of the top
   * - 14
     - Two probes at 4065 and 4012 (40.6 dB) with power rounded at a fixed
       shift of 11 gave negative noise, and the position read the top RxMER
       code.
     - high
     - A power shift per measurement (0 to 11), from the reference gain and the
       probe count.
     - ``counts``
   * - 15
     - A core reset alone dropped ``ing_ready`` at once, asynchronously to
       ``rx_clk``, while the upstream interface kept running.
     - high
     - ``ing_ready`` falls on an ``rx_clk`` edge from a synchronizer, within
       four ``rx_clk`` cycles.
     - ``core_reset``
