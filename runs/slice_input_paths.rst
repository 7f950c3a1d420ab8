Slice: setup on the input port paths
====================================

The slice built with the flow of commit 845e5a7 misses setup in sign-off by
1.8 ps on 8 of its 7,776 endpoints, every one a path from a ``ctl_*`` or
``in_*`` input port to its port register. The same slice was built again in
the main build folder (its results repeat exactly at four threads) and signed
off with ``--record``:

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.001845 ns (at least 0), ctl_shift[3] to u_result.step_shift_q[3]$_DFF_P_/D; 8 of 7776 endpoints miss
   SIGNOFF OPEN pma_slice (not signed off): 26 passed; open: slack

Cause
-----

The path inside the slice is only the input buffer and a wire, but it carries
seven hold buffers (BUFx2, 28 ps each at SS, 11 ps at FF). The port register
hangs on a leaf of the free tree whose parent net
(``clkbuf_2_x_0_core_clk_regs``, 13 leaf buffers and up to 57 fF) runs the
length of the slice, so the leaf buffer's delay with its input wire is 61 to
68 ps at SS and 60 to 81 ps at FF. The port reference register
(``u_accum_read.word_q[88]``) stands near the mean. At FF the port register is
clocked about 50 to 70 ps after the reference, so hold wants that much delay
on the input path, and the repair adds it at the 25 ps hold margin of the
partitions. At SS the same buffers, some of them with long wires between
them, take up the setup budget. In an STA session of our own on sign-off's
database, extraction and constraints at FF, the path of ``ctl_shift[3]`` kept 34 ps of hold slack.

Attempts
--------

Each attempt started from the same synthesis and placement, at four threads,
and was read at the route ECO's first round (the flow's timing on the
router's extraction):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Before the ECO
     - After the ECO's first round
     - Worst path after the ECO
   * - flow of commit 845e5a7 (signed off at -1.8 ps)
     - setup -7.5 ps, hold +0.4 ps, 38,352 cells
     - setup +2.3 ps, hold +9.6 ps, 38,521 cells
     - (sign-off: ``ctl_shift[3]``)
   * - setup repaired to 10 ps (commit 31fb180)
     - setup +2.9 ps, hold -4.5 ps, 38,383 cells
     - setup -27.2 ps, hold -4.6 ps, 38,545 cells
     - ``ctl_pos[4]`` to ``u_result.step_pos_q[4]``
   * - the route ECO may also take buffers out of a failing path
       (``unbuffer`` before sizing)
     - setup -7.5 ps, hold +0.4 ps, 38,352 cells
     - setup +2.3 ps, hold +9.6 ps, 38,521 cells (the same moves)
     - unchanged
   * - hold repaired to 10 ps, as at the top
     - setup +3.9 ps, hold -1.0 ps, 34,640 cells
     - setup -32.7 ps, hold -3.5 ps
     - ``ctl_pos[3]`` to ``u_result.step_pos_q[3]``

A hold margin of 10 ps saved about 3,700 hold buffers (34,640 cells against
38,352 before the ECO), and setup read +3.9 ps before the ECO. In both
attempts that read worse after the ECO, the ECO's hold repair put one more
buffer on an input path whose chain already had 4.5 to 7 fF of wire between
its buffers, and after the router's second pass that path lost 30 ps. The first
attempt was stopped in the ECO's second round and the last after its first,
so neither has a final database or sign-off run. The setup margin of 10 ps
was taken back (commit 99af361), and the other two were not committed.

Port registers near the mean, and a minimum input delay
-------------------------------------------------------

Two more attempts were built in a trial folder on four threads and not
committed. Both kept the input port registers near the clock's mean: the
top's port register step ran in the slice too, after the free and gated trees
were balanced. At the clock tree it took out ``clkbuf_regs_0_core_clk`` above
735 registers and left the farthest port register 19.9 ps from the mean.
After routing the farthest stood 18.3 ps before it. In the build of commit
845e5a7 the leaf buffers of the input port registers alone took 60 to 81 ps at
FF.

.. code-block:: text

   [INFO FLW-0976] clkbuf_regs_0_core_clk taken out above u_result.step_pos_q[3]$_DFF_P_ on core_clk: 735 registers below it, port registers 31.9 ps from the mean at most, 23.4 ps expected
   [INFO FLW-0974] round 1: 180 port registers of core_clk, the farthest 19.9 ps from the mean, 0 beyond 25.0 ps

