Top: eleventh full pass
=======================

The eleventh pass is the first top built on the partitions of the current flow
(runs, "Partitions: built again on the current flow"), in the main build
folder, from synthesis, at twelve threads. It takes on the tenth pass's two
open items: the timing across the levels and one pin's slew.

Views and flat timing
---------------------

On the tenth pass the worst flat setup path ran from ``scan_in[18]`` into the
fit engine (-29.3 ps at SS). In the top the net from the last buffer to
``u_fit/scan_in[2]`` was 139 um long and reached the pin with a 267 ps edge:

.. code-block:: text

   30.9   15.8   43.2 1315.2 v wire14044/Y (BUFx12f_ASAP7_75t_R)
         266.8   88.5 1403.7 v u_fit/scan_in[2] (pma_fit)

The partitions' views were written with no driving cell, so each input's setup
and hold hold the delays behind a sharp edge, and their input pins carried no
slew limit. In the flat netlist the first hold buffer behind the pin took
167 ps, against about 30 ps in the fit engine's own timing. The views now
carry an 80 ps limit on every data input and the slow and typical views are
written at that slew (commit 851ec9e). For ``scan_in[2]`` the slow view's
setup went from -69.5 ps to -44.2 ps and its hold from 108.1 ps to 82.8 ps.
The fast view is still written for a sharp edge, the early side for hold.

The views also leave out the 5% OCV inside the partitions (write_timing_model
does not apply the derates), 0.05 (D + C) on an input's check. The top's flow
adds it as clock uncertainty at the partitions' clock pins, 25 ps for setup and
15 ps for hold, and 12 ps of hold at the clock pins of the top's registers
behind the partitions' outputs, where the flat netlist read 10 to 11 ps less
hold than the views (``u_formatter.in_peq_q[109]`` and ``[104]`` from
``u_slice3``). These margins are in the flow's constraints only (commits
c6ac0dd, e79d9dc). A pin's uncertainty replaces the clock's for both checks,
so both figures are set on every pin; a first version set only the hold figure
on the result registers and left their setup at zero, and the fanout of the
partitions' outputs reached the partitions' own clock pins, whose margins it
set back. Both were seen in the floorplan's SDC and fixed before the pass.

Scan inputs of the fit engine
-----------------------------

A first attempt on these views (commit e79d9dc) was stopped in detailed
routing. At its global route the six scan inputs of the fit engine, whose
ports stood on the west edge at the middle of slice 0, reached the fit engine
at 429 to 571 ps, far over the views' 80 ps limit. The nets crossed the slice
column through a channel, which the placement estimate did not see, and the
scan path into ``u_fit/scan_in[2]`` read -3.2 ps of setup in the functional
mode with the sign-off constraints. The fit engine's scan inputs now stand on
the east edge just south of it (commit 2329855), about 80 um from its pins
without a crossing. At the global route of this pass no partition input is
over 80 ps.

Slew after the route ECO
------------------------

The tenth pass ended with one pin at 322.1 ps against 320 ps: the ECO's first
round had repaired 26 slew misses, and its routing left one over. The ECO's
second round now also runs when a slew or capacitance miss is left after the
first round, and repairs it with the same 20% margin (commit 1d6ca5c). Neither
partition had such a miss or a hold miss after its first round, so their
route stages take the same path as before and were not run again.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - 28,441
     - 0.0
     - -52.1
     - flow constraints with the margins above
   * - tree
     - 34,413
     - -2.8
     - +9.9
     - port registers of ``core_clk`` within 10.7 ps of the mean, of ``rx_clk`` within 13.2 ps
   * - global route
     - 34,783
     - -5.1
     - +9.6
     - overflow 0; every miss from ``res_tready`` into ``res_tdata``

Routing and ECO
---------------

The detailed router ended with no violation after 4,420 s at twelve threads.
The extraction before the ECO read far worse setup than the global route:

.. code-block:: text

   ECO before setup -119.2 tns -680.2 failing 19 hold -16.6 tns -22.0 failing 3 hold_slow 16.5 cells 34783
   ECO slew and capacitance violations 15 0
   ECO first setup -46.6 tns -157.3 failing 8 hold -13.9 tns -13.9 failing 1 hold_slow 31.7 cells 34918
   ECO first slew and capacitance violations 0 0
   ECO second setup -46.6 tns -157.3 failing 8 hold 10.0 tns 0.0 failing 0 hold_slow 31.7 cells 34927

