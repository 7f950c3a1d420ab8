Measurement control and results
-------------------------------

Three units of the top sit between the receive side and the result stream.
The measurement controller (``pma_meas_ctrl``) owns the slot states, decides
for each probe symbol whether it is accumulated, answers the configuration
unit, and issues the result passes. The dispatch unit (``pma_dispatch``)
registers each beat with that decision and repeats it to the four slices, and
it carries the result steps along the same path. The formatter
(``pma_formatter``) collects the slices' results in the result buffer, holds
the response queue, and assembles the packets of "Probe analyzer interface".

The controller and the dispatch unit are placed in the west strip beside the
parser. The formatter is at the south end of the east strip, next to the result
pins, so every signal between it and the controller is registered at both ends.

Slot states
~~~~~~~~~~~

Each of the ``NUM_SLOTS`` slots has a state, an owner ``{channel, modem}``,
copies of the context entry's count, gain, power shift and tag, and a count of
the probes done. The copies are taken at the first probe and the measurement
uses only them. They sit behind one clock gate per slot, opened by the first
probe.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - State
     - Event
     - Next state
     - Response
   * - idle
     - accepted header (first probe): owner and copies taken, probes done 0
     - accumulating
     -
   * - accumulating
     - symbol end, probes done + 1 < count
     - accumulating
     -
   * - accumulating
     - symbol end, probes done + 1 = count
     - finished
     -
   * - accumulating
     - symbol end with ``beat_abort``
     - idle
     -
   * - accumulating
     - context write for the owning modem
     - idle
     - ``ABORTED``
   * - accumulating
     - mask write for the owning channel
     - idle
     - ``ABORTED``
   * - finished
     - pass start (oldest finished slot)
     - draining
     -
   * - finished
     - context write for the owning modem
     - idle
     - ``ABORTED``
   * - draining
     - context write for the owning modem
     - draining
     - ``COMPLETING``
   * - draining
     - trailer entered the output stage (3 cycles earlier)
     - idle
     -

A mask write leaves finished and draining slots alone. An ended measurement
sends no packet.

Probe decisions
~~~~~~~~~~~~~~~

The decision is made in cycle 2 of the context-switch budget, the cycle in
which ``pma_front`` presents ``hdr_valid`` together with beat 0. It is formed
combinationally from the header and the slot table and registered with beat 0
in the dispatch unit in cycle 3. A symbol is accepted when all of these hold:

- ``hdr_enable`` is set;
- ``hdr_slot`` names a slot (a slot number of ``NUM_SLOTS`` or more matches none);
- the slot is idle, or it is accumulating and owned by ``{hdr_chan, hdr_modem}``.

Otherwise the symbol is dropped and ``drop_count`` counts it. A probe into an
idle slot is the first probe of a new measurement. The decision, the slot, the
first flag and the power shift are held for the rest of the symbol. For a first
probe the shift is ``hdr_shift``, otherwise the slot's copy.

The dispatch unit sends every beat of the symbol with that decision. Lane
``k`` goes to slice ``k``:

- ``in_valid`` is ``beat_valid`` and not ``beat_null`` and accepted;
- ``in_i`` and ``in_q`` are the upper and lower 16 bits of lane ``k`` of
  ``beat_data``;
- ``in_chip`` and ``in_excl`` are bit ``k`` of ``beat_chip`` and ``beat_excl``;
- ``in_pos``, ``in_slot``, ``in_first`` and ``in_shift`` are shared.

At ``beat_end`` the controller counts the probe, and at the count the slot is
finished. With ``beat_abort`` an accepted symbol returns its slot to idle and
``abort_count`` counts the measurement. A dropped symbol that is cut changes
nothing.

Configuration events
~~~~~~~~~~~~~~~~~~~~

``cfg_ctx_valid`` and ``cfg_mask_valid`` are registered and taken in the next
cycle. A symbol end in the cycle in which the event appears is therefore taken
first, as it is first in the stream. The front sends no event before the end of
the symbol that precedes it, and no header while an event is unanswered, so no
other event meets one in the slot table. A pass does not start in the cycle in
which an event is taken, so a context write and the pass start never change
one slot in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Event
     - Slots affected
     - ``cfg_done_status``, ``cfg_done_slot``
   * - context, modem M
     - accumulating or finished slots owned by M on any channel go to idle
     - ``ABORTED``, lowest such slot
   * - context, modem M
     - none of the above, but a draining slot owned by M
     - ``COMPLETING``, lowest such slot
   * - context, modem M
     - none
     - ``OK``, 0
   * - mask, channel C
     - accumulating slots owned by C go to idle
     - ``ABORTED``, lowest such slot, or ``OK``, 0

