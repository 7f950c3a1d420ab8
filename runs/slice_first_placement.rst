Slice: first placement of the RTL
=================================

The slice RTL synthesized to 30,460 cells and 3,871 um2 of standard cells
(3,477 flops), against an estimate of 21,000 cells and 2,700 um2. The first
placement used an outline sized from the synthesized area with 10% growth
allowed, core 157.7 x 132.0 um.

Diagnosis
---------

At 980 ps the placed slice missed by 224 ps, with 152 endpoints failing, all
in the accumulation write stage::

  TIMING a0 wns -223.8 tns -12707.1 hold -10.9
  TIMING b0 wns -262.8 tns -21421.0 hold -10.9

  Startpoint: u_accum.even_first$_DFF_P_
  Endpoint: u_accum.mem_wdata[39]$_SDFF_PP0_
    110.5 ^ u_accum.even_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    240.5 v place7696/Y (BUFx5_ASAP7_75t_R)
    404.3 v place7694/Y (BUFx5_ASAP7_75t_R)
    ...
   1150.7 v u_accum.mem_wdata[39]$_SDFF_PP0_/D

The first-probe select ``even_first`` fans out to all 128 bits of both
positions. The placer had put the flop in channel 0 (20.9, 71.6) and its
buffers in channel 1 (61.0, 72.6), 30 um above the adders in the band, so the
select spent 300 ps in buffers and wire before a 24-bit add and its
saturation (about 700 ps of logic). Nothing was wrong with the floorplan's
shape: global routing of the same database had no overflow. The flow's
placement stage had no setup repair, only the resizer's electrical repair, so
nothing cloned or sized the select.

Fix
---

The placement stage now runs ``repair_timing -setup`` after legalization and
legalizes again (``flow/common/place_repair.tcl``). On the same database that
took the slack to -0.2 ps with 11 buffers, 3 clones, 69 cells sized up and 190
threshold swaps, and 4 um2 of area.

The outline was then derived from the placed cell area, 4,247 um2, at 52% of
the rows (``make pma_slice-outline``): 8,166 um2 of rows, of which the four
channels hold 1,324 um2, leaves a south band of 43.4 um, so the core is
157.734 x 128.550 um and the die 159.894 x 130.710 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS A0 (ps)
     - TNS A0 (ps)
     - WNS B0 (ps)
     - Hold (ps)
   * - before
     - 157.7 x 132.0
     - 48.7%
     - -223.8
     - -12,707
     - -262.8
     - -10.9
   * - after
     - 157.7 x 128.6
     - 52.0%
     - +0.2
     - 0
     - -38.8
     - -9.0

The placed slice has 31,543 cells (no SLVT) and passes
``scripts/check_floorplan.tcl`` and the CI checks. Global routing of it gives
no overflow (23% of the resources, M2 38%), and with its wire parasitics the
worst slack is -43.8 ps (TNS -2,833 ps), so the placement estimate is about
44 ps optimistic. Hold is at ideal clocks and waits for the tree. The timing
rests on the macros' typical-only model with the 10% derate, so it is an
estimate.