These figures are on the flow's constraints, with the margins above. Every
setup miss was on the estimate bus from ``u_slice3``, the southern slice, to
the fit engine at the north of the east strip. Its nets run about 490 um north
in the channel east of the slice column, and placement had buffered them about
every 100 um, with one segment of 193 um (``place9615`` to ``place9613``). After
detailed routing that segment read 325 ps with a 649 ps edge at its load:

.. code-block:: text

   41.7  137.7   94.0 1195.9 v place9615/Y (BUFx3_ASAP7_75t_R)
    1.1   35.9  324.9 1520.8 v place9613/Y (BUFx2_ASAP7_75t_R)
         35.9    0.2 1520.9 v u_fit/est_im[52] (pma_fit)

The ECO's slew repair buffered the five worst nets (53 nets in all at the 20%
margin), which took the worst path from -119.2 ps to -46.6 ps. Its setup repair
only sizes and swaps, so it could not split the remaining segments, and its
second round repaired the last hold miss. The next pass needs these
nets split before routing or a setup repair by buffers in the ECO.

Sign-off
--------

The top was signed off with ``--record`` in the main build folder, on the
partitions' own runs there; DRC ran apart with its own ``--out``:

.. code-block:: text

   SIGNOFF FAIL pma_top (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   fail setup/func/SS: -0.021619 ns (at least 0), u_slice3/est_im[4] to u_fit/est_im[52]; 3 of 22005 endpoints miss, by 0.04445 ns in all
   fail drop/VSS: 2.002 % (at most 2), 14 mV at place10000 (167.373, 629.1)
   fail pending/*: nothing fails under the pending row pma_top:electrical: remove the row

Electrical fails only on its pending row, which is removed: the worst slew is
66.4 ps at ``u_slice1/ctl_gain[6]`` against the view's 80 ps. Hold reads
+9.7 ps at FF (``scan_in[28]`` into ``u_meas_ctrl``), the port registers stand
within 24.6 ps of the mean (limit 49 ps), and clock slew is 31.3 ps. Static
drop reads 1.925% on VDD and 2.002% on VSS against 2%, both at cells in the
channel between the slice column and the east strip (x = 167.4 um), against
1.09% and 1.40% in the tenth pass; the cause is not traced. The power figure
is 214.9 mW with the partitions' own runs counted (the tenth pass's 34.6 mW
came from a folder that held no partition runs when its power check ran). LVS, routing, clocks, levels
and the rest pass. DRC, run apart with its own ``--out``, passes: no marker
in the rules that sign-off judges on the 333 of the die's 1,664 windows that
the deck draws (120,109 markers in 20 stock rules that sign-off does not
judge).

Timing across the levels
------------------------

.. code-block:: text

   FAIL setup pma_top func slow: WNS -24.5 ps, TNS -53.9 ps, 3 of 64825 endpoints below 0
   PASS hold pma_top func slow: WNS 31.7 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS setup pma_top shift slow: WNS 5023.5 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS hold pma_top shift slow: WNS 32.7 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS setup pma_top func fast: WNS 216.9 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS hold pma_top func fast: WNS 9.7 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS setup pma_top shift fast: WNS 5182.6 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0
   PASS hold pma_top shift fast: WNS 10.0 ps, TNS 0.0 ps, 0 of 64825 endpoints below 0

The flat hold misses of the tenth pass are gone, and the only setup misses are
the three estimate bus paths above, 24.5 ps short flat against 21.6 ps on the
views. On the worst paths the views and the flat netlist now differ by 2.9 ps,
against about 60 ps before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Eleventh pass
   * - Cells, final
     - 36,464
     - 34,927
   * - Setup at SS, sign-off
     - +29.0 ps
     - -21.6 ps (3 endpoints, estimate bus)
   * - Hold at FF, sign-off
     - +2.8 ps
     - +9.7 ps
   * - Slew
     - 322.1 ps at one pin (limit 320 ps)
     - within every limit, the partitions' 80 ps included
   * - Flat setup at SS
     - -29.3 ps
     - -24.5 ps
   * - Flat hold at FF, func and shift
     - -6.4 ps, -8.4 ps
     - +9.7 ps, +10.0 ps
   * - Setup at 941 ps (B0), flow
     - -10.0 ps
     - -85.6 ps (flow constraints, with the margins above)

Open after this pass: the three estimate bus paths (``pma_top:slack`` and
``flat_timing`` in the pending list) and the static drop on VSS
(``pma_top:ir``).
