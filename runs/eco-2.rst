eco-2 and eco-3: the ECO stage in make signoff
==============================================

Both runs took ``route-2``'s build up to routing as it stood and let make go
on from the ECO stage, whose script had changed. ``eco-2`` ran in
``route-2``'s clone, brought to 525a81a (one ECO round). ``eco-3`` ran in a
fresh clone of 70055f5 (two rounds), with the build folders of synthesis to
routing copied from ``route-2``; their input stamps are equal at both
commits, so make began at the ECO stage. Both ran ``make signoff THREADS=7
SIGNOFF_ARGS=--record`` to the end.

Each round extracts the database in a session of its own, repairs on that
extraction (design rules, then setup by sizing and pin swaps, then hold
buffers), and routes again the changed nets and those at SRAM and port pins::

   Round 1, routed worst slack: setup -0.884 ns, hold -0.038 ns
   Routing 5067 nets again.
   Round 1, repaired worst slack: setup -0.597 ns, hold 0.018 ns
   Round 2, routed worst slack: setup -0.597 ns, hold 0.018 ns
   Routing 3322 nets again.
   Round 2, repaired worst slack: setup -0.063 ns, hold 0.022 ns

These are the flow's own figures, with the sign-off's capacitance factors.
Round 1 sized 67 cells and added 41 repair and 67 hold buffers, round 2
sized 6 and added 6 and 1. Each detailed route ended with 0 violations.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Check
     - route-2
     - eco-2 (one round)
     - eco-3 (two rounds)
   * - setup, func, slow
     - -0.756 ns, 99 endpoints
     - -0.489 ns, 1 endpoint
     - pass
   * - hold, fast
     - -0.002 ns, 2 endpoints
     - pass
     - pass
   * - antenna
     - 27 nets
     - 35 nets
     - 34 nets
   * - capacitance
     - 1 pin (SRAM output, 69.4 fF of 64)
     - 1 pin (repair buffer, 311.6 fF of 300)
     - 1 pin (SRAM output, 70.1 fF of 64)
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
     - 0 markers, pass
   * - verdict
     - FAIL
     - OPEN
     - FAIL, only because the pending list still held the slack row; OPEN
       without it

``eco-3`` meets setup with +0.157 ns (func, slow) and hold with +0.040 ns
(func, fast), and the shift mode with more. Its other figures, clock
insertion 2.450 ns and skew 0.612 ns, power ratios 16.4% and 46.5%, gated
flops 98.51% and utilization 67.54%, are those of ``route-2`` within a few
picoseconds or hundredths of a point. The layout picture ``layout.png`` shows
its final database.

The one endpoint of ``eco-2`` was ``flood_ram3.pin_gate.gate/GATE``, the enable
of a pin-register gate, from ``anger_unit.increment_y[2]_reg``, a net that the
first round had routed again. The second round mended it.

The ECO stage runs no antenna repair, so the nets it routes again keep or gain
violations, and the one SRAM output over its capacitance limit is not
repaired, because the repair of design rules works on the global routes of
the changed nets only. Both are open.
