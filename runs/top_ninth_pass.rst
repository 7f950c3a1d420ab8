Top: ninth full pass
====================

The ninth pass built the top from synthesis at eight threads on the partitions
that are signed off: the slice of commit 12374e1 and the fit engine of commit
845e5a7. The slice's timing views changed with its input port registers and
its minimum input delay of 18 ps, so every stage of the top ran again. The
top's flow is that of commit 06b9775 with the port register step moved to
``flow/common`` (commit 95fa1fd, the same script) and the fix below.

The tree stage's crash
----------------------

The first run of the tree stage stopped in its port register step:

.. code-block:: text

   [INFO FLW-0976] clkbuf_group_1 taken out above u_dispatch.in_i[54]$_DFF_P_ on core_clk: 550 registers below it, port registers 64.3 ps from the mean at most, 40.3 ps expected
   [INFO FLW-0976] clkbuf_4_5_0_core_clk taken out above u_formatter.res_tdata[107]$_DFFE_PP_ on core_clk: 81 registers below it, port registers 63.5 ps from the mean at most, 28.4 ps expected
   [INFO FLW-0976] clkbuf_group_422 taken out above u_meas_ctrl.g_copy[4].gain_q[3]$_DFF_P_ on core_clk: 304 registers below it, port registers 45.2 ps from the mean at most, 21.3 ps expected
   [ERROR EST-0104] inconsistent parasitics state

The branch bypass destroys a net and an instance through the database, and in
the same round the step then put tree buffers ahead of early registers with
``insert_buffer``, which refuses to start while the placement estimates hold
nets that changed. In the passes before, no round had both a bypass and an
early register. Commit c5482b6 makes the placement estimates again before
those buffers go in. In the slice no round took out a branch and inserted a
buffer (its final netlist has no ``clkbuf_port_`` instance), so the slice's
build does not change with it.

With the fix the step converged in five rounds:

.. code-block:: text

   [INFO FLW-0974] round 0: 149 port registers of core_clk, the farthest 64.3 ps from the mean, 135 beyond 25.0 ps
   [INFO FLW-0974] after round 4: 149 port registers of core_clk, the farthest -24.3 ps from the mean, 0 beyond 25.0 ps
   [INFO FLW-0979] clknet_4_4_0_core_clk crosses the slice column in the channel at y 155.8 um, 2 loads behind it
   [INFO FLW-0979] clknet_4_5_0_core_clk crosses the slice column in the channel at y 316.6 um, 1 loads behind it

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Setup at 941 ps (ps)
     - Cells
   * - placement
     - 0.0
     - -40.3
     - 0.0
     - 28,007
   * - clock tree
     - 0.0
     - +9.6
     - -17.2
     - 34,794
   * - global route (overflow 0)
     - 0.0
     - +9.9
     - -20.5 (TNS -1,080.4)
     - 35,480

Against the eighth pass (setup -4.5 ps and hold +7.1 ps at the global route),
the top meets both at the global route.

Detailed routing and the route ECO
----------------------------------

The detailed router ended with no violation; the route stage took 3 h 27 min
with a peak of 22.7 GB, the ECO's two rounds of routing included. The ECO
then read:

.. code-block:: text

   ECO before setup 4.1 tns 0.0 failing 0 hold -22.7 tns -1146.8 failing 112 hold_slow -1.2 cells 35480
   ECO first setup -0.7 tns -0.7 failing 1 hold -14.2 tns -23.8 failing 2 hold_slow 11.0 cells 36009
   ECO second setup -0.8 tns -0.8 failing 1 hold 9.7 tns 0.0 failing 0 hold_slow 29.4 cells 36029
   ECO DONE

The first round put in 32 buffers for slew and 493 for hold, and the second
20 more for hold. The second round repairs hold alone, so setup stays 0.8 ps
short on one endpoint on the flow's own extraction.

