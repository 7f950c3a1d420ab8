Probe analyzer verification
===========================

The analyzer is verified at the ports of ``pma_top`` by one self-checking
testbench, ``pma_tb``, which was written from "Probe analyzer interface" and
"Probe analyzer specification" and not from the RTL. The slices and the fit
engine are tested where they stand, inside the top, so the same runs serve
``pma_slice`` and ``pma_fit``.

How the testbench checks
------------------------

A stream-level reference model, ``model/pma_model.py``, takes the ingress beats
in the order in which the parser sees them and produces the two output streams:
the configuration responses and the result packets. It implements the probe
reference, the power shift, the parser's framing rules, the slot and
measurement rules, the responses, the counters and the packet layout. The
arithmetic of each subcarrier and of the fit comes from ``model/slice_arith.py``
and ``model/fit_arith.py``, which the model imports unchanged.

``tests/gen_cases.py`` describes each run as a script of ingress commands, feeds
the same beats to the model, and writes two files per run into ``tests/cases``:
the stimulus (``NAME.stim``) and the expected streams (``NAME.exp``). Probe
samples are not stored. The generator and the testbench both compute them from
a few parameters per symbol (channel profile, flat amplitude or raw value,
noise amplitude and seed), with the same xorshift generator and the same probe
chips. The channel profiles are tables of 2,048 complex gains in
``profiles.hex``. All case files together are about 3 MB.

The testbench replays the stimulus at the run's clock periods and compares
every response and every result beat with the model, all 128 bits, including
bits that the interface leaves unlisted (expected 0). Responses and result
packets are compared as two separate streams, because their interleaving
between packets depends on timing that the interface leaves open. A beat
starting with kind ``4'hC`` must be a single-beat response, and one with kind
``4'hA`` opens a 642-beat packet, so a packet that interleaves beats with a
response fails as well.

