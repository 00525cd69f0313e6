Run r12-1: first full build of release 1.2
==========================================

``make finish THREADS=8`` on eight cores, with every stage input as at
commit 7727d96 (the placement started at 47cd6b3, whose placement inputs are
the same, and no later commit of this run changes a stage input); then
``make signoff THREADS=8`` at commit 87e810a on the same build folder,
without ``--release``. The RTL is release
1.1's, with the flood energy gate in the tree; its synthesis equals release
1.1's patched synthesis byte for byte (sha256 1be2237d9d04743d). The build
was resumed from that synthesis, so this is not the clean release run. The
make target ended with status 2, from the sign-off's ``record`` group alone.

What changed against release 1.1's flow:

- the signal pins are placed from release 1.1's pin table and kept fixed;
- ties are shared after global placement, at most eight pins of one region
  within 35 um (``place-5``, ``place-6``);
- the scan chains take each clock gate's flops whole (``place-6``);
- every stage after synthesis times the standard cells with the flow
  platform's Liberty, which the sign-off reads (``extract-1``);
- the gated trees are built by the project's script, with one balancing
  delay at each root, in place of the tree builder;
- the repair rounds take a setup margin of 0.16 ns and a hold margin of
  0.04 ns, and ``make signoff`` sets the flow's worst slacks beside the
  sign-off's.

Stages
------

