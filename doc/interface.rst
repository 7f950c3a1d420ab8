Probe analyzer interface
========================

This note specifies what is seen at the ports of ``pma_top`` and at the ports of
its two hardened partitions, ``pma_slice`` and ``pma_fit``. The arithmetic
behind the result fields is in the specification, sections "Slice" and "Fit engine". A
testbench that drives the ports as described here and compares against the
reference model needs nothing else.

Every port is registered inside its level. An input goes straight to a flop
and an output comes straight from a flop.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - 1
     - in
     - Core clock, 980 ps in A0 and 941 ps in B0.
   * - ``rx_clk``
     - 1
     - in
     - Receive clock, 819.2 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - 1
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``rx_rst_n``
     - 1
     - in
     - Receive reset, active low, asserted asynchronously.
   * - ``ing_valid``
     - 1
     - in
     - Ingress beat valid (``rx_clk``).
   * - ``ing_ready``
     - 1
     - out
     - Ingress ready. A beat is taken on an ``rx_clk`` edge with both high.
   * - ``ing_data``
     - 128
     - in
     - Four subcarriers of a probe beat, or configuration payload.
   * - ``ing_chan``
     - 5
     - in
     - Upstream channel, 0 to 31.
   * - ``ing_modem``
     - 11
     - in
     - Modem index, 0 to 2047. Mask packets carry the mask word here.
   * - ``ing_pos``
     - 9
     - in
     - Beat position in a probe symbol, 0 to 511. Configuration beats carry
       their beat index and tag here.
   * - ``ing_type``
     - 3
     - in
     - Beat type, see below.
   * - ``res_tdata``
     - 128
     - out
     - Result stream data (AXI4-Stream, ``core_clk``).
   * - ``res_tvalid``
     - 1
     - out
     - Result stream valid.
   * - ``res_tlast``
     - 1
     - out
     - Last beat of a packet.
   * - ``res_tready``
     - 1
     - in
     - Result stream ready.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - 1
     - in
     - Test mode. Held at 0 in functional operation.
   * - ``scan_in``
     - 33
     - in
     - One input per scan chain.
   * - ``scan_out``
     - 33
     - out
     - One output per scan chain.

The ingress follows valid/ready rules: ``ing_valid`` and the sideband must hold
until the beat is taken, and ``ing_ready`` may fall at any ``rx_clk`` edge. The
result stream follows AXI4-Stream rules: once ``res_tvalid`` is high, it and
``res_tdata`` and ``res_tlast`` hold until a ``core_clk`` edge with
``res_tready`` high.

``rx_clk`` must stay below twice the ``core_clk`` frequency, because the
receive FIFO needs two ``core_clk`` periods to be shorter than four ``rx_clk``
periods. A faster ``rx_clk`` corrupts the data of accepted beats.

Ingress beats
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - ``ing_type``
     - Name
     - Meaning
   * - 0
     - probe
     - One beat of a probe symbol. ``ing_pos`` is the beat position, and lane
       ``k`` of ``ing_data`` holds subcarrier ``4 * ing_pos + k``.
   * - 1
     - context
     - Configuration: writes the context entry of modem ``ing_modem``. One beat.
   * - 2
     - mask
     - Configuration: writes one exclusion mask word of channel ``ing_chan``.
       Two beats.
   * - 3
     - status
     - Configuration: reads the event counters. One beat.
   * - 4 to 7
     - reserved
     - Discarded and counted as framing errors. No response.

Lane ``k`` of a probe beat is ``ing_data[32k+31:32k]``, with I in the upper 16
bits and Q in the lower 16 bits, both signed two's complement.

A probe symbol is 512 probe beats of one ``{ing_chan, ing_modem}`` with
positions 0 to 511 in order. Between symbols any number of configuration
packets may pass. The parser checks each beat against the symbol in progress:

- A beat whose position is not the next one, whose type is not probe, or whose
  channel or modem differ, ends the symbol in progress. The measurement that
  the symbol belonged to is aborted, and the beat is parsed again as the start
  of a new packet. An early first beat (position 0 inside a symbol) is one case
  of this rule.
- A probe beat with a position other than 0 outside a symbol is discarded and
  counted as a framing error.
- A reset of the receive domain alone ends the symbol in progress in the same
  way.

Configuration packets
---------------------

Every configuration beat carries an 8-bit tag in ``ing_pos[7:0]``, which the
response echoes. ``ing_pos[8]`` is the beat index within a mask packet (0 for
the first beat, 1 for the second), and is ignored in a context or status beat.
Fields not listed are ignored.

