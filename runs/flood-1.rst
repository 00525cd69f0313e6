Run flood-1: trial of the flood window ECO on release 1.0's final database
===========================================================================

The ECO of release 1.1 (``flow/flood_window.tcl``, then the two repair rounds
of ``flow/eco.tcl`` and ``flow/finish.tcl``, eight threads) ran on release
1.0's final database as ``make`` rebuilds it, equal to ``route-7``'s byte for
byte::

    build/crystal_processor/synth/crystal_processor.v     0316810f9019407f
    build/crystal_processor/final/crystal_processor.odb   bdd622c0a504b8a2

The edit took its cones from a full synthesis of the patched RTL
(``scripts/eco_cones.py``): the five new flops, the next state of
``anger_unit.increment_valid_reg`` and the net ``response_data[31]``, 199
cells in all. The sign-off command then ran on the result with the flood
window configuration, before any goal was written. The trial ran at commit
c7eda3f. A first attempt at f7a7271 reached the sign-off and stopped there
on two faults of the edit: each new tie cell and its net had the same name,
which the written netlist cannot hold, and the copied reset select met
``rst_n`` ahead of its port buffer.

The same ECO ran again through ``make flood_window_finish`` in a second
build folder, copied from release 1.0's build. Its repair rounds of release
1.0 ran again after ``flow/eco.tcl`` had its procedures moved into
``flow/eco_procs.tcl`` and gave the same database (``bdd622c0a504b8a2``);
its flood window databases equal the trial's byte for byte (edit
``10dc64f258aff3dd``, final ``e838f16293d0ec93``). The GDS files differ only
in the time stamp that the stream writer puts in their header.

Edit
----

::

    Added 209 cells, removed 28.
    anger_unit.flood_count_reg clocked from clknet_4_15__leaf_anger_unit.divider_clk (5 sinks before).
    config_unit.registers\[0\].flood_reg clocked from clknet_2_0__leaf_config_unit.registers\[0\].threshold_gate.gated_clk (5 sinks before).
    anger_unit.flood_count_reg joins chain 1 after front_end.descriptor\[73\]_reg.
    config_unit.registers\[2\].flood_reg joins chain 4 after likelihood_engine.current\[180\]_reg.
    Routing 3562 nets again, 450 of them touched by the change.

The 209 cells are the 199 cone cells, the five flops and a tie for each
flop's reset pin; the 28 removed are the old drivers of ``response_data[31]``
and of the increment's next state with their buffers. The four register
bits went to chains 4 to 7 and the decision bit to chain 1, its nearest, so
the chains hold 853 flops and chain 1 854. Legalization moved no cell of the
start database (the edit fails otherwise).

Repair rounds
-------------

The ECO's own extraction, which reads about 0.17 ns stricter than the
sign-off's at the slow corner (figures from the log of the ``make`` run, equal
to the trial's):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Nets routed again
   * - after the edit
     - -2.754
     - 0.016
     - 3,562
   * - round 1, repaired
     - -0.226
     - 0.016
     - 4,307
   * - round 2, repaired
     - -0.049
     - 0.010
     - 3,191

Before repair the worst path ran from ``anger_unit.row_block[0]_reg``, whose
output drove the 32 new window selects (0.6 pF, 3.7 ns of slew), into
``anger_unit.flood_count_reg``. After round 1 the worst paths were release
1.0's own, ``table_ram0.read_data[5]_reg`` to
``likelihood_engine.partial[13]_reg``, whose nets the reroute at the SRAM
pins had moved; round 2 repaired them.

Sign-off
--------

``signoff run signoff/crystal_processor_flood_window.toml`` on the trial's
final database (43 min): 29 groups passed, among them equivalence with the
patched synthesis, the bench, gate simulation, timing, DRC and LVS.
It failed frozen and record:

::

    FAIL  frozen       5 of 6 items passed
            fail clock_tree: 7 changes: clkbuf_leaf_28_likelihood_engine.current_clk (was ... at 805.44 926.1 R0,
            is ... at 804.48 926.1 R0), ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for crystal_processor_flood_window: run once with --record

.. list-table:: Release 1.0 (``route-9``'s sign-off) and the trial
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Setup, func slow (ns)
     - +0.149
     - +0.180
   * - Hold, func fast (ns)
     - +0.024
     - +0.025
   * - Hold, shift fast (ns)
     - +0.048
     - +0.047
   * - Clock skew (ns)
     - 0.450
     - 0.447
   * - Mean clock arrival, slow (ns)
     - 2.012
     - 2.015
   * - Power, workload (mW)
     - 23.563
     - 23.605
   * - Utilization (%)
     - 67.61
     - 67.81
   * - Placed cells
     - 55,850
     - 56,135
   * - Cells added, removed, resized, moved
     - 
     - 289, 28, 132, 397
   * - Nets rerouted
     - 
     - 2,740
   * - Endpoints under exceptions
     - 6
     - 8

Fixes that followed
-------------------

The repair rounds' legalization had moved seven cells of the clock tree by
up to 4 um, so the edit now writes the tree's cells as FIRM (98c5d60). The
two extra endpoints under ``rst_n``'s exceptions came from the copy of the
reset select in the cones, which tied ``rst_n`` to the new logic; the cones
now end at release 1.0's core reset net (f2f0367). The goals on cells added,
removed, resized and moved and on nets rerouted were written from this
trial, a quarter above its figures (7d4a311). The record row is written by
the sign-off of the ECO that follows.
