Top: tenth full pass
====================

The tenth pass takes on three of the ninth pass's sign-off misses (runs, "Top:
ninth full pass"). It was built in a separate folder at eight threads from the
ninth pass's synthesis (its RTL and constraints are unchanged), with the flow
of commit 71ee017 and the partition views of the builds that the ninth pass
used (slice of commit 12374e1, fit engine of commit 845e5a7). The partitions
built again on the current flow came later and differ slightly (runs,
"Partitions: built again on the current flow"), so this top is not yet built
on them.

M8 pads beside the grid's straps
--------------------------------

The four M8.S.1 markers were two VSS pads of the grid's via stacks. A stack
joins an M9 strap to an M6 strap through an M8 pad of the M6 strap's height
(0.296 um). The grid script left out a pad that would stand near an M8 strap of
the other net, and ended the stack on an M8 strap of its own net where the pad
would lie under it, but a pad just beside a strap of its own net went in. In the ninth pass 36 pads
stood within 100 nm of a strap of their own net (24 VSS at 39 and 65 nm, 12
VDD at 57 nm), read from the floorplan database with a short script of our
own. Commit 556eb9c leaves such a pad out, as beside the other net:

.. code-block:: text

   ninth:  [INFO FLW-0991] 37743 via stacks from M9 to M6, 1720 crossings left out beside an M8 strap
   tenth:  [INFO FLW-0991] 37385 via stacks from M9 to M6, 1756 crossings left out at an M8 strap

The same script then found no pad within 100 nm of a strap of its own net.

A register far from its leaf
----------------------------

The pin with 157 ps of clock slew was ``u_dispatch.beat_q_q[35]`` in the west
strip at (43, 235) um. The tree builder's sink clustering had put it on
``clknet_leaf_28_core_clk`` together with five measurement controller
registers in the channel at (107, 314) um, and legalization moved the leaf
buffer into the channel, 133 um from it. The group balancing then hung its
delay buffer at the same spot. The tree stage now moves a register more than
40 um from its leaf buffer to the nearest leaf of its tree (commit 71ee017):

.. code-block:: text

   [INFO FLW-0987] u_dispatch.beat_q_q\[35\]$_DFF_P_ moves from clknet_leaf_28_core_clk, 133.4 um away, to clknet_leaf_16_core_clk, 4.5 um away
   [INFO FLW-0987] u_dispatch.beat_i_q\[8\]$_DFF_P_ moves from clknet_leaf_78_core_clk, 60.4 um away, to clknet_leaf_77_core_clk, 33.3 um away

After the tree stage no register stands more than 37 um from its leaf buffer
(one clock gate of the receive FIFO stands 40 um from its leaf).

Port registers after routing
----------------------------

In the ninth pass the tree stage left every port register of ``core_clk``
within 25 ps of the clock's mean on placement estimates, and the extraction
after routing read 46 of them beyond sign-off's 49 ps. We compared the two in
STA sessions of our own on the tree database (estimates) and on the routed
database before the ECO (its extraction):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - At SS, estimated (ps)
     - At SS, extracted (ps)
   * - result registers behind the slice column crossing (leaves 123 to 125)
     - 46
     - +22.0 to +23.7
     - +52.0 to +54.1
   * - result registers on the early buffers of the port step
     - 85
     - -1.7 to +2.9
     - -19.6 to -15.0
   * - skid and result buffer registers
     - 6
     - -17.4 to -10.1
     - -36.2 to -29.6

The clock's mean moved 18 ps earlier, and the crossing moved its registers
12 ps later. The crossing's net (121 um on M4 in the channel) has the
estimated wire capacitance and resistance (22.0 fF and 2.5 kOhm extracted),
but its delay read 38.0 ps extracted against 24.6 ps estimated and the slew at
the far buffer 117 ps against 77 ps. The west strip's long tree nets, routed
on M6, read faster than the M5 estimate. The tree stage's tolerance of 25 ps
left no room for this, so it now holds the port registers to 12 ps (commit
71ee017). With buffer steps of about 25 ps the step does not reach 12 ps for
every register (76 stay beyond it after six rounds, the farthest at 24.8 ps),
but it takes the registers behind the crossing from +22 ps to +4.5 ps:

