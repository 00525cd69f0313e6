synth-1: first synthesis of the full RTL
========================================

The RTL at commit b7937f8 was synthesized with ``make synth`` in 35 s: Yosys
with ``read_slang``, the hierarchy kept for mapping, adder trees
(``-arith_tree``) with Kogge-Stone carries, flops mapped to
``sg13g2_dfrbpq_1`` and logic mapped by ``abc -D 5000`` against the
slow-corner Liberty, then flattened. ABC added no buffers.

The netlist holds 34,309 standard cells and 603,670 um2 of cell area, with the
eight SRAMs (745,444 um2) on top. The cell count is 11% over the estimate of
31,000 and well below the 62,000 of the size limit. The 6,339 flops take
311,000 um2 (52% of the cell area), against 4,500 flops in the estimate, and
88 clock gates are instantiated.

.. list-table:: Cells and area by unit, SRAMs aside
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``likelihood_engine``
     - 12,497
     - 1,139
     - 176,260
   * - ``front_end``
     - 7,477
     - 974
     - 115,099
   * - ``event_queue``
     - 2,230
     - 738
     - 49,054
   * - ``output_queue``
     - 2,636
     - 589
     - 47,621
   * - ``anger_unit``
     - 3,145
     - 100
     - 36,398
   * - ``config_unit``
     - 1,028
     - 224
     - 21,082
   * - ``result_stage``
     - 957
     - 225
     - 18,871
   * - ``input_stage``
     - 268
     - 255
     - 12,626
   * - ``flood_unit0`` to ``flood_unit3``, each
     - 579
     - 115
     - 11,217
   * - ``table_ram0`` to ``table_ram3``, ``flood_ram0`` to ``flood_ram3``, each
     - 215
     - 204
     - 10,159
   * - ``reset_synchronizer``
     - 7
     - 3
     - 194
   * - top level
     - 28
     - 0
     - 325
   * - Total
     - 34,309
     - 6,339
     - 603,670

The event queue (two entries of the event descriptor) and the output queue
(eight beats) are built from flops and together take 16% of the area. Scan
replacement adds 14.5 um2 to each of the 6,336 flops outside the synchronizer
(92,000 um2), and the reset pin of every flop without a reset is tied by its
own tie cell (48,000 um2), so the placed cell area starts near 745,000 um2
before repair.

Adder mapping
-------------

The first mapping used the default ripple carries. Timed without wires after
``repair_design`` and gate sizing, at the slow corner in mode ``func``, the
lane partial sums of the likelihood engine were the worst paths. Adder trees
and Kogge-Stone carries took them off the list for 1% more area, and the
Anger divider's remainder step is now the worst path.

.. list-table:: Netlist timing without wires, slow corner
   :header-rows: 1

   * - Mapping
     - Cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - ripple carries
     - 597,394
     - -1.725
     - -9.77
     - ``likelihood_engine.partial[32]_reg``
   * - adder trees, Kogge-Stone
     - 603,670
     - -1.563
     - -9.19
     - ``anger_unit.remainder_y[16]_reg``

Booth multipliers on top of that added 1.3% of area and changed no slack.
