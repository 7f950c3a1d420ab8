Constraints
-----------

Every level has one SDC file for each mode, in ps and fF as the ASAP7 Liberty
files are. The files of one level differ only in the clock periods and in the
values that case analysis holds, so a budget given as a share of the period
scales with the mode and with the B0 period.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - ``func``
     - ``shift``
   * - Top
     - ``constraints/pma_top_func.sdc``
     - ``constraints/pma_top_shift.sdc``
   * - Slice
     - ``constraints/pma_slice_func.sdc``
     - ``constraints/pma_slice_shift.sdc``
   * - Fit engine
     - ``constraints/pma_fit_func.sdc``
     - ``constraints/pma_fit_shift.sdc``

The flow synthesizes, places and repairs with the ``func`` file, and sign-off
times both modes at every corner. The ``func`` file holds ``scan_en`` at 0, so
the flow's repair does not see the scan paths, and their hold in ``shift`` must
be repaired with the ``shift`` file.

Clocks and modes
~~~~~~~~~~~~~~~~

Each file creates ``core_clk`` on its port, and the top's files create
``rx_clk`` as well. The periods, the case analysis of ``scan_en`` and
``test_mode`` and the uncertainty are those of the section "Clocks, resets and
modes", and the derates are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - Early
     - Late
   * - Standard cells and nets
     - 0.95
     - 1.05
   * - ``fakeram`` macros
     - 0.90
     - 1.10

The two clocks are left unrelated. There are no clock groups, and every path
between the clocks is bounded by an exception of its own (see Exceptions
below), so a path that no exception names is timed as synchronous and fails.

The macro derate is set on the library cells (``*/fakeram*``), because the
macros have a typical view only. The hardened slice and fit engine have views
at every corner and take the ordinary derate at the top.

Port delays count from the mean clock arrival at the level's own registers.
Each file sources the sign-off helper and takes its reference from
``at_mean_arrival``, which gives the ideal clock edge before the clock tree is
built and a reference register at the mean arrival after it. The files can
therefore be read again after clock tree synthesis without a change. The top's
files choose the reference themselves when the partitions' registers are in the
netlist too, as in the flat timing: those registers are left out of the mean,
and the register nearest the mean of the top's own is taken.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's budgets come from the requirements and are locked in its sign-off
limits. The requirements give none for ``ing_ready``, so we hold it to the
ingress figure, because the same neighbour samples it on the same clock. Every
minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``ing_valid``, ``ing_data``, ``ing_chan``, ``ing_modem``,
       ``ing_pos``, ``ing_type``
     - ``rx_clk``
     - 550 ps
     -
   * - ``ing_ready``
     - ``rx_clk``
     -
     - 550 ps
   * - ``res_tready``
     - ``core_clk``
     - 45% (441 ps)
     -
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``
     - ``core_clk``
     -
     - 40% (392 ps)
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``core_clk``
     - 40%
     - 40%
   * - ``scan_in[32:30]``, ``scan_out[32:30]``
     - ``rx_clk``
     - 40%
     - 40%

``shift`` keeps the same budgets, with 550 ps at the ingress pins and the other
shares taken of the 10 ns period.
``core_rst_n`` and ``rx_rst_n`` have no input delay. They are asynchronous and
are bounded as the Resets subsection below describes.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides. A slice's inputs come from the
dispatch registers and the repeater registers in the top's west strip, and its
outputs go to registers in the formatter and the fit engine in the east strip.
A path across a partition boundary is therefore one register, a wire of a few
hundred um and another register. We size it from the stage delays below,
timed with the kit's SS Liberty at 5% derate and the platform's layer RC, with
a BUFx12f repeater every 100 um. They are estimates for unplaced wires, taken
at RVT, the slower of the two Vt flavours that the flow uses.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Delay (SS, RVT)
   * - Clock to output of a DFFHQNx1
     - 74 ps
   * - Buffer next to a register or a pin (BUFx4)
     - 40 ps
   * - 100 um of M5 with its repeater
     - 63 ps
   * - 100 um of M7 with its repeater
     - 51 ps
   * - Setup of a DFFHQNx1
     - 30 ps
   * - Offset of a port register's clock from the mean arrival
     - 30 ps

The longest paths follow from the floorplan:

