Probe analyzer specification
============================

The probe analyzer measures the upstream OFDMA probes of the CMTS receiver for
all 32 upstream channels. The receiver's FFTs hand it probe symbols, four
subcarriers per beat. For each modem under measurement it accumulates the
channel estimate and the received power of every subcarrier over a configured
number of probe symbols. At the end of the measurement it reports, per
subcarrier, the RxMER in quarter dB and a 2x16-bit pre-equalizer adjustment,
followed by a least-squares fit of group delay and amplitude tilt across the
band.

Configuration (exclusion masks, slot assignment, probe count and reference
gain) arrives in-band on the ingress stream, and its responses return on the
result stream between result packets. What is seen at the ports is specified
in "Probe analyzer interface".

We build the analyzer in ASAP7 as three levels. Revision A0 closes at 980 ps.
Revision B0 runs at 941 ps and is made by timing ECO rounds on the A0
databases.

Levels and partitioning
-----------------------

The top, ``pma_top``, holds the receive side (``pma_front``), the measurement
controller, the dispatch unit and the result formatter. Four copies of one
hardened slice take every fourth subcarrier each, and one hardened fit engine
turns the slices' mean estimates into group delay and tilt.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 14 26 16

   * - Level
     - Module
     - Instances
     - Estimate (cells)
     - Macros
     - Scan chains
   * - Top
     - ``pma_top``
     - 1
     - 12,000
     - one ``fakeram7_256x256``, one ``fakeram7_2048x39``
     - 11 (8 on ``core_clk``, 3 on ``rx_clk``)
   * - Slice
     - ``pma_slice``
     - ``u_slice0`` to ``u_slice3``
     - 21,000 each
     - ``NUM_SLOTS`` x ``fakeram_256x128``
     - 4 each
   * - Fit engine
     - ``pma_fit``
     - ``u_fit``
     - 20,000
     - none
     - 6

The estimates add up to 116,000 placed cells and, at 8 slots, 34 macros. The
first synthesis came out well above them (see Slots), and the README reports
the measured counts against them. The partitions are instantiated without parameter overrides and
are tested where they stand, by the top's testbench.

Slots
~~~~~

``NUM_SLOTS`` is the number of measurement slots per slice, and so the number of
measurements that can be open at once. It is a constant in ``pma_pkg``, planned
at 8 and accepted from 6 to 12. The slot select is 4 bits wide, so the whole
range is covered without a change of ports. Each slot costs one 256x128 macro
per slice and one input of each bank mux, and it moves the size more than any
other choice. After the first synthesis we set ``NUM_SLOTS`` to the value that
brings the total nearest 116,000 cells. The macro count follows as
4 x ``NUM_SLOTS`` + 2. Throughput does not depend on it.

The first synthesis, at 8 slots, gave 30,460 cells per slice and 38,521 for
the fit engine, and the top placed at 28,264, about 188,000 in all. At 6 slots a
slice synthesizes to 29,398 cells, so a slot costs about 530 cells per slice
and 2,100 in all, and every value from 6 to 12 leaves the total above 116,000.
``NUM_SLOTS`` is therefore 6, with 26 macros, and six measurements can be open
at once.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 24 14

   * - Use
     - Macro
     - Count
     - Size (um)
     - Word
     - Wrapper
   * - Slot accumulators
     - ``fakeram_256x128``
     - ``NUM_SLOTS`` per slice
     - 16.72 x 84
     - two adjacent slice positions of {20, 20, 24} bits
     - ``pma_sram_256x128``
   * - Exclusion masks
     - ``fakeram7_256x256``
     - 1
     - 33.25 x 84
     - 256 subcarriers of one channel, address {channel, word}
     - ``pma_sram_256x256``
   * - Context table
     - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.6
     - one modem's entry (enable, slot, count, gain, power shift, tag)
     - ``pma_sram_2048x39``

Every macro is single-port and is instantiated only through its wrapper. The
macros have only a typical timing view, so they are timed with a 10% derate.
The 256x128 read access is 218 ps. The mask macro has no write mask, so the
receive side collects both beats of a mask packet before it writes the word.

Scan chains
~~~~~~~~~~~

Every level has its own chains of at most about 1,000 flops, each in one clock
domain. The top passes each partition chain to its own ``scan_in`` and
``scan_out`` bit, which gives 4 x 4 + 6 + 11 = 33 chains at the top pins. The
top's three receive chains hold the ingress register and the receive FIFO
storage, 156 + 16 x 156 = 2,652 flops on ``rx_clk``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 980 ps in A0, 941 ps in B0
     - everything except the ingress registers and the write side of the
       receive FIFO
   * - ``rx_clk``
     - 1220.703125 ps (819.2 MHz)
     - ingress registers and the write side of the receive FIFO

