Run release-1.1: release 1.1 from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone at commit
2a58098 with an empty build folder, not resumed, on eight cores, started at
03:46 UTC: release 1.0's layout to GDS (134 minutes), the patched synthesis
and the flood window ECO on release 1.0's final database (75 minutes), then
the sign-off command on both layouts and the project's checks of both
(76 minutes); 285 minutes in all (``/usr/bin/time``: 4:44:47, at most 6.8 GB
resident). The make target ended with status 0.

Layout
------

Release 1.0's databases and netlists equal those of ``route-7``,
``route-8`` and ``route-9`` byte for byte, and the ECO's edit, repaired and
final databases equal those of ``flood-2`` (sha256, first 16 digits), so the
final version of the ECO repeats from a clean build::

    crystal_processor/synth/crystal_processor.v        0316810f9019407f
    crystal_processor/floorplan/crystal_processor.odb  b4b432fb89d0d823
    crystal_processor/place/crystal_processor.odb      b0445a0cc97b423a
    crystal_processor/cts/crystal_processor.odb        67d86dfc09cd64e1
    crystal_processor/route/crystal_processor.odb      d2f49b72b2e4c9a5
    crystal_processor/final/crystal_processor.odb      bdd622c0a504b8a2
    crystal_processor/final/crystal_processor.v        eb265e8269aea858
    crystal_processor/final/crystal_processor.def      e25d3df590da9b9d
    flood_window/synth/crystal_processor.v             1be2237d9d04743d
    flood_window/edit/crystal_processor.odb            a362709f12655f3d
    flood_window/eco/crystal_processor.odb             ed552f89dd2c2f9c
    flood_window/final/crystal_processor.odb           ed552f89dd2c2f9c
    flood_window/final/crystal_processor.v             36c774023ab853fb

The ECO's log repeats ``flood-2``'s: 208 cells added and 28 removed in the
edit, the four ``flood`` flops on chains 4 to 7 and the decision flop on
chain 1, 3,559 nets routed again (447 touched by the change), 2,760 clock
tree cells held; the rounds repaired to setup -0.023 and -0.009 ns and hold
0.013 and 0.023 ns on the ECO's own extraction, and the second round's
antenna repair inserted 21 diodes, then 1 and 1, leaving none over the
ratio.

Release sign-off
----------------

Both configurations ran with ``--release`` and gave SIGNOFF PASS, each with
its 19 main figures equal to ``runs/signoff.csv`` (unchanged by this run)::

    signoff run signoff/crystal_processor.toml -j 8 --release
    PASS  bench        14 of 14 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 707 s
    PASS  lvs          10 of 10 items passed, 783 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/crystal_processor_flood_window.toml -j 8 --release
    PASS  bench        15 of 15 items passed, 29 s
    PASS  frozen       6 of 6 items passed, 270 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  gatesim      24 of 24 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 697 s
    PASS  lvs          10 of 10 items passed, 827 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor_flood_window: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's sign-off: setup +0.149 ns, hold +0.024 ns, 997,869 um2, wire
3.544 m, 23.563 mW. Release 1.1's: setup +0.196 ns, hold +0.042 ns,
1,003,017 um2, wire 3.641 m, 23.605 mW; [frozen] kept ports, pins, pin
order, outline and the clock tree with no change beyond the five new flops;
goals: cells added 288 (at most 360), removed 28 (40), resized 130 (170),
moved 376 (500), nets rerouted 2,567 (3,400). Both benches' figures are 32,
64, 47 and 79 cycles. Mutants: 30 of 30 overall and 19 of 20 in control in
both, the survivor mutant 114, the flood unit's third valid bit, as before.

The command's notes, the same in both runs unless named, say what it did not
do: the equivalence of RTL and synthesis (``rtl``) rests 561 of 22,290
compare points (release 1.1: 552 of 22,305), the Anger unit's divider
remainders among them, on 20,000 random cycles instead of a proof; both
equivalence checks compare with ``scan_en`` and ``test_mode`` at 0 and leave
the scan outputs out; the DRC ran without the kit's extra rules (a release of
over 10,000 cells) and without density; the SRAMs are black boxes in LVS and
DRC; the IR drop is static with ideal supplies; power leaves glitches out;
the router's checker skips some LEF58_ENCLOSURE rules. Release 1.1's ``sdc``
check notes that the patched copy's flow constraints are its own copy of the
constraints file, which the patch does not change.

Project checks
--------------