- Into a slice, from a register in the west strip up to 300 um from the pin,
  partly on M5: 74 + 40 + 3 x 63 + 30 = 333 ps outside. Inside, the input
  buffer, up to 100 um to the port register, setup, uncertainty and offset take
  40 + 65 + 30 + 30 + 30 = 195 ps.
- Out of a slice, from a register up to 150 um from the east edge: 74 + 95 +
  40 + 30 = 239 ps inside. Outside, the wire runs up to 450 um on M7 to the
  formatter at the south end of the east strip or to the fit engine at its
  north end, and with setup, uncertainty and offset it takes
  230 + 30 + 30 + 30 = 320 ps.

Between 420 and 450 ps of each 980 ps cycle is spare. We give most of it to the
top, whose wire lengths are the least settled, and leave each partition about
100 ps or more above its own need:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Level
     - Ports
     - Outside (port delay)
     - Inside
   * - Slice
     - ``in_*``, ``ctl_*``, ``core_rst_n``
     - 70% (686 ps)
     - 30% (294 ps)
   * - Slice
     - ``res_*``, ``est_*``
     - 60% (588 ps)
     - 40% (392 ps)
   * - Fit engine
     - ``est_*``, ``core_rst_n``
     - 70% (686 ps)
     - 30% (294 ps)
   * - Fit engine
     - ``fit_*``
     - 60% (588 ps)
     - 40% (392 ps)
   * - Both
     - ``scan_in``, ``scan_out``
     - 60%
     - 40%

