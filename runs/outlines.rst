Partition and top outlines
==========================

Each partition's outline comes from its measured standard-cell area at the
plan's utilization over the rows (cells over the core less macros and
halos). The area is taken from the placed database, so it holds the scan
flops, the resizer's buffers and the placement repair; taps are left out.
``make <level>-outline`` prints the outline that the placed area asks for,
and the figures go into ``flow/<level>/floorplan.mk``. The die is the core
with a 1.08 um margin on every side, so that signal pins on M4 and M6 at the
edge stay clear of the supply straps, which end at the core.

Slice
-----

The macro row fixes the width: eight 16.72 um macros and four channels of
about 6 um make a core 157.734 um wide (2,921 sites). The channels keep
4.0 um of rows each between 1 um halos, 1,324 um2 in all. The south band
takes the rest of the rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cell area
     - 4,247 um2
   * - rows at 52%
     - 8,166 um2
   * - band (rows less channels, over the width)
     - 43.4 um
   * - core
     - 157.734 x 128.550 um
   * - die
     - 159.894 x 130.710 um

The plan's 158 x 104 um rested on 2,700 um2 of cells. The RTL has 3,871 um2
after synthesis and 4,247 um2 placed, so the band grows from 20 um to 43 um.

Fit engine
----------

Rows only, at the plan's aspect of 46 x 90 um. The first placement, on a
core of 70.5 x 141.2 um sized from the synthesized area, held 5,535 um2 of
cells at 55.6%. At 58% that asks for 9,542 um2 of rows: core 69.876 x
136.620 um, die 72.036 x 138.780 um, against the plan's 46 x 90 um, since
the RTL synthesized to 4,912 um2 and 38,521 cells where the plan expected
2,400 um2 and 20,000 cells.

Top
---

The top's outline follows from the partitions' abstracts
(``flow/pma_top/floorplan.mk``): four slices in one column with channels of
at most 12 um (the slice pitch is rounded down to the partitions' 0.192 um
pin grid, which leaves 11.946 um), a 45 um west strip, a 12 um channel to the
fit engine and 6 um east of it. With the slice and fit outlines above the die
is about 295 x 560 um against the plan's 282 x 452 um. The height follows the
slice, whose band had to grow; the width follows the fit engine.