``cfg_done_valid`` is a single pulse two cycles after the event. ``abort_count``
counts every slot that an event ends.

A modem owns at most one slot that is not draining, because a context write
ends that measurement before the modem can move to another slot, and a probe
on another channel is dropped. It may own further slots that are draining.

Event counters
~~~~~~~~~~~~~~

``drop_count`` and ``abort_count`` are 32-bit counters that hold at
2^32 - 1. Events are registered before they are counted. A dropped symbol is on
``drop_count`` two cycles after its header, and an ended measurement is on
``abort_count`` three cycles after the cycle in which it was ended. A
``cnt_clear`` pulse sets a counter to the increment of that cycle, so no event
is lost, and the front captures the counters in the cycle of the pulse.

Each counter is cut into bytes. The low byte adds the increment (up to
``NUM_SLOTS``) and each upper byte increments on the carry of the bytes below,
which it takes from a registered all-ones flag. No carry ripples across more
than a byte in a cycle, and the 32-bit saturation is an AND of three flags.

Result passes
~~~~~~~~~~~~~

One finished slot is drained at a time, the oldest first. The controller keeps
a bit for each pair of slots that records which one finished first, and the
oldest finished slot is the one that no other finished slot precedes. A pass
starts when:

- a slot is finished;
- the previous pass has issued all of its steps;
- no configuration event is taken in that cycle;
- at least 7 cycles have passed since the last symbol end that finished a slot.

The last rule puts the first step, which leaves the controller the cycle after
the start, at least 8 cycles after the symbol end. Beats and steps take the
same two registers to the slices, so a slice sees the first step of a pass at
least 8 cycles after the last beat of that slot. The slice needs 7 cycles
after the even beat of the last pair, as section "Slice" states.

At the start the slot becomes draining and the controller registers the
slot's copies. The formatter takes them as the header of the packet. Then the
controller issues the 512 steps, ``ctl_pos`` 0 to 511 with ``ctl_first`` on 0
and ``ctl_last`` on 511, at most one per cycle and only while it holds a
credit. ``ctl_slot``, ``ctl_count``, ``ctl_gain`` and ``ctl_shift`` are the
slot's copies. The slot is idle again when the formatter reports that the
trailer has entered the output stage.

Two passes can be open at the formatter at once: one waiting for its trailer
and the next one issuing. A third cannot start, because a pass can issue only
as many steps as the buffer holds before the packet ahead of it has left, and
the buffer holds fewer than 512. For the same reason the formatter needs only
one header register, one fit register and one saturation flag for the pass
that is waiting.

Step credit and result buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller starts with one credit for each entry of the result buffer. A
step takes a credit when it is issued, and the credit comes back when the
formatter removes the step's entry from the buffer. No step is issued without
a credit, so the buffer never overflows, and no stall crosses a partition. The
slices' pipelines never stall.

We count the credit loop from the cycle in which a step is issued to the first
cycle in which its credit can be spent again. With a slice ``res_`` latency of
L cycles it is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Dispatch register and repeater register
     - 2
   * - Slice, ``ctl_valid`` to ``res_valid`` at its ports
     - L
   * - Formatter input register
     - 1
   * - Buffer entry written, then read out by the packet assembly
     - 1
   * - Credit register in the formatter
     - 1
   * - Credit register in the controller
     - 1
   * - Credit counter
     - 1
   * - Round trip
     - L + 7

With L = 19, the slice's latency in section "Slice", the round trip is 26
cycles. The buffer has 26 entries, so the controller can issue a step in every
cycle while the output is free. The interface allows L up to 24, a round trip
of 31 cycles. The output needs only 0.8 steps per cycle, because a packet
carries 640 body beats for 512 steps, and 0.8 x 31 = 24.8 entries keep it
busy. The 26 entries therefore keep the output at full rate for any latency up
to 24, and only the first steps of a pass wait.

An entry holds one step, the four slices' RxMER codes (32 bits) and
pre-equalizer values (128 bits). The buffer is 26 x 160 flops behind one clock
gate per entry, with ``scan_en`` as the test enable, and it is read through an
AND-OR of a one-hot read pointer. Its depth is the constant ``RESULT_DEPTH``
in ``pma_top``, which follows the slice latency.

Packet assembly
~~~~~~~~~~~~~~~

