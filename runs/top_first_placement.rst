Top: placement with the six-slot partitions
============================================

The top was placed on the views of the placed partitions (the six-slot slice
of "Slice: six slots and the power sum" and the pipelined fit engine), each
written from its placed database in a session of its own per corner. Its
outline follows from those views: four slices of 120.474 x 149.070 um in one
column with 11.9 um channels, the 45 um west strip, the fit engine 12 um east
of the column, and 6 um beyond it. The die is 255.528 x 633.150 um.

Floorplan failure
-----------------

The first attempt stopped in macro placement, reading the SDC that the
floorplan step had written::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  set_max_delay -ignore_clock_latency\
      -from \
      -to [get_clocks {core_clk}] 980.0000

The bound on the receive FIFO's entry registers had lost its start points.
The scan swap destroys each flop and creates its scan twin under the same
name, and the timer drops the destroyed flops from every exception that names
them. Reading the SDC again did not help: the timer kept the emptied
exception and crashed when the same exception was added once more
(``sta::PathDelay::mergeable``). The scan swap now writes the constraints out
first, removes the exceptions that end on a clock while their flops still
exist, swaps, and gives those exceptions again from the written file
(``flow/common/scan_swap.tcl``)::

  [INFO FLW-0941] scan swap: 2 exceptions to clocks given again
  [INFO FLW-0940] scan swap: 10530 flops swapped, 30 synchronizer flops kept, 104 sequential cells without scan in all

The SDC written after the swap equals the one read before it, apart from its
date line. The top's earlier placement at eight slots (-362 ps) was not
diagnosed, and its database is gone, so we cannot say whether it had the same
cause.

The partitions' views were also read from a fixed folder under ``build/``.
``PMA_VIEW_ROOT`` now names the folder, and the top's outline is taken from
the same views that the flow reads.

Result
------

::

  CELLS a0 3_place 27499 area 5701
  TIMING a0 3_place wns 0.0 tns 0.0 hold -9.2 parasitics placement
  TIMING b0 3_place wns -2.4 tns -18.1 hold -9.2 parasitics placement
  GROUP b0    -2.4   11  10 u_front.u_config.framing_q[*]$_SDFFE_PP0P_/D from u_front.u_config.state_q[1]$_SDFFE_PN0P_/QN

The floorplan check passes (25 checks): signal layers M2 to M7, the macros'
pins facing east, taps in 5,096 row segments, 361 signal pins on their
planned edges, supply pins on M9, every third M7 track blocked over the die
(1,331 tracks), and eight chains of 982 and 983 flops on ``core_clk`` and
three of 891 on ``rx_clk``.

The run was made on commit 4a4aa86 with the scan swap and view folder changes
above, in a build folder of its own.

Not checked
-----------

- Timing is at ideal clocks with placement parasitics, against views of
  placed partitions (no clock tree or routing inside them, and the fast view
  without wire capacitance). It is an estimate until the partitions' routed
  views exist.
- The die is 633 um tall against the plan's 452 um, because each slice grew
  from the plan's 104 um to 149 um to hold its measured cell area at 52%.
- The top's own cell count is 27,499 against an estimate of 12,000.
