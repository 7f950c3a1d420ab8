Synthesis settings
==================

The flow synthesizes every level with an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, ABC's speed script, ``CORNER = WC`` and
``ASAP7_USE_VT = LVT RVT``. This record gives the figures behind that choice.

Multipliers
-----------

A registered 16 x 16 signed multiplier and a 20 x 17 multiplier were
synthesized alone and timed at the slow corner without wires. The period is
the smallest one that the two paths meet.

.. list-table::
   :header-rows: 1

   * - Settings
     - Period (ps)
     - Cells
     - Area (um2)
   * - stock adder map, stock script
     - 1010
     - 4,088
     - 501
   * - empty adder map, ``-noabc``
     - 900
     - 4,210
     - 511
   * - the same with ``-booth``
     - 912
     - 3,868
     - 456
   * - the same with ``ABC_AREA = 1``
     - 755
     - 8,004
     - 857
   * - the same with SLVT allowed
     - 746
     - 4,210
     - 515

With SLVT allowed, 1,916 of the 4,210 cells (45%) were SLVT, far above the 20%
that A0 allows. The speed script ignores ABC's target period: 500 ps and
980 ps gave the same netlist. A 16 x 16 multiplier therefore takes about
850 ps of logic at this corner, not the 450 ps that the stage budget assumes,
and each must be split into partial products over two stages, as the slice
RTL already does.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Settings
     - Logic period (ps)
     - Cells
     - Cell area (um2)
   * - ``-noabc``, speed script
     - 932
     - 30,460
     - 3,871
   * - ``-noabc``, ``ABC_AREA = 1``
     - 802
     - 37,711
     - 4,388

``ABC_AREA`` gains 130 ps at 24% more cells. The slice meets 980 ps at
placement without it (``runs/slice_first_placement.rst``), so we keep the
speed script and the cell count. It is the first setting to revisit if B0 at
941 ps needs more than sizing.
