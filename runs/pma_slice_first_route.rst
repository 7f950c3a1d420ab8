Slice: first route
==================

The placed slice with six slot macros (32,754 cells, 4,315 um2) was taken
through the clock tree, global and detailed routing, fill and the final
report, and streamed to GDS, at 4 threads and with the placement held as it
stood (``make -o pma_slice-place pma_slice-final``). A first run was stopped
in its first detailed-route iterations, once the clock tree had shown the
fault described below, and the slice was run again from the tree with the
fix.

Global routing had no overflow in either run. M2 and M3 carry most of the
wire, and M4 to M6 take the macro buses over the row::

  M2              220779         83497           37.82%             0 /  0 /  0
  M3              299398         99040           33.08%             0 /  0 /  0
  M4              229981         35013           15.22%             0 /  0 /  0
  M5              312725         35848           11.46%             0 /  0 /  0
  M6              279440         57942           20.74%             0 /  0 /  0
  Total          1342323        311340           23.19%             0 /  0 /  0

The detailed router needed 17 iterations, one marker having stood from the
eighth to the sixteenth, and ended with none (8889, 1284, 1071, 45, 11, 7,
7, 1 and then 0).

Diagnosis
---------

Setup was 66 ps short after placement and 124 ps short after the first tree.
The worst path runs from the read capture of the accumulation macro to its
write data, and the tree clocked its launch 68 ps after its capture, with no
common path to give credit::

  Startpoint: u_accum_read.word_q[41]$_DFF_P_
  Endpoint: u_accum.mem_wdata[63]$_SDFF_PP0_
                        317.0  317.0   clock network delay (propagated)
                        248.6 1228.6   clock network delay (propagated)
                          0.0 1198.6   clock reconvergence pessimism
                             -124.3   slack (VIOLATED)

The read captures sit behind their own clock gates (128 registers each) and
the write data on the free register tree (735 registers). The tree builder
balances each clock net on its own, and nothing balanced the gated trees
against the free one. The step after the tree now measures the mean arrival
of both at the slow corner and adds buffers of the tree's own kind at the
free tree's root::

  [INFO FLW-0962] free tree at 310.8 ps, gated trees at 320.9 ps
  [INFO FLW-0963] 1 BUFx24_ASAP7_75t_L at the free tree's root, which now arrives at 336.1 ps

That took the tree step from -124.3 to -101.8 ps and its TNS down by 11%.
At global route the gain is gone: the same path reads -143.9 ps, because its
data alone takes about 1,020 ps once wired (24 cells of add and saturation
after the capture). The other failing groups, 16 in the final database, are
of the same kind, 23 to 27 cells deep in the accumulator and the result
datapath, so the slice cannot reach 980 ps by the flow. They need another register stage in the
RTL, as the first placement record found for the same stage.

The sign-off run of the fit engine also showed that each ``scan_out`` port
hung straight on its chain's last flop. The tree step now buffers those
ports, here with four BUFx2.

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
     - 32,754
     - 4,315
     - -66.2
     - -3,193
     - -105.2
     - -12,136
     - -10.7
   * - clock tree, first
     - 36,057
     - 4,697
     - -124.3
     - -5,378
     - -163.3
     - -14,357
     - 5.5
   * - global route, first
     - 36,706
     - 4,755
     - -132.9
     - -7,611
     - -171.9
     - -18,353
     - -3.6
   * - clock tree, second
     - 36,146
     - 4,704
     - -101.8
     - -4,773
     - -140.8
     - -14,202
     - 4.7
   * - global route, second
     - 36,776
     - 4,760
     - -143.9
     - -7,558
     - -182.9
     - -18,941
     - 1.2
   * - final, second
     - 36,776
     - 4,760
     - -103.8
     - -4,954
     - -142.8
     - -11,390
     - 0.9

Cells and area leave out fill, decap and taps. Setup is at the slow corner
and hold at the fast one, with ideal clocks at placement. The tree added 2,486
hold buffers for 1,989 endpoints and global routing 338 more, and neither
reached the 15 ps margin::

  [INFO RSZ-0046] Found 1989 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 2486 hold buffers.

The worst hold paths are the control inputs (``ctl_first``, ``ctl_gain``),
whose budget counts from the mean clock arrival while their flops sit on a
gated tree 61 ps later at the fast corner. Six hold buffers in a row still
left them under the margin.

.. list-table::
   :header-rows: 1

   * - Step (4 threads)
     - Time
   * - clock tree with repair
     - 6:26
   * - global route with repair
     - 9:51
   * - detailed route
     - 36:17 (11.4 GB)
   * - fill, final report, GDS
     - 2:21

Sign-off
--------

``signoff run signoff/pma_slice.toml`` was run in full on the second
database. It ends in SIGNOFF FAIL. Most checks that fail do so only because
their pending rows no longer match a miss. The misses themselves:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -103.8 ps at SS on 100 of 7,776 endpoints, 4.93 ns in all; hold
       -7.2 ps at FF on 41 endpoints, in both modes
   * - clocks
     - clock pin slew 85.6 ps at TT on 6 pins (at most 60)
   * - gatesim
     - the workload run fails on both netlists (10 errors), the synthesized one too
   * - structure
     - ``test_mode`` unread
   * - record
     - no row for the level in the figures table

Passing figures: no router or DRC violation (10,621 markers in the rules that
stock blocks break, not judged), static drop 0.76% (5.4 mV), clock skew
57 ps, latency 283 ps, 79.7% utilization with the macros, 43.4 mW, mutants
86.7%.

Open
----

- Setup misses 980 ps by 104 ps and 941 ps by 143 ps, all from logic depth
  in the RTL.
- Hold fails at sign-off. The flow's report, with both corners in one
  session, reads 0.9 ps at the fast corner, and the sign-off command, one
  corner a session, reads 8 ps less on the same control inputs::

    fail hold/func/FF: -0.007231 ns (at least 0), ctl_first to u_result.step_first_q$_DFF_P_/D;
      41 of 7776 endpoints miss, by 0.1531 ns in all

- Clock slew fails at the typical corner (85.6 ps against 60 ps on 6 pins).
  The step after the tree hung the clock pins of slots 2 and 3 on the same
  register leaf (``clknet_leaf_36_core_clk_regs``, 17 flops and one BUFx24),
  because each macro takes the leaf whose driver is nearest. Each macro pin
  needs a leaf buffer of its own, fed from the leaf's input net, so that it
  keeps the registers' depth without loading their leaf. This is not done
  yet.
- The balance of the free and gated trees is by mean arrival only. Skew
  inside the free tree spreads over about 60 ps at equal depth and was not
  worked on.
- The first tree's detailed route was not finished, so its DRC count is not
  known.
