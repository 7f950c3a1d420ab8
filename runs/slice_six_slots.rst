Slice: six slots and the power sum
==================================

With ``NUM_SLOTS`` set to 6 the slice holds three mirrored macro pairs instead
of four, so its outline was derived again. The first run used an outline
estimated from the synthesized area (core 118.314 x 140.700 um) and missed
980 ps by 66 ps, all of it in the accumulation write stage::

  TIMING a0 wns -66.2 tns -3193.3 hold -10.7
  TIMING b0 wns -105.2 tns -12135.7 hold -10.7
  GROUP a0   -66.2   30  24 u_accum.mem_wdata[*]$_SDFF_PP0_/D from u_accum_read.word_q[41]$_DFF_P_/QN
  GROUP a0   -60.0   25  25 u_accum.mem_wdata[*]$_DFF_P_/D from u_accum.power_4[1]$_SDFF_PP0_/QN

At eight slots the same stage had met 980 ps by 0.2 ps, so it had no margin to
lose. Its worst path runs from the captured macro word through the 25-bit sum
of the power field, the saturation that the carry out selects, and the
present, excluded and first-probe selects: 24 to 25 cells at 35 to 45 ps
each, with little wire.

Fix
---

The power field is now added by carry select in ``pma_slice_position``. The
lower 12 bits and both versions of the upper half (carry in of 0 and of 1) are
formed side by side, and the lower carry picks one. The carry out of the upper
half still saturates the field, so the arithmetic is unchanged and the
testbench passes every run.

The first version wrote the upper half with a carry in of one as a
three-operand sum. Synthesis (no ABC, no adder map) turned that into a ripple
chain of full adders, and the run got worse::

  TIMING a0 wns -86.8 tns -7206.3 hold -10.1
  Startpoint: u_accum.even_first$_DFF_P_
  Endpoint: u_accum.mem_wdata[108]$_DFF_P_
    ... MAJx2, OA22x2, OR2x2, MAJx2 ... (one group of three cells per bit)

The carry in of one is now a low bit of both operands of a two-operand sum,
which synthesis maps to its parallel-prefix adder.

Outline
-------

``make pma_slice-outline`` on the placed database gave the outline that is now
in ``flow/pma_slice/floorplan.mk``::

  OUTLINE cells 4318 um2, rows needed 8305 um2, channel rows 993 um2, band 61.80 um
  OUTLINE core 118.314 x 146.910 um

The macro row fixes the width (six 16.72 um macros and three 6 um channels),
and the south band grows to 61.8 um to hold the placed cells at 52%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - WNS 980 ps
     - TNS 980 ps
     - WNS 941 ps
     - Cells
   * - estimated outline, plain sum
     - 118.3 x 140.7
     - -66.2
     - -3,193
     - -105.2
     - not recorded
   * - three-operand carry select
     - 118.3 x 140.7
     - -86.8
     - -7,206
     - -125.8
     - 33,014
   * - two-operand carry select
     - 118.3 x 140.7
     - -21.1
     - -107
     - -60.1
     - 32,666
   * - same, derived outline
     - 118.3 x 146.9
     - -9.0
     - -17
     - -48.0
     - 32,700

On the derived outline the floorplan check passes (51.9% over the rows, macro
pairs, channels, taps, pins and four chains of 868 and 869 flops), and the
accumulation stage is at -0.6 ps. The worst paths are now in the result
datapath's split products::

  GROUP a0    -9.0    2  22 u_result.u_product_im.product_q[*]$_DFF_P_/D from u_result.u_product_im.high_low_q[0]$_DFF_P_/QN
  GROUP a0    -6.8    1  23 u_result.u_scale.low_low_q[*]$_DFF_P_/D from u_result.u_reciprocal.reciprocal_q[6]$_DFF_P_/QN
  GROUP b0   -48.0    7  22 u_result.u_product_im.product_q[*]$_DFF_P_/D from u_result.u_product_im.high_low_q[0]$_DFF_P_/QN
  GROUP b0   -39.6   29  24 u_accum.mem_wdata[*]$_SDFF_PP0_/D from u_accum.even_first$_DFF_P_/QN

The runs were made on the RTL of commit 4a4aa86 (the plain sum on 4df4f43),
in a build folder of their own.

Not checked
-----------

- Timing is at ideal clocks with placement parasitics and the macros'
  typical-only model with its 10% derate. On the eight-slot slice, global
  routing cost 44 ps against this estimate, so -9 ps at placement is not yet
  a closed stage.
- The B0 gap of 48 ps is spread over the result products and the
  accumulation stage, at 22 to 25 logic levels. The plan asks for the known
  critical paths to close at 941 ps in A0, which needs more RTL work.
