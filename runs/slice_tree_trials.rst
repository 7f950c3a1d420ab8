Slice: clock tree and repair trials
===================================

Two changes were tried on the slice's placed database of the first full pass
(``3_place.odb`` of commit bee11a7), each through the clock tree step only, at
four threads, to see whether the setup miss of -63.3 ps could be recovered
without an RTL change. Neither is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS after the tree
     - TNS
     - Hold
   * - committed flow (first full pass)
     - -65.6
     - -1,232
     - 11.0
   * - every clock group balanced at its own root
     - -88.9
     - -2,253
     - 4.1
   * - SLVT cells allowed in the repair
     - -65.6 (stopped)
     - not reached
     - not reached

Clock groups
------------

The tree builder's delay buffers were taken out and each group of sinks (the
free tree and the registers behind each of the three clock gates) was delayed
at its own root until its mean arrival at SS was within half a buffer of the
latest group's. The groups' means came within 13 ps of each other (345.6 to
358.5 ps, against 244 to 353 ps before). The worst path got worse:

::

    u_accum_read.word_q[40] (gated, 3 balancing buffers)   launch at 360.6
    u_accum.mem_wdata[56] (free tree, 4 balancing buffers) capture at 285.2 (early, 5% OCV)
    clock reconvergence pessimism                          0.0
    slack (VIOLATED)                                       -88.9

The two branches part at the clock port, so every balancing buffer is
unshared and pays the 5% derate on both sides. Balancing by means does not
reduce the spread that OCV puts between any two branches, and the group of the
result datapath gate (2,482 registers, 353 ps) sets how late every other group
has to be.

SLVT in the repair
------------------

With the SLVT libraries loaded for the tree step (flops and clock buffers
stay LVT), the repair after the tree stood at -65.6 ps on
``u_result.gain_count_2[19]`` after 890 iterations, the same as without, and
was stopped.

What follows
------------

The slice's miss is in its logic depth (22 to 25 levels on the gain times
count product and the accumulation add) and in the depth of the gated tree of
the result datapath. The closure rounds start from these two.
