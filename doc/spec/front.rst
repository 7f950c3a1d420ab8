Receive side
------------

The receive side (``pma_front``) takes the probe stream on ``rx_clk``, moves it
to ``core_clk`` through the receive FIFO, and parses it. Probe symbols leave it
as a symbol header and a beat stream with reference chips and exclusion bits.
Configuration packets are executed here. The unit writes the context and mask
tables itself, tells the measurement controller, and answers each packet on
the response port. It also holds the two reset synchronizers of the top and the
sequencer that clears the tables after a core reset.

Every output of ``pma_front`` comes from a flop. The ports and the packet
formats are those of the note "Probe analyzer interface".

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - ``pma_ingress``
     - ``rx_clk``
     - Registers every ingress pin, and the ``ing_ready`` that the sender saw.
   * - ``pma_rx_fifo``
     - both
     - 16-entry FIFO with flop storage, Gray pointers, the head register, the
       read data register, ``ing_ready`` and the reset handshake.
   * - ``pma_parser``
     - ``core_clk``
     - Checks each beat against the open packet, issues beats, null beats,
       headers and configuration requests, and holds the cycle parity.
   * - ``pma_config``
     - ``core_clk``
     - Power shift, context and mask writes, controller handshake, responses
       and the framing error counter.
   * - ``pma_context``
     - ``core_clk``
     - Context table (2048x39 macro) and the header field registers.
   * - ``pma_mask``
     - ``core_clk``
     - Mask table (256x256 macro), the current mask word and the exclusion
       bits.
   * - ``pma_refgen``
     - ``core_clk``
     - BPSK reference chips, four per beat.
   * - ``pma_table_clear``
     - ``core_clk``
     - Writes zero to every context entry and mask word after a core reset.

Receive FIFO
~~~~~~~~~~~~

An entry holds one ingress beat of 156 bits: 128 bits of data and the type,
position, modem and channel. The ingress registers take every pin on each
``rx_clk`` edge, and a beat taken on edge *k* is written on edge *k* + 1. Each
entry is a row of flops behind its own clock gate (``pma_clock_gate``, test
enable on ``scan_en``), so only the written row is clocked.

Both pointers are five bits, four of address and one of wrap, and cross in Gray
code through one ``pma_sync`` per bit. The core side keeps four pointers:

- the copy of the write pointer, registered after its synchronizers
- the fetch pointer, which loads the next entry into the head register
- the release pointer, which moves on every pop and is the one sent back
- the data pointer, which reads the data of a popped entry two cycles later

The head register holds the sideband of the oldest entry and, when that entry
is a context beat, its gain, count and slot, which the configuration unit
starts from. The parser decides from the head only. The 128 data bits stay in
the storage until the read register takes them, in step with the beat that
leaves two cycles after its pop. Both read multiplexers are driven by one-hot
selects that rotate with the pointers, so no decoder sits on their fan-out.

An entry is released on its pop, and its data is read two core cycles later.
The writer needs four ``rx_clk`` edges after the release to reuse the entry
(two synchronizer stages, ``ing_ready``, the ingress register) and writes it on
the next, more than four periods (4.9 ns) after the release, while the read
follows 2.0 ns after the release (1.9 ns at 941 ps). Two core periods must
therefore be shorter than four receive periods, that is ``rx_clk`` below twice
the ``core_clk`` frequency. Beyond that the read takes the data of a later
beat, and a context entry can be written with a slot other than the one that
was checked. An entry is loaded into the head at least three core cycles after
it was written. The constraints must hold the paths from the storage to the
head and read registers well under these margins, for example with a maximum
delay of one core period.

``ing_ready`` is registered. With *used* the write pointer less the
synchronized read pointer, it is high in the next cycle when the receive side
runs and *used* + *w* + *r* < 16, where *w* is a beat written on this edge and
*r* is the current ``ing_ready``. This leaves room for a beat taken on this
edge and one more on the next, without looking at ``ing_valid``.

Resets and the FIFO handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_core_reset_sync`` and ``u_rx_reset_sync`` (``pma_reset_sync``) assert at
once and release on their own clock. ``core_rst_sync_n`` is the core reset of
the whole top. Apart from these two and ``ing_ready``, every flop has a
synchronous reset or none.