Context packet (type 1), one beat:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Meaning
   * - enable
     - ``ing_data[0]``
     - The modem is measured. With 0, its probes are dropped.
   * - slot
     - ``ing_data[4:1]``
     - Measurement slot, 0 to ``NUM_SLOTS`` - 1 (6 slots).
   * - count
     - ``ing_data[9:5]``
     - Probes per measurement, 2 to 16.
   * - gain
     - ``ing_data[25:10]``
     - Reference gain G: the expected received amplitude of an ideal channel,
       in sample units, unsigned.

A count outside 2 to 16 or a slot outside the slot range is rejected with status
``BAD_COUNT`` or ``BAD_SLOT``, and the entry is not written. Otherwise the entry
is written with the fields above, the tag, and the power shift that the
specification derives from G and the count.

Mask packet (type 2), two beats:

- both beats carry the same ``ing_chan``, the same tag, and the mask word index
  ``w`` (0 to 7) in ``ing_modem[2:0]``, while ``ing_modem[10:3]`` may differ;
- the first beat (``ing_pos[8]`` = 0) holds mask bits 127 to 0 and the second
  (``ing_pos[8]`` = 1) holds bits 255 to 128.

Bit ``b`` of word ``w`` of channel ``c`` is subcarrier ``256 * w + b`` of that
channel, and a 1 excludes it. A first beat that is not followed directly by its
second beat gives a ``BAD_FRAME`` response, the word is not written, and the
beat that broke the pair is parsed again as the start of a new packet. A second
beat without a first gives a ``BAD_FRAME`` response as well. A broken mask packet
is reported by its response only and is not counted as a framing error.

Status packet (type 3), one beat: ``ing_data[0]`` set clears the counters after
they are read.

At most 8 configuration packets may be outstanding without their responses.
The analyzer holds ``ing_ready`` low rather than drop a response.

Responses
---------

Each configuration packet gets one single-beat response packet (``res_tlast``
high). Responses are sent in the order of their packets, between result
packets. Bits that no field below names are 0, here and in result
packets.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Meaning
   * - kind
     - ``[127:124]``
     - ``4'hC``
   * - type
     - ``[123:121]``
     - Type of the request.
   * - chan
     - ``[120:116]``
     - ``ing_chan`` of the request.
   * - modem
     - ``[115:105]``
     - ``ing_modem`` of the request, of the first beat for a mask packet.
   * - tag
     - ``[104:97]``
     - Tag of the request.
   * - status
     - ``[96:93]``
     - See below.
   * - slot
     - ``[92:89]``
     - Slot of the measurement that the request ended or met, else 0.
   * - framing errors
     - ``[87:64]``
     - Status packet only: framing errors counted, saturating.
   * - dropped probes
     - ``[63:32]``
     - Status packet only: probe symbols dropped, saturating.
   * - aborted
     - ``[31:0]``
     - Status packet only: measurements aborted, saturating.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Done, and no measurement was affected.
   * - 1
     - ``ABORTED``
     - Done. A measurement of this modem (context) or on this channel (mask)
       was ended and its slot returned to idle. For a mask write, ``slot`` is
       the lowest such slot.
   * - 2
     - ``COMPLETING``
     - Context write done. The modem's measurement was already in its result
       pass, which completes and is sent.
   * - 3
     - ``BAD_COUNT``
     - Rejected, not written.
   * - 4
     - ``BAD_SLOT``
     - Rejected, not written.
   * - 5
     - ``BAD_FRAME``
     - Mask packet broken, not written.

Measurements
------------

A probe symbol is dropped, and counted, when the modem's entry is not enabled,
when its slot is finished or draining, or when its slot is owned by another
``{channel, modem}``. Otherwise it is accumulated. A probe into an idle slot is
the first probe of a new measurement: the slot takes the channel, modem, count,
gain, power shift and tag from the entry at that moment, and the measurement
uses only that copy. When the count is reached the slot is finished. Finished
slots are drained by result passes one at a time, oldest first, and a slot is
idle again three cycles after its trailer has entered the output stage, which
may be before the trailer is taken. The output stage is the two-register skid
buffer that drives ``res_*``.

A slot therefore stays finished or draining for about 1,000 core cycles after
its last probe, even with ``res_tready`` high (the pass start, 642 beats and
the fit). A modem that is probed again at once loses the symbols that arrive
in that time, two at the nominal clocks. For example, one enabled modem with a
count of 2, probed with twelve back-to-back symbols at the nominal clocks and
with ``res_tready`` high, gives three result packets, and six of its symbols
are dropped.

