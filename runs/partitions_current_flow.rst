Partitions: built again on the current flow
===========================================

The signed-off slice (flow of commit 12374e1) and fit engine (flow of commit
845e5a7) were built before commit 7202b99, which sorts three lists of the tree
stage by name so that buffer names repeat from run to run. Both partitions were
built again in the main build folder from the tree stage on, with the flow of
commit 7202b99 at four threads (``make pma_slice-abstract pma_fit-abstract``;
synthesis, floorplan and placement were unchanged), and signed off with
``--record``:

.. code-block:: text

   SIGNOFF PASS pma_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pma_fit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice now
     - Fit engine before
     - Fit engine now
   * - setup (sign-off)
     - +11.4 ps
     - +12.8 ps
     - +0.6 ps
     - +0.7 ps
   * - hold (sign-off)
     - +12.7 ps
     - +17.1 ps
     - +16.8 ps
     - +16.8 ps
   * - setup at 941 ps (flow)
     - -27.6 ps
     - -26.2 ps
     - not recorded
     - -25.4 ps
   * - cells
     - 38,490
     - 38,490
     - 43,661
     - 43,661
   * - SLVT (project's check)
     - 4.6%
     - 4.6%
     - 2.4%
     - 2.4%
   * - utilization over the rows
     - 51.2%
     - 51.2%
     - 58.3%
     - 58.3%

The fit engine's final netlist is the same as before and its timing views
differ by at most 0.03 ps. The slice's netlist differs in a few repair nets,
and its views in 162 (slow) and 180 (fast) of their 744 tables: by up to
5 ps on the ``in_i`` pins and up to 17 ps (slow) and 21 ps (fast) on
``scan_en``. The top's tenth full
pass was started on the views of the builds before (runs, "Top: tenth full
pass"), so the top is not yet built on these partitions.

Built again on a new build machine
----------------------------------

The build machine was replaced, and both partitions were built again from
synthesis in an empty build folder, at four threads each side by side
(``make pma_slice-abstract pma_fit-abstract``, checkout of commit 4ea93db, whose
partition flow is that of commit 7202b99 with the views of commit 851ec9e).
Each stage gave the same cells and flow timing as before, and the route ECO
the same lines:

.. code-block:: text

   ECO first setup 12.8 tns 0.0 failing 0 hold 17.1 tns 0.0 failing 0 hold_slow 44.3 cells 38490
   ECO first setup 2.4 tns 0.0 failing 0 hold 16.8 tns 0.0 failing 0 hold_slow 50.9 cells 43661

Signed off there with ``--record`` at commit d9a9973:

.. code-block:: text

   SIGNOFF PASS pma_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pma_fit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The slice's recorded figures are unchanged. The fit engine's setup slack reads
+0.566 ps against +0.736 ps, its wire length 128,325 um against 128,327 um and
its power 8.87827 mW against 8.87828 mW, so its detailed routing differs a
little from the old machine's at the same thread count. Its cells and hold are
unchanged. The full run took 48 minutes for the slice and 52 minutes for the
fit engine at two cores each, beside the top's build.

The build machine was replaced once more, and both partitions were built
again the same way from the checkout of commit 05cb8b2, whose partition flow
and RTL are unchanged. The route ECO gave the same two lines as above. Signed
off with ``--record`` at commit 4ed7a06, side by side at two cores each beside
the top's build:

.. code-block:: text

   SIGNOFF PASS pma_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pma_fit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The slice's recorded figures are unchanged again. The fit engine's setup slack
reads +0.418 ps, its power 8.87829 mW, and its cells, hold and wire length
(128,325 um) are those of the previous machine.
