Run release-1.2: release 1.2 from a clean checkout
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone at commit
ab87348 with an empty build folder, not resumed, started at 14:34 UTC with
eight threads on four cores, on twelve from 14:45 and on fifteen from 14:58:
release 1.2's layout to GDS (66 minutes), then the sign-off command with
``--release`` and the project's checks (25 minutes); 91 minutes in all
(``/usr/bin/time``: 1:30:53, at most 5.9 GB resident). The make target ended
with status 0.

Layout
------

Every database and netlist equals ``r12-1``'s byte for byte (sha256, first
16 digits), so the layout that ``r12-1`` built and ``r12-1-record`` recorded
repeats from a clean build::

    crystal_processor/synth/crystal_processor.v          1be2237d9d04743d
    crystal_processor/floorplan/crystal_processor.odb    c93239fcc4d76dc5
    crystal_processor/place/global.odb                   65cabf4b20b7bff0
    crystal_processor/place/crystal_processor.odb        9e9fa80e20ff5040
    crystal_processor/cts/crystal_processor.odb          6e0779aaf38b2400
    crystal_processor/route/global.odb                   b1a9b32689ee19d0
    crystal_processor/route/crystal_processor.odb        ec4b1f7d7dff7a5f
    crystal_processor/eco/round1.odb                     5fc89465444e6e93
    crystal_processor/final/crystal_processor.odb        cd22bee8b4b59a80
    crystal_processor/final/crystal_processor.v          da95e2626c96fea3
    crystal_processor/final/crystal_processor.def        1dea7a853ced8fab

The GDS differs from ``r12-1``'s in its bytes, as a newly written stream does;
the view check compares it with the final DEF.

Release sign-off
----------------

::

    signoff run signoff/crystal_processor.toml -j 8 --out build/signoff/full --release
    PASS  bench        15 of 15 items passed, 14 s
    PASS  slack        30 of 30 items passed, 110 s
    PASS  power        3 of 3 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 389 s
    PASS  rtl          7 of 7 items passed, 476 s
    PASS  lvs          10 of 10 items passed, 482 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of ``r12-1``: setup +0.069 ns, hold +0.044 ns,
895,936 um2, wire 3.493 m, 19.551 mW, and the record's 19 figures equal to
``runs/signoff.csv`` as ``r12-1-record`` wrote it. The notes of the command
say what it did not do, as in ``r12-1``: the equivalence of RTL and synthesis
rests 558 of 22,305 compare points on 20,000 random cycles, with ``scan_en``
and ``test_mode`` at 0; the DRC leaves out density and the kit's extra rules;
the SRAMs are black boxes in LVS and DRC; the control mutant 114 survives.

Project checks
--------------

Every project check passed, with the figures of ``r12-1``::

    PASS setup and hold within 0.03 ns of the sign-off's in build/signoff/full at every corner in both modes
    PASS, reset mutants, 14 s
    PASS, 14 of 14 flood mutants killed, 53 s
    PASS reset X-check, 0.8 s
    PASS gated share 99.96% (at least 90%)
    PASS idle over full load: 7.2% (limit 15%)
    PASS quarter over full load: 37.2% (limit 40%)
    PASS 8 chains of 853 to 854 flops shift at 40 ns, and the table SRAMs keep their words, 64 s
    PASS insertion delay slow func: 2.456 ns (at most 2.7 ns)
    PASS skew slow func: 0.481 ns (at most 0.6 ns)
    PASS utilization 63.66% (at most 70%)
    PASS 0 TopMetal2 shapes in the GDS
    PASS pins of build/crystal_processor/views/crystal_processor.lef against doc/release_1.1_pins.txt
    PASS views: every check

``make power`` read 23.421 mW at full load, with the clock network at 6.901
mW (always-on 1.399, gates 0.342, gated buffers 5.160), and ``make
cell_growth`` 1,170 ties, 1,984 clock tree cells, 2,439 hold buffers and
6,998 repair buffers. The table of release 1.2's figures against release
1.1's is in ``runs/r12-1.rst``; this run repeats every figure of it.

Release 1.2 meets its three targets: standard-cell power at full load 23.42
mW (at most 29.0 mW), clock network 6.90 mW (at most 11.5 mW) and
standard-cell area 895,936 um2 (at most 930,000 um2).