The port registers of ``core_clk`` stand up to 56.1 ps from the clock's mean
after routing, against 24.3 ps at the tree stage:

.. code-block:: text

   [WARNING FLW-0975] u_formatter.res_tdata[100]$_DFFE_PP_ on core_clk is late and neither a leaf near it nor a buffer above it brings it near the mean
   [INFO FLW-0974] ECO before: 149 port registers of core_clk, the farthest 56.1 ps from the mean, 52 beyond 30.0 ps
   [INFO FLW-0974] ECO first: 149 port registers of core_clk, the farthest 56.1 ps from the mean, 47 beyond 30.0 ps

Of the 47 late registers, 44 are ``res_tdata`` registers of the formatter,
plus ``res_tvalid``, ``res_tlast`` and one receive FIFO counter. Their clock
comes from the west strip across the slice column, and on the ECO's
extraction at SS the crossing and the net after it take:

.. code-block:: text

   Fanout    Cap    Delay    Time   Description
        1   23.7     49.1  1544.0 ^ clkbuf_cross_near_1/Y (BUFx24_ASAP7_75t_L)
        1   14.3     76.5  1620.6 ^ clkbuf_cross_far_1/Y (BUFx24_ASAP7_75t_L)
        5   21.1     48.6  1669.2 ^ wire9828/Y (BUFx24_ASAP7_75t_L)
       15   11.4     40.1  1709.3 ^ clkbuf_leaf_124_core_clk/Y (BUFx24_ASAP7_75t_L)

The crossing's two buffers take 126 ps, and a repair buffer (``wire9828``)
stands on the tree net behind the far one. The tree stage balanced these
registers on the placement estimates, in which the crossing is shorter. The
ECO's round only moves registers between leaves, and no leaf near them is
earlier, so they stay late.

Sign-off
--------

