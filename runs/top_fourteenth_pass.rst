Top: fourteenth full pass
=========================

The top's static drop has so far been solved only with one bump column of
each rail on the slices' supply pin line, where sign-off draws the slices'
current. The sign-off configuration now holds generated bump sources for that
phase and for both bump grids moved 25 um in x, in y and in both (commit
e9dc17d), and each pad feeds every M9 strap of its rail under it. This pass
is the routed top on which the four phases are to be solved.

The build machine was replaced again. The partitions were built first from
synthesis and signed off (runs, "Partitions: built again on the current
flow"), and the top was built from an empty build folder with the flow of
commit 4ed7a06 at twelve threads. Its flow is that of the thirteenth pass.
The constraints and the receive FIFO's RTL differ from it in comments only.

Stages
------

Synthesis gave 26,729 cells against the thirteenth pass's 26,722, with no
SLVT cell. The long-wire step found 1,074 long wires after detailed placement.

.. code-block:: text

   CELLS a0 3_place 29255 area 5865
   TIMING a0 3_place wns 0.0 tns 0.0 hold -52.0 parasitics placement
   CELLS a0 4_cts 35637 area 7165
   TIMING a0 4_cts wns 0.0 tns 0.0 hold 8.4 parasitics placement
   TIMING b0 4_cts wns -20.6 tns -269.9 hold 8.4 parasitics placement
   CELLS a0 5_1_grt 36019 area 7198
   TIMING a0 5_1_grt wns 0.0 tns 0.0 hold 7.6 parasitics global_routing
   TIMING b0 5_1_grt wns -14.6 tns -160.8 hold 7.6 parasitics global_routing

After the tree the port registers of ``core_clk`` stand within 22.1 ps of the
mean (4 of 149 beyond the step's 12 ps aim), and those of ``rx_clk`` within
10.7 ps. The global route has no overflow (7.74% of the capacity used,
546,120 um of wire).

The worst estimate bus path into the fit engine has 34.7 ps of slack at the
global route on the flow's constraints, which carry 25 ps more setup
uncertainty at the partitions' clock pins than sign-off. It crosses nine LVT
buffers of 43 to 72 ps each, and the launching slice's clock arrives 37 ps
after the fit engine's (lines of the report, some left out):

.. code-block:: text

         23.4    3.1  462.0 ^ u_slice3/core_clk (pma_slice)
  14.4   70.9  411.1  873.2 v u_slice3/est_im[3] (pma_slice)
  11.0   43.2   71.6  944.8 v place9457/Y (BUFx3_ASAP7_75t_L)
   1.8   15.2   43.2 1350.3 v place9453/Y (BUFx2_ASAP7_75t_L)
         20.9    2.5 1404.6 ^ u_fit/core_clk (pma_fit)
                       34.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth pass
     - Fourteenth pass
   * - Cells, synthesized
     - 26,722
     - 26,729
   * - Cells, placed
     - 29,224
     - 29,255
   * - Hold at FF after the tree (flow)
     - +2.8 ps
     - +8.4 ps
   * - Cells, global route
     - 35,639
     - 36,019
   * - Hold, global route (flow)
     - +4.5 ps
     - +7.6 ps
   * - Estimate bus, global route (flow)
     - +29.0 ps
     - +34.7 ps
   * - Setup at 941 ps (B0), global route (flow)
     - -18.6 ps (TNS -113.9 ps)
     - -14.6 ps (TNS -160.8 ps)

The two passes differ from synthesis on, although their RTL and constraints
differ only in comments, and the fit engine's views differ a little (its
setup slack reads +0.418 ps against +0.566 ps).

Static drop before routing
--------------------------

To choose a grid early, the power and IR checks were run on a copy of the
placed database with the bumps on the line and 25 um off it in x. Both
stopped in the extraction, since the power check needs routed nets:

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 30189 nets!
   ERROR power        0 of 1 items passed, 250 s
   ERROR ir           0 of 1 items passed, 250 s

No phase has therefore been solved on this pass.

Not run
-------

Detailed routing was stopped by the end of the session, so the route ECO, the
final database, sign-off, the four bump phases, and the project's checks were
not run on this pass.
