review-1: trial clock tree and global route
===========================================

The placement of ``place-2`` (RTL 7c87784) was taken through ``make cts`` and
``make groute``. The tree, its repair and the hold repair took 3 minutes, the
global route 1 minute.

Clock tree
----------

The tree builder runs from ``clk`` in the middle of the south edge with
``sg13g2_buf_16`` at the root and along the trunk, clusters of at most 8 sinks
under ``sg13g2_buf_4`` leaves, 150 um between buffers and balanced levels. It
builds one tree from the pin to the 88 clock gates and the 102 free-running
sinks, and one tree below each gate. It placed 2,204 tree buffers and 140 delay
buffers for balancing.

.. list-table:: Clock arrival at the slow corner, late, derates in
   :header-rows: 1

   * - Sinks
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
   * - 6,751 flops
     - 2.559 to 3.041
     - 2.817
     - 0.482
   * - 8 SRAM clock pins
     - 2.659 to 2.940
     -
     -

The skew meets 0.6 ns, and the SRAMs are clocked within 0.16 ns of the mean
arrival at the flops. The insertion delay misses both the
target of 2.4 ns and the limit of 2.7 ns by 0.34 ns. A path to a flop behind a
gate passes five ``buf_16`` stages and a leaf to reach the gate (1.71 ns at
the gate's output), then six more stages of the gate's own tree::

   0.433    0.433 ^ clk (in)
   0.287    0.720 ^ clkbuf_0_clk/X (sg13g2_buf_16)
   ...
   0.240    1.711 ^ input_stage.packet_gate.gate/GCLK (sg13g2_slgcp_1)
   0.164    1.874 ^ clkbuf_0_input_stage.packet_clk/X (sg13g2_buf_16)
   ...
   0.318    2.834 ^ clkbuf_leaf_25_input_stage.packet_clk/X (sg13g2_buf_4)

The gates sit where the placer put them, often far from their banks, so
each gated tree starts with a long trunk of its own. The tree needs the gates
placed at the centre of their banks (and the trunk legs planned, as the floor
plan intends) before it can reach 2.4 ns. The same early gate clock costs the
enables: ``table_ram2.pin_gate`` receives its enable from the configuration
decode through two chains of 11 wire buffers in all and misses its gating check by
0.626 ns, since the gate is clocked 1.6 ns before the register that launches
the enable.

Repair after the tree
---------------------

Setup repair at the slow and fast corners together resized 363 cells and added
210 buffers; hold repair with a margin of 0.03 ns found 1,710 endpoints,
mostly SRAM inputs, and added 2,749 hold buffers. The block then holds 53,037
cells with 968,922 um2 of cell area, 66.8% of the core with the SRAMs.

.. list-table:: Slow corner, mode ``func``, propagated clock, estimated wires
   :header-rows: 1

   * - Check
     - After the tree and repair
   * - Setup WNS
     - -0.638 ns
   * - Setup TNS
     - -3.74 ns
   * - Hold WNS (all corners)
     - -0.003 ns

The flow's own mode, which leaves ``scan_en`` free, also showed the bound on
``rst_n`` failing by 1.35 ns: its input delay was counted from the mean
arrival of the tree, so 2.8 ns of insertion fell into a bound that is meant
for the wire. The constraints now count that input delay from the clock
source, which gives 1.47 ns of slack in mode ``func``. Tree and repair were
not run again with that change.

Global route
------------

Routing layers Metal1 to TopMetal1, adjustments of 0.80 on Metal1, 0.65 on
Metal2, 0.50 on Metal3 and 0.15 above. There is no overflow on any layer, so
none in the flood channels or the middle gaps either::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           23299         10320           44.29%             0 /  0 /  0
   Metal2          147466         90323           61.25%             0 /  0 /  0
   Metal3          291035        163347           56.13%             0 /  0 /  0
   Metal4          363590        111600           30.69%             0 /  0 /  0
   Metal5          554478        104760           18.89%             0 /  0 /  0
   TopMetal1        47031          5805           12.34%             0 /  0 /  0
   Total          1426899        486155           34.07%             0 /  0 /  0

The wire length is 4.51 m. With wires from the global route, setup at the slow
corner reads -0.744 ns (TNS -63 ns over 256 register endpoints) in the flow's
mode, led by ``likelihood_engine.partial[*]`` (-0.714 ns),
``result_stage.doi2[*]`` (-0.658 ns) and ``anger_unit.remainder_y[*]``
(-0.591 ns).

Not run
-------

Detailed routing, the ECO round and the GDS (``make route``, ``eco``,
``finish``) were not run, so there is no DRC count and no extracted timing.