.. code-block:: text

   [INFO FLW-0974] round 0: 149 port registers of core_clk, the farthest 64.3 ps from the mean, 148 beyond 12.0 ps
   [INFO FLW-0974] after round 6: 149 port registers of core_clk, the farthest 24.8 ps from the mean, 76 beyond 12.0 ps

Placement, tree and global route
--------------------------------

Placement is the ninth pass's (28,007 cells, setup 0.0 ps, hold -40.3 ps on
placement estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Setup at 941 ps (ps)
     - Cells
   * - clock tree, ninth pass
     - 0.0
     - +9.6
     - -17.2
     - 34,794
   * - clock tree, tenth pass
     - 0.0
     - +8.3
     - -17.2
     - 34,833
   * - global route, ninth pass
     - 0.0
     - +9.9
     - not recorded
     - 35,480
   * - global route, tenth pass (no overflow)
     - 0.0
     - +9.7
     - -27.5
     - 35,558

Routing and ECO
---------------

The detailed router ended with no violation after 5,508 s. The route ECO
needed one round:

.. code-block:: text

   ECO before setup 12.7 tns 0.0 failing 0 hold -31.5 tns -6732.4 failing 708 hold_slow 19.1 cells 35558
   [INFO FLW-0974] ECO before: 149 port registers of core_clk, the farthest 43.5 ps from the mean, 70 beyond 30.0 ps
   ECO first setup 29.0 tns 0.0 failing 0 hold 2.8 tns 0.0 failing 0 hold_slow 25.3 cells 36464

After routing the port registers stood 43.5 ps from the mean at most, against
56.1 ps in the ninth pass. Hold before the ECO was worse than in the ninth pass
(708 endpoints against 112), and the ECO's one round put in 872 hold buffers.
At 941 ps the final database reads setup -10.0 ps (TNS -40.2 ps) against
-39.8 ps in the ninth pass.

Sign-off
--------

