Fit engine: setup paths at the 58% outline
==========================================

On the outline for 58% utilization (core 67.284 x 131.760 um) the placed fit
engine missed 980 ps by 51.8 ps (TNS -2,579 ps, 195 endpoints) and 941 ps by
90.8 ps. The worst register groups had 24 or 25 logic levels::

  GROUP a0   -51.8   13  24 g_lane[*].u_cordic.u_rotate_3.y_out[*] from g_lane[1].u_cordic.u_rotate_2.x_out[3]
  GROUP a0   -51.4    7  24 u_solver.accumulator_q[*] from u_solver.high_addend_q[1]
  GROUP a0   -31.0    5  24 u_sums.phase_total_q[*] from u_sums.phase_total_q[1]
  GROUP a0   -28.4    4  24 u_sums.phase_moment_21_q[*] from u_sums.phase_odd_20_q[2]
  GROUP a0   -25.3   54  25 g_lane[*].u_log.level[*] from g_lane[0].u_log.product_q[10]
  GROUP a0   -23.1   12  24 g_lane[*].u_angle.coarse_q[*] from g_lane[0].u_cordic.swap

Diagnosis
---------

ABC maps the whole partition in one run and recovers area on every path up to
the delay of its slowest one, so the depth of a few stages sets the depth of
all of them. A static timing run on the synthesized netlist, without wires,
showed the log magnitude output 47 ps short at 980 ps and most other groups
within 0 to +70 ps, at 22 to 25 levels. A 38-bit adder synthesized alone maps
to 10 levels, and the same adder beside a 10 x 10 bit product to 16. The
stages that were deep by construction were:

- the log magnitude: a 10 x 10 bit product in stage 13, then in stage 14 a
  sum of four terms (E, F, the product's upper bits and its rounding bit)
  followed by the floor;
- the angle: a sum of nine terms (the octant constant and seven turn terms)
  in one stage, and eight more in another;
- the CORDIC iterations 10 to 13, two chained adders a stage, the second
  turning on the sign of the first;
- the solver: both parts of its split adder took the carry as a third
  operand, which yosys builds as a ripple of full adders;
- the unwrap: a sum of four lane steps in one stage;
- the band: n p, (Σk) p and n p² each a sum of three shifted terms, and the
  step term of Sxx a sum of three.

Change
------

Every stage now holds one two-operand adder:

- the log magnitude forms E + F and two 10 x 5 bit products in stage 13, the
  product in stage 14, and L in stage 15, with the rounding bit as carry;
- the angle comes from four tables of the turn bits, added in two pairs in
  stage 17 and joined in stage 18;
- iterations 10 to 14 take one stage each, so the turn bits are complete at
  stage 16;
- the solver's two carries enter through an extra low bit;
- the unwrap sums its steps as pairs in stage 20 and finishes the running
  sums in stage 21, so the offset loop moves to stage 22;
- n p and n p² are two shifted terms, since n is at most 4, and so is (Σk) p,
  since Σk is at most 6. Σk², below 16, fills the low bits of 16 n p².

The lanes grow by two stages to the phase and one to the level, the unwrap
by one. The phase capture moves from stage 25 to 28 and ``fit_valid`` from
353 to 356 cycles after ``est_last``, within the 400 cycles that the interface
allows. No result bit changed. The flow settings are those of the run before.

Result
------

The top-level testbench passes (``PASS bench 14 of 14 items passed``), and
the lanes matched the model on 66,786 estimates in a stand-alone simulation.
The placement is ``build/pma_fit/results/3_place.odb`` from the working tree
on top of commit bee11a7. The setup repair after placement started from 212
failing endpoints at -100.1 ps instead of 518 at -115.8 ps and ended at
-9.5 ps on one rotation::

  TIMING a0 3_place wns -9.2 tns -11.2 hold -7.9 parasitics placement
  GROUP a0    -9.2    1  21 g_lane[*].u_cordic.u_rotate_3.y_out[*] from g_lane[2].u_cordic.u_rotate_2.x_out[2]
  GROUP a0    -0.7    2  24 u_solver.accumulator_q[*] from u_solver.result_q[1]
  GROUP a0    -0.5    1  23 u_unwrap.unwrapped[*] from u_unwrap.offset_q[0]
  GROUP a0    -0.2    1  21 u_sums.phase_high_23_q[*] from u_unwrap.unwrapped[82]
  GROUP a0    -0.0    1  21 g_lane[*].u_cordic.u_rotate_5.y_out[*] from g_lane[1].u_cordic.u_rotate_4.x_out[6]
  TIMING b0 3_place wns -48.2 tns -8462.2 hold -7.9 parasitics placement

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 35,279
     - 36,254
   * - Cell area after synthesis (um2)
     - 4,603
     - 4,797
   * - Flops
     - 4,751
     - 5,214
   * - Placed cells, taps and end caps left out
     - 36,931
     - 36,137
   * - Placed cell area (um2)
     - 5,111
     - 5,189
   * - Utilization reported by placement
     - 58%
     - 59%
   * - WNS at 980 ps (ps)
     - -51.8
     - -9.2
   * - TNS at 980 ps (ps)
     - -2,579
     - -11.2
   * - Failing endpoints at 980 ps
     - 195
     - 6
   * - WNS at 941 ps (ps)
     - -90.8
     - -48.2
   * - TNS at 941 ps (ps)
     - -17,315
     - -8,462
   * - Failing endpoints at 941 ps
     - 503
     - 412
   * - Hold at the fast corner, ideal clocks (ps)
     - -8.2
     - -7.9
   * - ``fit_valid`` after ``est_last`` (cycles)
     - 353
     - 356

At 941 ps the failing groups now lie between -33 and -40 ps at 16 to 24
levels, with the same rotation at -48.2 ps. The repair at 980 ps stops at zero
slack, so every path that it touched stands about 39 ps short at 941 ps.

Trials that were not kept
-------------------------

- Solver: one more cycle per result step, so that the division loads the
  dividend from the register rather than from the high adder, and the level
  select as a flop. Synthesis then gave -29.9 ps at 980 ps without wires,
  against +53.4 ps, and the placement's repair started at -138 ps. The run was
  stopped there.
- Lanes: the comparison of \|re\| and \|im\| beside the normalizing shift in
  stage 2, and the swap multiplexer in stage 3. Placed, it gave -14.8 ps
  (one endpoint) at 980 ps and -53.8 ps (TNS -7,793 ps) at 941 ps, with
  82 um2 more cells.
- The rotation's y update with both carries formed and selected at the end.
  Synthesis gave -20.5 ps without wires on the solver, and it was not placed.

Each of these moved the result of the whole mapping by 50 to 80 ps either
way, more than the change itself could, so the figures above belong to this
netlist and not to the RTL alone.

Not checked
-----------

- The target of +20 ps at 980 ps after placement is not met, and 941 ps is
  not closed. The rotation of iteration 3 in lane 2 ripples its rounding carry
  through the whole y adder and is 9 ps short after repair. Below that, the
  paths sit at the zero slack where the repair stops.
- There is no clock tree, hold repair or routing on this database. The run
  before lost 0 to 20 ps from placement to the final database.
- The cell count and area grew with the 463 added flops. Placement reports
  59% against the planned 58%, and the outline was not derived again.
- The floorplan check and ``signoff run --early`` were not run on it.
- The stand-alone comparison of whole passes with resets in mid-pass was not
  repeated.
