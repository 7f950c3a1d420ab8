Top: clock tree attempts
========================

The top's clock tree step stopped in hold repair in the first full pass. Six
more structures were tried on the same placed top (database ``3_place.odb`` of
commit bee11a7, on the partitions' views of the first full pass), each from a
scratch copy of the tree hooks with the committed flow otherwise, at four
threads. The last of them (G) completes and is now the top's flow (commit
3aa8cc5): it leaves hold misses for the later repairs, but the top can be
routed. The hooks of A to F are not in the repository.

Runs
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion at SS before repair
     - Hold repair
   * - A. Stock tree, partitions on the macro tree (first full pass)
     - registers up to about 850 ps, clock gates' registers 830 to 965 ps
     - RSZ-0060 after 8,724 buffers, worst -179.0 ps at ``u_slice2/in_q[9]``
   * - B. A, then every group of sinks delayed at its own root to the latest
       group's mean (a free tree, the registers behind one clock gate, the
       registers inside one partition, taken as its pin's arrival plus the mean
       of its view's clock tree paths)
     - every group 952 to 977 ps
     - -154.7 ps at ``u_formatter.skid_valid_q/SI`` at the start; stopped, not
       converging
   * - C. Tree without the builder's latency balancing
       (``-no_insertion_delay``), partition clock pins on a buffered net of
       their own from the clock port, then B's group balancing
     - free tree 402.7 ps, formatter gates 593 to 613 ps, partitions 465 to
       683 ps (pins 165 to 380 ps); after balancing 676 to 692 ps, 797 buffers
     - RSZ-0060 after 8,876 buffers, worst -101.1 ps at
       ``u_formatter.in_first_q/D``
   * - D. C with the 62 clock gates moved from the tree's leaves onto the early
       net of their clock
     - receive FIFO gates 246 ps, formatter result buffer gates 561 to 599 ps;
       538 buffers to balance
     - RSZ-0060 after 8,828 buffers, worst -121.8 ps at
       ``u_formatter.skid_valid_q/SI``, hold TNS -110.7 ns (C: -46.2 ns)

Three more steps followed from the diagnosis below.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion at FF before repair
     - Hold repair
   * - E. C balanced at the fast corner (a partition's arrival from its fast
       view)
     - groups 469 to 480 ps
     - RSZ-0060 after 8,981 buffers, worst -143.9 ps at
       ``u_formatter.in_first_q/D``, 13,321 endpoints at the start
   * - F. E with each branch of the free tree balanced on its own, since a
       branch's own spread (150 to 400 ps at FF) had stayed
     - 122 groups within 11 ps of each other, 1,273 buffers
     - 13,503 endpoints at the start; stopped
   * - G. F with 10 ps of hold margin (was 25) and half the instances as the
       buffer budget (was a fifth)
     - as F
     - completes with 10,694 buffers; RSZ-0064 leaves hold -64.8 ps at FF and
       -94.7 ps at SS, setup -75.3 ps on the measurement controller's clock
       gate enables

In G the partition outputs meet hold at FF, but at SS the partitions' trees are
relatively later, so the paths into them miss hold there, and the scan paths
between branches each lose the 5% derate of their own balancing buffers. The
database of C was written just before repair and timed at the fast
corner. The partition-to-top path that repair could not mend reads:

::

    u_slice0/core_clk (pma_slice)             227.0 (clock pin)
    u_slice0/res_first (pma_slice)    236.5   463.5 (view's clock-to-output)
    u_formatter.in_first_q$_DFF_P_/CLK        565.9 (top tree, 19 buffers)
    slack (VIOLATED)                         -112.9

Diagnosis
---------

- The top's registers stand in two strips 633 um tall, and the clock enters at
  the middle of the west edge. Even without balancing buffers the tree reaches
  the formatter in the south-east corner after about 400 ps at SS, and the
  formatter's 4,160 registers behind its 34 clock gates arrive about 200 ps
  later. Moving the gates onto an early net (D) saved only 40 ps, because that
  net is as long.
- A partition's own tree adds about 300 ps at SS (the slice's view gives 252 to
  354 ps). It is made of buffers and shrinks to about 60% at FF, while the
  top's tree is mostly wire and shrinks to about 83%. Balanced at SS, every
  partition-to-top path loses about 110 ps of hold at FF.
- The repair's buffer budget (20% of the instances) cannot mend thousands of
  100 ps misses.

Next
----

G is a structure that completes, not one that closes. The top still needs a
designed clock structure: a trunk from a root near the die's centre along the
channel between the slice column and the east strip, with the formatter's
gates near the trunk and the balancing buffers shared rather than one chain
per branch. The slice's own insertion (its result datapath's single gate
drives 2,482 registers through a subtree about 250 ps deep) is the other half
of the gap, since the difference in scaling between the corners grows with it.
