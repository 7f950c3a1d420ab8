Top: fifteenth full pass
========================

The fourteenth pass was stopped before sign-off, the second time in its final
stage, and the build machine was then replaced again, so no top with SLVT in
its repairs had been run through sign-off, and the top's static drop had been solved only with the bumps on the
slices' supply pin line. The partitions were built again from synthesis on the
new machine and signed off with ``--record`` (SIGNOFF PASS for both: slice
setup +12.8 ps and hold +17.1 ps, fit engine setup +0.6 ps and hold +16.8 ps).
The top was then built from an empty build folder with the flow of commit
4ed7a06 at twelve threads, the flow of the fourteenth pass.

Stages
------

The fit engine's views are those of the thirteenth pass's machine again (its
setup slack reads +0.566 ps, against +0.418 ps for the fourteenth), and the
top repeats the thirteenth pass's figures through the global route.

.. code-block:: text

   CELLS a0 3_place 29224 area 5858
   TIMING a0 4_cts wns 0.0 tns 0.0 hold 2.8 parasitics placement
   CELLS a0 5_1_grt 35639 area 7042
   TIMING a0 5_1_grt wns 0.0 tns 0.0 hold 4.5 parasitics global_routing
   TIMING b0 5_1_grt wns -18.6 tns -113.9 hold 4.5 parasitics global_routing
   ECO before setup -15.2 tns -20.6 failing 2 hold 2.3 tns 0.0 failing 0 hold_slow 16.2 cells 35639
   ECO first setup 12.0 tns 0.0 failing 0 hold -7.7 tns -7.7 failing 1 hold_slow -1.1 cells 35707
   ECO second setup 12.0 tns 0.0 failing 0 hold 3.1 tns 0.0 failing 0 hold_slow 23.7 cells 35711
   ROUTE drc 0
   CELLS a0 6_final 35711 area 7048
   TIMING a0 6_final wns 0.0 tns 0.0 hold 3.1 parasitics extracted
   TIMING b0 6_final wns -27.0 tns -148.7 hold 3.1 parasitics extracted

The detailed router went from 16,285 violations to none in seven iterations
(468,000 um of wire). The ECO's first round met setup with sizing and Vt swaps
and left one hold endpoint 7.7 ps short, which its second round repaired. The
port registers of ``core_clk`` stood within 36.9 ps of the mean before the
ECO and within 20.7 ps after it. The route stage took 1 h 43 min, and the
whole top from floorplan to GDS 2 h 10 min.

Sign-off
--------

A whole sign-off run with ``--record`` (configuration of commit 1ab53af)
gave SIGNOFF OPEN: 28 checks pass and ``ir`` is open on its pending row. DRC
passes on the 333 of 1,664 windows that the deck draws (126,200 markers lie in
20 stock rules that are not judged). An earlier run on every check but DRC
had its routing check killed by the kernel for memory, while grid trials ran
beside it; that check passes in the whole run.

.. code-block:: text

   setup/func/SS pass 0.017093 ns (at least 0), u_formatter.result_rd_q[3]$_SDFFE_PN0P_/QN to u_formatter.res_tdata[105]$_DFFE_PP_/D
   hold/func/FF pass 0.010062 ns (at least 0), u_formatter.u_result_buffer.g_entry[13].data_q[66]$_DFF_P_/QN to u_formatter.u_result_buffer.g_entry[13].data_q[65]$_DFF_P_/SI
   port_skew/func/SS/core_clk pass 0.020676 ns (at most 0.049), u_front.u_rx_fifo.read_data[74]$_DFFE_PP_/CLK at 0.7526, mean 0.7319; 0 of 147 port registers over
   SIGNOFF OPEN pma_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The estimate bus into the fit engine, 4.0 ps short in the twelfth pass, is
no longer the worst path, so the pending slack row is removed. The project's
own checks pass (``make signoff-checks``), the timing across the levels among
them: setup +13.6 ps at SS and hold +10.1 ps at FF in func, +32.7 ps and
+10.1 ps in shift, so the pending flat timing row is removed too. The top's
``core_clk`` registers see 667.1 to 799.6 ps of insertion at SS, and SLVT
stands at 0.5% of the top's cells (175).

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Fifteenth pass
   * - Cells, final
     - 35,683
     - 35,711
   * - Setup at SS, sign-off
     - -4.0 ps (2 endpoints)
     - +17.1 ps
   * - Hold at FF, sign-off
     - +9.8 ps
     - +10.1 ps
   * - Flat setup at SS
     - -6.7 ps
     - +13.6 ps
   * - Setup at 941 ps (B0), flow
     - -68.0 ps (TNS -1,134.7 ps)
     - -27.0 ps (TNS -148.7 ps)
   * - Static drop, worst phase
     - 1.42% on VSS, one phase solved
     - 2.11% on VSS at ``x25y25``
   * - Power
     - 215.1 mW
     - 214.4 mW

