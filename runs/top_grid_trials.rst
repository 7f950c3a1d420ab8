Top: power grid trials on the fifth pass, and the flat port reference
=====================================================================

The fifth full pass ("Top: fifth full pass") left the top's static drop at
4.56% on VDD and 3.83% on VSS, against 2%, at the slices' supply pins. We
rebuilt the top's grid on that pass's final database with other settings and
ran the same IR analysis on each, to choose the grid for the sixth pass
before its floorplan.

Method
------

Each trial reads the database that sign-off laid out for the fifth pass,
removes the special wiring of VDD and VSS and their supply pins, runs
``flow/pma_top/pdn.tcl`` with the trial's strap settings, ``pdngen`` and
``flow/pma_top/pdn_stacks.tcl``, and writes the database. The IR script of
that sign-off run (its instance powers, with every slice at 43.3 mW and the
fit engine at 9.0 mW) then solves each rail with the trial's bump points.
Placement and routing are the fifth pass's, so signal wires that cross the new
stacks are ignored here. No trial was checked for DRC.

The trial of the unchanged grid read 4.20% on VDD and 3.55% on VSS, against
sign-off's 4.56% and 3.83%. The difference is the bump points: the trials put
them at the strap centers, while the fifth pass's list had them 0.8 um off.

Cause
-----

The solver joins a partition's supply pins to one node and draws the
partition's current there, and that node meets each pin at the pin's middle.
Every slice therefore draws its 62 mA on one line, x = 105.2 um, down the
slice column. In the fifth pass the bump columns stood 25 um to either side of
that line, so the whole current crossed 25 um of M8 at 1.6 um wide on a 25 um
pitch (0.401 ohm a square). After the M8 and M9 changes, the worst point moved
to a clock balancing buffer in the 2 um band along the slice's west edge,
where the strip has no M5 strap. Its rail ran 3.7 um from the last strap, and
the rail alone took 6.4 mV.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - M8 and M9 (width, spacing, pitch in um)
     - Bump columns
     - VDD drop
     - VSS drop
     - Worst point
   * - fifth pass grid
     - 1.6, 2.0, 25
     - 25 um off the line
     - 4.20%
     - 3.55%
     - slices' pins
   * - A
     - 2.0, 1.0, 10
     - 25 um off the line
     - 1.95%
     - 2.46%
     - VDD band buffer, VSS slices
   * - C
     - 2.0, 1.0, 6.25
     - 25 um off the line
     - 2.22%
     - 1.93%
     - VDD band buffer
   * - D
     - 2.0, 1.0, 6.25, pads on three straps
     - 25 um off the line
     - 2.07%
     - 1.73%
     - VDD band buffer
   * - F
     - 2.0, 1.0, 10
     - on the line
     - 1.94%
     - 1.71%
     - band buffers
   * - G
     - 2.0, 1.0, 10, and a strip M5 pair outside the band
     - on the line
     - 1.15%
     - 1.34%
     - slices' pins

Trial A also had its VSS strap 2.5 um from the line, which left VSS worse than
VDD. Trials B to G put the VSS and VDD straps 1.5 um to either side of it.

Change
------

The sixth pass takes trial G: M8 and M9 straps 2 um wide (the widest that the
rules allow) on a 10 um pitch for each rail, the M9 pair and one bump column
of each rail on the slices' pin line, and the strips' M5 straps phased so that
a pair ends 0.1 um short of the band on the slices' west edge. ``pdn.tcl``
derives both phases from the first slice's position (``FLW-0993``), and
``scripts/bump_sources.py`` writes the bump points of ``signoff/pma_top.toml``
from the same line. The bump grid keeps its 50 um pitch, its 16 um pads and
the 25 um offset between the rails. The pads of the westmost column reach
past the die's edge, as a chip's bump grid does over a block.

.. code-block:: text

   [INFO FLW-0993] slice pins' middle at 105.213 um, M9 offset 2.633 um, M5 offset 3.744 um
   [INFO FLW-0991] 37743 via stacks from M9 to M6, 1720 crossings left out beside an M8 strap

The fifth pass had 17,169 stacks. The figure that counts is the sixth pass's
sign-off, after placement and the tree have moved.

Flat timing port reference
--------------------------

The flat timing missed hold by 18.5 ps at the fast corner, at the first flops
of three top chains from their ``scan_in`` ports. "Constraints", section
"Port budgets", counts port delays from the mean clock arrival at the level's
own registers, but the flat session took the mean over all three levels'
registers, because the partitions' registers are in its netlist. The top's
SDCs now leave registers under ``u_slice0`` to ``u_slice3`` and ``u_fit`` out
of the mean and choose the reference register among the top's own, as
``at_mean_arrival`` does. Where the partitions are blocks (the flow and
sign-off), nothing changes. On the fifth pass's netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Flat timing, fifth pass
     - Before
     - After
   * - Setup at SS, func
     - -60.5 ps (203 endpoints)
     - -60.5 ps (203 endpoints)
   * - Hold at FF, func
     - -18.5 ps (6 endpoints)
     - +1.6 ps
   * - Hold at FF, shift
     - -8.6 ps (1 endpoint)
     - +2.9 ps

.. code-block:: text

   INFO port reference of core_clk: u_front.u_parser.hdr_modem[6]$_DFFE_PP_/CLK, 0.0 ps from the mean of 7873 own registers
   PASS hold pma_top func fast: WNS 1.6 ps, TNS 0.0 ps, 0 of 64794 endpoints below 0

The setup miss is the slice's own path, which the slice's sign-off shows too.
