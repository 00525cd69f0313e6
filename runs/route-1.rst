route-1: clock tree, routing, GDS and the first sign-off
========================================================

The placement of ``place-3`` (RTL 3366474) was taken through ``make cts``,
``make route`` and ``make finish`` with the flow of this commit, and the
sign-off command was run on the result in parts (timing and layout, logic,
LVS, DRC).

Clock tree
----------

The trial tree of ``review-1`` hung the 91 clock gates in fours on leaf wires
up to 1569 um long::

   CTS-0029 ... groups of up to 4 and with maximum cluster diameter of 1569.0 um

and each gated tree began with a trunk of its own, which the builder then
matched with 130 to 140 delay buffers. Each gate is now moved to the centroid
of its registers before the tree (at most 19 um of displacement after
legalization), gates are clustered within 250 um, and tree buffers with more
than 8 loads are split in groups of 8, the kit's fanout limit.

.. list-table:: Slow corner, late arrivals at the registers
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
   * - ``review-1``
     - 2.559 to 3.041
     - 0.482
   * - ``route-1``
     - 2.262 to 2.655
     - 0.392

The sign-off command reads a clock latency of 2.245 ns and a skew of 0.552 ns
against its own mean. The 2.4 ns target is still missed; the clock port alone
costs 0.44 ns through its driver into the wire to the root.

Routing
-------

Global route has no overflow (4.67 m). Detailed routing took 21 minutes and
ended with 0 violations after 11 iterations, 3.63 m of wire and 375,908 vias.
Antenna repair before fill placed 470 diodes and 245 jumpers, and 36 nets
still break the antenna ratio.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, parasitics, corners
     - pass
   * - power, ir
     - pass, 24.8 mW, 0.107% drop
   * - sdc, constrained, exceptions
     - pass
   * - size, equiv, rtl, crossings
     - pass
   * - lvs
     - pass, 10 of 10
   * - slack
     - fail: setup -0.747 ns in mode ``func`` at the slow corner (346
       endpoints, ``flood_unit0.third_forward_reg`` to
       ``flood_ram0.pin_data[28]_reg``); hold -0.119 ns at
       ``flood_unit2.forward_word[29]_reg``
   * - antenna
     - fail: 36 nets, worst ratio 306.9 against 200
   * - electrical
     - fail: 337 slew, 15 capacitance and 12 fanout pins, 94 ports without a
       buffer
   * - clocks
     - fail: clock-pin slew 169.7 ps at the typical corner on 6 pins
   * - structure
     - fail: ``in_data[232]`` to ``in_data[234]`` are unread; they are
       reserved bits and are now listed as allowed
   * - drc
     - not finished, stopped after the time set for this run

Repair on the routed database did not run: ``repair_timing`` crashed with
signal 11 while removing buffers, without buffer removal it stopped with
RSZ-0074 after an incremental global route, and antenna repair followed by
detailed routing stopped with DRT-1010. ``flow/eco.tcl`` now only reports
slack and antennas. The setup and hold misses must be repaired before
detailed routing, or by an ECO that avoids these faults. The function checks
(bench, coverage, mutants) were not repeated in this run; gate simulation was
not run.
