First full pass of the six-slot design
======================================

Both partitions were built from synthesis to GDS in the main build with the
committed flow (6 threads), their views were written from the routed
databases one corner per session, and the sign-off command was run on each in
full. The top was synthesized and placed on those views, and stopped in its
clock tree.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - Area (um2)
     - WNS 980 ps
     - TNS 980 ps
     - Hold (ps)
   * - slice, placement
     - 32,670
     - 4,310
     - -39.5
     - -877
     - ideal clocks
   * - slice, clock tree
     - 38,784
     - 4,885
     - -65.6
     - -1,232
     - 11.0
   * - slice, global route
     - 39,510
     - 4,955
     - -86.0
     - -2,798
     - 4.4
   * - slice, final
     - 39,510
     - 4,955
     - -63.3
     - -992
     - -3.2
   * - fit engine, placement
     - 36,931
     - 5,111
     - -51.8
     - -2,579
     - ideal clocks
   * - fit engine, clock tree
     - 43,432
     - 5,721
     - -52.8
     - -2,328
     - 24.0
   * - fit engine, global route
     - 43,864
     - 5,759
     - -77.3
     - -5,170
     - 24.9
   * - fit engine, final
     - 43,864
     - 5,759
     - -51.7
     - -2,025
     - 17.5

At 941 ps the finals read -102.3 ps (slice) and -90.7 ps (fit engine).
Global routing had no overflow and detailed routing ended with no violation at
either level.

The sign-off runs (``build/signoff/pma_slice``, ``build/signoff/pma_fit``, with
``--record``) pass every check but two at each level::

  fail setup/func/SS: -0.063295 ns, u_result.step_count_q[2]$_DFF_P_/QN to u_result.gain_count_2[19]$_DFF_P_/D; 51 of 7776 endpoints miss
  fail hold/func/FF: -0.00443 ns, in_pos[2] to u_accum.beat_pos[2]$_DFF_P_/D; 9 of 7776 endpoints miss
  fail setup/func/SS: -0.051654 ns, g_lane[1].u_cordic.u_rotate_2.x_out[3]$_DFF_P_/QN to g_lane[1].u_cordic.u_rotate_3.y_out[16]$_DFF_P_/D; 91 of 9499 endpoints miss
  fail synth/test=workload: fails from seed1: BENCH FAIL: 10 errors in run workload

Equivalence, crossings, structure, DRC, LVS, the grid, IR drop (slice 43.3 mW,
fit engine 8.5 mW), mutants, coverage and the electrical checks pass. The
figures are in ``runs/signoff.csv``.

Causes
------

- Setup: the placement estimate is 30 to 50 ps optimistic against global
  routing, and the worst stages hold 22 to 25 logic levels (slice result
  products and accumulation add, fit CORDIC rotation and solver adders). The
  fit engine went from 54% to 58% over the rows in this pass, which cost it
  50 ps at placement against the earlier outline.
- Hold repair with 25 ps of margin (raised from 15 ps because sign-off read the
  slice's input hold 8 ps worse than the flow) added 6,500 buffers to the fit
  engine at the tree. The slice still misses by 4.4 ps on ``in_pos`` inputs.
- Gate-level runs: from the seed1 start the top's ``ing_ready`` flop begins at
  1 while its asynchronous clear, the synchronized receive reset, is already
  low, and a two-state simulation clears it only on an edge. The testbench now
  asserts both reset pins 50 ps after time 0, which made the all-ones start
  pass; seed1 still fails on this flop.

Faults of the flow found in this pass and fixed: the macro clock pin buffers
needed parasitics first (EST-0104), and ``make -j`` ran the flow's synthesis
steps side by side (the stages now run the flow's own steps one at a time).
Two flow runs in one build folder, started by mistake, also broke one slice
run; it was run again from synthesis.

Top
---

The top placed at -48.1 ps (-71.5 ps at 941 ps, 27,608 cells) on the routed
partitions' views, against 0.0 ps on their placed views, and its clock tree
step stopped in hold repair::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8743 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  ... -148.593 ps at u_formatter.u_response_queue.g_entry[5].data_q[97]$_DFF_P_/SI

The tree builder put the top's 46 clock gates on a macro tree of their own
(``Clock net "core_clk" for macros has 46 sinks``), apart from the 2,070 free
registers, and the scan chains run between gated and free registers. Taking
the partitions off the tree as well changed nothing. The top is not routed,
and nothing at the top level has been signed off.

Not checked
-----------

- The top's routing, GDS, sign-off and the timing across the levels.
- The partitions' own check of utilization passes at placement (slice 52.0%,
  fit engine 57.7%); after the tree and repair the rows hold more.
- The gate-level runs of the partitions at the four random starts were run by
  sign-off only, not by a four-state simulator.