Every part of the target passed, in this order: ``make reset_mutants``
(the port and both mutants killed by ``ready_reset``, the core mutant proved
equivalent, 26 s), then on release 1.0's layout the four-state reset check,
gated flops, power ratios, scan shift, clock tree, layout and views, and cell
growth; then the patched model's unit tests (56 passed), ``make
flood_mutants`` and ``make flood_window_checks`` on release 1.1's layout,
which ended ``PASS flood window checks: every part``. ``make flood_mutants``
(seven of its 14 lines; the other seven are likewise killed by
``flood_window``, four of them by ``config`` too)::

    mutant gate_removed (rtl/anger_unit.sv: increment_valid_next = step == 2'd3;): killed by flood_window
    mutant polarity_inverted (rtl/anger_unit.sv: flood_count_next = flood_window[row_block] ||): killed by workload,
      idle, quarter, latency, double, config, backpressure, reset, ready_reset, directed, flood_window
    mutant low_strict (rtl/anger_unit.sv: row_total > window_low[row_block]): killed by flood_window
    mutant high_plus_one (rtl/anger_unit.sv: row_total - 16'd1 <= window_high[row_block]): killed by flood_window
    mutant bit_of_divider_block (rtl/anger_unit.sv: !flood_window[block]): killed by flood_window
    mutant decision_at_increment (rtl/anger_unit.sv: step == 2'd3 && flood_count_next;): killed by flood_window
    mutant written_from_bit_30 (rtl/config_unit.sv: flood <= held_data[30];): killed by flood_window
    PASS, 14 of 14 flood mutants killed, 83 s

Power at the typical corner with the final SPEF, the same windows in both
(88 events, one every 39 cycles at full load and every 156 at quarter rate,
22.7% two-crystal events in both; 23,937 idle cycles), in mW::

    release 1.0   run         cells_mw  sequential  combinational    clock  sram_mw
                  workload      31.900      10.801          6.743   14.356   27.896
                  quarter       10.766       3.461          2.616    4.689    1.826
                  idle           1.537       0.035          0.007    1.495    0.010
    release 1.1   workload      31.965      10.820          6.767   14.377   27.896
                  quarter       10.796       3.466          2.627    4.703    1.826
                  idle           1.549       0.035          0.007    1.506    0.010

Clock arrivals at register and SRAM clock pins from the final SPEF
(``make clock_check``), both modes alike::

    release 1.0   corner  sinks  srams  earliest_ns  latest_ns  skew_ns  slew_max_ps
                  slow     6831      8        1.932      2.406    0.474        171.7
                  typ      6831      8        1.268      1.583    0.315        101.5
                  fast     6831      8        0.877      1.103    0.226         62.6
    release 1.1   slow     6836      8        1.950      2.413    0.463        171.6
                  typ      6836      8        1.280      1.589    0.309        101.4
                  fast     6836      8        0.874      1.108    0.234         62.6

Scan shift: release 1.0's eight chains hold 852 and 853 flops (6,820 scan
flops, against the placement's chain report), release 1.1's 853 and 854
(6,825, against the ECO's chain report); both shift clean at 40 ns and keep
the table SRAMs' words. The views of both layouts passed every check. Release
1.1's LEF and SDC equal release 1.0's byte for byte; its netlists, SPEF
(wire capacitance 672.8, 600.7 and 528.6 pF against 646.9, 577.6 and 508.3),
timing models and GDS differ.

Cell growth of release 1.1 counts against the patched synthesis, whose
generated names differ from those of release 1.0's synthesis that the layout
keeps: 29,050 of its cells are found by name, 5,524 are counted as removed
or merged and 5,499 of the layout's as other added cells (59,095 um2). The
classes that the flow adds compare directly: tie cells 8,298 (release 1.0:
8,293), hold buffers 2,748 (2,746), repair buffers 7,406 (7,341), antenna
diodes 135 (112), clock tree 2,649 (2,649).

Release 1.0 and release 1.1
---------------------------

.. list-table:: Release 1.0 and release 1.1, both from this run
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
   * - Clock skew, sign-off (ns)
     - 0.450
     - 0.440
   * - Insertion delay and skew, slow (ns)
     - 2.406, 0.474
     - 2.413, 0.463
   * - Insertion delay, typical and fast (ns)
     - 1.583, 1.103
     - 1.589, 1.108
   * - Power at full load, typical corner (mW)
     - 31.900
     - 31.965
   * - Idle and quarter over full load
     - 4.8%, 33.7%
     - 4.8%, 33.8%
   * - Sign-off power, workload (mW)
     - 23.563
     - 23.605
   * - Gated flops
     - 99.96%
     - 99.96%
   * - Synthesis cells, registers
     - 34,394, 6,823
     - 34,574, 6,828
   * - Placed cells, cell area (um2)
     - 55,850, 997,869
     - 56,133, 1,003,017
   * - Utilization
     - 67.61%
     - 67.81%
   * - Wire length (m), vias
     - 3.544, 381,780
     - 3.641, 387,025
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 288, 28, 130, 376; 2,567
   * - Scan chains (flops)
     - 852 to 853
     - 853 to 854
   * - DRC markers, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The layout picture ``layout-1.1.png`` shows the final database of release
1.1 (``make picture BUILD=build/flood_window PICTURE_STAGE=final``).

Not run here, and open
----------------------

The CI command (``make ci``) was not run in this clone; its run on commit
2a58098 passed in 1,119 s. The sign-off's notes above stand as
limits of this run: the ``rtl`` equivalence is not a full proof on about 560
compare points, the DRC left out the kit's extra rules and density, and the
SRAMs are black boxes in LVS and DRC. Mutant 114 of the control logic
survives in both configurations, as in every earlier run. The README's open
list holds the rest.
