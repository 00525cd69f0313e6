Run tree-3: gated registers pulled together at global placement
================================================================

The tree stage builds each gate's tree over the registers wherever the placer left
them. The placer's wire model pulls a net together only at its extreme pins, so the
gated clock net of a large bank holds little of it in place. On the first global
placement of the present flow (commit 7727d96), which each trial below repeated
(1,241 leaves and 98,358 um of leaf half-perimeter by the tree's rule), 11 banks
span more than 1,000 um of the logic band, and at the tree stage the farthest leaf
of 7 gates stands more than 800 um from its gate (``input_stage.packet`` 986 um).
The spread of every bank was read from that placement, and the registers of each
bank were moved towards its middle in three trials.

Which banks must stretch
------------------------

Three kinds of bank stretch because of their logic. The pin and read registers of
the eight SRAM wrappers lie along the 784 um pin edge of their SRAM (746 to 780 um
wide). The engine's strip registers capture the products of the table read data
along that edge, and its lane (operand) registers launch into the same
multipliers, channels 0 to 7 to the west strips and 8 to 15 to the east ones
(``strips[0]`` to ``[3]``, 304 to 582 um, ``operand_banks`` 1,033 and 1,105 um).
The descriptor pipeline (``front_end.descriptor``, ``event_queue.entries[0]`` and
``[1]``, ``likelihood_engine.current``, 367 flops each, 1,124 to 1,184 um) and the
front end's stages 1 and 3 are bit slices, each bit between its driver and its
consumers. Moving each register only as far as its data nets allow without
growing narrowed them by 0 to 13%. Banks spread for no such reason are
``input_stage.packet`` (1,019 um wide before, 51 um after), ``output_queue.head``
(373 to 40 um), ``result_stage.record`` (1,079 to 777 um) and
``likelihood_engine.record`` (936 to 763 um).

The wide banks cost little power. The gated buffers of the present flow draw
5.14 mW at full load (``make power``'s method on the tree stage's netlist with
SPEF estimated from the placement). Summed over each gate's tree from the same
report, the pin and read gates of the four table SRAM wrappers and the engine's
strip, sum, best, compare and token gates take 4.50 mW (88%). The seven banks of
250 flops or more open once per event and take 0.22 mW together. Compacting them
lowers the latest arrival and the balancing delay, not the power.

Fix
---

``flow/clusters.tcl`` runs after global placement while the fences stand
(``cluster_registers`` in ``flow/placement.tcl``). Each register moves towards the
median point of its gate's registers as far as the half-perimeter of its ``D`` and
``Q`` nets stays as it is, and takes the ties that it drives along. It goes to the nearest bin of 20 x 19 um whose cells stay within
75% of its area. The SRAM pin and read registers, the flood units and every bank
more than half in the logic fed by the table read registers stay. The rest of the
placement is kept. ``place/clusters.rpt`` lists each bank's box, reach from its
median point and the leaves that the tree stage would make, before and after::

   6825 registers under 103 gates: 1241 leaves, 98358 um of leaf half-perimeter
   Banks left along the SRAM strips: likelihood_engine.operand_banks\[0\].operand_gate.gate,
     likelihood_engine.operand_banks\[1\].operand_gate.gate, likelihood_engine.strips\[0\].strip_gate.gate,
     likelihood_engine.strips\[1\].strip_gate.gate, likelihood_engine.strips\[2\].strip_gate.gate,
     likelihood_engine.strips\[3\].strip_gate.gate.
   Pulled 2848 registers towards the middle of their banks, 179803 um in all.
   6825 registers under 103 gates: 1204 leaves, 92121 um of leaf half-perimeter

Both of the script's errors were seen to stop it, on the placed database without
fences (FLW-0073) and on a global placement whose logic band was cut to one bin
(FLW-0074).

Runs
----

Each trial ran ``make place``, ``CTS_STOP=tree make cts``, ``make cts`` and ``make
groute`` with eight threads on cores 12 to 14. The present flow's column ran the
last three in an extract of commit 7727d96, from the synthesis, floorplan and
placement built at that commit. Trial 1 pulled every bank but the SRAM pin and read
registers and the flood units, held the moved registers fixed and placed the rest
again with ``global_placement -skip_initial_place``. Trial 2 did the same and also
left the strip and lane banks. Trial 3 ran the code of commit 484df41 before one of
its comments was reworded. Figures are at the slow corner with wires estimated from
the placement unless marked. Insertion and skew are those of the tree stage and
include the SRAM clock pins (``scripts/clock_tree.tcl``, mode ``func``), and the
worst setup after the tree's repair is that of ``cts/timing_endpoints.rpt``.

.. list-table:: Present flow and the three trials on the same first placement
   :header-rows: 1

   * - Figure
     - 7727d96
     - Trial 1
     - Trial 2
     - Trial 3
   * - Registers moved
     - 0
     - 3,334
     - 2,848
     - 2,848
   * - Banks over 1,000 um wide, tree stage
     - 11
     - 10
     - 9
     - 9
   * - ``input_stage.packet`` width, farthest leaf from its gate (um)
     - 1,019, 986
     - 83, 346
     - 83, 344
     - 51, 335
   * - Insertion (ns)
     - 2.115 to 2.470
     - 1.991 to 2.352
     - 1.958 to 2.345
     - 2.044 to 2.413
   * - Skew, slow, typical, fast (ns)
     - 0.355, 0.339, 0.321
     - 0.362, 0.322, 0.301
     - 0.386, 0.331, 0.286
     - 0.368, 0.355, 0.335
   * - Leaf and upper buffers
     - 1,238, 239
     - 1,189, 230
     - 1,239, 235
     - 1,190, 229
   * - Delay cells at roots and early leaves, at the SRAM gates' inputs
     - 148, 284, 41
     - 120, 73, 36
     - 120, 105, 34
     - 130, 108, 39
   * - Tree area (um2)
     - 39,002
     - 35,234
     - 36,177
     - 35,243
   * - Clock network at full load, typical (mW)
     - 6.763
     - 6.563
     - 6.645
     - 6.657
   * - Placement WNS, TNS (ns)
     - -0.049, -0.44
     - -0.076, -0.81
     - -0.108, -1.06
     - -0.096, -1.17
   * - Worst setup after the tree's repair (ns)
     - -0.028 (``table_ram0.pin_gate`` enable)
     - -0.042 (``table_ram2.pin_gate`` enable)
     - -0.011 (``partial``)
     - +0.004
   * - Global route, WNS before repair (ns)
     - -0.646
     - -0.731
     - -0.689
     - -0.577
   * - Global route, WNS, TNS, failing endpoints after repair
     - -0.041, -0.06, 3
     - -0.116, -0.45, 11
     - -0.474, -2.21, 15
     - -0.148, -0.43, 8
   * - Overflow, wire (um)
     - 0, 4,476,420
     - 0, 4,574,476
     - 0, 4,597,912
     - 0, 4,588,034

The clock network figure is that of ``scripts/power_ratio.py`` on the netlist of
the tree stage after repair, with SPEF estimated from the placement (always-on buffers,
gates and gated buffers). The second global placement of trials 1 and 2 starts
from a low density penalty, gathers the cells and spreads them again, so it
placed the engine's multipliers anew. The lane and strip banks did not move in
trial 2 and still lost 0.43 ns at global route. Trial 3 keeps the first placement.

Paths
-----

The paths were read with ``report_checks -format full_clock_expanded`` on the tree
stage's database after repair and in the global route's reports. The worst path at
global route is ``likelihood_engine.operand`` or ``table_ramN.read_data`` to
``partial`` in every column. It holds about 22 gates of the multiplier and pair
adder (5.8 ns) behind 0.6 to 0.85 ns of fanout buffers on the operand or read bit,
and the launching register's clock comes 0.19 to 0.28 ns after the strip register's
(trial 3: launch 2.186, capture 1.910 ns, slack -0.148 ns). Logic depth sets the
path, and the skew between the wide lane banks and the strips decides its sign.
``partial`` to ``strip_total`` (+0.179 to +0.839 ns after the tree's repair) has
the same adder depth and 0.14 to 0.20 ns of skew the wrong way, and it does not fail
at global route in any column. ``likelihood_engine.result_scatter`` to
``result_stage.doi1`` (+0.025 to +0.161 ns after the tree's repair, -0.061 ns at
global route in trial 3) is one flop fanning out through 0.74 ns of buffers into
about 20 gates of the DOI arithmetic, with 0.17 to 0.24 ns of skew. The doi bank
stays 1,071 to 1,145 um wide in every column.

What failed and what was not checked
------------------------------------

``global_placement -incremental`` returns at once when every instance is placed
(``GPL-0156``), so the first attempt at trial 1 moved the registers without
placing again and left the ties behind them, and the tie check stopped the step
(FLW-0072, 500 ties beyond 35 um). The skew at the slow corner is not within
0.35 ns in any column. The earliest registers are the SRAM read registers, which
lead by 0.2 ns, and the balancing leaves each gate's latest register up to 0.14 ns
below the latest of all. The pull does not change that. The setup loss of trial 3
at global route against the present flow is 0.107 ns after repair, while its WNS
before repair is 0.069 ns better, so part of the loss may be the repair's own
variation; no repeat run separated the two. No run went past global route, power
was estimated from placement parasitics on the tree stage's netlist only, and the
code of trials 1 and 2 is not in the history.

Decision
--------

The pull is not adopted. It saves 0.1 mW of the clock network and 3,760 um2 of
tree, while the three targets of release 1.2 are met without it (``r12-1``),
and it costs 0.107 ns of setup at global route. The call and the script left
the flow again in the commit after the merge, so the flow's stage inputs stay
those of ``r12-1`` and of the release run started at commit ab87348.
