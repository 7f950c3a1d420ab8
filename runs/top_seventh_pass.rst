Top: seventh full pass (stopped at the global route)
====================================================

The seventh pass built the top from synthesis with the flow of commit 31fb180
at eight threads, on the partitions signed off with the flow of commit
845e5a7. It was the first top with the branch bypass of the port register
step. It was stopped in the global route stage's repair, because the timing
there was beyond repair:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -533.113 | -18602.7 | -35828.5 | 322 | u_fit/scan_in[4]
   [INFO RSZ-0046] Found 1405 endpoints with hold violations.
   0 |  0 |  0 |  0 | +0.0% | -475.586 | -286244.969 | u_formatter.skid_data_q[86]$_DFF_P_/D

Port registers at the clock tree
--------------------------------

The branch bypass did what it was written for. Where no leaf near a late port
register was better, the step took out the nearest buffer above it that drove
a single pin:

.. code-block:: text

   [INFO FLW-0976] clkbuf_3_0_0_core_clk taken out above u_dispatch.in_q[56]$_DFF_P_ on core_clk: 261 registers below it, port registers 76.7 ps from the mean at most, 45.6 ps expected
   [INFO FLW-0974] round 0: 149 port registers of core_clk, the farthest 76.7 ps from the mean, 4 beyond 25.0 ps
   [INFO FLW-0974] round 1: 149 port registers of core_clk, the farthest 55.5 ps from the mean, 5 beyond 25.0 ps
   [INFO FLW-0974] round 2: 149 port registers of core_clk, the farthest 33.2 ps from the mean, 1 beyond 25.0 ps
   [INFO FLW-0974] after round 4: 149 port registers of core_clk, the farthest -24.3 ps from the mean, 0 beyond 25.0 ps

Five buffers were taken out in all. In the sixth pass, without the bypass,
the same step ended at 73.9 ps with 3 registers beyond 25 ps. Offline, on the
sixth pass's routed database and its extraction, one ECO round with the
bypass took the farthest port register from 58.2 ps to 33.6 ps (37 beyond
30 ps instead of 103); that figure rests on the old extraction of the nets
that the round changed.

Cause of the stop
-----------------

The clock tree stage read setup -10.0 ps and hold +9.6 ps on wires estimated
from placement. A global route in a session of its own on the tree's
database read hold -475.6 ps at FF, as the stage did, and setup -579.0 ps at
SS, and the worst hold path showed the cause:

.. code-block:: text

   2   94.2   13.1   28.1  300.0 ^ clkbuf_3_2_1_core_clk/Y (BUFx24_ASAP7_75t_L)
   7   30.8   59.1  504.0  804.0 ^ clkbuf_4_5__f_core_clk/Y (BUFx24_ASAP7_75t_L)

The tree net ``clknet_3_2_1_core_clk`` runs from (43, 247) in the west strip
to (192, 241) in the east strip. The slices block M1 to M6 and M7 runs north
to south, so no layer crosses the slice column from west to east, and the net
has to pass through a channel. Its global route went about 80 um north
through the west strip in steps of M4 and M5 (275 pieces of M4 in its guide)
before it reached the channel between slices 1 and 2, 88.8 fF of wire in all.
Every flop behind it in the east strip was clocked about 450 ps late. The
sixth pass had the same net, and its global route happened to reach the
channel with little detour.

Fix
---

Commit 0f52222 cuts every tree net that joins the two strips after the tree
is built: two tree buffers stand at the ends of the channel nearest to the
net, and the far side's loads hang on the second. On the same placement, the
clock tree stage with this step cut two nets, and then read setup 0.0 ps and
hold +9.7 ps. The same global route session on that database gave:

.. list-table::
   :header-rows: 1

   * - Global route, before the repair
     - Seventh pass
     - With the channel buffers
   * - tree wire from the west strip to the east strip
     - 88.8 fF, one net
     - 12.9 fF to the channel, 24.9 fF across it, 18.2 fF beyond
   * - setup at SS (ps)
     - -579.0
     - -99.8
   * - hold at FF (ps)
     - -475.6
     - -15.9
   * - overflow
     - 0
     - 0

The remaining -99.8 ps is the wire from ``scan_in[21]`` to the fit engine's
``scan_in[5]`` (a BUFx3 into 45 fF, 231 ps slew), which the stage's slew repair
buffers. The route stage then ran on this database in a build folder of its
own, and its global route stage, with its repairs, ended as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Setup at 941 ps
     - Notes
   * - clock tree (sixth pass)
     - 34,315
     - met
     - +9.3
     - -27.0
     -
   * - global route (sixth pass)
     - 36,375
     - -11.9 (7 endpoints)
     - +9.5
     - -35.3
     - overflow 0, 544,595 um
   * - clock tree (with the channel buffers)
     - 34,139
     - 0.0
     - +9.7
     - -21.1
     - port registers of ``core_clk`` within 23.8 ps
   * - global route (with the channel buffers)
     - 34,874
     - -4.5 (12 endpoints)
     - +7.1
     - -26.2
     - overflow 0, 552,419 um; misses on ``res_tdata[*]`` from ``res_tready``

Its detailed routing was stopped at the session's end, so no final database,
GDS or sign-off exists for the seventh pass or for this database.