A slice's inputs have a minimum delay of 18 ps. Each of them is launched by a
register at the top, and the fastest that the top can use (an LVT scan flop)
has a clock to output of 25 ps at FF after the 5% early derate. Every other
minimum delay is 0, so each partition meets hold at its ports without help from
the top's wires. With 0 at the slice's inputs as well, the port register's
hold at FF (OCV on two clock branches that part at the root, the 8 ps
uncertainty and the flow's 25 ps hold margin) asked for about 75 ps of hold
buffers on every input path. Those take about 180 ps at SS, more than the
estimate above leaves spare, and the slice missed setup on its input paths by
1.8 ps in sign-off. A slice's ``core_rst_n`` is the top's synchronized reset
and is registered inside, so it takes the ordinary input budget.

The estimates from a slice to the fit engine cross two partitions. The slice
keeps 40% and the fit engine 30%, which leaves 30% (294 ps in A0, 282 ps in B0)
for the top's wire. The longest, from the slice farthest from the fit engine,
needs about 230 ps. This is the tightest boundary, with about 60 ps to spare in
A0 and 50 ps in B0.

The scan budgets keep a partition's chain ends inside 40% of the period, and
leave 20% for the top's wire between a partition pin and the top's own scan pin,
which takes the top's 40%.

Neighbours
~~~~~~~~~~

Every input has a driving cell of drive strength 8 at most, and every output a
load. Each stands for the cell or wire that meets the port in the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Level
     - Ports
     - Model
     - Reason
   * - Top
     - ``core_clk``, ``rx_clk``
     - BUFx8_ASAP7_75t_R
     - last buffer of the chip's clock tree
   * - Top
     - other inputs
     - BUFx4_ASAP7_75t_R
     - pin repeater of the FFTs and the MAC
   * - Top
     - outputs
     - 10 fF
     - input repeater of the neighbour and about 50 um of wire to it
   * - Partitions
     - ``core_clk``
     - BUFx8_ASAP7_75t_R
     - leaf buffer of the top's clock tree
   * - Partitions
     - other inputs
     - BUFx4_ASAP7_75t_R
     - repeater of the top's repair
   * - Partitions
     - outputs
     - 5 fF
     - the top's first repeater (about 1 fF) and 25 um of wire to it

The RVT cells are the weaker of the flavours in use, so the input slews are not
optimistic. The models name RVT cells, so every level must keep RVT in its Vt
list.

Scan ports
~~~~~~~~~~

Each chain shifts on one clock, and its ends are timed against that clock in
both modes, so no exception is needed on them. At the top the chains take the
pins in this order:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 15
     - ``u_slice0`` to ``u_slice3``, four each, slice ``k`` on ``4k`` to
       ``4k + 3``
     - ``core_clk``
   * - 16 to 21
     - ``u_fit``
     - ``core_clk``
   * - 22 to 29
     - the top's own core chains
     - ``core_clk``
   * - 30 to 32
     - the top's receive chains
     - ``rx_clk``

The flow stitches the top's chains on its free scan pins in port order, so it
must plan the core chains before the receive chains.

Resets
~~~~~~

``core_rst_n`` and ``rx_rst_n`` reach only their reset synchronizers
(``u_front.u_core_reset_sync`` and ``u_front.u_rx_reset_sync``), whose
asynchronous clears they drive. They have no input delay. A maximum delay of
two core periods from each pin, measured without clock latency, bounds the wire
to the synchronizer, and hold is cut on the same paths. The synchronizers
release on their own clocks, and their outputs are timed as ordinary signals of
their domains, into the partitions too.

Exceptions
~~~~~~~~~~

The partition files hold no exception besides the case analysis of
``scan_en`` and ``test_mode``. The top's files add the bounds below, the same in
both modes. Each is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths, and none lies inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 28 30 12 30

   * - From
     - To
     - Bound
     - Reason
   * - ``core_rst_n``, ``rx_rst_n``
     - reset synchronizers
     - 2 periods
     - asynchronous assertion, released by the synchronizers
   * - ``rx_clk``
     - ``g_pointer_sync[*].u_wr_sync`` first stages
     - 1 period
     - Gray write pointer, its bits less than one write apart
   * - ``core_clk``
     - ``g_pointer_sync[*].u_rd_sync`` first stages
     - 1 period
     - Gray read pointer, its bits less than one read apart
   * - ``g_entry[*].word_q``
     - ``core_clk``
     - 1 period
     - FIFO words, read three core periods or more after the write
   * - ``rx_clk``
     - ``u_request_sync`` first stage
     - 1 period
     - flush request, a level held until acknowledged
   * - ``core_clk``
     - ``u_ack_sync``, ``u_need_sync``, ``u_up_sync``,
       ``u_core_live_sync`` first stages
     - 1 period
     - levels that the receive side samples and waits on

A period is one ``core_clk`` period of the mode. The instances lie in
``u_front.u_rx_fifo``. The one-period bounds assume an ``rx_clk`` period longer
than the core period, as at the rated clocks. One core period is then shorter
than any write or read interval of the FIFO, which keeps the Gray pointers one
step apart at the synchronizers. The core side reads an entry only after the
synchronized write pointer has been copied into ``wr_copy_q``, at least three
core periods after the write, so the one-period bound on the words leaves two
periods to spare. A receive clock faster than the core clock is not covered
by these bounds. The receive FIFO itself works with ``rx_clk`` below twice the
``core_clk`` frequency (section "Receive FIFO"), and the testbench's saturation
run drives it at 0.75 ns against 0.98 ns.

Crossings
~~~~~~~~~

Sign-off traces the crossings in the final netlist of the top against the
entries below, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Scheme
     - Sources
     - Synchronized by
   * - synchroniser
     - ``wr_gray_q``
     - ``g_pointer_sync[*].u_wr_sync`` (``core_clk``)
   * - synchroniser
     - ``rd_gray_q``
     - ``g_pointer_sync[*].u_rd_sync`` (``rx_clk``)
   * - synchroniser
     - ``request_q``
     - ``u_request_sync`` (``core_clk``)
   * - synchroniser
     - ``ack_q``, ``need_q``, ``up_q``, and stage 2 of
       ``u_core_reset_sync``
     - ``u_ack_sync``, ``u_need_sync``, ``u_up_sync``, ``u_core_live_sync``
       (``rx_clk``)
   * - qualified
     - ``g_entry[*].word_q``
     - read at entries that the synchronized write pointer shows written
   * - reset
     - ``core_rst_n``, ``rx_rst_n``
     - ``u_core_reset_sync``, ``u_rx_reset_sync``

The reset entry covers ``func``, and ``shift`` has an entry of its own. The
reset synchronizers have no test bypass and are kept off the chains, so the
structure in ``shift`` is the same. Gray coding, the stability of a FIFO word
while it is read and the order of the handshake are outside the crossing trace.
The testbench runs that reset each domain alone in mid-traffic exercise the
handshake.
