eco-1: repair on the routed database of route-2
===============================================

These trials ran ``flow/eco.tcl`` in its versions of the time on a copy of
``route-2``'s routed database, outside make, to find a repair after routing
that the tools carry through. Parasitics came from OpenRCX with the kit
flow's rules, with the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one, since the sign-off command takes its slow and fast RC so.
On that extraction ``route-2`` reads -0.884 ns of setup (the command: -0.756)
and -0.038 ns of hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - repair, then route the changed nets
     - setup repaired to +0.032 ns by sizing 23 cells, hold by 50 buffers;
       detailed routing stopped at once on wires that it had written itself::

         [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(105.02, 129.99)
           end=(105.12, 130.62), layer Metal2 on net net34750

       70 such nets, all at SRAM pins and ports
   * - the same, with the SRAM and port nets routed again too
     - 481,103 violations in the router's first pass; extraction had taken
       the router's patches out of the database in memory, so that every
       remaining wire lacked them
   * - repair with rebuffering at the slow-corner parasitics
     - stopped in repair::

         [ERROR RSZ-0074] Failed to build tree from global routes for pin
           'output_queue.out_valid_reg/Q' and net 'net26883' ...: found route
           to 1 pins, expected 6

       also after a new global route of the whole design
   * - placement-estimated parasitics for the changed nets, SPEF for the rest
     - ``[ERROR EST-0104] inconsistent parasitics state``
   * - sizing and hold repair only, then every signal wire routed again
     - ran through in 35 minutes with 0 router violations, but the new wires,
       the clock's among them, moved the timing everywhere: setup -0.658 ns
       on 273 endpoints against -0.884 ns on 181, TNS -41.8 against -43.5 ns,
       hold -0.011 ns, 17 antenna nets; not taken into the flow

The repair itself works on the routed database when rebuffering is left out
(sizing and pin swaps) and the hold buffers are its own. What failed was the
routing that followed. The version taken into the flow extracts the routed
database in a session of its own, reads it again with its patches for the
repair, keeps the clock and every untouched wire, and routes again only the
changed nets (5,067 with those at SRAM and port pins). Detailed routing then
took 8 minutes to 0 violations:

.. list-table::
   :header-rows: 1

   * - Figure (own extraction, slow corner)
     - route-2
     - after the repair
   * - setup WNS
     - -0.884 ns
     - -0.597 ns
   * - setup TNS, failing endpoints
     - -43.5 ns, 181
     - -1.38 ns, 9
   * - hold WNS
     - -0.038 ns
     - +0.018 ns
   * - antenna nets (router's check)
     - 26
     - 35

The worst endpoint is now ``flood_ram3.pin_gate.gate/GATE``, the enable of a
pin-register gate, whose net from the flood unit was among those routed
again. No antenna repair runs in this stage, so the rerouted nets keep their
violations.