``python3 tests/gen_cases.py`` rewrites the cases, and ``--check`` fails when the
committed cases differ from what the generator and the models produce now. The
cases are generated for the ``NUM_SLOTS`` of ``pma_pkg``, and the testbench
fails when the package holds another value. ``python3 model/pma_model.py`` runs
the model's own self-test (power shift, probe reference and the power rounding
example of the specification).

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Responses and result packets
     - Every beat equals the model's, in order. ``res_tlast`` is high on
       responses and on the 642nd beat of a packet only. Nothing arrives in the
       3,000 core cycles after the last expected beat.
   * - Result stream hold rule
     - Once ``res_tvalid`` is high without ``res_tready``, it and ``res_tdata``
       and ``res_tlast`` hold until the beat is taken.
   * - ``ing_ready`` timing
     - ``ing_ready`` changes only on ``rx_clk`` edges, except when it falls
       with ``rx_rst_n``.
   * - Receive reset
     - ``ing_ready`` is low 1 ps after ``rx_rst_n`` falls and at every
       ``rx_clk`` edge during the reset.
   * - Core reset
     - ``ing_ready`` is low from the third ``rx_clk`` edge of the reset on, and
       ``res_tvalid`` from the third ``core_clk`` edge on, because it falls on
       the second edge (specification, section "Measurement control and
       results"). Beats on the result stream in a core reset are ignored.
       The counts of
       responses and complete packets when the reset hits match the model,
       and the one packet that the reset may cut must be a prefix of the
       model's packet.
   * - Ingress idle cycles
     - While ``ing_valid`` is low, the sideband and data carry random values,
       which the design must ignore.
   * - Watchdog
     - Each run has a time limit from its case, about twice its length, and
       each wait of the driver is bounded.

Common tail
~~~~~~~~~~~

Every run ends with the same short sequence on channel 30, after all its
result packets have been sent: a mask write that excludes subcarriers 264 to
267, a good context write followed by ``BAD_SLOT`` and ``BAD_COUNT``, a
measurement of near-zero samples (the power floor and zero mean estimates),
a symbol cut with a pair open by a reserved beat, stray beats, a broken mask
packet, ``COMPLETING`` for a pass held at its header, a drop of a disabled
modem, and status reads with and without clear. So each run, not only the one
aimed at a feature, fails when the counters, the rejections or these corners
change.

Reset accesses
~~~~~~~~~~~~~~

After every reset of either domain ends, the testbench offers a beat in the
first ``rx_clk`` cycle and inverts ``res_tready`` for the first ``core_clk``
cycle. The beat is held until ``ing_ready`` rises and must then be processed
normally.

Context switch
~~~~~~~~~~~~~~

The specification bounds the context switch at 8 core cycles, from the pop of
a symbol's first beat to its slot select at all four slices (section "Context
switch"). The RTL takes 5. The lookup joins beat 0 two cycles after the pop,
and from then on the slot select travels with beat 0 through the same
registers. Two assertions in the RTL hold that schedule in every run:

- ``pma_parser`` checks that the header reaches the controller exactly two
  cycles after the pop of beat 0 ("hdr_valid not two cycles after the pop of
  beat 0").
- ``pma_slice_accum`` checks that the odd beat of every pair carries the slot,
  first flag and power shift of its even beat ("odd beat of another probe").

Neither counts cycles. ``tests/context_switch.sh`` does, with a monitor
(``pma_switch_monitor`` in ``tests/context_switch_monitor.sv``) that a
``bind`` places inside ``pma_top``. The script builds the top testbench and
the monitor with Verilator and runs all ten runs of ``designs/pma_top.json``
at the core period of the design file. The monitor stays out of the sign-off
bench, because that bench may use only the top's ports so that it also runs
on the netlists. We count as the specification's budget table does. For every
probe symbol the monitor:

- takes the core cycle in which beat 0 leaves the receive FIFO (``pop`` in
  ``pma_front`` with a probe at position 0 at the head) as cycle 0;
- pairs it in order with the slot decision at the inputs of the dispatch unit,
  and counts a symbol that is not accepted as dropped;
- waits at the input ports of ``u_slice0`` to ``u_slice3`` for beat 0
  (``in_valid`` with ``in_pos`` 0), and then for the decided ``in_slot``,
  ``in_first`` and ``in_shift``, which may come with the beat or later;
- takes the latest of these cycles over the four slices as the symbol's
  context switch.

The run stops with ``$error`` and a message that begins with "context switch"
when a symbol has no decision, or has not reached all four slices, 9 cycles
after its pop. It stops the same way on a first beat at the dispatch unit or
at a slice that no popped symbol accounts for, except in the 10 cycles after a
core reset ends, when beats popped before the reset may still drain. At the
end of a run the monitor prints the largest value once and fails if symbols
were popped but none was measured. The script fails a run that is not a clean
``BENCH PASS``, prints no summary, or measures no symbol although its stimulus
holds probe symbols, and ends with ``CONTEXT SWITCH PASS`` or
``CONTEXT SWITCH FAIL``. It takes about 15 s, 10 s of it the build. On the
current RTL every run measures 5 cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Symbols popped
     - Dropped
     - Largest, cycles
   * - ``workload``
     - 42
     - 4
     - 5
   * - ``saturation``
     - 36
     - 2
     - 5
   * - ``core_reset``
     - 19
     - 3
     - 5
   * - ``rx_reset``
     - 15
     - 2
     - 5
   * - ``backpressure``
     - 39
     - 4
     - 5
   * - ``slots``
     - 81
     - 8
     - 5
   * - ``counts``
     - 240
     - 3
     - 5
   * - ``exclusion``
     - 20
     - 2
     - 5
   * - ``framing``
     - 839
     - 303
     - 5
   * - ``config``
     - 25
     - 3
     - 5

Every symbol popped is one that starts at position 0 in the stimulus.

``tests/context_switch_bad.sh`` makes two copies of the RTL under
``build/context_switch_bad`` and runs ``workload`` on each through
``tests/context_switch.sh``:

- ``late`` adds four registers between the decision stage and the outputs of
  the dispatch unit, on ``in_valid``, the samples, the flags, ``in_pos`` and
  ``in_slot`` together, as a longer repeater chain would. The slot select then
  reaches the slices in cycle 9, and the run must stop on "context switch"
  before any other error.
- ``slot`` adds one register on ``in_slot`` alone. The slot select reaches the
  slices in cycle 6, within the bound, and the monitor measures 6. Beat 0 then
  carries the slot of the symbol before, and the run must stop on "odd beat
  of another probe".

The script exits with 0 when both copies stop as required, with 1 when a copy
passes or fails first in another way, and with 2 when an edit did not apply.
It takes about 25 s and prints::

  [2787000000] %Error: context_switch_monitor.sv:137: Assertion failed in pma_tb.dut.u_switch_monitor.unnamedblk2: context switch of symbol 1 took 9 cycles, bound 8
  context_switch_bad: the late copy fails on 'context switch' as expected
  [3414000000] %Error: pma_slice_accum.sv:339: Assertion failed in pma_tb.dut.u_slice1.u_accum: odd beat of another probe
  context_switch_bad: the slot copy fails on 'odd beat of another probe' as expected

With one or two registers in the ``late`` place instead of four, every run
passes and measures 6 or 7 cycles. Three registers put the slot select at the
slices in cycle 8, which the monitor accepts, but every run then stops on the
slice's check that accumulation and a result pass never share a slot macro
("accumulation and result pass on one slot macro"). Let go on past those
errors, ``workload`` measures 8 cycles and raises no "context switch" error.
The controller may issue a pass's first step 8 cycles after a symbol ends
(``STEP_HOLDOFF``), and the result steps were not delayed with the beats. The
three spare cycles of the budget therefore cannot all go to the beat path
alone. The specification must settle whether the result steps get the same
registers or the holdoff grows. The RTL is unchanged.

Runs
----

``designs/pma_top.json`` lists ten runs. Each one runs the core clock at the
``+period_ns`` that sign-off adds (0.98 ns from the design file), and all but
``saturation`` run ``rx_clk`` at 1.220703125 ns. All ten take 4 to 6 s of
Verilator time together on this machine, against a budget of 40 s. The longest
are ``counts`` (165 us simulated, 1.5 to 2 s) and ``slots`` (77 us, about
1 s).

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it covers
     - Design review finding
   * - ``workload``
     - Six modems on four channels with counts of 2 to 4, masks with excluded
       band edges and a notch, status and mask writes between symbols, and
       probes dropped while a modem's slot waits for its result pass. Twelve
       measurements complete. Then one more on a channel with only
       subcarriers 1, 2 and 4 included and a flat estimate of (9064, 21922),
       where the fit's denominator D is 14. ``ing_ready`` must stay high after
       it first rises. This run gives the activity for power.
     - none, it is the throughput and power run
   * - ``saturation``
     - ``rx_clk`` at 0.75 ns keeps the receive FIFO full. Thirty back-to-back
       symbols, six measurements, one of them 16 probes of full-scale
       samples at G = 32767 and five of two probes. Prints
       ``FIGURE symbol_cycles``, the core cycles between the first beats of
       symbols 3 to 30 at the ports, rounded up, and fails above 520 or when
       ``ing_ready`` did not fall during each symbol.
     - 2
   * - ``core_reset``
     - Core reset alone with 0 entries in the receive FIFO (a symbol open and a
       result packet in progress, which is cut), with 1 entry, and with 16
       entries behind a result packet held by ``res_tready`` (cut, and its
       queued responses lost). A beat taken in the three cycles before
       ``ing_ready`` falls must be discarded. Both resets overlapping in either
       order, and a core reset two cycles after a receive reset ends. After
       each reset the tables and counters read cleared, and a last
       measurement completes.
     - 3, 15
   * - ``rx_reset``
     - Receive reset alone with 0 entries (a symbol open, which is cut, while a
       result packet goes on), with 1 entry and with 16 entries, the last
       holding the start of a probe symbol, a second receive reset while the
       first is still being released, and a receive reset between the two
       beats of a mask packet (``BAD_FRAME``). The source offers the beats lost in
       the FIFO again after the reset, so a stale entry shows as a duplicate
       response or a broken measurement.
     - 3, 11
   * - ``backpressure``
     - Random ``res_tready`` throughout, and a hold of about 7,000 core cycles
       from the header of one result packet. During the hold a burst of eight
       configuration packets arrives, including ``COMPLETING`` for the draining
       modem and ``ABORTED`` for a finished one, and probes go on into free
       slots while those of waiting slots are dropped. Then three bursts of 12
       to 16 packets behind a held packet, more than the response queue holds.
       The first puts a context write that ends a finished measurement ninth,
       where the queue is full and the response register empty, and after it
       only packets whose responses do not depend on timing. The other two put
       a context write and a mask write that end a measurement tenth, where
       both are full.
     - 9, 12
   * - ``slots``
     - All slots measuring at once, a probe into a slot owned by another
       modem, a disabled modem, ``BAD_SLOT`` (slot ``NUM_SLOTS`` and 15), one
       modem on two channels, the counters read with and without clear. Then
       four rounds of the finish order: one packet is held at its header while
       the other slots finish in the round's order, and the packets must
       follow it. Across the rounds every ordered pair of slots finishes in
       that order while both wait. Saturated and unsaturated measurements
       alternate along each round, so every trailer differs in its saturated
       flag from the pass that issues its first steps while that trailer waits
       for its fit.
     - 8
   * - ``counts``
     - ``BAD_COUNT`` for 0, 1, 17 and 31 with the entry left unchanged, counts 2
       and 16 at full scale (+32767 and -32768, which is clipped), a saturated
       power sum, and two clean probes of 4065 and 4012 at G = 4038, which read
       code 163 (40.75 dB) and not the top code. Every count from 5 to 15, and
       the gains 0 and 65535. A 16-probe measurement in every slot at once,
       interleaved, whose last round finishes behind a held packet in an order
       that is not the slot order, so that each slot's count of 16 reaches the
       header and the result arithmetic.
     - 2, 7, 14
   * - ``exclusion``
     - A channel active at subcarriers 800 to 1279 with an interior gap (1000 to
       1019) and an excluded group of four (1100 to 1103), a fully excluded
       channel, channels with one and with two included subcarriers, a zero
       mean estimate, zero noise, and a mask word written just before a probe.
     - 1
   * - ``framing``
     - A missing beat, an early first beat, stray probe beats, reserved types
       outside and inside a symbol, a status packet that cuts a symbol, another
       modem at the next position, a cut symbol whose probe was dropped (no
       abort), and broken mask packets (first beat followed by another packet,
       by a probe or by another first beat, and a second beat alone). Each
       counter past the carry out of its low byte, read exactly: 300 stray
       beats, a chain of 520 early first beats of an enabled modem (each one
       ends the measurement that the one before started, 520 aborts), and 300
       of a disabled modem (300 drops).
     - 5
   * - ``config``
     - Context rewrite and slot move in mid-measurement (``ABORTED``), a mask
       rewrite ending two measurements on one channel (lowest slot reported),
       ``COMPLETING`` for a modem held in its result pass and ``ABORTED`` for a
       finished one queued behind it, a modem with a draining slot and a new
       measurement (the write ends only the new one), a write that disables a
       measuring modem,
       and writes followed at once by a probe, which must see the new entry.
     - 4, 12

Findings 6, 10 and 13 of the design review concern the floorplan, the limits
and the IR analysis, and have no testbench run.

Outcomes that do not depend on timing
-------------------------------------

The interface leaves some timing open, mainly when a result pass starts and
ends. A probe into a slot whose pass is running is dropped, and one after the
trailer starts a new measurement, so the stimulus must not depend on which.
The model therefore keeps bounds, in core cycles, on when each beat reaches the
parser and when each pass starts and ends (at least 642 beats, at most 642
ready cycles or 512 steps plus a fit latency of up to 600 cycles, which covers
the 400 that the interface allows, passes one at a time).
When a probe or a context write falls where its outcome is open, the generator
either waits for the trailer (``K``) or, in the workload run, sends a probe of
a disabled modem in its place. A slot is reused either at once, where the drop
is certain, or after its trailer was seen.

To hold a pass in the draining state, the testbench holds ``res_tready`` low
from that packet's header on (``G``), so the pass stays draining and later
finished slots stay finished, whatever the buffer depths. A release of
``res_tready`` cannot act before the hold ahead of it, so the generator gives
the release an earliest time no earlier than the hold's latest.

A burst of more configuration packets than the response queue holds, sent
behind a held packet, stops the parser at the tenth packet, whose response
waits with the nine before it. The packets after the tenth are taken only once
the held packet has been sent and the queue drains, when later passes may have
started. They therefore meet only accumulating slots, which no timing changes,
or none.

The reset runs use stall blocks. With ``res_tready`` low, status packets fill
the response queue and the parser stops, so the receive FIFO fills. The first
block measures how many beats are taken before ``ing_ready`` stays low, which
gives the number of packets the core side absorbs. A later block offers one
beat more than that number to leave one entry in the FIFO, or fills it to leave
16. After a core reset the beats behind the stall are lost with everything
else, and the held beat is taken afterwards. After a receive reset the source
offers the lost beats again, so the model sees the stream exactly once.

Stimulus and expected files
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Line
     - Meaning in ``NAME.stim``
   * - ``L T I N``
     - Time limit (us), ``rx_clk`` period (ns), ``ing_ready`` check on or off,
       ``NUM_SLOTS``
   * - ``B``
     - One beat: type, channel, modem, position, data
   * - ``S``
     - Probe beats: channel, modem, first and last position, sample mode (0
       profile, 1 flat value times the chip, 2 raw value), profile, I, Q, noise
       amplitude, seed
   * - ``W``
     - Idle ``rx_clk`` cycles
   * - ``Y``
     - ``res_tready`` low (0), high (1) or random (2)
   * - ``K H R``
     - Wait until so many packets, headers or responses have been received
   * - ``G``
     - Hold ``res_tready`` low from the given header on
   * - ``Q``
     - Stall block: beats, mode (0 measure, 1 or 16 entries left), most beats
       the parser may take
   * - ``C X``
     - Core reset (core cycles, beats offered in it) and receive reset
       (``rx_clk`` cycles, ``res_tready`` mode after it)
   * - ``F E``
     - Print the symbol time figure, and end of stimulus

In ``NAME.exp``, ``r`` lines are responses, ``p`` lines result beats, ``c``
lines the beats of a packet that a core reset may cut, and each ``z`` line gives
the responses and complete packets due before a core reset and whether a packet
may be cut by it.

Four-state check
----------------

``tests/x_check.sh`` simulates the top in Icarus with four-state values and
fails if ``ing_ready``, ``res_tvalid`` or ``res_tlast`` is unknown at any edge
from the third edge after reset on, through power-up, a core reset alone and a
receive reset alone, with configuration packets after each. Icarus does not
read all of the RTL's SystemVerilog, so Yosys elaborates the RTL and writes it
back as Verilog processes first, which turns each ``if`` into a multiplexer
that spreads an unknown select, slightly more pessimistic than the RTL. The
kit's clock gate model and macro models are used, the latter without their
specify blocks, which Icarus cannot parse. No probe is sent, because the kit's
macro model ORs each write into the old word, so the tables stay unknown after
clearing in a four-state simulation. With the reset of one formatter flop
removed, the check fails.

Mutants and coverage
--------------------

Every run compares complete result packets and responses, so a change in the
datapath of a slice, the fit engine or the formatter shows up in any run with
a measurement, and a change in control shows up as a missing, extra or wrong
response or packet. Each run has at least three measurements and, through the
common tail, reads the counters after every kind of event. The runs are kept
short, because gate simulation and mutants repeat them many times.

Coverage comes from all runs together. Code that the runs cannot reach in a
short time is listed below rather than forced.

Some mutants change no output, so no test can catch them. We checked these
against the RTL:

- A stuck bit 8 of the first sum in ``pma_slice_multiply`` with ``A_LOW`` and
  ``B_LOW`` of 10 (the squares in ``pma_slice_result``). That sum adds two
  partial products shifted left by 20 and by 10, so its bits 9 to 0 are
  always 0 and no carry reaches bit 8.
- An inverted bit 4 of ``shift`` at the input of ``shift < 0`` in
  ``pma_slice_peq_shift``. The comparison is signed against 0 and reads only
  the sign bit 6. The shifter takes ``shift[5:0]`` through its own path.
- ``step_valid_q`` stuck at 0 in the term that closes ``pass_open_q`` in
  ``pma_fit``. The pass then never closes, which only keeps the datapath clock
  gate open. In the extra cycles the flag stages shift in zeros, ``incl`` is 0,
  the sums and the unwrap offset are restarted by the next pass's first step
  and taken only at its last, and the solver and the fit outputs change only
  on a solve. Nothing that an output reads changes.
- The reset value of ``high_active_q`` in ``pma_fit_solver`` stuck at 1. The
  high half of the accumulator then takes the adder's sum during reset and in
  the first cycle after it. Every solve starts with ``load_first_q``, which
  clears the whole accumulator before anything reads it and takes priority
  over the high half's load. A solve cannot start in that first cycle, because
  it follows a pass of 512 steps, and the fit outputs have their own reset.
- ``step_first_q`` stuck at 0 in the term that opens ``pass_open_q`` in
  ``pma_fit``. The pass state then stays closed, so the datapath clock also
  stops when the steps of a pass leave a gap of more than 24 cycles. It stops
  only once every flag stage and every ``incl`` stage is 0 and the solver is
  idle with ``fit_valid`` low. In that state the accumulators add zero terms,
  the position does not advance, the captures and the fit outputs wait for a
  last step or a write, and the lanes compute values that nothing reads while
  ``incl`` is 0, so every register that a fit reads keeps its value whether the
  clock runs or not. The next step restarts the clock in the cycle in which it
  reaches the port registers, as at the start of a pass.
- The enable of ``u_clock_gate`` in ``pma_fit`` stuck at 1. The datapath clock
  then also runs where the gate would be closed. Between passes that is the
  state of the previous case, in which running the clock changes nothing that
  a fit reads. After a reset that cuts a pass the gate also closes with
  ``incl`` bits and stage values left from that pass, which with the mutant
  move on at once instead of just ahead of the next first step. In both cases
  they reach each accumulator and the unwrap before that first step, which
  restarts them, and the reset has cleared the flags that capture the sums.

``res_last`` of slice 0 stuck at 1 is not one of them. The formatter would
take its saturated flag on every step, and the next pass issues its first
steps while the trailer before it waits for the fit, so that trailer would
carry the next pass's flag. The finish-order rounds of ``slots`` catch it.

Some mutants of the fit engine move one lane by a few codes in cases that a
smooth channel seldom meets: bit 3 of the log table entry for segment 43 (lane
0), bit 4 of the exponent entry for c = 15 (lane 2), a step of CORDIC
iteration 12 that is one too large when y is negative (lane 1), and the carry
lost from the subtraction of the second product in the solver, which lowers
D and each scaled numerator by the number of ones in Sx. Over a full band each
moves a fit by an output unit or less, so a run catches it only where the
rounding happens to change (``counts`` catches the first, ``slots`` the
third). The last measurement of ``workload`` includes only subcarriers 1, 2
and 4, so D is 14 and each lane weighs on the fitted line by whole units.
Its estimate of (9064, 21922) reaches segment 43 and c = 15, and its last
CORDIC turn is decided by a residual of -1, which one more in the step of
iteration 12 reverses. Each of the four changes its trailer, and
the sign-off runs of ``pma_fit``, which run ``workload`` only, catch them.

``step_valid_q`` inverted in the term that sets ``first_q[1]`` in ``pma_fit``
is not equivalent. The first flag then enters with the bubbles that carry
``est_first`` and never with a real first step. Between passes ``est_first``
stays high, because the controller's position is back at 0, and the drain and
the solve keep the datapath clock running for more than 350 cycles after the
last step, so these bubbles restart every loop and accumulator before the next
pass. A core reset that cuts a pass clears the flags, and the clock then stays
stopped until the next step arrives, so that pass starts from the stale
position and sums. The cut result pass of ``core_reset`` catches it (the
trailer of the next measurement is wrong), but ``designs/pma_fit.json`` runs
only ``workload``, which has no reset because ``ing_ready`` must stay high in
it, so the mutant survives in the sign-off of ``pma_fit``.

``!rsp_valid_q`` inverted in ``respond`` of ``pma_config`` is not equivalent,
but no run written from the interface can catch it. A response is then formed
only while the response queue has room or the response register is full. The
register is loaded only while the queue has room and empties in the next
cycle, so the case in which it would overwrite a waiting response never
arises. Behind a full queue the response waits in the configuration unit
instead of in the register, with the status and slot that the unit keeps, and
the parser stops one packet earlier. At the ports this shows only when more
than 8 configuration packets are outstanding. ``ing_ready`` then falls one
packet sooner (the stall calibration of the reset runs takes 27 beats rather
than 28), and the waiting response enters the queue one cycle later, behind
seven others. The interface lets ``ing_ready`` fall at any ``rx_clk`` edge and
does not state how many packets the core side takes beyond the 8 outstanding,
so the runs measure that number rather than check it. We checked this mutant
by reading the RTL, and every run passes with it.

What is not covered
-------------------

- Saturation of the counters (2^24 framing errors, 2^32 drops or aborts), and
  the carries into their upper two bytes. ``framing`` takes each counter past
  the carry out of its low byte only.
- The B0 period of 941 ps. Every run uses the period that sign-off passes.
- Scan. ``scan_en`` and ``test_mode`` are held at 0.
- The context-switch bound in sign-off. The monitor runs only in
  ``tests/context_switch.sh`` on the RTL, so the gate-level runs and the
  mutant runs of the bench do not measure it.
- Cases that the interface leaves open, which the stimulus avoids: a context
  write with both a bad count and a bad slot, and a mask packet whose two beats
  differ in channel, tag or word. A context or status beat with ``ing_pos[8]``
  set is not sent either.
- The order of responses against result packets, which depends on timing.
  Only the order within each stream is checked.
- The accuracy of the arithmetic against floating point, which the
  arithmetic models check in their own self-tests.

Responses behind a full queue
-----------------------------

No mismatch is open. ``backpressure`` passes on the current RTL, with these
three responses formed while the response queue is full:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Packet
     - Queue and register
     - Response
   * - First burst, ninth: context write to modem 41, which ends finished
       slot 1
     - queue full, register empty
     - ``ABORTED``, slot 1
   * - Second burst, tenth: context write to modem 42, which ends slot 2
     - both full
     - ``ABORTED``, slot 2
   * - Third burst, tenth: mask write on channel 10, which ends slot 3
     - both full
     - ``ABORTED``, slot 3

When a response cannot be registered in the cycle of ``cfg_done_valid``, the
configuration unit keeps the controller's status and slot and sends them with
the later response. Before it did, the second and third came back as
``BAD_SLOT`` and ``OK`` with slot 0, the values left by the idle and scale
states.

Readings of the interface
-------------------------

Where "Probe analyzer interface" leaves a detail open, the model takes these
readings:

- Bits that a response, header or trailer does not list are 0, and the counter
  fields of a response are 0 except in a status response.
- A broken mask packet gets its ``BAD_FRAME`` response and is not counted as a
  framing error. A beat that cuts a symbol counts only for what it is when it
  is parsed again.
- A status packet that cuts a symbol reads the counters after that symbol's
  abort, because packets act in stream order.
- A mask write ends only accumulating measurements on its channel. Finished and
  draining ones complete, and the response is ``OK`` if no measurement ended.

The specification settles three more, and the model follows it: a cut symbol
whose probe was dropped ends nothing, a context write ends every accumulating
or finished measurement of its modem and reports the lowest slot while a
draining one completes (section "Measurement control and results"), and a
receive reset between the two beats of a mask packet gives ``BAD_FRAME``
(section "Receive side").