``rx_clk`` is eight times the upstream sample rate and is asynchronous to
``core_clk``. The two domains meet only in the receive side, which the Receive
side section describes.

There are two modes:

- ``func``, with both clocks at the periods above and ``scan_en`` and
  ``test_mode`` at 0.
- ``shift``, with both clocks at 10 ns and ``scan_en`` and ``test_mode`` held at
  1 by case analysis.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is
closed at SS (0.63 V, 100 C) with maximum RC and 5% OCV, and hold is also met at
FF with minimum RC.

Resets
~~~~~~

``core_rst_n`` and ``rx_rst_n`` are active low and asserted asynchronously.
Each is synchronized into its own domain by ``pma_reset_sync``, which asserts at
once and releases on its own clock. Every flop is reset synchronously from a
synchronizer output, or not at all, because no ASAP7 scan flop has an
asynchronous reset. The one exception is the ``ing_ready`` flop, which the
``rx_rst_n`` pin clears at once. The synchronized receive reset also holds it
low, for two ``rx_clk`` edges after the pin releases, so the release never meets
a change at its input. The synchronized core reset is registered once more at
each partition input, so the partitions enter and leave reset one core cycle
after the top.

With both resets asserted (power-up) the whole analyzer is reset. After release
the receive side clears the context and mask tables (every modem disabled,
every subcarrier included), and only then does ``ing_ready`` rise. The clearing
visits every context entry, so the first probe beat reaches a slice thousands of
core cycles after the partitions have left reset.

A reset of one domain alone does the following, as "Probe analyzer interface"
states in its section "Resets":

- ``core_rst_n`` alone. The receive side sees the core reset through a
  synchronizer on ``rx_clk`` and lowers ``ing_ready`` on an ``rx_clk`` edge,
  within four ``rx_clk`` cycles. The running upstream interface therefore
  sees ``ing_ready`` change only on its own clock edges. Beats taken until
  ``ing_ready`` falls are discarded with the FIFO contents.
  Every measurement, the response queue, the counters and both tables are lost,
  a result packet in progress is cut without ``res_tlast``, and ``res_tvalid``
  is low for the whole reset. After release the tables are cleared as at
  power-up and ``ing_ready`` rises after that.
- ``rx_rst_n`` alone. ``ing_ready`` falls at once. The core side of the FIFO
  sees the receive reset through its own synchronizer, which synchronizes the
  assertion as well as the release. It stops reading and clears its side on one
  core edge, and then acknowledges. The receive side clears its write pointer
  only after it has seen that acknowledgement, so a stale entry is never
  popped. A symbol in progress is ended as a cut symbol and its measurement is
  aborted. The core logic, the tables and the result stream run on, and
  ``ing_ready`` rises once both sides of the FIFO are out of reset.

No port accepts a transfer while the logic behind it is in reset. ``ing_ready``
is low while either side of the FIFO is in reset or the tables are being
cleared, except in the first four ``rx_clk`` cycles after ``core_rst_n`` falls,
when it may still be high or rise, and the beats taken are discarded. The
receive side takes those beats while it is itself out of reset. Section "Resets
and the FIFO handshake" says when ``ing_ready`` rises there. The top's ``in_``
and ``ctl_`` valids are low in reset, and the first beat or result step can
follow only after the tables are cleared, so the partitions' extra reset cycle
never meets a transfer. A result or estimate that a partition sends in the cycle in which the
top enters reset is lost with the rest of the measurement. The testbench resets
each domain alone in mid-traffic and makes an access in the first cycle after
each reset ends.

Data flow and throughput
------------------------

The data flows from the west edge to the east edge:

1. The ingress registers capture ``ing_*`` on ``rx_clk`` and write the receive
   FIFO.
2. The parser pops the FIFO on ``core_clk``. Configuration packets go to the
   configuration unit, which writes the tables and queues one response per
   packet. Probe beats are checked against the symbol in progress.
3. On the first beat of a symbol the modem's context entry and the channel's
   first mask word are read, and the reference generator restarts the BPSK
   sequence. Later mask words are prefetched every 64 beats.
4. The dispatch unit sends each slice its lane of every beat with its reference
   chip, exclusion bit, position and slot select.
5. Each slice accumulates its 512 positions into the selected slot's macro.
6. When a measurement is complete, the controller starts a result pass over its
   slot. The slices form RxMER and the pre-equalizer adjustment and send them to
   the formatter, and send their mean estimates to the fit engine.
