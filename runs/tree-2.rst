Run tree-2: delay above the SRAM wrappers' request gates, and gates back at their hubs
=====================================================================================

Two trials of the whole tree stage (``flow/clock_tree.tcl`` with repair, four
threads), each on the placed database of the clean run at commit 29fbba0
(``route-6``), against that run's own tree stage at eight threads. Figures are
late arrivals and slack at the slow corner on the placement's wire estimates,
from ``cts/clock_tree.rpt`` and ``cts/timing*_endpoints.rpt``.

* Trial 1 (the design review, finding 18): the balancing delay of the pin and
  control gates of each SRAM wrapper goes to the gate's clock input, so that
  the gate's clock comes later and the enable, a request from a unit up to
  1,750 um away, keeps more of the cycle.
* Trial 2 (finding 19): trial 1, and each clock gate moved back to its unit's
  hub after ``clock_tree_synthesis``, so that the wire from the gate to its
  tree is gated; the long nets are repaired by the stage's
  ``repair_clock_nets``, and a report of each gate's distance from its hub
  fails above 50 um.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Insertion (ns)
     - Skew (ns)
     - Delay cells (below gates, above, early leaves)
     - Always-on cells, power at typical (mW)
     - Worst enable before repair (ns)
     - WNS before / after repair (ns)
   * - ``route-6`` (flow at 29fbba0)
     - 2.150 to 2.434
     - 0.284
     - 197, 0, 558
     - 34, 1.074
     - -1.533 (``table_ram2.control_gate``)
     - -1.533 / -0.117
   * - Trial 1
     - 2.137 to 2.434
     - 0.298
     - 169, 22, 591
     - 56, 1.178
     - -1.163 (``table_ram2.pin_gate``)
     - -1.163 / -0.117
   * - Trial 2
     - 2.602 to 2.901
     - 0.299
     - 245, 52, 546
     - 86, 0.966
     - -1.061 (``table_ram2.pin_gate``)
     - -1.061 / -0.065

Before repair trial 1 took the control gates of ``table_ram2`` and
``table_ram0`` from -1.533 and -1.466 ns to -0.982 and -0.910 ns, and their pin
gates from -1.366 and -1.317 ns to -1.163 and -1.019 ns; after repair the
worst enable was -0.076 ns (``table_ram2.pin_gate``) against -0.059 ns, and
the block's worst path (``result_stage.doi1``, -0.117 ns) did not change. It
costs 0.10 mW of always-on clock power at the typical corner.

Trial 2 put every gate within 27.8 um of its hub (73 of 111 had stood more
than 50 um away after the builder) and lowered the always-on power to
0.966 mW, but the latest arrival rose by 0.47 ns to 2.901 ns, over the
2.7 ns limit: each gate then drives the wire to its tree from its own weak
output, and ``repair_clock_nets`` buffers those nets without regard to
balance, so the balancing lifts every tree to the slowest.

Decision: trial 1 enters the flow (commit d5fa7c4); trial 2 does not, and the
gates stay where the builder puts them.
