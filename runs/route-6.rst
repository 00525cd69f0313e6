Run route-6: one clean make signoff at commit 29fbba0
====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone at commit
29fbba0 with an empty build folder, from synthesis to GDS, the sign-off
command and the project's checks, not resumed. The flow is that of
``route-5`` (the fixes of ``route-3``). It ran 155 minutes, on seven cores
for most of it, beside ``route-7``.

Result
------

::

    SIGNOFF PASS crystal_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    PASS  slack        30 of 30 items passed, 129 s
    PASS  drc          3 of 3 items passed, 2083 s

Every project check passed but one: ``make power`` stopped with ``FAIL the
clock reaches ANTENNA_187, which is no buffer, inverter, clock gate, flop or
SRAM``. The last ECO round had put an antenna diode on a gated clock net, and
the power script's walk of the clock network knew no such cell. The script
was corrected at commit 55442b8 (a diode is a load of its net, whose power is
its driver's) and run again on this run's final netlist and SPEF, where it
passed. The make run itself therefore ended with a failed target, and the
``runs/signoff.csv`` it wrote was not committed, since ``route-7`` replaces it.

Timing
------

Slow corner, mode ``func``; the routed and ECO figures use the ECO's own
extraction, the last line the sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - Tree stage, before and after repair
     - -1.533, -0.117
     - n/a
     - ``table_ram2.control_gate`` enable, then ``result_stage.doi1``
   * - Global route, before and after repair
     - -0.625, -0.385
     - -29.1, -2.9
     - ``result_stage.doi1``
   * - Routed, extracted
     - -0.566 (hold -0.048)
     - -15.7
     - ``flood_ram0.pin_data``
   * - After ECO round 1
     - -0.063 (hold +0.023)
     - -0.20
     - ``flood_ram3.pin_data``
   * - After ECO round 2
     - -0.081 (hold -0.004)
     - -0.31
     - ``flood_ram3.pin_data``
   * - Sign-off
     - +0.088 (hold +0.013, func fast)
     - 0
     - none failing

Both modes meet setup and hold at every corner in the sign-off: func slow
+0.088 / +0.093, typ +1.210 / +0.053, fast +1.492 / +0.013; shift slow
+17.733 / +0.210, typ +20.163 / +0.109, fast +21.547 / +0.047 ns (setup /
hold). The ECO's extraction read the final setup 0.17 ns worse and the final
hold 0.017 ns worse than the sign-off's.

Clock and power
---------------

The tree stage built 30 always-on buffers in four levels to 21 hubs (1.074 mW
at the typical corner by its estimate), 197 balancing cells below the gates
and 558 at early leaves: 2.150 to 2.434 ns, skew 0.284 ns. ``make
clock_check`` on the final layout with each corner's SPEF::

    corner  mode    sinks  srams  earliest_ns  latest_ns  skew_ns  slew_max_ps
    slow    func     6831      8        1.914      2.291    0.376        152.7
    typ     func     6831      8        1.228      1.497    0.268         92.7
    fast    func     6831      8        0.834      1.041    0.207         70.5

``make power`` with the script of 55442b8 on the final netlist and SPEF::

    run         cells_mw  sequential  combinational    clock  sram_mw  annotated
    workload      32.140      10.784          6.570   14.787   27.896     100.0%
    quarter       10.648       3.457          2.472    4.719    1.826     100.0%
    idle           1.432       0.035          0.007    1.389    0.010     100.0%
    PASS idle over full load: 4.5% (limit 15%)
    PASS quarter over full load: 33.1% (limit 40%)

Other figures
-------------

Sign-off: DRC 0 markers over every deck (2,083 s), LVS, IR drop 0.035%
(0.41 mV), clock-pin slew 92.3 ps at the typical corner, antennas clean,
utilization 67.66%, 55,945 placed cells, 999,076 um2, wire 3.554 m. The
routing stage left 63 nets over the antenna ratio; the last ECO round found
70, inserted 95 diodes (4 left) and 13 more (0 left). The placement moved 72
read registers to their SRAM pins; the largest SRAM output load was 26.84 fF
(``table_ram0.memory/A_DOUT[8]``). Four-state reset, gated flops 99.96%, scan
shift through eight chains of 852 and 853 flops, no TopMetal2, and every check
of ``make views`` passed.
