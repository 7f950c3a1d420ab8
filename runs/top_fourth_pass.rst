Top: fourth full pass (ECO extraction, slew limit at the partitions' pins)
==========================================================================

The third full pass ("Top: third full pass") left the top's routing broken by
its own ECO (3,840 router-rule markers, 7 wires missing from the GDS, 30,765
DRC markers), hold at -2.6 ps, and the timing across the levels at -102.3 ps,
unread. This pass mends the ECO, reads the flat timing, and builds the top
again from synthesis with both fixes.

ECO extraction
--------------

The ECO extracted parasitics twice in the detailed router's session, once
before its repairs and once after its second detailed route, and the route
stage wrote its database after both. Extraction drops the router's patches
from the database that it runs on. The ECO now writes the routed database and
extracts it in a second openroad process, and the router's session reads only
the SPEF, once into each corner. Its figures are unchanged by this (the same
``ECO before`` line as in the third pass, to the tenth of a picosecond, on the
third pass's database in a test session with the detailed route left out).

The repair times the nets of its new buffers with no wire at all (EST-0027),
so its hold figure was 12.6 ps better than the one after routing. A larger
hold margin in the one round is no cure: at 25 ps the top had 11,954 endpoints
under it, and the repair ran out of buffers (RSZ-0060) in the test session.
The ECO instead extracts again after its second detailed route and, while
hold still misses, runs a second round of hold repair alone. Long wires are
now buffered to 20% under the slew limit, because the 12 pins that the third
pass left over were under 320 ps in the flow's timing and up to 367 ps (15%
over) in sign-off's.

Route stage of the third pass with the mended ECO, flow otherwise as in the
third pass, eight threads:

.. code-block:: text

   ECO before setup 4.3 tns 0.0 failing 0 hold -35.6 tns -258.5 failing 26 hold_slow 3.4 cells 34660
   ECO first setup 3.9 tns 0.0 failing 0 hold -3.2 tns -6.0 failing 2 hold_slow 25.7 cells 35060
   ECO second setup 3.9 tns 0.0 failing 0 hold -1.6 tns -1.6 failing 1 hold_slow 29.0 cells 35077

Sign-off (``--only routing,lvs,slack,electrical``) on that database: routing
and LVS clean (no marker, no wire missing from the GDS), setup met, hold
-1.6 ps at FF on one endpoint. Its slew was judged against the new limit
below, and 250 pins were over, up to 1.03 ns.

Timing across the levels
------------------------

The worst path of the third pass's flat timing (-102.3 ps at SS) runs from a
slice's ``est_im`` output to the fit engine. The top drove the fit engine's
``est_im[33]`` from one BUFx6f over a net of 59.2 fF, and the edge reached the
pin at 1,031 ps:

.. code-block:: text

     1   59.2   43.7  104.8 1020.0 ^ place8369/Y (BUFx6f_ASAP7_75t_R)
              1031.5  341.7 1361.7 ^ u_fit/est_im[33] (pma_fit)

The partitions' timing views are written for a sharp input edge, with a
scalar setup and hold at each input (-87.2 ps setup there), and set no slew
limit on their pins. Neither the flow's repair nor sign-off's slew check
looked at those pins, and the top's own timing read +77.8 ps on the path. In
the flat session the fit engine's first buffer takes the slow edge, and the
path misses by 102.3 ps. With ``set_max_transition 320 [current_design]``
added to the third pass's database in a session of our own, 271 pins read
over 320 ps at SS, most of them partition inputs (87 on ``u_fit/est_re`` and
``est_im``, 36 on the slices' ``ctl_gain``).

Both of the top's constraint files now set the library's 320 ps on the whole
design, which reaches the partitions' pins, so the flow buffers those nets
from placement on and sign-off judges them.

Fourth full pass
----------------

Built from synthesis with the flow of commit 2435c1e (the constraints and the
ECO above), eight threads, partitions unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placed
     - 28,041
     - met
     - -39.4
     - 301 cells more than in the third pass, mostly buffers on the nets into
       the partitions
   * - clock tree
     - 34,158
     - met (-37.1 at 941 ps)
     - +9.5
     - 5 BUFx24 in the root chain, 670 at the groups' roots (6 and 792)
   * - global route
     - 35,617
     - -4.5 (-38.8 at 941 ps)
     - +9.5
     - overflow 0
   * - detailed route
     - 35,617
     - +7.5
     - -10.4 (10 endpoints)
     - 0 violations, 64.8 minutes
   * - ECO, one round
     - 35,759
     - +3.3
     - +3.0
     - 28 buffers and 1 resize for slew, 114 hold buffers; second detailed
       route 0 violations; no second round needed
   * - final (flow timing, SPEF)
     - 35,759
     - -1.5 on one endpoint (-25.5, TNS -1,055.7 at 941 ps)
     - +3.0
     - cell area 7,129 um2

Sign-off of the fourth pass
---------------------------

``signoff run signoff/pma_top.toml`` (every check but DRC, with ``--record``):
SIGNOFF FAIL, 20 checks pass, in a scratch checkout of the same flow, where
``lock`` found no locked limits to compare (N/A) and ``levels`` found no
partition run beside it. Failed only on pending rows that no longer fail:
routing, LVS and slack (setup +9.5 ps, hold +3.0 ps at every corner and
mode). Those rows are removed. New or changed misses:

- clocks: port register skew of ``core_clk`` 115.9 ps at SS against 49 ps,
  34 of 147 port registers over, the latest ``u_formatter.res_tvalid`` at
  866 ps against a mean of 750 ps. It was within the limit in the third
  pass. The top's own registers span 687.7 to 866.0 ps at SS (own clock tree
  check). At the tree step the balance left every group of ``core_clk``
  between 466 and 479 ps (the step's own timing, wires estimated from
  placement), so the spread comes later. The latest port register's clock
  path, read in a session of our own on sign-off's SS parasitics, has a
  BUFx24 that a repair put on a long clock net in the tree stage
  (``wire9868``, 139.1 ps at SS), and the tree step's database has 10 such
  buffers on clock nets (6 in the third pass). That is the lead; it has not
  been traced further.
- electrical: 3 pins over 320 ps at SS, the output ports ``scan_out[28]``
  (367.6 ps) and ``scan_out[29]``, and a third; 12 in the third pass, and 250
  on the top built without the new limit.
- ir: VSS 2.19% against 2%, at ``clkbuf_group_308`` (73.5, 312.1) um, a
  balancing buffer in the channel between slices 1 and 2; VDD 1.69% passes.
  In the third pass both rails read over 3.8% at the partitions' own nodes;
  that figure is gone, and its cause has not been read.
- power: 35.9 mW in sign-off's figure (219.7 mW in the third pass); the cause
  of the difference has not been read.

DRC (``signoff run --only drc``, 1,948 s): no marker in the rules that
sign-off judges, so the pending row is removed. The deck ran on 333 of the
die's 1,664 windows, which sign-off draws, and 104,681 markers in 18 rules
that stock blocks break too are not judged. The third pass's 30,765 signal
markers came from the ECO's extraction.

Own checks (``make signoff-checks``): timing across the levels fails, setup
-61.0 ps at SS on 217 endpoints, worst on the slices' own gain-times-count
path (``u_slice0/u_result.gain_count_2[19]``), which the slice's sign-off
shows at -63.3 ps; hold -10.1 ps at FF in func on 11 endpoints of the top's
own flops (``u_dispatch.beat_i_q[52]/SI`` first), which the top's own
sign-off does not show; shift met. Not yet read path by path. Clock
propagation, utilization, channels, SLVT and reserved M7 tracks pass. The scan
flush of all 33 top chains (29,636 flops) on the routed netlists passes.

Open
----

Port register skew, which this pass broke; the last VSS drop at the
balancing buffers; slew at three scan output ports; the flat hold misses; and
the partitions' own setup.