The top was signed off with ``--record`` in its build folder, where the
partitions are the builds that it was made on, on every check but DRC, and
DRC ran apart:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 203 s
           fail slew/func/SS: 1 pins over; worst place8954/A 0.3221 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 210 s
           fail pending/*: nothing fails under the pending row pma_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 461 s
           fail pending/*: nothing fails under the pending row pma_top:clocks: remove the row
   FAIL  levels       0 of 2 items passed, 0 s
           fail pma_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pma_top (not signed off): 24 passed; failed: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Setup (+29.0 ps at SS, ``u_formatter.result_rd_q[19]`` to
``u_formatter.res_tdata[108]``), hold (+2.8 ps at FF) and the clocks pass: the
farthest port register of ``core_clk`` stands 38.6 ps from the mean at SS,
41.9 ps at TT and 43.5 ps at FF (``u_formatter.skid_data_q[120]``, limit
49 ps), and the worst clock slew is 33.6 ps (limit 60 ps). Their pending rows
are removed. One pin breaks the slew limit of 320 ps by 2.1 ps at SS, the
input of a placement repair buffer (``place8954``). Read in an STA session of
our own on the final database and its extraction, the buffer stands in the
channel at (123, 320) um, 85 um from the flop that drives it
(``u_front.u_config.cfg_ctx_modem[7]``, an SDFHx1, which the repairs may not
resize, since the scan flops are kept out of their cell list), on a net of
24.4 fF with five loads. The row ``pma_top:electrical`` stands in
``signoff/pending``. The static drop reads 1.09% on VDD and 1.40% on VSS
(limit 2%). Routing, LVS, IR, the gate-level simulation and the mutants pass.
The levels check failed because the build folder held no sign-off runs of the
partitions' GDS. Both partitions were then signed off there with ``--record``
(SIGNOFF PASS each, on the builds of commits 12374e1 and 845e5a7), and the
levels check run again on its own passed:

.. code-block:: text

   PASS  levels       2 of 2 items passed, 7 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass
     - Tenth pass
   * - setup at SS (sign-off)
     - -0.8 ps
     - +29.0 ps
   * - hold at FF (sign-off)
     - +0.6 ps
     - +2.8 ps
   * - port register skew, core_clk (sign-off)
     - 56.2 ps
     - 43.5 ps
   * - clock slew at TT (sign-off)
     - 157.3 ps
     - 33.6 ps
   * - data slew at SS (sign-off, limit 320 ps)
     - within the limit
     - 322.1 ps at one pin
   * - static drop, VDD and VSS (sign-off)
     - 1.14%, 1.42%
     - 1.09%, 1.40%
   * - setup at 941 ps (flow)
     - -39.8 ps
     - -10.0 ps
   * - cells
     - 36,029
     - 36,464

DRC, run apart, finds no marker in the rules that sign-off judges, on the 333
of the die's 1,664 windows that its deck draws; the M8 spacing markers are
gone, and its pending row is removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2469 s
           fail pending/*: nothing fails under the pending row pma_top:drc: remove the row
           note: the deck ran on 333 of the die's 1664 windows; --seed draws others
           note: 120737 markers lie in 19 rules that stock blocks break too, and are not judged

Sign-off's power figure for the workload reads 34.6 mW against 216.3 mW in the
ninth pass, with 100% of the pins annotated in both. The cause of that
difference was not traced before this record was written.

Timing across the levels
------------------------

``make signoff-checks`` in the same folder (the final netlists and SPEF of the
top and of the partitions that it was built on):

.. code-block:: text

   FAIL setup pma_top func slow: WNS -29.3 ps, TNS -69.9 ps, 5 of 64820 endpoints below 0
   FAIL hold pma_top func fast: WNS -6.4 ps, TNS -20.3 ps, 11 of 64820 endpoints below 0
   FAIL hold pma_top shift fast: WNS -8.4 ps, TNS -8.4 ps, 1 of 64820 endpoints below 0

The worst setup path runs from the top's ``scan_in[18]`` into the fit engine,
through six hold buffers inside it, to the scan input of its first chain flop
(``u_fit/g_lane[2].u_cordic.u_rotate_2.y_out[0]``). The hold misses end at
``u_formatter.in_peq_q[109]``, a top register behind a slice output, and at
``u_front.u_mask.word_q[49]/SI`` in shift. Every miss is on a path that
crosses a partition boundary, as in the ninth pass.

We compared the ninth pass's worst path, ``u_dispatch.ctl_gain[2]`` to the
slice's ``ctl_gain[2]``, in an STA session of our own on the top with the
partitions' views: it keeps +41.3 ps there, against -19.3 ps flat, a gap of
about 60 ps. About 22 ps of it is the 5% OCV inside the slice (196 ps of input
buffers and 243 ps of the slice's tree at SS), which the views leave out,
since ``write_timing_model`` does not apply ``set_timing_derate``. The rest was
not separated: the views' constraints are single values written for a sharp
input edge, and in the flat path the slice's first hold buffer takes 105.6 ps
behind a 74 ps edge from the top's wire. The same session showed that a clock
uncertainty set on the partitions' clock pins does tighten the checks of the
views, so the top can be closed with such a margin; the figure, and whether
the views should instead be written at the top's input slew, is the next
step. The scan flush of every top chain and our own layout checks pass:

.. code-block:: text

   SCAN SHIFT PASS pma_top 6_final: 33 chains, 29636 flops
   PASS channel between u_slice0 and u_slice1, north-south, 11.826 um, at most 12 um
   PASS pma_top SLVT 0.0% (0 of 36464 cells; L 14672, R 21792), at most 32%
   PASS pma_top: no top-level shape on a reserved M7 track (1318 of 3952 tracks reserved, 337028 top-level M7 shapes checked)