7. The fit engine unwraps phase, fits group delay and tilt, and hands the fit
   to the formatter, which sends the 642-beat result packet on ``res_*``.

Throughput
~~~~~~~~~~

The core takes one beat per cycle. With the receive FIFO never empty a probe
symbol takes 512 cycles plus the context-switch bubble, at most 520 cycles. The
testbench prints this as the figure ``symbol_cycles`` from a run in which
``rx_clk`` is driven faster than ``core_clk`` so that the FIFO stays full
(0.75 ns against 0.98 ns), and the top's sign-off configuration holds it to
520. The receive FIFO allows ``rx_clk`` below twice the ``core_clk`` frequency
(section "Receive FIFO").

At the nominal clocks the core empties the FIFO faster than the receive side
can fill it:

- A symbol arrives over at least 512 ``rx_clk`` cycles, which is 625.0 ns.
- The core takes at most 520 x 0.980 = 509.6 ns over it in A0 (489.3 ns in
  B0).
- The core therefore has about 117 cycles to spare per symbol, and drains about
  18% faster than the receive side fills.

``ing_ready`` therefore stays high after initialization under probe traffic,
and the workload run checks it. Between symbols a configuration packet holds the
parser for a few cycles while the controller answers it, so a long burst of
configuration packets can fill the FIFO and lower ``ing_ready`` for a while.
That is ordinary flow control, and no beat is lost.

The results keep up across slots. A measurement has at least two probes, so
it takes at least 1,040 core cycles of ingress, and a result packet follows
the one before after about 986 cycles (section "Result throughput").

A slot stays busy for about 1,000 core cycles after its last probe, while its
pass starts, its 642 beats are sent and the fit is solved, until its trailer
enters the output stage. A modem that is probed again at once therefore loses
the symbols that arrive in that time, two at the nominal clocks, where a symbol
takes 638 core cycles (664 in B0). These probes are dropped and counted. When
``res_tready`` is held low, finished slots wait longer for their pass, and more
probes are dropped in the same way. The probe stream never waits for results,
apart from a full response queue.

Context switch
~~~~~~~~~~~~~~

The bubble between symbols is set by the lookup of the next symbol's context
entry. A probe header leaves the receive FIFO in cycle 0 and its slot select
is registered at all four slices in cycle 5, against a bound of 8 cycles that
the probe framing fixes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - First beat leaves the receive FIFO and is registered in the parser.
   * - 1
     - Modem index and channel at the context and mask macro inputs.
   * - 2
     - Context entry read out, decoded and registered, with beat 0 of the
       symbol.
   * - 3
     - Slot state checked, slot select and flags registered in the dispatch
       unit.
   * - 4
     - Repeater register in the west strip for the far slices.
   * - 5
     - Slot select registered at the input of all four slices.

Three cycles are spare for placement. From cycle 2 on, the slot select travels
with beat 0 through the same registers, so only cycles 0 to 2 open the bubble
between symbols. The testbench sees the bubble through ``symbol_cycles``, and a
monitor bound into the top counts every symbol against the bound of 8.

Note that the spare cycles hold only for repeaters that delay the result
steps as well. The controller may start a result pass 8 cycles after a
symbol's last beat, so three repeater cycles on the beat path alone would let
a pass reach a slot macro that is still being written.

Derived sizes and margins
-------------------------

Accumulator word
~~~~~~~~~~~~~~~~

A slot macro word of 128 bits holds two adjacent slice positions of 64 bits. A
position holds a 20-bit sum of the derotated real part, a 20-bit sum of the
imaginary part and a 24-bit sum of power. The fields hold 16 probes exactly,
which is why the probe count is at most 16:

- Samples are clipped to plus and minus 32767 before derotation. Derotation by a
  chip of -1 negates the sample, and +32768 does not fit in 16 bits.
- The real and imaginary sums reach at most 16 x 32767 = 524,272, within the
  signed 20-bit maximum of 2^19 - 1 = 524,287. Without the clip, 16 x 32768
  would overflow by one.
- The power of a clipped sample is at most 2 x 32767^2 = 2,147,352,578, just
  under 2^31. Shifted right by 11 bits with rounding it is at most 1,048,512,
  and 16 of those make 16,776,192, within 2^24 - 1 = 16,777,215.

An excluded position is written as zero on every probe. The rounded power of
an included position is floored at 1, so a zero power field marks an excluded
position in the result pass without a bit of its own. The reference model uses
the same clipping, rounding and floor.

Power shift
~~~~~~~~~~~

