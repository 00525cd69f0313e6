place-3: placement within 5% of the period
==========================================

The RTL at commit 3366474 was taken through ``make place`` with the flow of
commit 3478e02. The change from ``place-2`` is in the RTL: the configuration
unit copies a packet's write data and address when it starts, so the input
register's data bits no longer fan out to the pin registers of all eight
SRAMs. In ``place-2`` those buffer trees took 2.17 ns ahead of the front end's
row sums on the worst path::

   0.569    0.569 ^ input_stage.config_packet[62]_reg/Q (sg13g2_sdfrbpq_2)
   0.623    1.192 ^ fanout28763/X (sg13g2_buf_4)
   0.498    1.690 ^ fanout28762/X (sg13g2_buf_1)
   0.483    2.173 ^ fanout28761/X (sg13g2_buf_1)
   ...
  -0.415   slack (VIOLATED)    front_end.partial[26]_reg/D

Synthesis gives 34,159 cells and 620,165 um2 with 6,823 flops. The die is
1782.24 x 1485.54 um (width to height 1.1997) at 52.98% utilization of the
core by cells and SRAMs, and ``scripts/check_floorplan.py`` passes its 22
checks. After repair the block holds 48,237 cells and 841,254 um2.

.. list-table:: Slow corner, mode ``func``, ideal clock, estimated wires
   :header-rows: 1

   * - Group
     - ``place-2`` WNS (ns)
     - ``place-3`` WNS (ns)
     - ``place-3`` TNS (ns)
   * - register to register
     - -0.415
     - -0.255
     - -2.41 (38 endpoints)
   * - input to register
     - 1.440
     - 1.348
     - 0
   * - register to output
     - 2.475
     - 2.634
     - 0
   * - SRAM read
     - 0.747
     - 0.764
     - 0

The worst setup slack of -0.255 ns is within the 0.36 ns (5% of the period)
allowed at placement. The worst path, in the Anger unit's divider, is not long
logic: ``repair_timing`` strung a chain of single-input ``rebuffer`` cells on
it (1.1 ns of the path in 0.1 ns steps), which the repair after the clock tree
must remove rather than extend.

On the placed netlist, ``scripts/gating_share.py`` counts 98.51% of the flops
behind clock gates and 1.49% running free. The layout picture
``layout.png`` shows this placement.
