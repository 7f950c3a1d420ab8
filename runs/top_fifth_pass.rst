Top: fifth full pass (port registers, shared delay buffers, output port buffers)
================================================================================

The fourth full pass ("Top: fourth full pass") left three open items on the
top's own sign-off: port register skew of ``core_clk`` (115.9 ps at SS
against 49 ps), slew at three output ports (``scan_out[28]`` at 367.6 ps),
and static drop on VSS (2.19% against 2%) at the clock balancing buffers.
This pass changes the tree step and the route ECO for all three. The build
folder was lost with the machine, so both partitions were built again from
the committed flow first.

Partitions rebuilt
------------------

``make pma_slice-abstract pma_fit-abstract``, four threads each, 75 minutes
side by side. Sign-off of each (``signoff run``, full):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Verdict
   * - ``pma_slice``
     - -62.8 (-63.3 before)
     - -3.9 (-4.4 before)
     - SIGNOFF OPEN on slack, 27 checks pass
   * - ``pma_fit``
     - -11.3
     - +12.7
     - SIGNOFF OPEN on slack, 26 checks pass

Port registers
--------------

Sign-off holds each register on a port path within 49 ps of its clock's mean
arrival at every corner. The tree step balances the clock groups on their
means at the fast corner, which says nothing of single registers. A new step
(``flow/pma_top/port_registers.tcl``) measures every port register against the
mean, with the helper that the port budgets use. A late register moves to the
nearest leaf net behind the same clock gate whose registers arrive near the
mean (at most a quarter more loads, within 30 um), and early ones get a tree
buffer ahead of them. On the slice's tree, a first version that moved eight
registers onto one leaf 40 um away made them 50 ps later, hence the limits.

.. code-block:: text

   [INFO FLW-0974] round 0: 149 port registers of core_clk, the farthest 32.7 ps from the mean, 34 beyond 25.0 ps
   [INFO FLW-0974] ECO before: 149 port registers of core_clk, the farthest -53.5 ps from the mean, 3 beyond 30.0 ps

With wires estimated from placement and from the global route, no port
register was late by more than 33 ps. After detailed routing the ECO's own
extraction read the worst one 53.5 ps early, not late.

Output port buffers
-------------------

The top's chains end far from their ``scan_out`` ports, and placement left the
last repair buffer of each up to 200 um from its port (390 ps edges at the
port at SS, estimated from placement). Every output port whose driver stands
more than 10 um away now gets a buffer of the port kind at the port, so that
the long wire is an inner net which the repair buffers. 158 of the top's
output ports got one; the scan ports' edges fell to 68 ps at placement.

Shared delay buffers
--------------------

Each clock gate's group was delayed by a chain of its own at the gate's clock
pin. The eight gates of the response queue, on one leaf, had eight chains on
one spot: 58 BUFx24 in one 10 um square, and 65 in another at the measurement
controller, where the drop was worst. The late gates on one leaf net now share
one buffer a round.

.. list-table::
   :header-rows: 1

   * - Tree step of this pass
     - Balancing buffers
     - Densest 10 um squares
   * - a chain for each gate (the first run, stopped in detailed route)
     - 7 + 667
     - 65 and 58
   * - shared buffers (the run recorded below)
     - 7 + 553
     - 34 and 33

Fifth full pass
---------------

Built from the placed top of this pass (the tree step and all after it run
with the flow of commit de96685), eight threads. The first tree step, with a
chain for each gate, was stopped in detailed routing once the shared buffers
had reached global route with the same timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placed
     - 28,064
     - met
     - -38.4
     -
   * - clock tree
     - 34,110
     - -11.1 (one output port, before the long wire to its new buffer is
       repaired)
     - +7.9
     - 158 port buffers, 7 + 553 balancing buffers
   * - global route
     - 35,409
     - met (-36.6 at 941 ps)
     - +9.9
     - overflow 0
   * - detailed route, ECO's extraction
     - 35,409
     - -16.8
     - -7.8 (14 endpoints)
     - 0 violations; worst port register 53.5 ps early, 3 given a buffer
   * - ECO, two rounds
     - 35,630
     - -1.0
     - +10.0
     - 32 slew buffers, 1 resize, 1 pin swap, 178 + 9 hold buffers
   * - final (flow timing, SPEF)
     - 35,630
     - -1.0 (-40.0, TNS -111.4 at 941 ps)
     - +10.0
     - cell area 7,080 um2

Sign-off
--------

``signoff run signoff/pma_top.toml --record``, every check but DRC, with the
pending list of commit de96685: SIGNOFF FAIL, 23 checks pass.

- clocks and electrical: nothing fails under their pending rows, so port
  register skew and port slew are met at every corner. Both rows are removed.
- slack: setup -1.0 ps at SS on one of 22,005 endpoints
  (``u_formatter.rsp_count_q[0]`` to ``u_formatter.res_tdata[119]``), hold
  +4.6 ps. The ECO repairs setup by sizing and swaps only and left the same
  endpoint at -1.0 ps. A new pending row stands for it; the path has not been
  read further.
- ir: 4.56% on VDD at ``u_slice0`` (105.2, 558.3) and 3.83% on VSS at
  ``u_slice3``, against 2%, with each slice at the 43.3 mW of its own run.
  Power is 216.7 mW. The fourth pass's sign-off ran where no partition run
  stood beside it, and its 35.9 mW is about the top's own power, so its drop
  of 2.19% left the partitions' current out. The top's grid from the bumps to
  the slices' supply pins carries that current and has not been sized for it.
- routing, LVS, gate-level simulation, equivalence, mutants and the rest pass;
  levels stays open on the partitions.
- DRC, run apart (``--only drc``): passes, no marker in the judged rules on
  the 333 of 1,664 windows that it draws; 104,233 markers lie in 19 rules
  that stock blocks break too and are not judged.

Our own checks (``make signoff-checks``): everything passes but the timing
across the levels. Setup -60.5 ps at SS is the slices' own path. Hold misses
at FF (-18.5 ps in func on 6 endpoints, -8.6 ps in shift on 1) are all at the
SI pin of a top chain's first flop from its ``scan_in`` port
(``u_dispatch.beat_q_q[52]`` first). The flat session counts that port's input
delay from the mean clock arrival over the registers of all three levels,
450.2 ps at FF, while the flop's clock arrives at 536.5 ps. The top's own
sign-off, whose mean leaves the partitions' registers out, meets hold there.
The scan flush of all 33 top chains (29,636 flops) on the routed netlists
passes.

Not done: the top's stage stamps predate the tree-step changes, because the
tree step and later stages were run by their flow targets directly, so the
next ``make`` builds the top again from synthesis.