A fixed shift of 11 holds full-scale samples but throws away the noise of
ordinary ones. The noise of a position comes from the difference between the
power sum and the squared estimate sum over N, so the rounding error of the
power sum goes entirely into the noise. Two probes on a clean channel show
it. With samples of 4065 and 4012 (Q = 0, chip +1, G = 4038), in sample units
squared:

- The exact power sum is 16,524,225 + 16,096,144 = 32,620,369.
- The squared estimate sum over N is 8077^2 / 2 = 32,618,964.5.
- The unbiased noise (scaled by N/(N-1)) is 1,404.5, against a signal power
  of 4038.5^2 = 16,309,482, which gives 40.6 dB.
- With a shift of 11 the probes add 8,068 and 7,859, so the power sum reads
  15,927 x 2048 = 32,618,496, the noise comes out at -468.5, and the RxMER code
  saturates at 254.

Each measurement therefore uses its own power shift ``s`` (0 to 11), computed
from the reference gain G and the probe count by the formula in "Probe
analyzer interface", section "Probe reference". It puts the expected power sum
for samples of amplitude G above a quarter and at most half of the 24-bit range.
In the example 2 x 2 x 4038^2 - 1 has 26 bits, so s = 2. The probes then add
4,131,056 and 4,024,036, and the noise reads 1,403.5, still 40.6 dB.

Each probe adds its power I^2 + Q^2 divided by 2^s and rounded, with half
rounded up and s = 0 exact. The power field saturates at 2^24 - 1. Below
s = 11 that leaves about 3 dB of headroom or more above the power that G
predicts (just under 3 dB where N G^2 / 2^s = 2^23), and at s = 11 the field
holds every clipped sample. A saturated included subcarrier sets the saturated
flag of the trailer.

RxMER range
~~~~~~~~~~~

The rounding error of each probe is at most half of 2^s, and all of it goes
into the noise, so the shift sets the highest RxMER that is told apart from the
top code. The shift grows with the count and with G^2, so the ceiling falls
with the probe count and hardly depends on G between the clamps at 0 and 11.
The Slice section derives the exact supported range for every count and
shift.

Buffers
~~~~~~~

The receive FIFO has 16 entries of 156 bits (data and sideband) in flops, with
Gray-coded pointers and one clock gate per entry. Its depth covers the
synchronizer round trip at the full ``rx_clk`` rate, as the Receive side section
derives. The response queue holds 8 responses, the number of configuration
packets that may be outstanding. The formatter's result buffer must have room
for every result step in flight from issue to buffer, and the Measurement
control and results section derives its depth from that round trip.

Partition outlines
~~~~~~~~~~~~~~~~~~

Our utilization figure is standard-cell area over the rows, that is the core
less the macros and their halos. The outlines below follow from the planned
cell areas. The final figures come from the measured cell area after synthesis
and are recorded in the README and the run records.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 18 30

   * - Level
     - Cell area (um2)
     - Rows (um2)
     - Utilization
     - Core (um)
   * - Slice
     - about 2,700
     - 5,176
     - 52%
     - about 158 x 104
   * - Fit engine
     - about 2,400
     - 4,140
     - 58%
     - about 46 x 90

The slice rows are a south band of 158 x 20 um (3,160 um2) and four macro
channels of 6 x 84 um (2,016 um2). The width is eight macros of 16.72 um and
four channels, 133.76 + 24 = 157.76 um, and the height is the 84 um macro row
and the 20 um band. The fit engine needs 2,400 / 0.58 = 4,138 um2 of rows, which
46 x 90 um gives. The top's height is four slices and three 12 um channels,
4 x 104 + 3 x 12 = 452 um. Its width is the 45 um west strip, the 158 um slice
column and a 79 um east strip that holds the 46 um fit engine 12 um from the
slices. The top is about 282 x 452 um, and its size is set by the slice column
rather than by its own cells.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from the commit that declares it in the README. The outlines
below are those of the routed levels, derived from the measured cell areas at
the required utilization and, for the top, from the partitions' outlines and
the 12 um channels. They are frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Rows utilization
   * - Slice
     - 120.474 x 149.070
     - 118.314 x 146.880
     - 17,959
     - 52.0% (placed)
   * - Fit engine
     - 69.444 x 133.920
     - 67.284 x 131.760
     - 9,300
     - 58.5% (placed)
   * - Top
     - 252.936 x 633.150
     - 250.776 x 632.070
     - 160,146
     - set by the partitions

