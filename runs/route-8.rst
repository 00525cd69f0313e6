Run route-8: the layout again from a clean checkout, and make signoff --release
=============================================================================

``make finish THREADS=8`` in a fresh clone at commit 7547c97 with an empty
build folder (112 minutes, on seven cores), whose inputs of every layout
stage equal those of d5fa7c4 (the commits between change records, documents
and the project's check scripts only). The same checkout was then moved to
commit e62ce63, which again changes no input of a layout stage, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there: make found every stage
up to date, and ran the sign-off command with ``--release`` and every project
check.

Repeatability
-------------

Every database and netlist that the layout stages wrote equals that of
``route-7`` byte for byte (sha256, first 16 digits)::

    synth/crystal_processor.v        0316810f9019407f
    floorplan/crystal_processor.odb  b4b432fb89d0d823
    place/global.odb                 3596a0fd11dba5e8
    place/crystal_processor.odb      b0445a0cc97b423a
    cts/crystal_processor.odb        67d86dfc09cd64e1
    route/crystal_processor.odb      d2f49b72b2e4c9a5
    eco/crystal_processor.odb        bdd622c0a504b8a2
    final/crystal_processor.odb      bdd622c0a504b8a2
    final/crystal_processor.v        eb265e8269aea858
    final/crystal_processor.def      e25d3df590da9b9d

The SPEF files differ only in their ``*DATE`` line, and the GDS files only in
the time stamps of their 232 library and structure records (equal once those
are zeroed: 5f32215e1c3bf09c). The ECO's slack figures of every round are
equal to ``route-7``'s.

Release sign-off
----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` at e62ce63 on that
database, 24 minutes, every part passed and the target ended without error::

    PASS  slack        30 of 30 items passed, 107 s
    PASS  drc          3 of 3 items passed, 617 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crystal_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off's figures equal ``route-7``'s (setup +0.149 ns, hold +0.024 ns,
997,869 um2, wire 3.544 m, 23.563 mW), and so did every project check: reset
four-state, gated flops 99.96%, idle 4.8% and quarter 33.7% of full load,
scan shift through eight chains of 852 and 853 flops, insertion 2.406 ns and
skew 0.474 ns at the slow corner, utilization 67.61%, no TopMetal2, every
check of ``make views``, and the cell growth of ``route-7``.

This is not one make run from an empty build folder at one commit: the
layout was built at 7547c97 and the sign-off ran at e62ce63, commits whose
layout-stage inputs are equal; the equal databases of ``route-7`` and this run
are the evidence that a clean run at e62ce63 gives this layout.
