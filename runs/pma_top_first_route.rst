Top: first route
================

The top was built from synthesis in the main build with the committed flow of
commit ec8bd05, on the partitions' views of the slice's first full pass and
the fit engine's second, with the clock structure of "Top: clock tree
attempts" (attempt G) and eight threads. Before it, ``make`` rebuilt the slice
from its clock tree step, because the clock tree hook had changed after the
slice's first full pass: the rebuild gave the same DEF, netlist, LEF and
Liberty views byte for byte, and only the dates inside the GDS and SPEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - WNS 980 ps
     - TNS 980 ps
     - Hold FF (ps)
     - Hold SS (ps)
   * - placement
     - 27,781
     - 5,735
     - -49.3
     - -89
     - -39.2
     - -6.9
   * - clock tree
     - 42,114
     - 7,860
     - -45.2
     - -433
     - -70.1
     - -87.6
   * - global route (no overflow)
     - 42,114
     - 7,860
     - -81.6
     - -1,077
     - -73.2
     - -90.3

The clock tree step added 1,410 balancing buffers and 10,911 hold buffers
(14,333 cells in all with the tree), and stopped its hold repair with RSZ-0064
on endpoints that it could not mend. The repair after global route is left out
(see the flow settings of the top), so global route changes only the
parasitics. At 941 ps global route reads -107.9 ps.

The worst setup paths after global route are the scan inputs into the
partitions (``scan_in[20]`` to ``u_fit/scan_in``, -81.6 ps, one logic level, a
port budget) and the enables of the measurement controller's clock gates
(``u_front.u_context.hdr_slot`` to ``u_meas_ctrl.g_copy[*].u_copy_gate``,
-68.9 ps). A clock gate is clocked earlier than the registers behind it by the
depth of its own subtree, so its enable, launched from registers of the
balanced tree, has that much less of the cycle.

Detailed route
--------------

The router's passes left 16,172, 2,209, 1,473 and 77 violations, and then
stayed between 41 and 52 through its 17th pass, where this record was written
with the router still running. So the top has no final database, GDS or
extracted timing from this run, and the figures above are the last it gave.
The places of the last 41 violations were not read.