The slice is narrower than the plan's 158 x 104 um because its six slot macros
(``NUM_SLOTS`` is 6) stand in three mirrored pairs, and taller because its
placed cell area of about 4,300 um2, against 2,700 um2 planned, needs a south
band about 57 um high at 52%. The top's height follows from four slices and
three channels.

Sign-off's ``utilisation_pct`` counts the macros too. For a slice it reads
about (2,700 + 11,236) / 16,432 = 85%.

Channels, layers and Vt
~~~~~~~~~~~~~~~~~~~~~~~

- No channel between partitions is wider than 12 um.
- The partitions route signals on M2 to M6 and have their supply pins on M6.
- The top routes signals on M2 to M7. Over the partitions it routes only on M7,
  which is vertical in ASAP7, so every east-west top signal stays in a strip or
  a channel.
- Every third M7 track over the whole die is left free for the chip's receiver
  buses to the MAC. A script places routing blockages on those tracks from the
  track grid, which leaves the top two thirds of M7.
- M8 and M9 carry only power.
- LVT is unrestricted. SLVT is at most 32% of the cells at every level in both
  revisions. A0 uses at most 20%, so the B0 rounds have 12 points of room for Vt
  swaps.
- Synthesis maps to LVT and RVT only. At every level each repair after
  synthesis may also take SLVT, so that SLVT goes only to the cells of paths
  that a repair finds short.

IR drop
~~~~~~~

The static drop limit is 3% per rail. The drops of the levels add, so we share
it as 2% for the top grid and 1% inside each partition (14 mV and 7 mV at the
typical 0.7 V). For IR analysis each macro draws a fixed power:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram_256x128``
     - 3 mW
     - ``NUM_SLOTS`` per slice (6)
     - 18 mW per slice, 72 mW in all
   * - ``fakeram7_256x256``
     - 6 mW
     - 1
     - 6 mW
   * - ``fakeram7_2048x39``
     - 4 mW
     - 1
     - 4 mW

The top's IR run loads each partition instance with its total power from that
partition's sign-off run, and fails when a partition is left unloaded. The
solver joins a partition's supply pins at their middles, so each slice draws
its current along one line down the slice column.

Floorplan
---------

The floorplan follows the data flow from the west edge, next to the FFTs, to the
east edge, toward the MAC.

Slice floorplan
~~~~~~~~~~~~~~~

- The slot macros (six, since ``NUM_SLOTS`` is 6) stand in one row along the
  north edge, in mirrored pairs. A 256x128 macro has its pins on its west edge (M4), and one macro of
  each pair is mirrored so that both pin edges face a shared channel about 6 um
  wide. Three channels serve all six macros.
- The macros block M1 to M4 only, so the read and write buses leave the
  channels on M5 and M6 over the macros.
- A band of rows about 57 um high along the south edge holds the bank muxes,
  the adders and the result datapath.
- The floorplan script puts taps in every row segment of the narrow channels.
- Inputs are on the west edge and outputs on the east edge, on M4 and M6.
- After global placement, the buffer of each input port and the register
  behind it are moved next to the port, ahead of the scan stitching. The long
  wire then lies on the register's output, inside a full cycle. Where the
  placer left them, a ``ctl_pos`` register stood 120 um from its port, the route
  ECO's hold repair put its buffers along the input wire, and the path missed
  setup by 80 ps in sign-off.

Fit engine floorplan
~~~~~~~~~~~~~~~~~~~~

The fit engine is a block of rows of about 46 x 90 um with its inputs on the
west edge, facing the slice column.

Top floorplan
~~~~~~~~~~~~~

- The west strip, about 45 um wide, has the ingress pins and the receive FIFO
  at the middle of the west edge. The context macro stands north of them and
  the mask macro south, both mirrored so that their pins face east. The parser,
  context, mask and dispatch logic lies between the macros and the slices.
- The four slices are stacked in one column with 12 um channels between them.
- The east strip has the fit engine 12 um from the slice column at its north
  end, and the formatter and the result pins at its south end.
- The scan ports of each partition's chains are beside that partition: a
  slice's inputs on the west edge and its outputs on the east edge at the
  middle of the slice, the fit engine's inputs on the east edge just south of
  it and its outputs on the east edge at its own middle. The top's own
  scan inputs are on the west edge below the ingress pins, and its outputs on
  the east edge above the result pins.