A context write to a modem whose measurement is accumulating or finished ends
it (``ABORTED``). A context write to a modem whose measurement is draining
leaves it to complete (``COMPLETING``). A mask write to a channel ends every
measurement accumulating on that channel. A cut probe symbol ends its
measurement. An ended measurement sends no result packet.

Result packets
--------------

A result packet is 642 beats: a header, then 128 groups of four pre-equalizer
beats and one RxMER beat, then a trailer with ``res_tlast`` high. Group ``g``
covers subcarriers ``16g`` to ``16g + 15``.

Header:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Meaning
   * - kind
     - ``[127:124]``
     - ``4'hA``
   * - chan
     - ``[123:119]``
     - Channel of the measurement.
   * - modem
     - ``[118:108]``
     - Modem of the measurement.
   * - slot
     - ``[107:104]``
     - Slot.
   * - count
     - ``[103:99]``
     - Probes accumulated.
   * - gain
     - ``[98:83]``
     - Reference gain used.
   * - shift
     - ``[82:79]``
     - Power shift used.
   * - tag
     - ``[78:71]``
     - Tag of the context write that configured the modem.

Pre-equalizer beat ``b`` (0 to 3) of group ``g``: lane ``k`` at ``[32k+31:32k]``
holds subcarrier ``16g + 4b + k`` as {I, Q}, 16 bits each, signed, with 8192
for 1.0. RxMER beat of group ``g``: byte ``j`` at ``[8j+7:8j]`` holds
subcarrier ``16g + j``.

Trailer:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Meaning
   * - kind
     - ``[127:124]``
     - ``4'hE``
   * - fit status
     - ``[123:122]``
     - 0 fitted, 1 fewer than two included subcarriers.
   * - included
     - ``[121:110]``
     - Included subcarriers, 0 to 2048.
   * - saturated
     - ``[109]``
     - The power sum of some included subcarrier saturated.
   * - delay
     - ``[95:72]``
     - Group delay, signed, 2^-24 turn per subcarrier (1.192 ps).
   * - phase
     - ``[71:48]``
     - Phase of the fitted line at subcarrier 0, signed, 2^-16 turn.
   * - tilt
     - ``[47:24]``
     - Amplitude slope, signed, 2^-20 dB per subcarrier.
   * - level
     - ``[23:0]``
     - Amplitude of the fitted line at subcarrier 0, signed, 2^-8 dB.

With fit status other than 0, the four fit fields are 0.

Fixed codes:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Code
   * - RxMER of an excluded subcarrier
     - 255
   * - RxMER at or above 63.5 dB, or with zero or negative noise
     - 254
   * - Pre-equalizer value of an excluded subcarrier
     - I = Q = ``16'h8000``
   * - Pre-equalizer value of zero sums (A = 0)
     - I = ``16'h7FFF``, Q = 0

Probe reference
---------------

The probe is BPSK on every subcarrier. Its chips come from a 12-bit linear
feedback shift register with the polynomial x^12 + x^9 + x^8 + x^5 + 1, loaded
with ``12'hBFF`` at subcarrier 0 of every symbol and stepped once per
subcarrier. The chip of a subcarrier is bit 11 of the register before the step,
and the step shifts the register left by one with the new bit 0 equal to
bit 11 xor bit 8 xor bit 7 xor bit 4. A chip of 0 sends +1 and a chip of 1
sends -1. Four chips are used per beat, lane 0 first.

The power shift of a context entry is
``s = min(11, max(0, L - 24))``, where ``L`` is the bit length of
``2 * count * G^2 - 1`` (``L`` = 0 for G = 0). It keeps the 24-bit power sum of
the measurement at about half its range for samples of amplitude G.

Requests that meet
------------------

- Context and mask macros. Packets act in stream order. A configuration write
  is complete before the next packet's lookup reads the macro, so a probe
  header after a write sees the new entry and one before it sees the old.
  Mask prefetches inside a symbol never meet a write, because a configuration
  beat inside a symbol ends the symbol first. The clearing after a core reset
  finishes before ``ing_ready`` rises.
- Slot macros. Accumulation reads and writes alternate on a cycle parity, and a
  result pass reads only a slot that is finished, so it never shares a macro
  with accumulation.
- Response queue. A response is queued in its packet's order. A full queue
  stops the parser, which lowers ``ing_ready`` once the receive FIFO fills.
- Result stream. Responses and result packets never interleave beats. When a
  response and a result packet are both ready between packets, the response
  goes first.