Between packets the formatter sends a waiting response first, then a waiting
pass header. A response is one beat with ``res_tlast``. A result packet is:

1. the header beat, built from the pass copies;
2. for each group of 16 subcarriers, four pre-equalizer beats, one per step,
   and then the RxMER beat of the four steps;
3. the trailer, which waits for ``fit_valid``, with ``res_tlast``.

The trailer's ``included`` field is ``fit_count``, and ``saturated`` is the OR of
``res_sat`` over the pass's included subcarriers, gathered as the results
arrive. The fit fields are copied from the fit engine. The step's entry leaves
the buffer with its pre-equalizer beat, except for the fourth step of a group,
whose entry stays until its RxMER beat. Only the first three steps' RxMER codes
are therefore kept aside.

The response queue holds 8 responses of 124 bits, the kind being constant, in
flops behind one clock gate per entry. ``rsp_ready`` is a register and is low
while the queue is full.

The output stage is a skid buffer of two registers. ``res_tdata``,
``res_tvalid`` and ``res_tlast`` come straight from the first one, and the
assembly sees only whether the second is empty, which is a register. Nothing
but the skid buffer depends on ``res_tready``.

Each unit registers the synchronized core reset once, so ``res_tvalid`` and
``rsp_ready`` fall on the second ``core_clk`` edge after ``core_rst_n`` is
asserted. The slot table, the queues and the counters restart empty, and the
credits full.

Latencies
~~~~~~~~~

Cycles are counted as in the context-switch budget for the beat stream, and
from the named event otherwise. Each figure assumes that the output stage is
free and nothing else is waiting.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - From, to
     - Cycles
   * - Header and beat 0 at the front, decision formed
     - cycle 2
   * - Beat and decision in the dispatch register
     - cycle 3
   * - Repeater register, at the slice ports
     - cycle 4
   * - Slice input registers
     - cycle 5
   * - Configuration event to ``cfg_done_valid``
     - 2
   * - Header of a dropped symbol to ``drop_count``
     - 2
   * - Symbol end or taken configuration event to ``abort_count``
     - 3
   * - Symbol end that finishes a slot to its pass start, at least
     - 7
   * - Symbol end to the first step of the pass, at least
     - 8
   * - Pass start to the header beat on ``res_tdata``
     - 3
   * - Step issued to ``ctl_valid`` at the slice ports
     - 2
   * - Step issued to its pre-equalizer beat on ``res_tdata``
     - L + 5 (24)
   * - ``fit_valid`` to the trailer on ``res_tdata``
     - 2
   * - Trailer in the output stage to the slot idle
     - 3
   * - Response accepted on ``rsp_valid`` to ``res_tdata``
     - 2

Result throughput
~~~~~~~~~~~~~~~~~

The body of a packet follows its header with almost no gap, because the
buffer keeps the output busy. The trailer waits for the fit, and the next
packet's header cannot pass it. When finished slots wait, a packet therefore
starts about 630 + F cycles after the one before, where F is the fit
latency from ``est_last`` at the fit engine. The fit engine's F is 356 cycles
(section "Fit engine"), which gives about 986 cycles, and the fastest
measurement (two probes of 520 cycles) takes 1,040 cycles, so the results
keep up. Even the 400 cycles that the interface allows would give about 1,030
cycles.

Checks in the RTL
~~~~~~~~~~~~~~~~~

Immediate assertions, which synthesis removes, check that:

- the result buffer never overflows, and the header register, fit register and
  saturation flag are never overwritten while a packet still needs them;
- ``res_tvalid``, ``res_tdata`` and ``res_tlast`` hold while ``res_tready`` is
  low (AXI4-Stream);
- the four slices' ``res_valid`` agree;
- a configuration event, a header and a symbol end follow the front's order:
  no header or second event while an event is unanswered, no symbol end after
  an event taken in the same cycle, no header and symbol end together;
- an accepted symbol's end finds its slot accumulating, and a trailer report
  names a draining slot.

Size
~~~~

A trial synthesis with Yosys and ABC on the kit's SS RVT libraries, before
scan insertion and repair, gives the figures below. They are estimates for
unplaced logic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - ``pma_meas_ctrl``
     - 2,418
     - 680
   * - ``pma_dispatch``
     - 398
     - 393
   * - ``pma_formatter``
     - 9,590
     - 5,918
   * - Total
     - 12,406
     - 6,991

The result buffer (4,160 flops) and the response queue (992 flops) make up
most of it.