The ingress bus to the slices is about 200 bits and the result and estimate
buses back are about 300 bits. They run north and south in the strips, or on M7
over the slice column, and enter each slice at its west or east edge. After
detailed placement the top's wires are split to at most 100 um. In the eleventh
full pass a 193 um piece of an estimate bus, routed on M3 in the channel east of
the slice column, read 325 ps where the global route's estimate had read 179 ps.
The top's later repairs take out no buffer, because the tree stage's setup
repair, judged on the placement estimate, took out the buffers of 48 split wires.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails with M5 and M6 straps. The top has the same
grid in its strips, and M8 and M9 straps over the whole die, joined to the
partition and strip M6 straps by via stacks placed off the reserved M7 tracks.
A stack whose M8 pad would stand within 100 nm of an M8 strap, of either net,
is left out, since the pads closer than 40 nm break the M8 spacing rule.
Along the west and east edges of every partition, where its pins are, the
strip straps on M5 and M6 stop 2 um short, so that the top's router can reach
the edge pins that lie in line with a strap. The north and south edges keep the
straps, because the rows in the channels are fed only by them. The top is fed
at the chip's bumps, modelled as source points on M9 under 16 um pads on a
50 um grid for each rail, the VSS grid 25 um north of the VDD grid.

- M8 and M9 straps are 2 um wide, the widest that the rules allow. M8 has a
  10 um pitch for each rail and M9 a 6 um pitch. M8 and the M6 straps both
  run east to west, and a stack is left out where its M8 pad would stand near
  the other net's M8, so denser M8 would cost stacks. Denser M9 adds stacks on
  every M6 strap and puts two or three straps of each rail under every pad.
- A VSS and a VDD strap on M9 stand 1.5 um to either side of the slices' pin
  line. The chip's bumps can fall at any phase over the block, so the top's
  static drop is solved with one bump column of each rail on those straps and
  with both bump grids moved 25 um in x, in y and in both. A pad feeds every
  strap of its rail that lies under it. The largest drop of the four phases is
  the sign-off figure. With the bumps 25 um to either side of the line, the
  slices' whole current crosses the thin M8 straps.
- The strips' M5 straps are phased so that a pair ends just short of the band
  along the slices' west edge. The tree's buffers for the slice clock pins
  stand in that band, and up to 7 um of rail to the last strap gave them the
  worst drop.
