Run route-7: clean run at commit d5fa7c4, the layout of release 1.0
====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record --release"`` in a fresh clone
at commit d5fa7c4 with an empty build folder, on eight cores of their own.
The flow differs from that of ``route-6`` in two changes: synthesis renumbers
its generated names in a fixed order (53cb778), and the pin and control gates
of the SRAM wrappers take their balancing delay at their clock input
(d5fa7c4, run ``tree-2``). Every layout stage ran once, from synthesis to
GDS, and every project check ran and passed, in 116 minutes.

The sign-off command refused the pair of options at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the command ran again, alone, in the same checkout at the same commit on
the same database, with ``--record`` (34 minutes); no stage ran again.

Result
------

::

    SIGNOFF PASS crystal_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    PASS  slack        30 of 30 items passed, 158 s
    PASS  drc          3 of 3 items passed, 2006 s

``runs/signoff.csv`` is that run's record.

Timing through the flow
-----------------------

Slow corner, mode ``func``; the tree stage and global route on the
placement's or the global route's estimates, the routed and ECO figures on
the ECO's own extraction, the last line the sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - Tree stage, before and after repair
     - -0.994, met
     - -40.5, 0
     - ``table_ram2.pin_gate`` enable
   * - Global route, before and after repair
     - -0.608, -0.328
     - -32.4, -3.3
     - ``likelihood_engine.partial``
   * - Routed, extracted
     - -0.593 (hold +0.018)
     - -33.3
     - ``flood_ram1.pin_data``
   * - After ECO round 1
     - -0.026 (hold +0.019)
     - -0.03
     - ``result_stage.doi1``
   * - After ECO round 2
     - -0.017 (hold +0.009)
     - -0.03
     - ``likelihood_engine.partial``
   * - Sign-off
     - +0.149 (hold +0.024, func fast)
     - 0
     - none failing

By mode and corner, from ``make timing_table`` on the routed database and on
the final one, with the ECO's SPEFs (setup WNS and TNS, hold WNS and TNS,
ns)::

    routed        mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
                  func   slow      -0.593    -32.929      0.147      0.000
                  func   typ        1.310      0.000      0.070      0.000
                  func   fast       1.546      0.000      0.018      0.000
                  shift  slow      17.321      0.000      0.147      0.000
                  shift  typ       19.875      0.000      0.070      0.000
                  shift  fast      21.330      0.000      0.018      0.000
    final         func   slow      -0.017     -0.031      0.105      0.000
                  func   typ        1.310      0.000      0.044      0.000
                  func   fast       1.546      0.000      0.009      0.000
                  shift  slow      17.681      0.000      0.158      0.000
                  shift  typ       20.087      0.000      0.074      0.000
                  shift  fast      21.453      0.000      0.022      0.000

In the sign-off (setup / hold, ns): func slow +0.149 / +0.131, typ +1.312 /
+0.064, fast +1.548 / +0.024; shift slow +17.779 / +0.201, typ +20.156 /
+0.107, fast +21.506 / +0.048. The ECO's extraction reads setup 0.17 ns and
hold 0.015 ns worse than the sign-off's, as in ``route-6``.

Clock tree and power
--------------------

The tree stage placed 111 gates at 21 hubs, built 30 always-on buffers in four
levels, split 78 buffers over the fanout limit, gave 88 buffers to far
registers, and balanced with 193 delay cells (172 below the gates, 21 at the
clock inputs of the SRAM wrappers' pin and control gates) and 467 at early
leaves: 2.136 to 2.444 ns, skew 0.307 ns, always-on cells 1.171 mW at the
typical corner by its estimate. ``make clock_check`` on the final layout, with
each corner's SPEF::

    corner  mode    sinks  srams  earliest_ns  latest_ns  skew_ns  slew_max_ps
    slow    func     6831      8        1.932      2.406    0.474        171.7
    typ     func     6831      8        1.268      1.583    0.315        101.5
    fast    func     6831      8        0.877      1.103    0.226         62.6

Mode shift gives the same arrivals. The highest slew is at the clock pin of
``flood_ram0.memory``; the sign-off, which judges the register clock pins,
reads 68.1 ps at the typical corner.

``make power`` on the final netlist and SPEF::

    run         cells_mw  sequential  combinational    clock  sram_mw  annotated
    workload      31.900      10.801          6.743   14.356   27.896     100.0%
    quarter       10.766       3.461          2.616    4.689    1.826     100.0%
    idle           1.537       0.035          0.007    1.495    0.010     100.0%
    clock network, mW                         cells  workload   quarter      idle
    always-on buffers and inverters              55     1.255     1.255     1.255
    clock gates                                 111     0.355     0.268     0.237
    gated buffers and inverters                2594    12.747     3.167     0.003
    register clock pins, as flop internal      6823    10.043     3.263     0.027
    PASS quarter event rate over full load: 25.0% (band 24% to 26%)
    PASS two-crystal share: 22.7% at full load, 22.7% at quarter rate (at most 3 points apart)
    PASS idle over full load: 4.8% (limit 15%)
    PASS quarter over full load: 33.7% (limit 40%)
    leakage at the slow corner (125 C): standard cells 0.066 mW, SRAMs 0.010 mW; standard-cell leakage at the typical corner 0.018 mW

The 21 delay cells above the gates raise the always-on power from 1.149 mW
(``route-6``) to 1.255 mW, and idle from 4.5% to 4.8% of full load.

Antennas and SRAM outputs
-------------------------

The routing stage inserted 61 diodes and left 30 nets over the antenna ratio.
The last ECO round found 32, inserted 48 diodes (2 left) and 3 more (0 left).
The placement moved 86 read registers back to their SRAM pins, and the
largest SRAM output load was 24.59 fF (``table_ram0.memory/A_DOUT[62]``).

Cells
-----

``make cell_growth`` (with the scan-out class of 72d73f7)::

    synthesis: 34394 cells, 622,268 um2
    synthesized cells         34361      725,105
    tie cells                  8293       60,187
    clock tree                 2649       80,371
    hold buffers               2746       44,841
    port buffers                340        3,112
    scan-out gates                8           73
    repair buffers             7341       83,571
    antenna diodes              112          610
    cells without physical    55738      997,260
    of the synthesized cells: 34361 kept, 33 removed or merged; scan flops +100,139 um2 (6820 flops), sizing and the rest +2,938 um2

Other checks
------------

Four-state reset, gated flops 99.96% (three synchronizer flops free), scan
shift through eight chains of 852 and 853 flops with the tables kept,
utilization 67.61%, no TopMetal2: all pass. ``make views`` built every view
from this database and passed every check; the LEF carries antenna areas on
344 signal pins. In the sign-off: DRC 0 markers over every deck (2,006 s),
LVS, IR drop 0.038% (0.46 mV), antennas, capacitance, slew and fanout, and
every other group passed; 55,850 placed cells, 997,869 um2, wire 3.544 m.

Repeatability
-------------

``route-8``, a clean ``make finish`` at commit 7547c97 (whose flow inputs
equal d5fa7c4's), wrote every netlist and database of this run again, byte
for byte, from synthesis to the final layout (the GDS and SPEF files differ
only in their time stamps).

Release sign-off
----------------

``signoff run signoff/crystal_processor.toml --release`` on this run's
database, in the same checkout moved to commit f305701 (which adds this
record and ``runs/signoff.csv`` and changes no input of a layout stage), in
13 minutes::

    PASS  drc          3 of 3 items passed, 779 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release leaves out the kit's extra DRC rules for a block of this size; the
``--record`` run above ran them, with no marker.
