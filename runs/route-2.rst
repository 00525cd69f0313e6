route-2: make signoff from a clean checkout
===========================================

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` ran in a fresh clone beside an
empty build folder, on the frozen RTL (c448a72). The clone was taken at
be48804; the run stopped at global route with a crash in buffer removal
(below), the clone was brought to a1c8504, which changes only the clock-tree
and routing scripts, and make went on from the clock tree, since the stamps of
synthesis, floorplan and placement were unchanged. Everything from the clock
tree on, the sign-off command, the project's checks and the hand-off views
ran from that commit.

Changes since route-1
---------------------

Each came from a route-1 report:

- The flood write data carries the new count in every lane, since the mask
  admits only the counter's lane (setup -0.747 ns on that path).
- The flow's own mode leaves ``test_mode`` free, so that repair buffers it
  (3.6 ns of slew and 180 diodes on its unbuffered net).
- Every port gets a buffer, and repair keeps the fanout limit of 8.
- Registers beyond 150 um of their leaf buffer get a buffer of their own
  (clock-pin slew of 170 ps at the typical corner on leaves up to 650 um long).
- Chains of rebuffer cells are removed after each setup repair (``place-4``).
- Repair runs again on the global route's parasitics, with antenna repair at a
  ratio margin of 30.

Two of these went wrong on the way. The first leaf split also caught the
tree's own branches and added 396 buffers, with 1.1 ns of skew at the tree;
it was limited to registers. Removing rebuffer chains after global routing
crashed::

   2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   ...
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

so the repair at global route now keeps every buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 123 chained rebuffer cells removed, worst setup -0.076 ns (ideal clock)
   * - clock tree
     - insertion 2.030 to 2.629 ns, skew 0.599 ns (estimated), 2,050 tree
       buffers, 117 of them for distant registers, 180 chained rebuffer cells
       removed in repair
   * - global route
     - no overflow; setup -0.504 ns before repair and -0.312 ns after, hold
       0.048 ns; 341 hold buffers; antenna repair down to 0 nets with 168
       jumpers and 39 diodes
   * - detailed route
     - 0 violations after 24 minutes, 3.57 m of wire, 380,046 vias

The sign-off command gave SIGNOFF FAIL with 24 checks passing. LVS, DRC (0
markers over all decks, 30 minutes), IR drop (0.111%), equivalence, crossings,
gate simulation, the bench, coverage and mutants pass, and so do clock-pin
slew (79 ps) and the port buffers. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - route-1
     - route-2
   * - setup, func, slow
     - -0.747 ns, 346 endpoints
     - -0.756 ns, 99 endpoints, TNS -23.7 ns
   * - hold, fast
     - -0.119 ns
     - -0.002 ns, 2 endpoints
   * - antenna
     - 36 nets, worst ratio 306.9
     - 27 nets, worst ratio 373.9
   * - electrical
     - 337 slew, 15 capacitance, 12 fanout pins, 94 ports
     - 1 capacitance pin (``table_ram2.memory/A_DOUT[19]``, 69.4 fF of 64)
   * - clock-pin slew, typical
     - 169.7 ps
     - pass, 79.4 ps

.. list-table:: Worst slack by mode and corner (sign-off command, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - TNS
     - Hold
   * - func, slow
     - -0.756
     - -23.65
     - 0.048
   * - func, typical
     - 1.202
     - 0
     - 0.032
   * - func, fast
     - 1.488
     - 0
     - -0.002
   * - shift, slow
     - 17.686
     - 0
     - 0.113
   * - shift, typical
     - 20.163
     - 0
     - 0.043
   * - shift, fast
     - 21.540
     - 0
     - -0.002

Both hold misses are the scan path from ``result_stage.zero_reg`` into
``output_queue.write_index[1]_reg/SCD``, 3 ps in all. Port skew is within its
limits (0.236 ns of 0.5 in func, 0.328 ns of 1.2 in shift, slow corner).

The worst setup path is again the flood write::

   Startpoint: flood_unit0.third_forward_reg
   Endpoint: flood_ram0.pin_data[5]_reg
   2.376 ^ flood_unit0.third_forward_reg/CLK (sg13g2_sdfrbpq_1)
   8.857 ^ flood_ram0.pin_data[5]_reg/CLK (sg13g2_sdfrbpq_1)   (7.140 + 1.717)

The launch clock runs through four delay buffers that the tree builder added
to balance the flood unit's gated branch, and the capture register is clocked
0.66 ns earlier. At global route the path had slack, so the clock estimate and
the routed clock part here.

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, slow
     - insertion 2.448 ns (pass), skew 0.628 ns (fail, limit 0.6)
   * - power, idle over full load
     - 16.4% (fail, limit 15%)
   * - power, quarter rate over full load
     - 46.5% (fail, limit 40%)
   * - gated flops
     - 98.51% (pass)
   * - four-state reset, scan shift
     - pass
   * - utilization, TopMetal2
     - 67.47% of the core, no TopMetal2 shape (pass)
   * - hand-off views
     - written and read back

Power with the clock tree and the routed parasitics, typical corner, SRAMs left
out of the ratios (``scripts/power_ratio.py``)::

   run         cells_mw  sequential  combinational    clock  sram_mw
   workload      34.795      11.343          6.205   17.247   27.916
   quarter       16.178       4.567          2.833    8.777    2.712
   idle           5.710       0.642          0.007    5.061    0.010

The clock tree takes half of the full-load power and nearly all of the idle
power, 3.3 of its 5.1 mW as internal power of the buffers. ``place-3`` had
given 5.5% and 38.4% with an ideal clock and pin loads, so the ratios now rest
on the tree: its trunk and the delay buffers that balance the gated branches
run in every cycle, and are built from ``sg13g2_buf_16``.

The layout picture of this run was in ``layout.png`` until ``eco-3`` took its
place; the two differ only in the cells of the ECO rounds.