- One more M5 pair stands 0.1 um outside the band on either side of the channel
  between the slice column and the east strip. Without them the rows beside
  the slices were 4.7 um from a pair, and north of the strip the channel's M6
  straps met one pair only, so the grid generator trimmed them and no stack
  reached those rows (14 mV of drop at the channel's north end).

Clock trees
~~~~~~~~~~~

- Each partition builds its own ``core_clk`` tree.
- The top's tree feeds its own flops and its two macros. The partition clock
  pins are fed from the clock port by a buffered net of their own, because
  within the top's tree they arrived 400 to 500 ps after the root.
- The top's tree builder places its branches without regard to the slice
  column. No horizontal layer crosses the slices (they block M1 to M6, and M7
  runs north to south), so a tree net from one strip to the other can only
  pass through a channel between two slices. Every such net is cut after the
  tree is built: two tree buffers stand at the two ends of the channel nearest
  to the net, and the loads on the far side hang on the second. Left to the
  global router, one such net in the seventh full pass went 80 um out of its
  way through the west strip and took 89 fF, and the east strip's flops were
  clocked 450 ps late.
- At the top, a flop more than 40 um from its leaf buffer moves to the leaf
  of the same tree whose buffer is nearest to it. Sink clustering gave one
  leaf in a channel a dispatch flop 133 um away in the west strip, and
  sign-off read 157 ps of slew at its clock pin.
- At the top, the delay that every group of a clock on the top's tree needs
  goes in once, as a chain of buffers between the clock port and the root of
  the tree; the partitions' own net branches off ahead of it. Put in at each
  group's roots instead, it took 1,306 buffers in the top's second full pass,
  clustered where the groups' roots meet, and their current gave the top's
  worst static drop.
- Then every group of sinks (a branch of the free tree, the flops behind
  one clock gate, the flops inside one partition) is delayed at its own root
  until its mean arrival at the fast corner matches the latest group's. A
  partition's arrival is its pin's plus the mean clock tree path of its fast
  timing view. The fast corner is used because the partitions' trees are made
  of buffers and shrink more from the slow to the fast corner than the top's
  long wires, so that hold at the partition outputs binds there. A clock
  gate's group is delayed at the gate's clock pin, so that its enable keeps
  the time of its flops. The late gates on one leaf net share one delay buffer
  a round: with a chain for each gate, the eight gates of the response queue
  stood on one spot with 65 buffers within 10 um, the top's worst static drop.
  The delay buffers are legalized in every round before the groups are
  measured again.
- At the top and in the slice, every register on a port path is then held
  near its clock's mean arrival at both corners, as sign-off measures it. A late one moves to
  the nearest leaf net behind the same clock gate whose flops arrive near the
  mean, and an early one gets a tree buffer ahead of it. The groups are
  balanced on their means at the fast corner only, and in the fourth full pass
  34 result flops behind a repair buffer on one long branch arrived 116 ps
  after the mean at the slow corner. Where no such leaf lies within 30 um, the
  register's whole branch is moved earlier instead: the nearest buffer above
  it that drives a single pin is taken out, if every port register below then
  lands nearer the mean at both corners. After routing in the sixth full pass,
  102 result and dispatch flops stood 30 to 58 ps late behind a chain of
  twelve delay buffers, with no better leaf near them. The route stage's ECO
  checks the port registers once more on its extraction. At the top the step
  holds them to 12 ps of the mean rather than to the 49 ps that sign-off
  allows, because routing moves them against the mean: in the ninth full pass
  the result flops behind the slice column crossing went from 24 ps late on
  placement estimates to 56 ps late on the extraction, and the crossing's
  wire alone read 38 ps routed against 25 ps estimated. In the slice the
  input paths are short, but each carries a chain of hold buffers, because the
  port reference and the port register sit on different branches and OCV
  counts against both. Every picosecond that the port register stands after
  the mean at the fast corner costs about two and a half at the slow one
  there, so in the slice the step runs after the free and gated trees are
  balanced.
- Macro clock pins are taken off the tree before clock tree synthesis and hung
  on the register tree after, so the macros are not clocked early on a tree of
  their own.
- ``rx_clk`` has a small tree in the west strip only.

Skew, insertion delay and the flat timing across the levels are measured by our
own scripts.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Flops are swapped to scan flops by script after the floorplan and stitched by
location after global placement. At the top, each chain is reordered after
the clock tree is built: the flops behind one clock gate stay together, those
on one leaf net of the tree follow each other, and each step goes to the
nearest flop still free. A chain keeps its flops and its ports. Stitched only
by location, the top's chains crossed between clock groups at nearly every
step, and 4,700 shift paths missed hold. Each partition chain's ``scan_out`` port at the top is
driven through a buffer placed beside the partition's pin, because the
partition pin alone drove the wire to the die edge past the slew limit.
Synchronizer flops are kept off the chains,
and no chain ends on the first stage of a synchronizer. Clock gates are ICG
cells behind ``pma_clock_gate``, with the test enable on ``test_mode`` or
``scan_en``. They gate the FIFO entries, the slice result datapath, the fit
engine and the formatter buffer.

Timing plan and B0
------------------

- The slice read path has a full cycle of its own, from the macro clock to the
  capture register after the bank mux, with nothing else on it. The access is
  218 ps plus the 10% derate, about 240 ps. After the 30 ps uncertainty that
  leaves about 710 ps for the bank mux, the macro wiring and the capture setup
  in A0, and about 670 ps in B0. The access does not shrink with the clock, so
  B0 lands hardest here.
- The fit engine carries its unwrap offset from each step to the next. That loop
  holds one adder only, and the four phase differences inside a step are wrapped
  and summed in earlier stages.
- Each multiplier has its own stage, and no long carry chain crosses a stage.
- Every top and partition port is registered inside its level, and no
  combinational path crosses a level boundary. Ingress pins feed flops directly,
  so 670 ps of the 1220.7 ps receive period is left inside after the 550 ps
  input delay. Result outputs come from flops, with 40% of the core period
  (392 ps in A0, 376 ps in B0) outside, and ``res_tready`` drives only the
  formatter's output skid buffer.
- No stall crosses a partition boundary. The slice and fit engine pipelines
  never stall.

Closure after routing
~~~~~~~~~~~~~~~~~~~~~

The top's route stage ends with an ECO on the routed database, in the detailed
router's own session. The routed database is written first and extracted by a
second openroad process, because extraction drops the router's patches from the
database that it runs on, and the session reads only the resulting SPEF at both
corners. Long wires are then buffered to 20% under the slew limit, setup is
repaired by sizing, threshold and pin swaps only (which keep every net's wires),
and hold by buffers, to the flow's margins. The new cells are legalized and
only the changed nets are routed again. The repair times its new buffers' nets
with no wire, so the result is extracted again in the same way, and a second
round repairs hold, and any slew or capacitance miss left over, if there is one. Timed on the global route's
estimates, the top met hold after the tree and after global route, and missed
it by 43 ps at the fast corner after extraction, on the slices' result outputs
into the formatter. The database before the ECO is kept, and the stage's log
gives setup, hold and the cell count before the ECO and after each round.

The partitions' timing views hold a scalar setup and hold at each input, for
one input slew. The slow and typical views are written at 80 ps, and each data
input of every view carries an 80 ps slew limit, so the top's repairs buffer
its long nets into the partitions down to the slew that the views assume. The
fast view is written for a sharp edge, the early side for hold. The top's
constraints also set the library's 320 ps limit on the whole design. Without
these limits, single buffers drove nets of about 60 fF into the fit engine with
1 ns edges, and in the tenth full pass a 139 um wire reached a
scan input of the fit engine at 267 ps, where the views read 61 ps more setup
slack than the flat netlist.

The views also leave out the 5% OCV inside the partitions, because
write_timing_model does not apply the derates. An input's check then reads
0.05 (D + C) less than the flat netlist, where D is the data delay from the pin
to the first register and C the clock insertion delay to it. On the longest
inputs D + C is about 440 ps (slice) and 480 ps (fit engine) at the slow
corner, and 60% to 70% of that at the fast corner. The top's flow therefore
adds 25 ps of setup and 15 ps of hold uncertainty at the partitions' clock
pins. This margin is in the flow's constraints only; sign-off and the flat
timing use the top's constraints as they stand.

The cell ceilings of the sign-off limits are twice each level's estimate,
because synthesis settings alone move the count by half. The planned size is
held by the cell counts that the README reports against the estimates.

B0
~~

B0 is designed in at A0. The known critical paths of A0 are closed to 941 ps,
each level stays at or under 20% SLVT, and every closure run also reports setup
at 941 ps, so the B0 rounds start from a known gap.

After netlist freeze, B0 is made by timing ECO rounds on the routed A0
databases:

- RTL, outlines, pins, macro placement, power grid and clock tree are frozen.
- A round may size, swap Vt, buffer or move cells.
- All rounds together add or move at most 5% of each level's instances, counted
  on the A0 database.
- Each round is proved equivalent and logged with its WNS, TNS and cells
  touched.

Each level has a B0 sign-off configuration with the same limits, a ``[frozen]``
table and a goal on ``period_ns`` of at most 0.941, because the first matching
clock entry, the A0 one, binds the period.

.. include:: spec/front.rst

.. include:: spec/control.rst

.. include:: spec/slice.rst

.. include:: spec/fit.rst

.. include:: spec/constraints.rst

Targets
-------

The timing targets apply at SS (0.63 V, 100 C) with maximum RC and 5% OCV, and
at FF with minimum RC as well. The measured figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Value
     - Where measured
   * - ``core_clk`` period, A0
     - 980 ps at every level
     - sign-off timing (slack, sdc), and our flat timing script
   * - ``core_clk`` period, B0
     - 941 ps at every level
     - B0 sign-off configuration, goal on ``period_ns``
   * - ``rx_clk`` period
     - 1220.7 ps (819.2 MHz)
     - sign-off timing at the top
   * - Scan shift
     - 10 ns on both clocks, mode ``shift``
     - sign-off timing, and our scan shift simulation
   * - Uncertainty
     - setup 30 ps, hold 8 ps, both modes
     - sign-off sdc
   * - Ingress inputs
     - 550 ps on ``rx_clk``
     - sign-off sdc and slack (port budgets)
   * - Result outputs
     - 40% of the core period
     - sign-off sdc and slack (port budgets)
   * - ``res_tready``
     - 45% of the core period
     - sign-off sdc and slack (port budgets)
   * - Symbol time
     - at most 520 core cycles
     - testbench figure ``symbol_cycles``, goal in the top's sign-off
   * - Context switch
     - at most 8 core cycles
     - the context-switch monitor in every testbench run (5 cycles), and
       ``symbol_cycles`` for the bubble
   * - Ingress at nominal clocks
     - ``ing_ready`` high after initialization
     - testbench, workload run
   * - Utilization
     - slice 52%, fit engine 58% (cells over rows)
     - our floorplan check, on the placed database
   * - Channels
     - at most 12 um between partitions
     - our floorplan check
   * - Layers
     - partitions M1 to M6, top M1 to M7, M8 and M9 power only
     - sign-off routing
   * - Reserved M7 tracks
     - every third track free of top shapes
     - our floorplan check
   * - SLVT
     - at most 32% of cells at every level, A0 and B0
     - our Vt count on the final netlist
   * - Static IR drop
     - 3% per rail, 2% top and 1% per partition
     - sign-off ir, with the macro powers above
   * - B0 disturbance
     - at most 5% of each level's instances added or moved
     - sign-off frozen on the B0 configuration, and the round log
