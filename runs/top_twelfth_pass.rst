Top: twelfth full pass
======================

The twelfth pass takes on the eleventh pass's two open items, the estimate bus
paths from ``u_slice3`` to the fit engine and the static drop on VSS. It was
built from synthesis with the flow of commit 3ec00b7 in the main build folder
at twelve threads, on the same partition views, and signed off there with
``--record``.

The build machine was replaced before this record was written, and its build
folder went with it. The figures below were read from the stage logs and the
sign-off report while they existed, and ``runs/signoff.csv`` holds the ones
that ``--record`` wrote. No report line is quoted, because none was kept. The
DRC run apart and the scan flush of this pass had not been read when the
folder was lost, so both are unknown for this pass.

Long wires
----------

On the eleventh pass a 193 um segment of the estimate bus read 179 ps on the
global route and 325 ps routed. The top now splits every wire to at most
100 um right after detailed placement (``repair_design -max_wire_length 100``)
and runs the placement's setup repair after it. On the eleventh pass's
placement this added 538 buffers in 527 nets.

A first attempt on that flow was stopped in detailed routing. The tree stage's
setup repair had taken out 66 buffers, among them those of the split on 48
wires of 110 to 196 um, since the placement estimate read them as faster
without, and the global route showed a 194 um wire on a BUFx3 at 56 ps of
slack. The top's repairs now keep every buffer (``SKIP_BUFFER_REMOVAL``,
commit 3ec00b7). In the pass itself 10 nets were over 110 um at the global
route, the worst with 48 ps of slack.

Channel grid
------------

The eleventh pass's worst VSS drop stood at the north end of the channel
between the slice column and the east strip, where the M6 pieces north of the
east strip met only one M5 pair and lost their stacks to M9. The grid now has
one more M5 pair 0.1 um outside the band on each side of that channel (commit
4047d83), 160 more via stacks in all. Rebuilt on the eleventh pass's final
layout with its power, the IR analysis read 1.42% on VSS and 1.25% on VDD,
against 2.00% and 1.93%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - 28,976
     - 0.0
     - -52.1
     - flow constraints with the partition margins
   * - tree
     - 35,052
     - 0.0
     - +7.2
     - port registers of ``core_clk`` within 18.5 ps of the mean, of ``rx_clk`` within 13.2 ps
   * - global route
     - 35,563
     - 0.0
     - +5.9
     - overflow 0
   * - before the route ECO
     - 35,563
     - -62.2
     - -0.8
     - 18 endpoints; one slew miss (``u_slice1/ctl_count[4]``, 85.9 ps against 80 ps)
   * - after the route ECO
     - 35,683
     - -29.0
     - +9.4
     - 8 endpoints, TNS -98.7 ps; no slew miss

The detailed router ended with no violation. Before the ECO the worst path
was again on the estimate bus (``est_re[59]``), now in segments of about
100 um on BUFx2 cells at 126 to 131 ps each, where the eleventh pass had one
segment of 325 ps. The ECO's first round sizes and swaps only, and its second
round was not needed.

Sign-off
--------

The sign-off run gave SIGNOFF FAIL. The ``ir`` check failed only on its pending
row, since both rails now pass (VSS 1.42%, VDD 1.19%), so that row is
removed. Slack is open at -4.0 ps at SS in func on 2 endpoints,
``u_slice3/est_im[1]`` to ``u_fit/est_im[49]`` and a neighbour, 7.9 ps in all.
On the worst path the launching slice's clock arrives 56 ps later than the fit
engine's, and the bus leaves the slice at 862.5 ps and crosses seven buffers
on its way north, three of them (BUFx12f, BUFx3 and BUFx2) each taking 107 to
116 ps with their wires. Hold reads +9.8 ps at FF, and electrical, LVS, the
clocks, the levels and the other checks pass. Power is 215.1 mW and the wire
length 462,600 um.

The project's own checks pass but the flat timing: setup -6.7 ps at SS in
func on 2 endpoints, hold +9.8 ps at FF in func and +10.4 ps in
shift. Utilization, channels (11.83 to 11.96 um), SLVT (0% in the top) and
the reserved M7 tracks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Twelfth pass
   * - Cells, final
     - 34,927
     - 35,683
   * - Setup at SS, sign-off
     - -21.6 ps (3 endpoints)
     - -4.0 ps (2 endpoints)
   * - Static drop, VDD and VSS
     - 1.925%, 2.002%
     - 1.19%, 1.42%
   * - Flat setup at SS
     - -24.5 ps
     - -6.7 ps
   * - Setup at 941 ps (B0), flow
     - -85.6 ps
     - -68.0 ps (TNS -1,134.7 ps)

The top used LVT and RVT only, so the ECO's Vt swaps had nothing faster to
take on the bus. The next pass loads SLVT for the top's repairs after
synthesis, as the partitions do (commit fa33159).
