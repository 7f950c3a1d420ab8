Slice: setup on the input port paths
====================================

The slice built with the flow of commit 845e5a7 misses setup in sign-off by
1.8 ps on 8 of its 7,776 endpoints, every one a path from a ``ctl_*`` or
``in_*`` input port to its port register. The same slice was built again in
the main build folder (its results repeat exactly at four threads) and signed
off with ``--record``:

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.001845 ns (at least 0), ctl_shift[3] to u_result.step_shift_q[3]$_DFF_P_/D; 8 of 7776 endpoints miss
   SIGNOFF OPEN pma_slice (not signed off): 26 passed; open: slack

Cause
-----

The path inside the slice is only the input buffer and a wire, but it carries
seven hold buffers (BUFx2, 28 ps each at SS, 11 ps at FF). The port register
hangs on a leaf of the free tree whose parent net
(``clkbuf_2_x_0_core_clk_regs``, 13 leaf buffers and up to 57 fF) runs the
length of the slice, so the leaf buffer's delay with its input wire is 61 to
68 ps at SS and 60 to 81 ps at FF. The port reference register
(``u_accum_read.word_q[88]``) stands near the mean. At FF the port register is
clocked about 50 to 70 ps after the reference, so hold wants that much delay
on the input path, and the repair adds it at the 25 ps hold margin of the
partitions. At SS the same buffers, some of them with long wires between
them, take up the setup budget. In an STA session of our own on sign-off's
database, extraction and constraints at FF, the path of ``ctl_shift[3]`` kept 34 ps of hold slack.

Attempts
--------

Each attempt started from the same synthesis and placement, at four threads,
and was read at the route ECO's first round (the flow's timing on the
router's extraction):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Before the ECO
     - After the ECO's first round
     - Worst path after the ECO
   * - flow of commit 845e5a7 (signed off at -1.8 ps)
     - setup -7.5 ps, hold +0.4 ps, 38,352 cells
     - setup +2.3 ps, hold +9.6 ps, 38,521 cells
     - (sign-off: ``ctl_shift[3]``)
   * - setup repaired to 10 ps (commit 31fb180)
     - setup +2.9 ps, hold -4.5 ps, 38,383 cells
     - setup -27.2 ps, hold -4.6 ps, 38,545 cells
     - ``ctl_pos[4]`` to ``u_result.step_pos_q[4]``
   * - the route ECO may also take buffers out of a failing path
       (``unbuffer`` before sizing)
     - setup -7.5 ps, hold +0.4 ps, 38,352 cells
     - setup +2.3 ps, hold +9.6 ps, 38,521 cells (the same moves)
     - unchanged
   * - hold repaired to 10 ps, as at the top
     - setup +3.9 ps, hold -1.0 ps, 34,640 cells
     - setup -32.7 ps, hold -3.5 ps
     - ``ctl_pos[3]`` to ``u_result.step_pos_q[3]``

A hold margin of 10 ps saved about 3,700 hold buffers (34,640 cells against
38,352 before the ECO), and setup read +3.9 ps before the ECO. In both
attempts that read worse after the ECO, the ECO's hold repair put one more
buffer on an input path whose chain already had 4.5 to 7 fF of wire between
its buffers, and after the router's second pass that path lost 30 ps. The first
attempt was stopped in the ECO's second round and the last after its first,
so neither has a final database or sign-off run. The setup margin of 10 ps
was taken back (commit 99af361), and the other two were not committed.

What is open
------------

The slice stays at -1.8 ps, listed as pending. The cause is the port
registers' place on the free tree, not the repairs, so the next attempt
keeps the input port registers near the clock's mean at FF, as the top's port
register step does, so that their input paths need no hold buffers.