No reset crosses between the domains. Each side learns of the other's reset
through level signals and synchronizers, and the write pointer is cleared only
by a handshake, so that the core side never sees it jump:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Signal
     - From
     - Meaning
   * - ``request``
     - receive
     - Empty the FIFO. High from a receive reset, or from a core reset seen on
       the receive side, until the write pointer has been cleared.
   * - ``ack``
     - core
     - The core side has stopped reading and cleared its pointers.
   * - ``need``
     - core
     - The core side left its reset and waits for a request.
   * - ``up``
     - core
     - The core side reads again and the tables are cleared.
   * - core reset
     - core
     - ``core_rst_sync_n``, synchronized on ``rx_clk``, for a fast fall of
       ``ing_ready``.

The receive side steps through REQUEST, CLEARED, SETTLED, RELEASE, WAIT and RUN.
It raises ``ing_ready`` only in RUN. In REQUEST it clears its write pointer once
it sees ``ack``, keeps ``request`` up for two more cycles (2.4 ns, more than
the skew of one core cycle between two synchronizers), then waits for ``ack``
to fall and for ``up``. From RELEASE or WAIT it starts again when it sees
``need`` or the core reset, and from RUN when ``up`` falls or it sees the core
reset.

The core side is in WAIT after its reset, RUN, DRAIN or ACK. From RUN, a request
stops the pops, DRAIN lasts until the two reads in flight are done, and the
head, fetch, release and data pointers and the write pointer copy are cleared
on the edge that raises ``ack``. From WAIT a request raises ``ack`` directly.
``ack`` falls, and reading resumes, when the request falls. The write pointer
copy follows its synchronizers only in RUN, so nothing reset on the receive
side reaches the core logic except through a synchronizer.

The synchronizers, all in ``u_rx_fifo``, and the flops that are not scanned:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Instance
     - Clock
     - Carries
   * - ``g_pointer_sync[0..4].u_wr_sync``
     - ``core_clk``
     - write pointer, Gray
   * - ``g_pointer_sync[0..4].u_rd_sync``
     - ``rx_clk``
     - release pointer, Gray
   * - ``u_request_sync``
     - ``core_clk``
     - ``request``
   * - ``u_ack_sync``, ``u_need_sync``, ``u_up_sync``
     - ``rx_clk``
     - ``ack``, ``need``, ``up``
   * - ``u_core_live_sync``
     - ``rx_clk``
     - ``core_rst_sync_n``
   * - ``ing_ready_q``
     - ``rx_clk``
     - ``ing_ready``, cleared asynchronously by the receive reset

The storage words reach the core side only through the head and read registers,
whose enables follow from the write pointer synchronizers.

A receive reset alone:

#. ``rx_rst_n`` falls, and ``ing_ready``, cleared asynchronously by
   ``u_rx_reset_sync``, falls at once.
#. On the next ``rx_clk`` edge the receive side is in REQUEST. It takes no beat
   and holds its write pointer.
#. The core side sees the request two edges later, stops reading, closes the
   open symbol (a null beat with ``beat_end`` and ``beat_abort``), drains the
   reads in flight, clears its pointers and raises ``ack``. The entries still
   in the FIFO are dropped.
#. The receive side clears its write pointer when it sees ``ack``, and drops
   the request two cycles after its reset is released.
#. The core side drops ``ack``. The receive side sees ``ack`` low and ``up``
   high, and raises ``ing_ready`` about 11 ``rx_clk`` cycles after the release.

A beat is popped up to about 7 ns after it was taken (the storage write, the
pointer synchronizers, the head load and one parity cycle), and the core side
can stop reading as early as 2 ns after ``rx_rst_n`` falls. Beats taken shortly
before the assertion are therefore dropped with the FIFO, and a symbol whose
beat 511 was taken less than six ``rx_clk`` cycles before it can be cut,
although the sender saw every beat taken.

A core reset alone:

#. ``core_rst_n`` falls. The core logic is reset from the next core edge, with
   ``need`` high and ``ack`` and ``up`` low.
#. The receive side sees the core reset on its synchronizer and lowers
   ``ing_ready`` on the third ``rx_clk`` edge after the assertion (the fourth
   when the assertion falls in the aperture of the first stage). Beats taken
   until then are written but never read.
#. After the release the core side answers the request that the receive side
   keeps up, both clear their pointers, and the handshake ends as above.
#. The tables are cleared meanwhile (2048 cycles). ``up`` rises when both are
   done, and ``ing_ready`` rises about 2.0 µs after the release.

With both resets together ``ing_ready`` falls at once, both sides clear, and
``ing_ready`` rises as after a core reset alone.