Static drop at four bump phases
-------------------------------

The power and IR checks were run at each phase of the chip's bump grid
(``signoff run signoff/pma_top.toml -D bumps=PHASE --only power,ir``, each
into its own folder). Power is 214.4 mW at every phase.

.. list-table::
   :header-rows: 1

   * - Bump phase
     - VDD
     - VSS
   * - on the pin line (``x0y0``)
     - 1.19% (8.33 mV)
     - 1.42% (9.93 mV)
   * - 25 um off in y (``x0y25``)
     - 1.15% (8.07 mV)
     - 1.47% (10.3 mV)
   * - 25 um off in x (``x25y0``)
     - 1.80% (12.6 mV)
     - 2.05% (14.4 mV), fails
   * - 25 um off in both (``x25y25``)
     - 1.81% (12.7 mV)
     - 2.11% (14.8 mV), fails

.. code-block:: text

   fail drop/VSS: 2.1137 % (at most 2), 14.8 mV at u_slice1 (105.213, 397.053)

The worst point of every phase is where sign-off draws a slice's current, the
middle of its M6 supply pins. With the bump columns 25 um to either side of
that line, the current reaches it across the M8 straps. In the 140 um of
``u_slice1``, 20.7 mA of VSS current crosses x = 95 um from the west, 20.7 mA
on 14 M8 straps and 5.4 mA on M6, and 24.0 mA and 4.4 mA cross x = 115 um
from the east. The sign-off configuration now takes ``x25y25`` as its default,
and the miss stands in ``signoff/pending``.

Grid trials
-----------

We rebuilt the top's supply grid on the layout that sign-off wrote for
``x25y25``, with the flow's ``pdn.tcl`` and ``pdn_stacks.tcl`` and each
trial's strap settings, and solved the rails with the IR scripts of that run
(its instance powers), with bump sources written for each trial's M9 straps.
Signal wires that cross new stacks are ignored, and no trial was checked for
DRC. Rebuilding the grid unchanged gave the sign-off figures exactly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stacks M9 to M6
     - ``x25y25`` VDD
     - ``x25y25`` VSS
     - Other phases, worst
   * - present grid
     - 37,545
     - 1.81%
     - 2.11%
     - 2.05% (``x25y0``)
   * - M8 on a 6 um pitch
     - 25,059
     - 2.78%
     - 3.39%
     - 3.17% (``x25y0``)
   * - M8 on an 8 um pitch
     - 33,015
     - 1.90%
     - 1.95%
     - not solved
   * - M9 on a 6 um pitch
     - 63,178
     - 1.54%
     - 1.78%
     - 1.72% (``x25y0``)
   * - M9 on 6 um, M8 on 8 um
     - 55,422
     - 1.62%
     - 1.65%
     - not solved

M8 and the M6 pins are both horizontal, and a stack is left out where its M8
pad would stand near the other net's M8 strap, so denser M8 straps cost
stacks. At a 6 um pitch a third of the stacks went, and the slices' pins then
reached M9 through fewer and longer paths. Denser M9 straps add stacks on
every M6 pin and put two or three straps of each rail under every pad. With
M9 on a 6 um pitch the drop at the four phases reads 0.92%, 0.90%, 1.53% and
1.54% on VDD and 1.12%, 1.14%, 1.72% and 1.78% on VSS (``x0y0``, ``x0y25``,
``x25y0``, ``x25y25``). The M8 change adds little more and costs stacks, so
the grid takes M9 on a 6 um pitch alone, from the next pass on (commit
a668e14, with the bump sources written again for the new straps).

The scan flush passes on the routed netlists (``make pma_top-scan-shift
SCAN_SOURCE=6_final``: 33 chains, 29,636 flops).

The pass with that grid is recorded in "Top: sixteenth full pass".

Not run
-------

The grid trials ignored the signal wires that cross the new stacks and were
not checked for DRC.
The trials with M8 on an 8 um pitch were solved at ``x25y25`` only.
