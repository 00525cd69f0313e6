place-1: floorplan and first placement
======================================

The RTL at commit b7937f8 was taken through ``make place``: synthesis
(``synth-1``), floorplan with scan replacement and power grid, global placement
with the scan chains stitched, then ``repair_design``, ``repair_timing`` and
detailed placement. The run took 16 minutes on 8 threads, of which the CI part
up to global placement took 5.

Floorplan
---------

The outline comes from the 603,670 um2 of synthesized cells and the 745,444 um2
of SRAM at 53% of the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1771.68 x 1477.98 um, width to height 1.199
   * - Core
     - 1751.52 x 1455.30 um, margins of 10.08 um (x) and 11.34 um (y)
   * - Utilization at the outline
     - 53.0% (cells and SRAMs over the core)
   * - SRAM columns
     - x 51.36 to 835.84 um and 936.00 to 1720.48 um, middle gap 100.16 um
   * - Flood channels
     - 81.56 um between rows 1 and 2 and between rows 3 and 4
   * - Logic band
     - y 330.46 to 1145.34 um (814.88 um)
   * - Keep-out
     - 4 um of cut rows around every SRAM
   * - Pins
     - ``in_*`` west and ``out_*`` east within the band (Metal3), test and clock
       pins in the south middle gap (Metal2), ``clk`` at x = 885.84 um
   * - Routing layers
     - Metal1 to TopMetal1
   * - Power grid
     - Metal1 rails, TopMetal1 straps 5 um wide at a 60 um pitch (the supply
       pins), Metal5 straps 2 um wide at a 12 um pitch over each SRAM

Each flood unit and its SRAM wrapper are fenced into the channel under the
SRAM's pins (1,252 cells, 50% of the fence), every other cell into the logic
band (37,085 cells). ``scripts/check_floorplan.py`` passed all 22 checks on the
report of the global placement.

Global placement
----------------

Two faults of the placer decided the fences. With soft blockages over the
middle gaps and the strips beside the rows, every fence counted the blockages
of the whole die as its own fixed area, and placement diverged::

   [INFO GPL-0017] Fixed instances area:       389569.824 um^2
   [INFO GPL-0019] Utilization:                    -7.008 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

A fence for the logic band replaced the blockages. Timing-driven placement then
kept the buffers of its resizer, which join no fence: they piled up at one
end of the north channel, 41,089 um2 of cells in a bin of 20 x 20 um, and
detailed placement had not finished after 15 minutes. Timing-driven placement
now only weights the nets (``-keep_resize_below_overflow 0``), and repair comes
after the fences are removed. Detailed placement then takes under a minute.

The first repair ran without estimated wire parasitics and left a ``buf_1``
driving 0.556 pF at 3.46 ns of slew on a 1.9 ns stage. Repair now follows
``estimate_parasitics -placement`` and works to a slew of 0.75 ns of its own
(the kit allows 2.5 ns). It inserted 5,567 buffers and resized 896 cells;
``repair_timing`` then took the worst slack in the implementation mode from
-3.40 to -2.50 ns.

Timing
------

Slow corner, mode ``func``, ideal clock, 5% derates and 0.215 ns of setup
uncertainty, wires estimated from the placement, scan flops and clock gates in.

.. list-table:: Setup by path group
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - register to register
     - -2.412
     - -691.6
     - 1,017
   * - input to register
     - 1.453
     - 0
     - 0
   * - register to output
     - 2.650
     - 0
     - 0
   * - SRAM read
     - 0.800
     - 0
     - 0
   * - SRAM write
     - 5.289
     - 0
     - 0

The target of -0.36 ns is missed by 2.05 ns. The failing registers, worst
first:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Bits failing
     - WNS (ns)
   * - ``anger_unit.remainder_y[*]``
     - 18
     - -2.412
   * - ``likelihood_engine.partial[*]``
     - 72
     - -2.286
   * - ``output_queue.entries[*].beat[*]``
     - 511
     - -1.724
   * - ``result_stage.doi1[*]``
     - 3
     - -1.557
   * - ``output_queue.out_data[*]``
     - 27
     - -1.346
   * - ``front_end.descriptor[*]``
     - 9
     - -1.259
   * - ``anger_unit.remainder_x[*]``
     - 17
     - -1.235
   * - ``flood_ram0`` to ``flood_ram2`` ``pin_data[*]``
     - 164
     - -1.117
   * - ``table_ram0.memory_enable``
     - 1
     - -1.103
   * - ``flood_unit0`` to ``flood_unit2`` ``forward_word[*]``
     - 121
     - -0.877

The worst path runs from ``front_end.anger_energy[50]_reg`` through the
divider step to ``anger_unit.remainder_y[16]_reg`` (arrival 8.977 ns against
6.565 ns). The lane partial sums start at the table read registers and sum
eight products in one cycle. SRAM reads keep 0.80 ns: ``A_DOUT`` arrives at
5.50 ns and the read register follows through one buffer.

Power
-----

``report_power`` at the typical corner with the default activity gives
69.2 mW: 25.3 mW in flops, 32.8 mW in logic, 9.7 mW in the SRAMs and 1.4 mW
on the ideal clock nets. It is a first look, and the bench activity is still
to come.

Not checked
-----------

Clock tree, routing and hold were not part of this run. The timing uses
estimated wires and an ideal clock.
