Slice: clock tree trial
=======================

One run took the placed slice (``runs/slice_first_placement.rst``) through the
clock tree step, to try the project's hooks before the tree is worked on.

The macro clock pins came off before the tree and went back onto the
register tree after it, and the SDC was read again with the tree built::

  [INFO FLW-0960] 8 macro clock pins taken off before the tree
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 737 sinks.
  [INFO CTS-0010]  Clock net "u_result.gated_clk" has 2484 sinks.
  [INFO FLW-0961] 8 macro clock pins hung on the register tree
  worst slack max -53.99
  worst slack min 13.54

Hold met its 15 ps margin at the fast corner, but only with 2,631 hold
buffers for 2,097 endpoints::

  [INFO RSZ-0046] Found 2097 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2631 hold buffers.

Most of them sit on scan shift paths (QN to the next SI, a few microns), which
the flow times with ``scan_en`` free. Setup after the tree was 54 ps short,
against 0.2 ps at placement with ideal clocks.

Still open, for the clock tree work: the hold margin (the flow's 15 ps against
the 4 to 6 ps that flat timing costs a block), a stitch order that leaves some
wire on each shift path, the tree's buffer list, and setup after the tree. The
tree was built on the stock buffer choice (BUFx24 root and sinks).
