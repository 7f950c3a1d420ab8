Top: sixteenth full pass
========================

The fifteenth pass missed the top's 2% share of static drop on VSS at two
phases of the chip's bump grid (2.11% with both bump grids 25 um off the
slices' pin line). The grid trials on its layout put M9 on a 6 um pitch for
each rail in place of 10 um (commit a668e14), and this pass builds the top
with that grid. The partitions are those of the fifteenth pass, unchanged and
signed off there. The top was built from the floorplan on with the flow of
commit a668e14 at twelve threads. The global route was run twice, once at the
end of the previous session and again here, and gave the same figures.

Stages
------

.. code-block:: text

   [INFO FLW-0991] 63178 via stacks from M9 to M6, 3047 crossings left out at an M8 strap
   CELLS a0 3_place 29239 area 5861
   TIMING a0 4_cts wns 0.0 tns 0.0 hold 7.6 parasitics placement
   CELLS a0 5_1_grt 35596 area 7021
   TIMING a0 5_1_grt wns 0.0 tns 0.0 hold 9.3 parasitics global_routing
   TIMING b0 5_1_grt wns -20.3 tns -37.4 hold 9.3 parasitics global_routing
   ECO before setup -29.0 tns -32.2 failing 3 hold 0.2 tns 0.0 failing 0 hold_slow 27.7 cells 35596
   ECO first setup 12.3 tns 0.0 failing 0 hold 9.9 tns 0.0 failing 0 hold_slow 31.5 cells 35679
   CELLS a0 6_final 35679 area 7030
   TIMING a0 6_final wns 0.0 tns 0.0 hold 8.6 parasitics extracted
   TIMING b0 6_final wns -26.7 tns -217.8 hold 8.6 parasitics extracted

The global route has no overflow and uses 7.67% of the capacity, against
7.74% with the 10 um grid. The detailed router went from 16,073 violations to
none in seven iterations (463,700 um of wire). The ECO met setup in one round
(28 buffers for 25 slew violations, 19 cells sized, 55 hold buffers), and the
port registers of ``core_clk`` stood within 30.0 ps of the mean before it and
after it. The route stage took 1 h 11 min (38.6 min of detailed routing and
28.5 min of ECO).

Sign-off
--------

A whole sign-off run with ``--record`` (configuration of commit aaa6e67,
default phase ``x25y25``) gave SIGNOFF PASS, the first for the top.

.. code-block:: text

   setup/func/SS pass 0.0246 ns (at least 0), u_front.u_context.hdr_slot[0]$_DFFE_PP_/QN to u_meas_ctrl.g_copy[2].u_copy_gate.u_icg/ENA
   hold/func/FF pass 0.00977 ns (at least 0), ing_data[120] to u_front.u_ingress.data[120]$_DFF_P_/D
   port_skew/func/SS/core_clk pass 0.029959 ns (at most 0.049), u_formatter.fit_fields_q[89]$_DFF_P_/CLK at 0.7001, mean 0.7301; 0 of 147 port registers over
   drop/VSS pass 1.775 % (at most 2), 12.4 mV at u_slice1 (105.213, 397.053)
   SIGNOFF PASS pma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC passes on the 333 of 1,664 windows that the deck draws. The markers in
the 20 stock rules that are not judged rose from 126,200 to 147,190, most of
them ``V7.M8.AUX.2`` (49,579) at the added stacks. The project's own checks
pass (``make signoff-checks``): timing across the levels gives setup +13.6 ps
at SS and hold +9.8 ps at FF in func, and +5051.5 ps and +10.2 ps in shift.
SLVT stands at 0.4% of the top's cells (155), the channels at 11.83 to
11.96 um, and no top shape lies on a reserved M7 track. The scan flush passes
on the routed netlists (``make pma_top-scan-shift SCAN_SOURCE=6_final``: 33
chains, 29,636 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifteenth pass (M9 on 10 um)
     - Sixteenth pass (M9 on 6 um)
   * - Via stacks M9 to M6
     - 37,545
     - 63,178
   * - Global route usage
     - 7.74%
     - 7.67%
   * - Cells, final
     - 35,711
     - 35,679
   * - Setup at SS, sign-off
     - +17.1 ps
     - +24.6 ps
   * - Hold at FF, sign-off
     - +10.1 ps
     - +9.8 ps
   * - Port registers of ``core_clk``, sign-off
     - 20.7 ps from the mean
     - 30.0 ps from the mean
   * - Flat setup at SS
     - +13.6 ps
     - +13.6 ps
   * - Setup at 941 ps (B0), flow
     - -27.0 ps (TNS -148.7 ps)
     - -26.7 ps (TNS -217.8 ps)
   * - Static drop, worst phase
     - 2.11% on VSS
     - 1.78% on VSS
   * - Power
     - 214.4 mW
     - 213.7 mW
   * - Verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS

Static drop at four bump phases
-------------------------------

The power and IR checks were run at each phase
(``signoff run signoff/pma_top.toml -D bumps=PHASE --only power,ir``, each
into its own folder, sign-off configuration of commit cf2a75d with the
pending row still in it). Power is 213.7 mW at every phase.

.. list-table::
   :header-rows: 1

   * - Bump phase
     - VDD
     - VSS
     - VSS, fifteenth pass
   * - on the pin line (``x0y0``)
     - 0.95% (6.65 mV)
     - 1.12% (7.83 mV)
     - 1.42%
   * - 25 um off in y (``x0y25``)
     - 1.00% (7.03 mV)
     - 1.14% (7.96 mV)
     - 1.47%
   * - 25 um off in x (``x25y0``)
     - 1.53% (10.7 mV)
     - 1.72% (12.1 mV)
     - 2.05%
   * - 25 um off in both (``x25y25``)
     - 1.54% (10.8 mV)
     - 1.78% (12.4 mV)
     - 2.11%

.. code-block:: text

   drop/VDD pass 1.5406 % (at most 2), 10.8 mV at u_slice3 (105.213, 75.645)
   drop/VSS pass 1.775 % (at most 2), 12.4 mV at u_slice1 (105.213, 397.053)
   pending/drop/VSS fail nothing fails under the pending row pma_top:ir:drop/VSS: remove the row

The figures match the grid trial on the fifteenth pass's layout to within
0.01 point. The worst point is still where sign-off draws a slice's current,
so ``x25y25`` stays the default phase, and the pending row was removed before
the whole sign-off run.

Not run
-------

The partitions were not built again for this pass. Their sign-off runs are
those of the fifteenth pass, from the checkout of commit d6cb1f3, on the same
machine and build folder. DRC was judged on 333 windows only, as in every
pass. A whole ``make signoff`` from a clean checkout has not been run with
this grid.
