Fit engine: first placement of the RTL
======================================

The fit engine synthesized to 38,521 cells and 4,912 um2 (4,575 flops),
against an estimate of 20,000 cells and 2,400 um2. Placed, it has 41,381
cells, above the limit of 40,000 before any clock tree or hold buffer. The
first placement used a core of 70.5 x 141.2 um sized from the synthesized
area; the outline was then derived from the placed area
(``runs/outlines.rst``).

Diagnosis
---------

Already at synthesis, without wires, the engine misses 980 ps by 218 ps,
and the floorplan's repair stopped at -170 ps::

  wns max -217.59
  u_sums.level_low_q[25]$_DFF_P_/D      1151.75 -217.59 (VIOLATED)
  u_solver.accumulator_q[52]$_DFF_P_/D  1117.25 -182.73 (VIOLATED)

After placement and the placement stage's setup repair, the failing
endpoints fall into a few register groups. Each has 25 to 30 cells on its
worst path, against about 30 that a full period holds at this corner, so no
placement or sizing closes them; they need pipelining in the RTL.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Failing
     - Levels
     - Worst path starts at
   * - ``u_solver.accumulator_q``
     - -218.5
     - 71
     - 30
     - ``u_solver.divide_q``
   * - ``u_solver.multiplier_q``
     - -162.9
     - 1
     - 30
     - ``u_solver.divide_q``
   * - ``u_sums.level_moment_15_q``
     - -148.5
     - 6
     - 27
     - ``incl_q[7][2]``
   * - ``u_sums.phase_moment_20_q``
     - -132.5
     - 9
     - 26
     - ``u_unwrap.unwrapped[29]``
   * - ``u_sums.phase_low_q``
     - -111.0
     - 13
     - 27
     - ``u_sums.phase_position_20_q[3]``
   * - ``u_sums.level_low_q``
     - -103.5
     - 6
     - 27
     - ``u_sums.position_15_q[1]``
   * - ``g_lane[*].u_cordic.u_rotate_3.y_out``
     - -80.9
     - 8
     - 25
     - ``g_lane[1].u_cordic.u_rotate_2.y_out[0]``
   * - ``u_sums.level_high_q``
     - -76.8
     - 4
     - 27
     - ``u_sums.level_sum_15_q[1]``
   * - ``u_sums.phase_sum_20_q``
     - -75.0
     - 4
     - 28
     - ``u_unwrap.unwrapped[28]``
   * - ``u_sums.level_sum_15_q``
     - -70.9
     - 3
     - 28
     - ``incl_q[7][1]``
   * - ``u_sums.sum_x_level_q``
     - -69.8
     - 6
     - 26
     - ``u_sums.sum_x_level_q[1]``
   * - ``u_sums.sum_xx_q``
     - -55.0
     - 9
     - 26
     - ``incl_q[8][2]``

- ``u_solver``: the 72-bit add or subtract of the sequential divider and
  multiplier (``wide = {augend, 1} + {subtract ? ~addend : addend, subtract}``)
  with its operand select from ``magnitude_q`` and ``divide_q`` and the shift
  after it, all in one cycle. A carry chain of 72 bits cannot meet 980 ps here;
  splitting the adder into two halves with a registered carry (two cycles per
  step) is the usual cure.
- ``u_sums``: the moments multiply a position by a 21-bit lane sum as a
  shift-and-add of five or four partial products in one cycle
  (``level_low``, ``level_high``, ``phase_low``), and the moment and lane
  sums add four lanes after the include masks in one cycle. Each needs one
  more register stage, for example a carry-save stage before the final add.
- ``u_cordic.u_rotate_3``: one CORDIC iteration with its add, subtract and
  shift on 17-bit values takes 25 cells; the third rotation misses by 81 ps
  where the others pass, so its operand widths or its shift select should be
  checked against the others.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS A0 (ps)
     - TNS A0 (ps)
     - WNS B0 (ps)
     - Hold (ps)
   * - first
     - 70.5 x 141.2
     - 55.6%
     - -218.5
     - -20,182
     - -257.5
     - -6.1
   * - derived outline
     - 69.9 x 136.6
     - see ``runs.csv``
     - -223.7
     - -21,479
     - -262.7
     - -9.7

The placement passes ``scripts/check_floorplan.tcl`` (six chains of 762 and
763 flops). The outline holds the planned utilization; the timing is the
RTL's and stays open until the stages above are split.
