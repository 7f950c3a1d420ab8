Fit engine: first route
=======================

The placed fit engine (36,948 cells, 5,133 um2) was taken through the clock
tree, global and detailed routing, fill and the final report, and streamed to
GDS. The placement was held as it stood (``make -o pma_fit-place
pma_fit-final``), since the RTL package has changed since its synthesis. The
first run used 8 threads for the tree and routing. The second, after the two
fixes below, used 4.

Both runs routed clean. Global routing had no overflow, with M2 and M3 at
about a third of their capacity and M4 to M6 nearly empty, and the detailed
router reached zero violations in five to seven iterations::

  M2              244171         74067           30.33%             0 /  0 /  0
  M3              345193        118119           34.22%             0 /  0 /  0
  Total          1268761        210591           16.60%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 8435.
  [INFO DRT-0199]   Number of violations = 754.
  [INFO DRT-0199]   Number of violations = 0.

Diagnosis
---------

The final database misses 980 ps by 10.5 ps (12.2 ps in the second run) on
two endpoints of one CORDIC rotation in lane 3, and the sign-off command
reads the same figure from its own extraction::

  TIMING a0 6_final wns -10.5 tns -15.9 hold 10.1 parasitics extracted
  fail setup/func/SS: -0.010465 ns (at least 0), g_lane[3].u_cordic.u_rotate_2.x_out[3]$_DFF_P_/QN
    to g_lane[3].u_cordic.u_rotate_3.y_out[15]$_DFF_P_/D; 2 of 9499 endpoints miss, by 0.01591 ns in all

The path is a 17-bit ripple carry of 20 cells, over 900 ps at the slow
corner. Launch and capture share the datapath tree down to its second level
and then pass through three BUFx24 each, so the 5% derate on those branches
and about 7 ps of real skew leave the capture clock 46 ps early, of which
30 ps comes back as reconvergence credit. The same rotation meets 980 ps in
the other three lanes. The repair could not close it at any
stage (RSZ-0062 after the tree and at global route), and global routing reads
it 20 ps worse than the extracted result.

Two faults of the flow were found by the sign-off run of the first database
and are fixed:

- Each ``scan_out`` port hung straight on the last flop of its chain, because
  the chains are stitched after the ports are buffered, so ``electrical``
  failed on ``port_buffers``. The clock tree step now puts a buffer of the
  other outputs' kind (BUFx2, RVT) between each such port and its flop.
- The tree builder balances each clock net on its own. The step after the
  tree now measures the mean arrival of the free register tree and of the
  gated trees, and adds buffers at the free tree's root. Here it added one
  BUFx24 (137 free registers at 299 ps against 4,614 gated ones at 328 ps),
  which moved nothing, since the failing path lies inside the gated tree. On
  the slice it is worth 22 ps at the tree step.

The final timing is read with the SPEF given to each corner by name, and the
B0 figures come from a session of their own with the SDC read again at
941 ps, so that the port budgets follow the period.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - WNS A0 (ps)
     - TNS A0 (ps)
     - WNS B0 (ps)
     - TNS B0 (ps)
     - Hold (ps)
   * - placement
     - 36,948
     - 5,133
     - -1.3
     - -1.5
     - -40.3
     - -9,331
     - -8.6
   * - clock tree, first
     - 39,690
     - 5,468
     - -14.2
     - -26.1
     - -53.2
     - -11,511
     - 14.6
   * - global route, first
     - 40,200
     - 5,511
     - -34.1
     - -93.4
     - -73.1
     - -13,573
     - 14.8
   * - final, first
     - 40,200
     - 5,511
     - -10.5
     - -15.9
     - -49.5
     - -2,850
     - 10.1
   * - clock tree, second
     - 39,763
     - 5,474
     - -14.2
     - -27.5
     - -53.2
     - -11,463
     - 14.8
   * - global route, second
     - 40,273
     - 5,517
     - -34.1
     - -100.4
     - -73.1
     - -13,588
     - 14.4
   * - final, second
     - 40,273
     - 5,517
     - -12.2
     - -21.1
     - -51.2
     - -2,832
     - 9.8

Cells and area leave out fill, decap and taps. Setup is at the slow corner
and hold at the fast one. Placement hold is with ideal clocks. The tree added
1,970 hold buffers for 1,449 endpoints in the first run (2,038 for 1,462 in
the second), most of them on the shift paths that the flow times with
``scan_en`` free, and global routing 174 more. Overflow was 0 and the
detailed router's count 0 in both runs.

.. list-table::
   :header-rows: 1

   * - Step
     - First run (8 threads)
     - Second run (4 threads)
   * - clock tree
     - 1:54
     - 2:36
   * - global route with repair
     - 5:27
     - 7:20
   * - detailed route
     - 13:31 (12.5 GB)
     - 26:56 (11.6 GB)
   * - fill, final report, GDS
     - 2:12
     - 2:20

Each timing report adds about a minute a period.

Sign-off
--------

``signoff run signoff/pma_fit.toml`` was run in full on the second database.
It ends in SIGNOFF FAIL. Most checks that fail do so only because their
pending rows (no routed database, no GDS) no longer match a miss. The misses
themselves:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -12.2 ps at SS on 2 of 9,499 endpoints, 21 ps in all; hold 9.8 ps
   * - gatesim
     - the workload run fails on both netlists (10 errors), the synthesized one too
   * - mutants
     - 23 of 30 caught (76.7%, at least 85% needed)
   * - structure
     - ``test_mode`` unread, ``fit_status[1]`` constant
   * - record
     - no row for the level in the figures table

Passing figures: no router or DRC violation (11,535 markers in the rules that
stock blocks break, not judged), static drop 0.36% (2.5 mV), clock skew
22 ps, latency 278 ps, clock slew 25 ps, 58.3% utilization, 8.5 mW.

Open
----

- Setup at A0 stays 10 to 12 ps short on the lane 3 rotation, and B0 is
  51 ps short on 2,832 ps of TNS. Neither is closable by the repair as set
  up. The plan allows SLVT up to 20% at A0, which the flow does not use yet
  (``ASAP7_USE_VT`` is LVT and RVT from synthesis on). A shallower datapath
  tree would also cut the derate on the divergent branches.
- The hold margin of 15 ps was kept. The final hold of 9.8 ps at the fast
  corner leaves the 4 to 6 ps that flat timing costs a block.
- No layer adjustments were needed at global route, and none were tried.
