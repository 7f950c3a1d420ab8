Fit engine: pipelining of the sums and the solver
=================================================

The first placement of the fit engine on its derived outline missed 980 ps
by 223.7 ps (TNS -21,479 ps) and 941 ps by 262.7 ps. The failing register
groups had 25 to 30 logic levels on their worst paths, against about 30 that
a full period holds at the slow corner. They were the solver's 71-bit
accumulator, fed by one add or subtract with its operand select and shift,
and the sums' product and accumulate paths, where the position multiplied a
21-bit lane sum as a shift-and-add in one cycle (run record "Fit engine:
first placement of the RTL"). No sizing closes paths of that depth, so we
changed the RTL.

Change
------

- The sums form the moments against x without a product by the position.
  With T the step sum, M the lane moment and R the running sum of T, a pass
  of exactly 512 steps gives Sxy = 2048 Sy + Σ (M - 4R). Each moment now has
  a running sum, a registered moment term and a second accumulator, and the
  capture adds 2048 Sy. The four-lane sums are split into pair sums and a
  second stage, and p² is kept by adding 2p + 1 per step. The flag pipeline
  grows from 22 to 24 stages, and the last capture moves to stage 25.
- The solver's 71-bit adder is split into a 48-bit low part and a 23-bit
  high part, which adds one cycle later from registered operands and the
  registered carry. Products still take one multiplier bit per cycle. The
  numerator's multiplicands are loaded already scaled by 2^(a+1), which
  removes the shift after the products. A settle cycle lets the last high
  half land, and the restoring division runs on the low part alone with a
  42-bit compare.
- Each result step of the solver takes one cycle more (63 and 83 cycles),
  the solver 327 cycles instead of 323, and ``fit_valid`` now follows
  ``est_last`` by 353 cycles instead of 347. We measured this in a
  stand-alone simulation of ``pma_fit``, which also matched the model on six
  passes. It is within the 400 cycles that the interface allows.

No result bit changed. The top-level testbench passes on the new RTL, with
every fit compared bit for bit with the model::

  PASS  bench        14 of 14 items passed, 14 s

Result
------

The run is the placement database ``build/pma_fit/results/3_place.odb``,
built from the working tree on top of commit 270b7d2, on the same outline
(core 69.876 x 136.620 um) and with the same flow settings. Before
placement, the floorplan's repair, timed with wire-load models, now reports
``[INFO RSZ-0098] No setup violations found``, where it stopped at -170 ps
before. The placement stage's setup repair started from 280 failing
endpoints with the solver at the worst and ended 1 ps short::

  [INFO RSZ-0094] Found 280 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -72.980 | ... | u_solver.accumulator_q\[38\]$_DFFE_PP_/D
      final |       0 |     600 |        6 |      2 |    43 |    +0.1% |   -1.047 | ... | g_lane\[3\].u_cordic.u_rotate_3.y_out\[15\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 600 instances: 192 up, 0 up match, 0 down, 408 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

The timing report of the placed database (columns: worst slack in ps,
failing endpoints, logic levels of the worst path)::

  TIMING a0 wns -1.3 tns -1.5 hold -8.6
  GROUP a0    -1.3    1  20 g_lane[*].u_cordic.u_rotate_3.y_out[*]$_DFF_P_/D from g_lane[3].u_cordic.u_rotate_2.x_out[3]$_DFF_P_/QN
  GROUP a0    -0.2    1  20 g_lane[*].u_log.level[*]$_SDFF_PP0_/D from g_lane[3].u_log.base_13_q[0]$_DFF_P_/QN
  TIMING b0 wns -40.3 tns -9331.0 hold -8.6
  GROUP b0   -40.3   13  20 g_lane[*].u_cordic.u_rotate_3.y_out[*]$_DFF_P_/D from g_lane[3].u_cordic.u_rotate_2.x_out[3]$_DFF_P_/QN
  GROUP b0   -38.4   35  20 u_unwrap.unwrapped[*]$_SDFF_PN0_/D from u_unwrap.offset_q[0]$_DFF_P_/QN
  GROUP b0   -38.2    2  20 u_sums.phase_odd_20_q[*]$_DFF_P_/D from u_unwrap.unwrapped[28]$_SDFF_PN0_/QN
  GROUP b0   -37.7    6  20 u_sums.level_total_q[*]$_DFF_P_/D from u_sums.level_sum_16_q[0]$_DFF_P_/QN
  GROUP b0   -25.6   34  23 u_solver.accumulator_q[*]$_DFFE_PP_/D from u_solver.multiply_second_q$_SDFF_PN0_/QN

At 980 ps only two lane registers miss, by 1.3 ps and 0.2 ps. The sums and
the solver meet the period. At 941 ps, 411 endpoints in 47 groups fail. The
groups span the CORDIC lanes, the log tables, the unwrap, the sums and the
solver alike, at 16 to 23 logic levels and within 40.3 ps. No single path
stands out any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core (um)
     - 69.9 x 136.6
     - 69.9 x 136.6
   * - Cells after synthesis
     - 38,521
     - 36,605
   * - Cell area after synthesis (um2)
     - 4,912
     - 4,739
   * - Flops on the scan chains
     - 4,575
     - 4,751
   * - Placed cells, taps and end caps left out
     - not recorded
     - 36,948
   * - Placed instances, with 1,520 taps and end caps
     - not recorded
     - 38,468
   * - Placed design area (um2), utilization
     - not recorded
     - 5,177, 54%
   * - WNS at 980 ps (ps)
     - -223.7
     - -1.3
   * - TNS at 980 ps (ps)
     - -21,479
     - -1.5
   * - WNS at 941 ps (ps)
     - -262.7
     - -40.3
   * - TNS at 941 ps (ps)
     - not recorded
     - -9,331
   * - Hold at the fast corner (ps)
     - -9.7
     - -8.6
   * - Logic levels of the worst paths
     - 25 to 30
     - 20 at 980 ps, 16 to 23 at 941 ps

The placed cells are 8,195 LVT and 28,753 RVT, with no SLVT. The first
placement, on the larger core of 70.5 x 141.2 um, had 41,381 cells and
5,535 um2 at 55.6%. The cell count and area of the placement on the derived
outline were not recorded.

Not checked
-----------

- The timing is at ideal clocks with placement parasitics. There is no clock
  tree, no hold repair and no routing. On the slice, global-routing
  parasitics cost about 44 ps against the placement estimate (run record
  "Slice: first placement of the RTL"), so the 980 ps result has no margin
  yet.
- The B0 gap of 40.3 ps (TNS -9,331 ps) is open. The plan asks for the
  known critical paths to be closed to 941 ps at A0, and the figures above
  show the remaining gap spread evenly over paths of about 20 levels.
- The outline was not derived again. The placed design area of 5,177 um2 at
  the planned 58% asks for about 8,930 um2 of rows, against the 9,546 um2 of
  the current core.
- The floorplan check and ``signoff run --early`` were not run on this
  database.
- The stand-alone comparison of 952 passes with resets in mid-pass, which
  the RTL before this change passed, was not repeated. The new RTL has the
  top-level testbench and the six-pass stand-alone run.