Times are with other runs beside this one on the machine::

    place    global 19 min, detailed 14 min; setup -0.049 ns, TNS -0.436 ns
             (release 1.0: -0.112 ns at the same step with the kit's Liberty);
             1,170 ties after the read registers moved back
    cts      5 min; insertion 2.115 to 2.470 ns, skew 0.355 ns (slow, estimated);
             1,238 leaf and 239 upper buffers, 148 root and 284 leaf delays,
             75 always-on cells; 2,395 hold buffers and 36 rebuffers;
             after repair setup -0.028 ns, hold +0.042 ns
    groute   3 min; overflow 0; setup -0.646 ns before repair, -0.041 ns after
             (release 1.0: -0.608 and -0.328 ns)
    route    20 min; 0 violations
    eco      round 1 routed -0.527 / +0.022 ns, repaired +0.042 / +0.042 ns
             (3,112 nets routed again); round 2 final +0.069 / +0.044 ns

The tree stage was written again alone from this run's placement
(``CTS_STOP=tree``, the same code) and measured with the clock check script
and ``CLOCK_CHECKS``, one corner and mode a session, wires estimated from
the placement::

    corner  insertion (ns)   skew (ns)  worst enable before repair, func / shift (ns)  SRAM input hold before repair (ns)
    slow    2.115 to 2.470   0.355      -1.006 (table_ram0.pin_gate) / +18.656         -0.758 (flood_ram1)
    typ     1.475 to 1.814   0.339      +1.445 / +20.368                               -0.464
    fast    1.095 to 1.416   0.321      +2.067 / +21.462                               -0.316

Release 1.0's tree stage read -0.994 ns at the worst enable and about
-1.05 and -0.331 ns at the SRAM inputs at the slow and fast corners.

The flow's last reading equals the sign-off's (``make timing_table``)::

    mode   corner setup_flow    signoff difference  hold_flow    signoff difference
    func   slow        0.069      0.069     +0.000      0.186      0.186     -0.000
    func   typ         1.153      1.153     +0.000      0.095      0.095     -0.000
    func   fast        1.461      1.461     -0.000      0.044      0.044     +0.000
    shift  slow       17.572     17.572     +0.000      0.245      0.245     +0.000
    shift  typ        20.052     20.052     +0.000      0.137      0.137     -0.000
    shift  fast       21.452     21.452     +0.000      0.068      0.068     -0.000
    PASS setup and hold within 0.03 ns of the sign-off's in build/signoff/full at every corner in both modes

Sign-off
--------

Every group passed but ``record``, which still holds release 1.0's figures::

    PASS  drc          3 of 3 items passed, 2061 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 8.9594e+05, recorded as 9.9787e+05 (within 2e+04)
            fail power_mw: 19.551, recorded as 23.563 (within 0.471)
    SIGNOFF FAIL crystal_processor (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record was renewed from this database by a sign-off run of its own,
``signoff run signoff/crystal_processor.toml -j 4 --record`` (run
``r12-1-record``, 4 cores, its DRC 2,655 s), as the design review's finding
on the record asks, before any release run::

    SIGNOFF PASS crystal_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds release 1.2's figures for the block
(895,936 um2, 19.551 mW, setup +0.069 ns, hold +0.044 ns, wire 3.493 m,
34,574 synthesized cells, 28,270 timed endpoints). Its rows of the flood
window configuration are release 1.1's, which no configuration of the tree
reads any more.

Project checks
--------------

Every project check of ``make signoff`` passed: reset mutants, 14 of 14
flood mutants killed, four-state reset, gated share 99.96%, power ratios,
scan shift (eight chains of 853 and 854 flops), clock check, layout check,
every view with the pin check against release 1.1's pin table, and cell
growth.

.. list-table:: Release 1.2's targets and figures against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1``)
     - ``r12-1``
     - Target
   * - Standard-cell power at full load, typical corner (``make power``)
     - 31.97 mW
     - 23.42 mW
     - at most 29.0 mW
   * - Clock network at full load (always-on, gates, gated buffers)
     - 14.38 mW (1.266, 0.356, 12.755)
     - 6.90 mW (1.399, 0.342, 5.160)
     - at most 11.5 mW
   * - Standard-cell area, sign-off ``cell_area_um2``
     - 1,003,017 um2
     - 895,936 um2
     - at most 930,000 um2
   * - Quarter rate and idle over full load
     - 33.8%, 4.8%
     - 37.2% (8.70 mW), 7.2% (1.68 mW)
     - at most 40%, 15%
   * - Register clock pins (flop internal), full load
     - 10.04 mW
     - 10.03 mW
     -
   * - Sign-off power, clock power (its own figures)
     - 23.605, 7.993 mW
     - 19.551, 4.372 mW
     -
   * - Placed cells, utilization
     - 56,133, 67.81%
     - 47,603, 63.66%
     -
   * - Wire length, wire capacitance at the slow corner
     - 3.641 m, 672.8 pF
     - 3.493 m, 642.4 pF
     -
   * - Setup, func: slow, typ, fast (ns)
     - +0.196, +1.302, +1.543
     - +0.069, +1.153, +1.461
     - at least 0
   * - Setup, shift: slow, typ, fast (ns)
     - +17.791, +20.162, +21.509
     - +17.572, +20.052, +21.452
     - at least 0
   * - Hold, func: slow, typ, fast (ns)
     - +0.188, +0.098, +0.042
     - +0.186, +0.095, +0.044
     - at least 0
   * - Hold, shift: slow, typ, fast (ns)
     - +0.191, +0.107, +0.047
     - +0.245, +0.137, +0.068
     - at least 0
   * - Insertion and skew, slow (``make clock_check``)
     - 1.950 to 2.413 ns, 0.463 ns
     - 1.975 to 2.456 ns, 0.481 ns
     - at most 2.7 ns, 0.6 ns
   * - Insertion and skew, typical
     - 1.280 to 1.589 ns, 0.309 ns
     - 1.263 to 1.588 ns, 0.325 ns
     - as above
   * - Insertion and skew, fast
     - 0.874 to 1.108 ns, 0.234 ns
     - 0.855 to 1.101 ns, 0.246 ns
     - as above
   * - Sign-off skew, clock-pin slew (typical)
     - 0.440 ns, 69.4 ps
     - 0.459 ns, 58.9 ps
     - at most 0.6 ns, 150 ps

Cells added from synthesis to the final layout (``make cell_growth``), against
release 1.0's layout, whose classes release 1.1 keeps but for the ECO's 288
added cells (release 1.1's own cell growth counts against its patched
synthesis, whose generated names differ)::

    class                 release 1.0 (route-7)         r12-1
                          cells     area_um2       cells     area_um2
    tie cells              8293       60,187        1170        8,491
    clock tree             2649       80,371        1984       39,002
    hold buffers           2746       44,841        2439       39,828
    port buffers            340        3,112         340        3,112
    repair buffers         7341       83,571        6998       77,413
    antenna diodes          112          610         123          670
    cells without physical 55738     997,260       47480      895,267

The input stage's quarter-rate power stays at 0.73 mW against 0.08 mW at
full load, as in release 1.1. Isolating ``in_data`` at the port would take
that down and cost about 235 gates on the input path, but it saves nothing
at full load, where the three targets are measured, and the quarter-rate
ratio is met (37.2% of 40%), so the RTL is not changed.

What this run did not show
--------------------------

- It was resumed from the synthesis and placement of the same inputs, not
  built from an empty folder, and it is not the release run.
- The tree stage missed its own aims where routing then widened the skew:
  0.355 ns at the tree stage (aim 0.35 ns) and 0.481 ns on the final layout
  at the slow corner, against release 1.1's 0.463 ns. Each gate's registers
  are not placed together; the large banks span 1,000 to 1,600 um.
- 41 delay cells stay at the clock inputs of the SRAM wrappers' pin and
  control gates (21 in release 1.1), so the always-on tree takes 1.40 mW
  against 1.27 mW; the RTL change that removes the control gate's extra OR
  level was not made.
- Setup at the slow corner is +0.069 ns, less than release 1.1's +0.196 ns,
  because the repair now works to the sign-off's own figure.