With the registers at the mean the input paths still carried six hold buffers
each. The port reference sits on the gated tree and the port registers on the
free tree, and the two part at the clock port, so OCV counts against the whole
insertion delay of both (about 29 ps at SS and 19 ps at FF). With a minimum
input delay of 0, the 8 ps uncertainty and the flow's 25 ps hold margin, the
repair needs about 75 ps of hold delay at FF, which BUFx2 cells take at about
2.5 times that at SS. The second attempt (trial commit a69072b) therefore
also gave the slice's inputs a minimum delay of 18 ps, below the clock to
output of the fastest register that can launch them at the top (an LVT scan
flop, 25 ps at FF after the early derate), and its sign-off configuration the
matching port limit.

.. list-table::
   :header-rows: 1

   * - Slice
     - Input paths at the global route
     - Route ECO, before and after
     - Sign-off
   * - flow of commit 845e5a7
     - setup -6.6 ps, hold +9.0 ps
     - setup -7.5 / +2.3 ps
     - setup -1.8 ps (``ctl_shift[3]``), hold +14.1 ps
   * - port register step in the slice
     - setup -0.7 ps, hold +14.7 ps
     - setup -11.2 / -45.6 ps
     - not run (``ctl_pos[2]``)
   * - and a minimum input delay of 18 ps
     - setup +9.5 ps, hold +26.1 ps
     - setup -1.5 / -82.6 ps
     - setup -80.2 ps (``ctl_pos[1]``), hold +22.3 ps

In both the route ECO undid the gain on one ``ctl_pos`` path. The port sits
on the west edge at y = 17 um and its register about 120 um north of it, and
the input buffer stands next to the register, so the port drives the long
wire itself. Before the ECO that path had no hold buffer, since the wire gave
it the delay. After routing its hold slack was under the 25 ps margin, and the
ECO's hold repair put five BUFx2 on it, three of them along the wire, each
driving 6 to 9 fF:

.. code-block:: text

   4.1609    0.0268    0.0112    0.9988 ^ ctl_pos[1] (in)
   8.9924    0.0752    0.0578    1.0566 ^ hold15496/Y (BUFx2_ASAP7_75t_R)
   6.2168    0.0547    0.0703    1.1269 ^ hold15340/Y (BUFx2_ASAP7_75t_R)
   5.8837    0.0515    0.0621    1.1890 ^ hold15497/Y (BUFx2_ASAP7_75t_R)
   0.5863    0.0111    0.0333    1.2223 ^ input31/Y (BUFx2_ASAP7_75t_L)
   SIGNOFF OPEN pma_slice (not signed off): 26 passed; open: slack

The repair checks setup on wires that its new buffers do not have yet
(EST-0027), so it could not see that cost. The paths that failed in the
attempts with setup and hold margins of 10 ps had the same form.

Input port registers at their ports
-----------------------------------

The sixth attempt (commit 12374e1) keeps the port register step and
the minimum input delay of 18 ps, and places each input port's buffer and the
register behind it next to the port after global placement, ahead of the scan
stitching (``flow/common/port_places.tcl``). The long wire then lies on the
register's output, inside its full cycle, and a hold buffer on an input path
stands on a short wire. It was built in a trial folder at four threads from
synthesis, and the same results were then taken into the main build folder
with identical inputs and signed off with ``--record``.

.. code-block:: text

   [INFO FLW-0985] 24 input port registers moved next to their ports with their buffers
   [INFO FLW-0974] round 1: 181 port registers of core_clk, the farthest 23.8 ps from the mean, 0 beyond 25.0 ps
   ECO before setup 10.3 tns 0.0 failing 0 hold 15.8 tns 0.0 failing 0 hold_slow 37.1 cells 38325
   ECO first setup 11.4 tns 0.0 failing 0 hold 12.7 tns 0.0 failing 0 hold_slow 47.2 cells 38490
   TIMING b0 6_final wns -27.6 tns -1325.9 hold 12.7 parasitics extracted

.. list-table::
   :header-rows: 1

   * - Slice
     - Global route
     - Route ECO, before and after
     - Sign-off
   * - and a minimum input delay of 18 ps
     - setup +9.5 ps (input paths), hold +26.1 ps
     - setup -1.5 / -82.6 ps
     - setup -80.2 ps (``ctl_pos[1]``), hold +22.3 ps
   * - and input port registers at their ports
     - setup -1.5 ps, hold +18.7 ps (input paths +11.3 ps)
     - setup +10.3 / +11.4 ps
     - setup +11.4 ps, hold +12.7 ps

The route ECO's first round met both targets and ended the ECO. The slice's
sign-off passes every check (``SIGNOFF PASS``, 38,490 cells, 4,836 um2 of
cells). Setup at the B0 period of 941 ps reads -27.6 ps in the flow's own
report on the final database, which is the gap that the B0 rounds start from.

What is open
------------

Nothing on these paths. The slice's timing views now ask the top for the
18 ps at the slice's inputs, which the clock to output of the top's launching
registers gives, so the top was built again on them (runs, "Top: ninth full
pass").