The top was signed off with ``--record`` in the main build folder on the
results of this pass, every check but DRC in one run and DRC in a run of its
own:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 237 s
           fail setup/func/SS: -0.000833 ns (at least 0), u_formatter.result_rd_q[19]$_SDFFE_PN0P_/QN to u_formatter.res_tdata[108]$_DFFE_PP_/D; 1 of 22005 endpoints miss
   FAIL  clocks       13 of 16 items passed, 521 s
           fail port_skew/func/SS/core_clk: 0.056175 ns (at most 0.049), u_formatter.res_tdata[108]$_DFFE_PP_/CLK at 0.7827, mean 0.7265; 46 of 147 port registers over
           fail slew/func/TT: 157.3 ps (at most 60), u_dispatch.beat_q_q[35]$_DFF_P_/CLK; 1 of 10565 pins over
   FAIL  ir           2 of 3 items passed, 1017 s
           fail pending/*: nothing fails under the pending row pma_top:ir: remove the row
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row pma_top:levels: remove the row
   SIGNOFF FAIL pma_top (not signed off): 24 passed; failed: ir, clocks, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The power grid of commit 554c041 passes the IR check for the first time in a
sign-off run: worst static drop 7.99 mV on VDD and 9.95 mV on VSS, 1.14% and
1.42% of 0.7 V against the top's 2%, with the bumps of the plan as sources.
The partitions are both signed off, so the levels check passes too. Both
pending rows were removed.

The clock slew miss is one register of the dispatch unit at (42.6, 234.5) um
on ``clknet_group_3``, whose driver ``clkbuf_group_3`` stands at (98.0,
312.5) um beside the measurement controller's registers, 133 um away. Which
step put the register on that net was not traced before this record was
written. Both clock misses stand in ``signoff/pending`` as ``pma_top:clocks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (sign-off)
     - Ninth pass (sign-off)
   * - setup at SS
     - -1.0 ps (1 endpoint)
     - -0.8 ps (1 endpoint)
   * - hold at FF
     - +4.6 ps
     - +0.6 ps
   * - port register skew, core_clk
     - within 49 ps
     - 56.2 ps (46 registers over)
   * - static IR drop, VDD and VSS
     - 4.56%, 3.83%
     - 1.14%, 1.42%
   * - cells
     - 35,630
     - 36,029

DRC, run apart on 333 of the die's 1,664 windows, failed on M8 spacing:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2270 s
           fail rule/M8.S.1: 4 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (143.71, 394.50) in pma_top, (143.71, 394.54) in pma_top, (133.71, 394.50) in pma_top and 1 more; stock blocks have none
           note: 121165 markers lie in 19 rules that stock blocks break too, and are not judged

This is the first DRC run of the grid of commit 554c041. The M8 shapes near
the markers, read from the final database:

.. code-block:: text

   VSS  (132.713, 394.205) to (134.713, 394.501)
   VSS  (142.713, 394.205) to (144.713, 394.501)
   VSS  (2.713, 394.54) to (244.713, 396.54)

Two short VSS pieces under the VSS M9 straps end 39 nm below the VSS M8
strap instead of joining it, and the gap breaks the 40 nm spacing rule. Which
step of the grid script draws them was not traced before this record was
written. The row ``pma_top:drc`` stands in ``signoff/pending``.

Timing across the levels
------------------------

``make signoff-checks`` on the final netlists and SPEF of the three levels
(slice of commit 12374e1, fit engine of commit 845e5a7, this pass):

.. code-block:: text

   FAIL setup pma_top func slow: WNS -19.3 ps, TNS -36.2 ps, 4 of 64820 endpoints below 0
   FAIL hold pma_top func fast: WNS -0.3 ps, TNS -0.4 ps, 2 of 64820 endpoints below 0
   FAIL hold pma_top shift fast: WNS -0.8 ps, TNS -0.8 ps, 1 of 64820 endpoints below 0

The worst setup path runs from the top's ``u_dispatch.ctl_gain[2]`` to
``u_slice3/u_result.step_gain_q[2]``: 475 ps from the register's output to
the slice pin over the top's wire and repair buffers, then six hold buffers
inside the slice (about 165 ps). On the fifth pass, with the slices before
SLVT, setup read -60.5 ps. The hold misses are a top register behind a slice
output (``u_formatter.in_mer_q[16]``) and one scan input of the mask unit.
Every other own check passes: utilization, channels (11.83 to 11.96 um), SLVT
(top 0%), the reserved M7 tracks and the clock tree's reach. The scan shift
simulation flushed all 33 chains (29,636 flops) on the routed netlists.

Repeatability of the tree stage
-------------------------------

To check that the fix leaves the slice as it was, the slice's tree stage was
run again at four threads on its placed database, with the same scripts
otherwise. The timing and cell count repeated (setup -0.3 ps, hold +23.9 ps,
37,887 cells), but the DEF of the tree database differed in 40 lines: the six
buffers in front of the macro clock pins had the same places and loads under
permuted names. The step sorted its list of pins by the text of the database
handles, which changes from run to run. Two more places in the top's tree
script sorted nets the same way: the nets that the scan reorder frees, and the
roots of a clock group, where the order decides the order of the delay
buffers. Commit 7202b99 sorts all three by name. With it, the slice's tree
stage run twice gave the same DEF. The slice and fit engine that are signed
off, and this pass of the top, were built before that commit, so a build from
it can differ from them in these names and in what follows from them.

What is open
------------

- Setup -0.8 ps at SS on one formatter endpoint. The route ECO's second round
  repairs hold alone.
- Port register skew of the formatter's result registers (56.2 ps against
  49 ps). The tree stage balances them on placement estimates, and the slice
  column crossing comes out later after routing than estimated. The ECO's round
  may only move leaves, and no leaf near them is earlier.
- Clock slew at one dispatch register 133 um from its tree buffer, cause not
  traced.
- Timing across the levels (-19.3 ps setup, -0.3 and -0.8 ps hold).
- DRC of the top fails on 4 markers of M8.S.1 (below).
