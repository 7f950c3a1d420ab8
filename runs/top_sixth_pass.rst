Top: sixth full pass (stopped in the route ECO)
===============================================

The sixth pass built the top from synthesis with the flow of commit 554c041:
the new power grid ("Top: power grid trials on the fifth pass"), setup
repaired to 10 ps, and the partitions of the fifth pass. It ran at eight
threads and stopped in the route stage's ECO, in the third pass of the
detailed router over the ECO's changes, when the kernel killed the router for
memory:

.. code-block:: text

   Out of memory: Killed process 4181 (openroad.bin) total-vm:21052280kB, anon-rss:20393756kB
   Command terminated by signal 9
   Elapsed time: 2:29:46[h:]min:sec.

Two partition builds (four threads each, both in detailed routing) and a CI
run were going beside it, and together they passed the machine's 48 GiB. The
top's detailed router alone peaked at 21.9 GB. No final database, GDS or
sign-off exists for this pass, and the top's figures in the README stay those
of the fifth pass. From here on the top routes with nothing else in detailed
routing beside it.

Figures up to the stop
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Setup at 941 ps
     - Notes
   * - placement
     - 28,052
     - met
     - -39.2
     -
     -
   * - clock tree
     - 34,315
     - met
     - +9.3
     - -27.0
     - port registers of ``core_clk`` up to 73.9 ps late
   * - global route
     - 36,375
     - -11.9 (7 endpoints)
     - +9.5
     - -35.3
     - overflow 0, 544,595 um
   * - detailed route, before the ECO
     - 36,375
     - +5.3
     - -10.1 (13 endpoints)
     -
     - 0 violations; port registers up to 58.2 ps late

.. code-block:: text

   [INFO FLW-0993] slice pins' middle at 105.213 um, M9 offset 2.633 um, M5 offset 3.744 um
   [INFO FLW-0991] 37743 via stacks from M9 to M6, 1720 crossings left out beside an M8 strap
   GROUP a0   -11.9    7   5 res_tdata[*] from u_formatter.res_tdata[86]$_DFFE_PP_/QN
   ECO before setup 5.3 tns 0.0 failing 0 hold -10.1 tns -56.0 failing 13 hold_slow 27.3 cells 36375
   [INFO FLW-0974] ECO before: 149 port registers of core_clk, the farthest 58.2 ps from the mean, 103 beyond 30.0 ps

The global route's seven misses are result outputs. Their registers stand
about 210 um north of the result pins, and three BUFx2 in a row drive the wire
(496 ps from the clock pin to the port). After detailed routing they met.

Static drop on the routed database
----------------------------------

With no final database, the IR analysis of the grid trials was run on this
pass's database before the ECO (``5_2_route_pre_eco.odb``), with the fifth
pass's instance powers (98% of the top's own 34.4 mW found by name, and every
partition), and the bump points of ``signoff/pma_top.toml``. This is not a
sign-off figure:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst points
   * - VDD
     - 1.15%
     - the slices' pins, a balancing buffer at (175.4, 501.9) on the fit engine's west edge
   * - VSS
     - 1.35%
     - a balancing buffer at (175.4, 502.2), the slices' pins

The fifth pass read 4.56% and 3.83% in sign-off against the 2% limit.

Open
----

- Port registers: after routing, 103 of the 149 port registers of
  ``core_clk`` were more than 30 ps after the mean, up to 58.2 ps
  (``u_dispatch.beat_q_q[61]`` and the result registers), and the ECO found
  no leaf near them that arrives near the mean. Sign-off allows 49 ps. The
  port register step moves a late register only to another leaf, so a register
  whose whole neighbourhood is late stays late. This is a weakness of the
  step, found in this pass, and the next pass needs an earlier tap for such
  registers.
- Everything that needs the final database: sign-off, DRC, flat timing and
  the scan flush.
