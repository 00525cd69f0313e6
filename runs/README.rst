Flow runs
=========

Each run of the physical-design flow that decided something has a record
beside this file. The figures are at the slow corner in mode ``func`` unless a
record says otherwise; before the clock tree the clock is ideal and the wires
are estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-1``
     - 2026-12-25
     - b7937f8
     - synthesis
     - -1.563 (no wires)
     - -9.2
     - n/a
     - n/a
     - n/a
     - 603,670
   * - ``place-1``
     - 2026-12-25
     - b7937f8
     - detailed placement
     - -2.412
     - -691.6
     - n/a
     - n/a
     - n/a
     - 817,469
   * - ``place-2``
     - 2026-12-25
     - 7c87784
     - detailed placement
     - -0.415
     - -2.9
     - n/a
     - n/a
     - n/a
     - 830,476
   * - ``place-3``
     - 2026-12-25
     - 3366474
     - detailed placement
     - -0.255
     - -2.4
     - n/a
     - n/a
     - n/a
     - 841,254
   * - ``review-1``
     - 2026-12-25
     - 7c87784
     - clock tree, global route
     - -0.638
     - -3.7
     - -0.003
     - 0
     - n/a
     - 968,922
   * - ``route-1``
     - 2026-12-25
     - 3366474
     - routed, GDS
     - -0.747
     - -76.2
     - -0.119
     - 0
     - 0
     - n/a
   * - ``place-4``
     - 2026-12-25
     - c448a72
     - detailed placement
     - -0.452
     - -1.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``route-2``
     - 2026-12-25
     - a1c8504
     - routed, GDS, sign-off
     - -0.756
     - -23.7
     - -0.002
     - 0
     - 0
     - 994,161
   * - ``eco-2``
     - 2026-12-26
     - 525a81a
     - one ECO round, GDS, sign-off
     - -0.489
     - -0.5
     - 0.040
     - 0
     - 0
     - 995,989
   * - ``eco-3``
     - 2026-12-26
     - 70055f5
     - two ECO rounds, GDS, sign-off
     - 0.157
     - 0
     - 0.040
     - 0
     - 0
     - 996,102
   * - ``tree-1``
     - 2026-12-26
     - 8377026
     - tree stage, seven trials on ``route-2``'s placement
     - -0.083 (trial 7, after repair)
     - n/a
     - 0.030
     - n/a
     - n/a
     - n/a
   * - ``antenna-1``
     - 2026-12-26
     - 4bd50c9
     - antenna repair and reroute on ``eco-3``'s database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
   * - ``repeat-1``
     - 2026-12-26
     - 21ad67c
     - global placement, three times
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``route-3``
     - 2026-12-26
     - 21ad67c
     - clean checkout to GDS, two ECO rounds, sign-off
     - -0.024
     - -0.02
     - 0.047
     - 0
     - 0
     - 997,902
   * - ``route-4``
     - 2026-12-26
     - 13521e7
     - clean checkout, stopped in the second ECO round
     - -1.095 (after the first ECO round)
     - n/a
     - 0.026
     - 0
     - 0 (router)
     - n/a
   * - ``route-5``
     - 2026-12-26
     - b50e768, sign-off at 0ca36a4
     - from ``route-4``'s placement to GDS, two ECO rounds, sign-off
     - 0.107
     - 0
     - 0.044
     - 0
     - 0
     - 1,000,451
   * - ``route-6``
     - 2026-12-26
     - 29fbba0
     - clean checkout to GDS, two ECO rounds, sign-off
     - 0.088
     - 0
     - 0.013
     - 0
     - 0
     - 999,076
   * - ``tree-2``
     - 2026-12-26
     - 29fbba0, trials at d5fa7c4
     - tree stage, two trials on ``route-6``'s placement
     - -0.117 (trial 1, after repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``route-7``
     - 2026-12-26
     - d5fa7c4
     - clean checkout to GDS, two ECO rounds, sign-off
     - 0.149
     - 0
     - 0.024
     - 0
     - 0
     - 997,869
   * - ``route-8``
     - 2026-12-26
     - 7547c97, sign-off at e62ce63
     - clean checkout to GDS; ``make signoff`` with ``--release``
     - 0.149
     - 0
     - 0.024
     - 0
     - 0
     - 997,869
   * - ``route-9``
     - 2026-12-26
     - 87db7a9
     - clean checkout to GDS; ``make signoff`` with ``--release``
     - 0.149
     - 0
     - 0.024
     - 0
     - 0
     - 997,869
   * - ``views-1``
     - 2026-12-26
     - 4b5c760
     - hand-off views of ``route-8``'s final database
     - 0.149
     - 0
     - 0.024
     - 0
     - 0
     - 997,869
   * - ``flood-1``
     - 2026-12-27
     - c7eda3f
     - trial of the flood window ECO on release 1.0's final database, to GDS; sign-off
     - 0.180
     - 0
     - 0.025
     - n/a
     - 0
     - 1,003,029
   * - ``flood-2``
     - 2026-12-27
     - f2f0367, sign-off at 5f392eb
     - flood window ECO on release 1.0's final database, to GDS; sign-off with ``--record``
     - 0.196
     - 0
     - 0.042
     - n/a
     - 0
     - 1,003,017
   * - ``release-1.1``
     - 2026-12-27
     - 2a58098
     - clean checkout to GDS, release 1.0 and the flood window ECO; ``make signoff`` with ``--release``
     - 0.196
     - 0
     - 0.042
     - n/a
     - 0
     - 1,003,017
   * - ``place-5``
     - 2026-12-27
     - 2e9f69d
     - detailed placement
     - -0.112
     - -0.8
     - n/a
     - 0
     - n/a
     - 812,205
   * - ``place-6``
     - 2026-12-27
     - 2e9922e
     - detailed placement
     - -0.082
     - -1.1
     - n/a
     - 0
     - n/a
     - 812,701
   * - ``extract-1``
     - 2026-12-27
     - 69fb6fc, trials at 1a7eebe and 6e66a33
     - ECO trials on release 1.0's routed database, sign-off timing
     - 0.055 (trial 2)
     - 0
     - 0.029
     - n/a
     - n/a
     - 997,737
   * - ``r12-1``
     - 2026-12-27
     - 7727d96, sign-off at 87e810a
     - release 1.2's flow to GDS, resumed from synthesis and placement; ``make signoff``
     - 0.069
     - 0
     - 0.044
     - 0
     - 0
     - 895,936
   * - ``r12-1-record``
     - 2026-12-27
     - 5025c36
     - sign-off with ``--record`` on ``r12-1``'s final database
     - 0.069
     - 0
     - 0.044
     - 0
     - 0
     - 895,936
   * - ``tree-3``
     - 2026-12-27
     - 7727d96, trials at 484df41
     - global route, the present flow and three trials on its first placement
     - -0.148 (trial 3)
     - -0.4
     - n/a
     - 0
     - n/a
     - n/a
   * - ``release-1.2``
     - 2026-12-27
     - ab87348
     - clean checkout to GDS; ``make signoff`` with ``--release``
     - 0.069
     - 0
     - 0.044
     - 0
     - 0
     - 895,936

The cell area counts every standard cell, fill aside. The figures of
``route-1``, ``route-2``, ``route-3``, ``route-6``, ``route-7``, ``eco-2``
and ``eco-3`` are the sign-off command's, with extracted parasitics; the overflow of the ECO runs is
that of ``route-2``, whose routed database they repaired. ``eco-1`` records
trials of the ECO stage outside make, ``tree-1`` trials of the tree stage (its
figures after the tree's repair, on placement estimates), ``antenna-1`` a
trial of antenna repair after the ECO's reroute, and ``repeat-1`` the
repeatability of global placement and synthesis. ``route-4`` was stopped in
its second ECO round; its figures are the ECO's. ``route-5`` built its layout
from ``route-4``'s placed database, and its figures are the sign-off
command's, run on that layout at a later commit. The DRC count of ``route-1``
is the router's, since the deck did not finish; the later ones are the
deck's. The figures of ``review-1`` are after the trial clock tree and its
repair, with a propagated clock and wires estimated from the placement; its
overflow is that of the global route that followed. ``route-6`` and ``route-7`` are
clean runs of ``make signoff`` from an empty build folder; the sign-off
command of ``route-7`` ran again alone on its database at the same commit,
after refusing ``--record`` beside ``--release``. ``route-8`` built the
layout again from a clean checkout, equal to ``route-7``'s byte for byte, and
ran the release sign-off on it. ``views-1`` wrote and checked the hand-off
views, with the new early and late timing models, on that database, whose
figures it repeats. ``route-9`` is the clean release run of release 1.0.1,
whose layout equals ``route-7``'s. ``flood-1`` is the trial of the flood
window ECO of release 1.1 on that layout, with the sign-off command's figures
before the ECO's goals were written, and ``flood-2`` the ECO as it now stands,
signed off; the ECO reroutes at detailed level only, so it has no overflow of
its own. ``release-1.1`` is the clean release run of release 1.1: it built
release 1.0's layout, equal to ``route-7``'s, and the ECO on it, equal to
``flood-2``'s, and signed off both; its row gives release 1.1's figures.
``r12-1`` is the first full build of release 1.2's flow; its figures are
the sign-off command's, which passed every group but the record.
``r12-1-record`` renewed the record from that database (SIGNOFF PASS, record
not applicable while it is written).
``release-1.2`` is the clean release run of release 1.2: it built ``r12-1``'s
databases again byte for byte and gave SIGNOFF PASS with ``--release``; its
row gives release 1.2's figures.
``extract-1`` compares the ECO's timing with the
sign-off's on the final databases of ``release-1.1`` and records two trials
of the corrected ECO on release 1.0's routed database; its figures are the
sign-off command's on the second trial's database, with ``--only
parasitics,timing``. ``tree-2`` records two
trials of the tree stage. ``place-5`` shares the tie cells and ``place-6``
orders the scan chains by clock gate, both judged at placement against the
flow of commit a40f8ad; their overflow comes from a global route of the
placed database outside make. ``tree-3`` pulls the registers of each clock gate
towards the middle of their bank after global placement; its figures are those
of trial 3, the committed code, after the repair at global route, beside the
present flow's -0.041 ns on the same first placement. The layout picture ``place-2.png`` shows the
placement of ``place-2``, ``layout.png`` the final database of
``route-7``, ``layout-1.1.png`` that of release 1.1 (``release-1.1``), and
``layout-r12-1.png`` that of ``r12-1``. ``signoff.csv`` holds the sign-off command's main figures of
``route-7``, written by its ``--record`` option.