A core reset in the middle of a handshake leaves ``need`` high until the core
side has seen a new request, so the receive side starts again. A core reset
too short to be caught by the core reset synchronizer on ``rx_clk`` is still
seen through ``need`` and ``up``, later. When a core reset falls as a receive
reset handshake ends, the receive side can still act on the last ``up`` of the
core side. ``ing_ready`` then rises on the first or second ``rx_clk`` edge
after ``core_rst_n`` falls and falls again on the third (the fourth when the
assertion falls in the aperture), and the beats taken meanwhile are discarded.

Parser
~~~~~~

The parser works on the head register and has four modes: idle, symbol, mask
pair and configuration. It pops at most one entry per cycle. A beat that ends
the open packet is not popped, and is parsed again in a later cycle as the
start of a new packet.

Idle:

- A probe beat at position 0 starts a symbol when the entry after it is in the
  FIFO and the cycle parity allows an even beat.
- A probe beat at another position, or a beat of type 4 to 7, is popped,
  dropped and counted as a framing error. The counter holds 24 bits and
  saturates.
- A context or status beat is popped and handed to the configuration unit.
- A mask beat with ``ing_pos[8]`` = 0 is popped and opens a mask pair. One with
  ``ing_pos[8]`` = 1 is a lone second beat and gets ``BAD_FRAME``.

Symbol:

- An even position goes out only on an even slot and only when its odd partner
  is already in the FIFO, so a pair always leaves on two consecutive cycles.
- The expected beat is a probe beat of the symbol's channel and modem at the
  next position. Anything else, a FIFO flush included, cuts the symbol.
- With a pair open, the cut is a null beat at the odd position in the next
  cycle, with ``beat_end`` and ``beat_abort``. Otherwise it is a null beat at
  the next even position, on an even slot.
- Position 511 ends the symbol with ``beat_end``.

In a mask pair the next beat must be a mask beat with ``ing_pos[8]`` = 1 and the
same channel, tag and word index. Anything else, or a FIFO flush, gives
``BAD_FRAME`` for the first beat.

In configuration mode the parser waits until the configuration unit has
answered, and takes the next packet in the cycle the unit goes idle.

The parity flop is 0 in the first cycle after reset and toggles every cycle.
An even position decided in a cycle of parity 1 reaches the outputs three
cycles later, on parity 0. Two assertions in ``pma_parser`` check that
``hdr_valid`` comes exactly two cycles after beat 0 is registered, and that
no even position goes out on parity 1.

Context and mask timing
~~~~~~~~~~~~~~~~~~~~~~~

A step listed under a cycle is registered on the edge that ends it. Cycle 0 is
the pop of beat 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Beat 0 leaves the head and is registered in the parser. Its entry is
       released.
   * - 1
     - The modem index is at the context macro, and {channel, word 0} at the
       mask macro.
   * - 2
     - The context entry and mask word are read out. ``hdr_valid`` and the
       header fields, and beat 0 with its data, four chips and four exclusion
       bits, are registered at the outputs. The mask word is captured.
   * - 3
     - Beat 0 and the header are presented. Beat 1 is registered.

Beat *p* follows the same pipeline one cycle after beat *p* - 1. A beat whose
position is a multiple of 64 reads the next mask word in its own cycle 1, and
takes its exclusion bits straight from the macro output in cycle 2, when the
word is captured. The other beats take theirs from the captured word. The macro
output is not held, so it is used only in the cycle after the read.

The reference generator loads ``12'hBFF`` with beat 0 and advances four steps
per beat. The chips of a beat are bits 11 to 8 of the register, lane 0 first.

The lookup runs beside the beats, so the parser needs no bubble between
symbols: beat 0 of a symbol can follow beat 511 of the one before in the next
cycle, on the right parity. With the FIFO never empty a symbol takes 512
cycles. A symbol that waits for a configuration packet, or for the receive
clock, starts later, always on an even slot.

Configuration unit
~~~~~~~~~~~~~~~~~~

Context entry, written as one 39-bit word:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Source
   * - enable
     - 0
     - ``ing_data[0]``
   * - slot
     - 4:1
     - ``ing_data[4:1]``
   * - count
     - 9:5
     - ``ing_data[9:5]``
   * - gain
     - 25:10
     - ``ing_data[25:10]``
   * - shift
     - 29:26
     - power shift, below
   * - tag
     - 37:30
     - ``ing_pos[7:0]``
   * - spare
     - 38
     - 0

