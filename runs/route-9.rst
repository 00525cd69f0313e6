Run route-9: release 1.0.1 from a clean checkout
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone at commit
87db7a9 with an empty build folder, not resumed, on eight cores (155 minutes:
the layout 124, the sign-off command and the project's checks 31). The
commit changes the hand-off timing models, their check, the bench and the
documents since release 1.0, and no RTL, constraint or input of a layout
stage.

Layout
------

Every database and netlist equals that of ``route-8`` and ``route-7`` byte
for byte (sha256, first 16 digits)::

    synth/crystal_processor.v        0316810f9019407f
    floorplan/crystal_processor.odb  b4b432fb89d0d823
    place/crystal_processor.odb      b0445a0cc97b423a
    cts/crystal_processor.odb        67d86dfc09cd64e1
    route/crystal_processor.odb      d2f49b72b2e4c9a5
    final/crystal_processor.odb      bdd622c0a504b8a2
    final/crystal_processor.v        eb265e8269aea858
    final/crystal_processor.def      e25d3df590da9b9d

Release sign-off
----------------

::

    PASS  bench        14 of 14 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  slack        30 of 30 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 462 s
    PASS  drc          3 of 3 items passed, 625 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every main figure equals ``runs/signoff.csv`` (setup +0.149 ns, hold +0.024
ns, 997,869 um2, wire 3.544 m, 23.563 mW, the four bench figures 32, 64, 47
and 79), which is unchanged. The bench ran eleven runs, ``ready_reset``
among them. Coverage: lines 100% (571 of 571), branches 99.02% (202 of 204,
the two missed in the reset synchronizer's test bypass). Mutants: 30 of 30
caught overall, 19 of 20 in control, with the flood unit's third valid bit
(mutant 114) the one survivor, as before. The sign-off's draw holds no mutant
of the input stage's enable.

Project checks
--------------

Every check passed and the target ended without error: reset four-state,
gated flops 99.96%, idle 4.8% and quarter 33.7% of full load, scan shift
through eight chains of 852 and 853 flops, insertion 2.406 ns and skew 0.474
ns, utilization 67.61%, no TopMetal2, every view. ``make reset_mutants``::

    unmutated: ready_reset passed (0.22 s)
    unmutated: reset passed (0.15 s)
    mutant port (... | !in_ready | !core_rst_n;): killed by ready_reset -- ready_reset:
      cycle 6648, ...: in_ready 1, out_valid 0 after edge 6648 of a reset
    mutant core (... | !in_ready | !port_rst_n;): survives ready_reset, reset
    mutant core: proved equivalent to the RTL, 452 cells, every input and register state
    mutant both (... | !in_ready;): killed by ready_reset -- (the same message)
    PASS, reset mutants, 21 s

On the bench of release 1.0, which has no ``ready_reset``, the same check
failed with all three copies passing the ``reset`` run.

Timing models
-------------

The twelve models equal those of ``views-1`` byte for byte. The view check
before (release 1.0's model of the corner read as both models of mode func)
and after, at the fast corner::

    before  out_valid    earliest      1.2237     1.2593       35.6  out_valid
            out_data[*]  earliest      1.0021     1.0368       34.7  out_data[59]
            in_ready     earliest      1.1660     1.1958       29.8  in_ready
            FAIL ... in mode func at the fast corner: 66 misses.
    after   out_valid    earliest      1.2237     1.2234       -0.3  out_valid
            out_data[*]  earliest      1.0273     1.0266       -0.7  out_data[52]
            in_ready     earliest      1.1660     1.1658       -0.2  in_ready
            PASS Liberty ..._func_fast_late.lib and ..._func_fast_early.lib ... at the fast corner

(The worst bit is the one with the largest difference, so the rows name
different bits before and after.) In mode shift the earliest ``scan_out``
lies within 0.7 ps of the block at every corner (3.1062 against 3.1055 ns at
the slow corner).
