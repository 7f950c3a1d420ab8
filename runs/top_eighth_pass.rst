Top: eighth full pass
=====================

The eighth pass built the top with the flow of commit 1642190 at eight threads,
on the partitions built with the flow of commit 845e5a7. Synthesis was up to
date, so the pass started at the floorplan. It is the first top with the tree
buffers at the ends of the slice column's channels.

Placement and the clock tree
----------------------------

The placement and the tree stage gave the same figures as the seventh pass on
the same placement, which the runs record of the seventh pass describes. Two
tree nets crossed the slice column and were cut in the channel between slices
1 and 2:

.. code-block:: text

   [INFO FLW-0979] clknet_3_2_1_core_clk crosses the slice column in the channel at y 316.6 um, 1 loads behind it
   [INFO FLW-0979] clknet_4_4__leaf_core_clk crosses the slice column in the channel at y 316.6 um, 1 loads behind it
   [INFO FLW-0974] after round 4: 149 port registers of core_clk, the farthest -23.8 ps from the mean, 0 beyond 25.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - placement
     - 0.0
     - -40.2
     - 28,018
   * - clock tree
     - 0.0
     - +9.7
     - 34,139
   * - global route (overflow 0)
     - -4.5 (TNS -43.7)
     - +7.1
     - 34,874

The detailed router ended with no violation after 83 minutes at a peak of
19.6 GB. The route ECO's first extraction then read:

.. code-block:: text

   ECO before setup 23.2 tns 0.0 failing 0 hold -38.4 tns -1937.4 failing 148 hold_slow 0.2 cells 34874

Setup after detailed routing was 27.7 ps better than at the global route.

The route ECO's crash
---------------------

The ECO's port register round found 17 port registers of ``core_clk`` more
than 30 ps from the mean (40.7 ps at most). For two of them no better leaf lay
within 30 um, so the branch bypass took out the buffer above them. One was the
far buffer of a slice column crossing:

.. code-block:: text

   [INFO FLW-0976] clkbuf_cross_far_1 taken out above u_formatter.res_tdata[114]$_DFFE_PP_ on core_clk: 97 registers below it, port registers 40.7 ps from the mean at most, 27.5 ps expected
   [INFO FLW-0976] clkbuf_group_341 taken out above u_formatter.skid_valid_q$_SDFF_PN0_ on core_clk: 1 registers below it, port registers 38.7 ps from the mean at most, 19.5 ps expected
   [INFO RSZ-0046] Found 2137 endpoints with hold violations.
   Signal 11 received

Moving 97 registers earlier took hold from -38.4 ps to -71.4 ps, and the hold
repair put in 932 buffers. The session then crashed (signal 11) after the
detailed placement, before the incremental global route had ended. The bypass
destroys a net and an instance in the middle of that incremental route, and
the ECO's leaf moves, which only reconnect clock pins, never crashed in the
passes before.

Commit 06b9775 lets the ECO's round change leaves only. The bypass stays in
the tree stage, where it never takes out a buffer at the end of a crossing.
In this pass the tree stage's bypasses took out five group and tree buffers
and no crossing buffer, so the tree database is the same under the new
commit, and the route stage was run again on it.

Second route
------------

With commit 06b9775 the ECO round moved no branch, left the late registers
with a warning, and repaired hold with 879 buffers:

.. code-block:: text

   [WARNING FLW-0975] u_formatter.res_tdata[127]$_DFFE_PP_ on core_clk is late and neither a leaf near it nor a buffer above it brings it near the mean
   [INFO FLW-0974] ECO before: 149 port registers of core_clk, the farthest 40.7 ps from the mean, 17 beyond 30.0 ps
   [INFO RSZ-0032] Inserted 879 hold buffers.

The session went past the point of the crash, and the ECO's first round
ended with:

.. code-block:: text

   ECO first setup -1.8 tns -1.8 failing 1 hold -47.4 tns -47.4 failing 1 hold_slow -7.9 cells 35787

Hold misses on one endpoint, so the ECO's second round (hold alone) follows.
The second round was stopped by the end of the session and not run again,
since the slice then changed and the top was built anew on it (runs, "Top:
ninth full pass").