Resets
------

- ``core_rst_n`` alone: ``ing_ready`` falls on an ``rx_clk`` edge within four
  ``rx_clk`` cycles, and it may rise before it falls. Beats taken until
  ``ing_ready`` falls are discarded.
  Every measurement, the response queue, the counters, and the context and
  mask tables are lost. A result packet in progress is cut without
  ``res_tlast``. ``res_tvalid`` falls by the second ``core_clk`` edge after the
  reset is asserted and stays low until the reset ends. After release the
  tables are cleared (every modem disabled, every subcarrier included), and then
  ``ing_ready`` rises.
- ``rx_rst_n`` alone: ``ing_ready`` falls at once. The receive FIFO is emptied
  on both sides, and a symbol in progress is ended as a cut symbol. The core
  logic, tables and result stream run on. ``ing_ready`` rises once both sides
  of the FIFO are out of reset.

Partition ports
---------------

The partition ports are all on ``core_clk``. ``core_rst_n`` of a partition is
the top's synchronized core reset, registered again inside the partition.

Slice (``pma_slice``, four instances). Slice ``k`` takes lane ``k``, so its
position ``p`` is subcarrier ``4p + k``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Function
   * - ``in_valid``
     - 1
     - A beat for this lane. Low on a null beat or no beat.
   * - ``in_i``, ``in_q``
     - 16
     - Sample.
   * - ``in_chip``
     - 1
     - Reference chip, 1 for -1.
   * - ``in_excl``
     - 1
     - Excluded subcarrier.
   * - ``in_pos``
     - 9
     - Position 0 to 511.
   * - ``in_slot``
     - 4
     - Slot select.
   * - ``in_first``
     - 1
     - First probe of the measurement: write without adding.
   * - ``in_shift``
     - 4
     - Power shift of the measurement.
   * - ``ctl_valid``
     - 1
     - A result step: one position of the result pass.
   * - ``ctl_first``, ``ctl_last``
     - 1
     - First and last step of the pass.
   * - ``ctl_pos``
     - 9
     - Position of the step.
   * - ``ctl_slot``
     - 4
     - Slot being drained.
   * - ``ctl_count``, ``ctl_gain``, ``ctl_shift``
     - 5, 16, 4
     - The measurement's count, gain and power shift.
   * - ``res_valid``, ``res_first``, ``res_last``
     - 1
     - A result, with the step's flags.
   * - ``res_incl``
     - 1
     - The subcarrier is included.
   * - ``res_sat``
     - 1
     - Its power sum saturated.
   * - ``res_mer``
     - 8
     - RxMER code.
   * - ``res_peq_i``, ``res_peq_q``
     - 16
     - Pre-equalizer value.
   * - ``est_valid``, ``est_first``, ``est_last``
     - 1
     - A mean estimate, with the step's flags.
   * - ``est_incl``
     - 1
     - The subcarrier is included.
   * - ``est_re``, ``est_im``
     - 16
     - Mean estimate, 0 when excluded.

Beats of a probe arrive in position order. An even position starts a pair and
is dispatched only on cycles of one parity; the odd position follows in the
next cycle, or a null beat closes the pair. Result steps arrive in position
order, at most one per cycle, with gaps allowed anywhere. Each ``res_`` and
``est_`` output follows its step after a fixed latency of the slice's own, and
``res_`` never later than 24 cycles.

Fit engine (``pma_fit``). ``est_valid``, ``est_first`` and ``est_last`` come
from slice 0. Lane ``k`` of ``est_incl``, ``est_re`` and ``est_im`` comes from
slice ``k``, so a step carries subcarriers ``4p`` to ``4p + 3``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Function
   * - ``est_valid``, ``est_first``, ``est_last``
     - 1
     - A step of four estimates, with its flags.
   * - ``est_incl``
     - 4
     - Included, per lane.
   * - ``est_re``, ``est_im``
     - 64
     - Estimates, lane ``k`` at ``[16k+15:16k]``.
   * - ``fit_valid``
     - 1
     - One-cycle pulse: the fit of the pass that just ended.
   * - ``fit_status``
     - 2
     - As in the trailer.
   * - ``fit_count``
     - 12
     - Included subcarriers.
   * - ``fit_delay``, ``fit_phase``, ``fit_tilt``, ``fit_level``
     - 24
     - As in the trailer.

A new pass may start in the cycle after the previous pass's last step. Fits are
given in pass order, each within 400 cycles of its pass's last step.

Both partitions also have ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, one bit per chain (4 chains in a slice, 6 in the fit engine).