The power shift is s = min(11, max(0, L - 24)), with L the bit length of
2cG\ :sup:`2` - 1 (note "Probe analyzer interface", section "Probe
reference"). Since 2cG\ :sup:`2` - 1 is odd, L - 24 >= k exactly when
cG\ :sup:`2` > 2\ :sup:`22+k`, so s counts the k from 1 to 11 for which this
holds. G = 0 gives s = 0. The product is built in four short stages: with
G = 256H + L', G\ :sup:`2` = 2\ :sup:`16`\ H\ :sup:`2` + 2\ :sup:`9`\ HL' +
L'\ :sup:`2`, and cG\ :sup:`2` = 4 c[4:2] G\ :sup:`2` + c[1:0] G\ :sup:`2`.

A context packet, with its pop in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - Pop. The three half-width products of the gain, the count and the slot
       are registered from the head.
   * - 1
     - G\ :sup:`2` summed.
   * - 2
     - Count and slot checked. G\ :sup:`2` times c[1:0] and times c[4:2].
       The payload is read from the FIFO.
   * - 3
     - cG\ :sup:`2` summed. A rejected packet is answered here instead.
   * - 4
     - Entry written, with s from cG\ :sup:`2`.
   * - 5
     - ``cfg_ctx_valid`` with the modem.
   * - 6 to 9
     - ``cfg_done_valid``. The response is registered in the same cycle when
       the response register is free.
   * - 7 to 10
     - The parser takes the next packet.

A count outside 2 to 16 gives ``BAD_COUNT``, and otherwise a slot of
``NUM_SLOTS`` or more gives ``BAD_SLOT``. Either way nothing is written and
the controller is not told.

A mask packet writes its word from the two beats, because the macro has no
write mask. The first beat's data waits in the low half of the mask word
register, which no lookup uses between symbols. With the first beat popped in
cycle 0 and the second in cycle 1, the word is written in cycle 4 at
{channel, word index}, ``cfg_mask_valid`` follows in cycle 5, and the answer
comes as for a context packet.

A status packet samples ``drop_count``, ``abort_count`` and the framing counter
on the edge that ends cycle 7 after its pop. The last beat or header of the
packets before it is presented in cycle 2 at the latest, so the controller must
have counted a drop or abort by the fifth edge after it is presented. With the
clear bit, the framing counter is cleared on the sampling edge (an error counted
on the same edge is kept), ``cnt_clear`` is high in cycle 8, and the parser
takes the next packet in cycle 8.

The response beat (note "Probe analyzer interface", section "Responses") is
built in the configuration unit and held in one register until
``rsp_ready``. A packet whose response cannot be registered keeps the parser
waiting. Status, slot and the counter fields are those of the table there;
``slot`` and ``status`` of a forwarded write are those of ``cfg_done_valid``.

Macro access
~~~~~~~~~~~~

Each macro has one port, driven by one of three sources that never meet: the
clearing sequencer, a configuration write, and a lookup. Packets act in stream
order. A configuration write is committed before ``cfg_*_valid``, and the
parser takes no packet before ``cfg_done_valid``, so the next lookup reads the
new entry. The clearing after a core reset ends before ``up`` rises, so before
``ing_ready`` rises.

FIFO depth
~~~~~~~~~~

A receive beat comes every 1220.7 ps, against a core cycle of 980 ps (941 ps in
B0), so the core side can take 1.25 beats per beat delivered (1.30 in B0). A
symbol arrives in 625 ns, that is 638 core cycles (664 in B0), and the parser
needs 512 of them with no context bubble. The FIFO never builds up from one
symbol to the next, and its depth only has to cover the stream's own latency
and the stall of one configuration packet.

Steady streaming at the nominal clocks keeps 5 to 6 entries in use as the
writer sees them:

- about 3 beats written but not yet loaded into the head (two synchronizer
  edges, the pointer copy and the head load, about 4 core cycles)
- up to one even beat waiting for its odd partner
- about 2 beats released but not yet seen by the writer (two ``rx_clk``
  synchronizer edges)

``ing_ready`` stays high while *used* is at most 13 with a beat on every edge.
The stall of one context or mask packet is 7 to 10 cycles plus one parity
cycle, depending on the controller's answer, so up to 9 more beats arrive.
Nothing is released during the stall, and the releases in flight reach the
writer within two cycles, so *used* peaks at about 4 + 9 = 13. A simulation of
the receive side alone at the nominal clocks, with one context or mask packet
between back-to-back symbols and the controller answering after 4 cycles,
peaked at exactly 13 and kept ``ing_ready`` high.

The margin is nil. Synchronizers that resolve one edge late, or two
configuration packets back to back at the full ingress rate, lower
``ing_ready`` for a few cycles. The sender then waits, as the interface allows,
and nothing is lost. A workload that must see ``ing_ready`` high throughout
should space configuration packets by at least one symbol.
