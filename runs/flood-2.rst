Run flood-2: the flood window ECO and its sign-off
==================================================

The ECO of release 1.1 ran at commit f2f0367 (with 98c5d60's held clock
tree and the cones ending at the core reset net) on release 1.0's final
database (``bdd622c0a504b8a2``, equal to ``route-7``'s), eight threads, the
commands of ``make flood_window_finish`` run in turn. The sign-off command
ran on the result with ``--record`` at commit 5f392eb, whose goals and
[frozen] table were written from ``flood-1`` before this run, and the
project's checks at d0e8588. No flow script changed between f2f0367 and
those commits.

::

    build/flood_window/edit/crystal_processor.odb    a362709f12655f3d
    build/flood_window/final/crystal_processor.odb   ed552f89dd2c2f9c

Edit and repair rounds
----------------------

::

    Added 208 cells, removed 28.
    anger_unit.flood_count_reg joins chain 1 after event_queue.entries\[1\].descriptor\[79\]_reg.
    config_unit.registers\[2\].flood_reg joins chain 4 after likelihood_engine.current\[180\]_reg.
    Routing 3559 nets again, 447 of them touched by the change.
    Held 2760 clock tree cells in place.

The cones are 198 cells, one fewer than in ``flood-1``, since the reset
select is no longer copied. Every new flop hangs on a leaf with five sinks
before it, so none drives more than six. The chains hold 853 flops, chain 1
854 (``build/flood_window/edit/edit.json``, the chain report of the scan
shift check).

.. list-table:: The ECO's own extraction, slow corner
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Nets routed again
   * - after the edit
     - -2.837
     - 0.014
     - 3,559
   * - round 1, repaired
     - -0.023
     - 0.013
     - 4,268
   * - round 2, repaired
     - -0.009
     - 0.023
     - 3,179

Sign-off
--------

``signoff run signoff/crystal_processor_flood_window.toml --record`` (47
min)::

    PASS  frozen       6 of 6 items passed
            pass clock_tree: 0 changes
    PASS  goals        11 of 11 items passed
            pass cells_added: 288 (at most 360)
    SIGNOFF PASS crystal_processor_flood_window: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence with the full synthesis of the patched RTL, gate simulation of
the patched bench on both netlists, DRC (no density rules) and LVS passed.
The run wrote the configuration's 17 main figures to ``runs/signoff.csv``.

.. list-table:: Release 1.0 (``route-9``'s sign-off) and release 1.1 (``flood-2``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func slow (ns)
     - +0.149
     - +0.196
   * - Hold, func fast (ns)
     - +0.024
     - +0.042
   * - Hold, shift fast (ns)
     - +0.048
     - +0.047
   * - Clock skew (ns)
     - 0.450
     - 0.440
   * - Mean clock arrival, slow (ns)
     - 2.012
     - 2.016
   * - Power, workload (mW)
     - 23.563
     - 23.605
   * - Utilization (%)
     - 67.61
     - 67.81
   * - Placed cells
     - 55,850
     - 56,133
   * - Cell area (um2)
     - 997,869
     - 1,003,017
   * - Cells added, removed, resized, moved (goals)
     - 
     - 288, 28, 130, 376 (at most 360, 40, 170, 500)
   * - Nets rerouted (goal)
     - 
     - 2,567 (at most 3,400)
   * - Endpoints under exceptions
     - 6
     - 6
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Project checks
--------------

``make flood_window_checks THREADS=7`` at d0e8588 passed every part in 694 s
(``PASS flood window checks: every part``). A first run at 5f392eb failed
the reset, power and scan shift parts with ``unrecognized arguments:
--source``, since the scripts' ``--source`` option had been left out of
f7a7271; d0e8588 adds it.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (``route-7``)
     - Release 1.1 (``flood-2``)
   * - Insertion delay, slow (ns)
     - 2.406
     - 2.413
   * - Skew, slow (ns)
     - 0.474
     - 0.463
   * - Arrivals, typ and fast (ns)
     - 1.268 to 1.583, 0.877 to 1.103
     - 1.280 to 1.589, 0.874 to 1.108
   * - Clock sinks
     - 6,831
     - 6,836
   * - Power at full load (mW, typical)
     - 31.90
     - 31.97
   * - Idle and quarter over full load
     - 4.8%, 33.7%
     - 4.8%, 33.8%
   * - Gated flops
     - 99.96%
     - 99.96%
   * - Scan shift
     - 852 to 853 flops a chain
     - 853 to 854 flops a chain, against the ECO's report
   * - Utilization
     - 67.61%
     - 67.81%
   * - Four-state reset, TopMetal2, views
     - pass
     - pass

The bench of the patched copy (12 runs) passed in the sign-off, with lines
100% and branches 99.02%, and mutants 30 of 30 and 19 of 20 in control;
the survivor is mutant 114 of release 1.0, in ``flood_unit.sv``.
``make flood_mutants`` killed all 14 named mutants of the new logic; all but
the inverted polarity are killed by ``flood_window`` alone, and the check
fails with 13 survivors when given only the ``idle`` run.

Not run here: release 1.0's own sign-off at these commits (its inputs did
not change), and the clean ``make signoff`` of both configurations from an
empty build folder, which the release needs.
