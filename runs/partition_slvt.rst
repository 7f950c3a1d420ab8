Partitions: SLVT in the repairs and the route ECO
=================================================

Both partitions missed setup in sign-off with no SLVT cell at all: the slice
by -62.8 ps, after three different attempts ("Slice: clock tree and repair
trials"), and the fit engine by -11.3 ps. The plan allows up to 20% SLVT at A0.
The flow loaded only LVT and RVT, so no repair could reach for a faster cell.

Change
------

Commit 845e5a7 loads SLVT for the slice and the fit engine. Synthesis still
maps to LVT and RVT only (``DONT_USE_CELLS`` of the synthesis step holds
``*_ASAP7_75t_SL``), so SLVT goes only where a repair after synthesis takes it:
the placement repair, the tree step and the route ECO. Both partitions now end
their route stage with the ECO on the routed database that the top uses,
which repairs setup and hold on the router's own extraction.

A first trial, in which SLVT reached synthesis's dont-use list of every stage
and only our own repair hooks used it, showed the effect (slice -2.7 ps at the
global route) and was stopped; its configuration was not one to keep.

Runs
----

Both partitions were built from synthesis with the flow of commit 845e5a7 in
a build folder of their own, four threads each, side by side (70 minutes to
the views), and signed off there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice before
     - Slice now
     - Fit engine before
     - Fit engine now
   * - placement, setup (ps)
     - -39.5
     - -0.3
     - -9.2
     - 0.0
   * - tree, setup
     - -65.6
     - -1.0
     - -13.5
     - -1.8
   * - global route, setup
     - -86.0
     - -7.8
     - -34.1
     - -3.6
   * - after the router, before the ECO
     - no ECO
     - -7.5 (1 endpoint), hold +0.4
     - no ECO
     - +12.3, hold +16.2
   * - after the ECO
     - no ECO
     - +2.3, hold +9.6
     - no ECO
     - +2.4, hold +16.8
   * - final, setup / hold
     - -62.8 / -2.6
     - -2.6 / +12.5
     - -11.3 / +12.2
     - 0.0 / +16.8
   * - final at 941 ps (B0)
     - -101.8
     - -29.5
     - -50.3
     - -25.4
   * - cells
     - 39,510
     - 38,521
     - 43,586
     - 43,661

Sign-off
--------

``signoff run`` in full on each, in its own output folder:

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.001845 ns (at least 0), ctl_shift[3] to u_result.step_shift_q[3]$_DFF_P_/D; 8 of 7776 endpoints miss, by 0.009517 ns in all
   FAIL  record  fail cell_area_um2: 4842.7, recorded as 4954.8; fail setup_slack_ns: -0.001845, recorded as -0.063295
   SIGNOFF FAIL pma_slice (not signed off): 26 passed; failed: record; open: slack
   SIGNOFF PASS pma_fit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The fit engine's first run failed only because its pending row for setup no
longer failed. With the row removed, the second run gave SIGNOFF PASS. The
slice's record check compares with the figures of the slice built before,
which ``--record`` has not yet replaced, and its setup misses by 1.8 ps on
paths from the ``ctl_shift`` inputs, which the repairs did not reach. Our own
checks on the new databases: SLVT 4.5% of the slice's cells (1,729 of 38,521)
and 2.4% of the fit engine's (1,027 of 43,661), utilization over the rows
51.2% and 58.3%.

The top of this session was built with the partitions of the fifth pass.

Both partitions were later built again in the main build folder with the
same flow and signed off with ``--record``. The fit engine's build repeated
the figures above exactly, and gave SIGNOFF PASS. The slice's results were
taken over from the build above, whose inputs are those of the main build,
and gave SIGNOFF OPEN with the same -1.8 ps ("Slice: setup on the input port
paths"). The seventh top pass is the first built on these partitions; it
stopped at the global route ("Top: seventh full pass").
