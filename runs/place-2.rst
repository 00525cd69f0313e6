place-2: placement of the split lane sums
=========================================

The RTL at commit 7c87784, which splits the sixteen-operand sums over two
stages, was taken through ``make place`` with the flow of ``place-1``. The run
took 15 minutes on 8 threads: synthesis 35 s, floorplan 1 minute, global
placement 3 minutes, repair and detailed placement 10 minutes, most of it in
``repair_design``.

Synthesis gives 34,148 cells and 616,875 um2 with 6,751 flops. The outline
grows to a die of 1779.84 x 1481.76 um (width to height 1.201) and a core of
1759.68 x 1459.08 um at 53.0%. The logic band spans 818.66 um, the channels
81.56 um and the middle gap 100.64 um. ``clk`` sits at x = 889.92 um, the
middle of the south edge. After repair the block holds 47,789 cells with
830,498 um2 of cell area, 61.9% of the core with the SRAMs. The eight chains
hold 843 or 844 of the 6,748 scan flops, and ``scripts/check_floorplan.py``
passes all its checks before and after repair.

Timing
------

Slow corner, mode ``func``, ideal clock, estimated wires, after
``repair_design`` and ``repair_timing``.

.. list-table:: Setup by path group
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - register to register
     - -0.415
     - -2.917
     - 37
   * - input to register
     - 1.440
     - 0
     - 0
   * - register to output
     - 2.475
     - 0
     - 0
   * - SRAM read
     - 0.747
     - 0
     - 0
   * - SRAM write
     - 5.408
     - 0
     - 0

.. list-table:: Failing registers
   :header-rows: 1

   * - Endpoint
     - Bits failing
     - WNS (ns)
   * - ``front_end.partial[*]``
     - 4
     - -0.415
   * - ``front_end.second_energy[*]``
     - 2
     - -0.207
   * - ``likelihood_engine.partial[*]``
     - 15
     - -0.199
   * - ``flood_ram0.pin_data[*]``
     - 7
     - -0.107
   * - ``output_queue.entries[*].beat[*]``
     - 7
     - -0.058
   * - ``flood_ram3.pin_data[*]``
     - 1
     - -0.054
   * - ``front_end.second_partial[*]``
     - 1
     - -0.029

The worst slack misses the target of -0.36 ns by 55 ps. The worst path starts
at ``input_stage.config_packet[62]_reg`` and spends 2.17 ns in three fanout
buffers before the front end's first gate, because the bit feeds the energy
sums of several channels, then 4.80 ns in the adder to
``front_end.partial[26]_reg``::

   0.569    0.569 ^ input_stage.config_packet[62]_reg/Q (sg13g2_sdfrbpq_2)
   0.623    1.192 ^ fanout28763/X (sg13g2_buf_4)
   0.498    1.690 ^ fanout28762/X (sg13g2_buf_1)
   0.483    2.173 ^ fanout28761/X (sg13g2_buf_1)
   ...
   0.181    6.974 v front_end.n9792/Y (sg13g2_xnor2_1)
           -0.415   slack (VIOLATED)

An earlier run of the same inputs ended at -0.373 ns and -2.86 ns over 49
endpoints: global placement on 8 threads does not repeat exactly.

Power
-----

``report_power`` at the typical corner with the default activity gives
64.2 mW: 31.5 mW in flops, 20.2 mW in logic, 10.6 mW in the SRAMs and 1.9 mW
on the ideal clock nets.
