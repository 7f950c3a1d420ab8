Top: thirteenth full pass
=========================

The twelfth pass left the estimate bus from ``u_slice3`` to the fit engine
4.0 ps short in sign-off. Its route ECO repairs setup by sizing and Vt swaps,
and the top had only LVT and RVT, so the swaps had nothing faster to take.
The top now loads SLVT for every repair after synthesis, as the partitions
have done since commit 845e5a7, and synthesis still maps to LVT and RVT only
(commit fa33159).

The pass was built on a new build machine, from an empty build folder, with
the flow of commit fa33159 at twelve threads. The partitions were built first
from synthesis on the same machine (runs, "Partitions: built again on the
current flow"), and their results repeat those of the old machine exactly.

Stages
------

The top's synthesis gives the same 26,722 cells as before, with no SLVT cell
in them. After detailed placement the top's long-wire step split 1,090 nets
with 1,102 buffers.

.. code-block:: text

   CELLS a0 3_place 29224 area 5858
   TIMING a0 3_place wns 0.0 tns 0.0 hold -52.0 parasitics placement
   TIMING a0 4_cts wns 0.0 tns 0.0 hold 2.8 parasitics placement
   TIMING b0 4_cts wns -20.4 tns -132.8 hold 2.8 parasitics placement
   CELLS a0 5_1_grt 35639 area 7042
   TIMING a0 5_1_grt wns 0.0 tns 0.0 hold 4.5 parasitics global_routing
   TIMING b0 5_1_grt wns -18.6 tns -113.9 hold 4.5 parasitics global_routing

The tree database holds 128 SLVT cells, 0.36% of its 35,390 cells. The port
registers of ``core_clk`` stand within 11.7 ps of the mean after the tree
step, and those of ``rx_clk`` within 14.7 ps (38 of 163 beyond the step's
12 ps aim). The global route has no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Thirteenth pass
   * - Cells, placed
     - 28,976
     - 29,224
   * - Hold at FF after the tree (flow)
     - +7.2 ps
     - +2.8 ps
   * - Cells, global route
     - 35,563
     - 35,639
   * - Setup, global route (flow)
     - 0.0 ps
     - 0.0 ps
   * - Hold, global route (flow)
     - +5.9 ps
     - +4.5 ps
   * - Setup at 941 ps (B0), global route (flow)
     - not recorded
     - -18.6 ps (TNS -113.9 ps)

At the global route the worst estimate bus path into the fit engine has
29.0 ps of slack on the flow's constraints, which carry 25 ps more setup
uncertainty at the partitions' clock pins than sign-off. The path crosses nine
LVT buffers of 33 to 50 ps each, and the launching slice's clock arrives
41 ps after the fit engine's (lines of the report, some left out):

.. code-block:: text

               466.4  466.4   clock network delay (propagated)
  16.7   80.6  424.3  890.6 v u_slice3/est_im[0] (pma_slice)
  11.3   43.6   50.0  953.7 v place9456/Y (BUFx3_ASAP7_75t_L)
   9.2   36.2   43.6 1011.6 v wire11743/Y (BUFx3_ASAP7_75t_L)
   1.5   14.1   33.2 1363.1 v place9452/Y (BUFx2_ASAP7_75t_L)
               425.7 1405.7   clock network delay (propagated)
               -55.0 1350.7   clock uncertainty
                       29.0   slack (MET)

Not run
-------

Detailed routing was stopped by the end of the session, so
the route ECO, the final database, sign-off and the project's checks were not
run on this pass.
