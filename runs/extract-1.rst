Run extract-1: the ECO's timing against the sign-off's
======================================================

The repair rounds after routing read setup about 0.17 ns and hold about
0.015 ns worse than the sign-off (``route-6``, ``route-7``). This run found
the cause on the final databases of release 1.0 and release 1.1 from the build
of ``release-1.1``, with the sign-off command's own SPEFs, scripts and reports
of that run, and then tried the corrected ECO twice on release 1.0's routed
database. Every OpenROAD session ran on four cores of their own.

Cause
-----

The parasitics are not the cause. Both extractions read the same rules,
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` of the kit, which the
flow platform's ``rcx_patterns.rules`` equals byte for byte, with the same via
resistances. The sign-off extracts once and writes the
slow and fast SPEF with a ``*C_UNIT`` of 1.12 and 0.88 pF, where the flow
scales ground and coupling capacitance with ``adjust_rc``. Value by value,
the flow's typical SPEF of each final database equals the sign-off's, and
its slow and fast SPEF equal the sign-off's times their unit within 1e-5
(the last written digit), resistances unchanged. Both read the coupling as
grounded. Constraints, derates (the constraints' 5% early and late), OCV with
reconvergence pessimism removed, propagated clocks and the recovery, removal
and clock-gating checks are the same in both.

The standard-cell Liberty differs. The sign-off times the standard cells with
the flow platform's views (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision
0.1.3), the flow with the kit's (``libs.ref/sg13g2_stdcell/lib``, revision
0.1.4). Both take the kit's SRAM views. Revision 0.1.4 gives 193 input pins a
``rise_capacitance_range`` and ``fall_capacitance_range`` (a median 9 to 11%
below and above the nominal value) where 0.1.3 repeats the nominal, and
OpenSTA takes the ends of the range as the late and early pin loads. The data
and launch clock of a setup check therefore see the larger loads and the
capture clock the smaller ones, and a hold check the reverse. The kit's views
with the range lines deleted (a run-time copy, at the slow and fast corners)
agree with the sign-off within 0.0002 ns at every endpoint, so the few table
entries in which the revisions differ do not count. The difference is not a
constant, as the worst paths of release 1.0 show (slack in ns)::

    check            start to end                                               sign-off  before   after
    setup func slow  input_stage.config_packet[253] to table_ram2.pin_gate        0.1486   0.0744  0.1486
    setup func slow  table_ram0.read_data[3] to likelihood_engine.partial[13]     0.1975  -0.0169  0.1975
    setup func slow  likelihood_engine.result_scatter to result_stage.doi1[2]     0.2279  -0.0138  0.2279
    hold func fast   flood_ram1.pin_address[1] to flood_ram1.memory/A_ADDR[1]    0.0239   0.0087  0.0239
    hold func fast   result_stage.energy[4] to likelihood_engine.current[361]/SCD 0.0527   0.0216  0.0527

Over every endpoint of release 1.0 at func slow, the flow read setup 0.002 to
0.330 ns worse than the sign-off (median 0.042, and 0.074 to 0.242 on the 100
tightest endpoints), and hold 0.001 to 0.120 ns worse. With the platform's
views, one corner a session and the sign-off's order of reading, every
endpoint of both databases agrees within 0.0003 ns in both modes.

A second, smaller difference is in the order of reading. The constraints pick
the register nearest the mean clock arrival as the reference pin of the port
delays when they are read. The ECO read them before any parasitics, which
moved port endpoints by up to 0.029 ns. Read after the SPEFs, and with the
SPEFs read once more after them as the sign-off does, three corners in one
session agree with the sign-off within 0.0008 ns at every endpoint. The
corners need no sessions of their own for the repair, since the constraints
have no generated clock.

Fix
---

``flow/eco.tcl`` reads the platform's standard-cell views
(``use_signoff_libraries`` in ``flow/eco_procs.tcl``) and reads the constraints between two reads of the
SPEFs, in both steps of each round. ``make timing_table`` times each mode and
corner in a session of its own, with the same views and order, and with
``TABLE_SIGNOFF`` set to a sign-off output folder it puts each worst setup
and hold beside the sign-off's figure from its ``report.json``. It fails when
a difference exceeds 0.03 ns, a figure or a row is missing, a line is unread
or the sign-off read another database.

Worst slack (ns) from ``make timing_table`` at a40f8ad (before) and with the
fix (after), on each final database with its own ECO's SPEFs, against the
sign-off of ``release-1.1``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.0 setup: sign-off, before, after
     - Release 1.0 hold
     - Release 1.1 setup
     - Release 1.1 hold
   * - func, slow
     - 0.149, -0.017, 0.149
     - 0.131, 0.105, 0.131
     - 0.196, -0.009, 0.196
     - 0.188, 0.145, 0.188
   * - func, typ
     - 1.312, 1.310, 1.312
     - 0.064, 0.044, 0.064
     - 1.302, 1.300, 1.302
     - 0.098, 0.074, 0.098
   * - func, fast
     - 1.548, 1.546, 1.548
     - 0.024, 0.009, 0.024
     - 1.543, 1.541, 1.543
     - 0.042, 0.023, 0.042
   * - shift, slow
     - 17.779, 17.681, 17.779
     - 0.201, 0.158, 0.201
     - 17.791, 17.699, 17.791
     - 0.191, 0.145, 0.191
   * - shift, typ
     - 20.156, 20.087, 20.156
     - 0.107, 0.074, 0.107
     - 20.162, 20.095, 20.162
     - 0.107, 0.074, 0.107
   * - shift, fast
     - 21.506, 21.453, 21.506
     - 0.048, 0.022, 0.048
     - 21.508, 21.456, 21.508
     - 0.047, 0.023, 0.047

Before the fix the differences reached -0.166 and -0.205 ns in setup and
-0.043 and -0.046 ns in hold. After it, both tables end in::

    PASS setup and hold within 0.03 ns of the sign-off's in .../signoff-full at every corner in both modes

The check was seen to fail on three bad inputs: the typical SPEF given for
every corner (``FAIL setup func slow: flow 0.349 ns, sign-off 0.149 ns`` and
two more, ``FLW-0133``), a ``report.json`` without the figure
``hold_slack_shift_fast_1p32V_m40C_ns`` (``FLW-0133``), and release 1.1's
database against release 1.0's sign-off folder (``FLW-0132``). An unread row
stops it too (``FLW-0130``).

ECO trials
----------

Both trials ran the two rounds of ``make eco`` (the recipe's commands with
``BUILD`` set) and ``flow/finish.tcl`` on a copy of release 1.0's routed
database, then ``signoff run --only parasitics,timing`` on a copy of the
configuration whose files name the trial's database, and ``make
timing_table`` against that output. ``route-7`` is the ECO of release 1.0 on
the same routed database with the kit's views, a setup margin of 0.1 ns and a
hold margin of 0.02 ns. The trials take 0.04 ns of hold margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup margin (ns)
     - Endpoints to repair, round 1 and 2
     - Cells resized, pins swapped
     - Hold buffers
     - Repaired, then after the reroute, round 1 and 2 (ns)
     - Sign-off setup / hold (ns)
   * - ``route-7``
     - 0.1 (about 0.27 as the sign-off reads)
     - 246, 15
     - 64, 88
     - 4
     - +0.101 to -0.026, +0.067 to -0.017 (kit views)
     - +0.149 / +0.024
   * - Trial 1
     - 0.03
     - 86, 11
     - 22, 19
     - 0
     - +0.039 to -0.047, +0.033 to -0.064
     - -0.064 / +0.046
   * - Trial 2
     - 0.16
     - 154, 15
     - 46, 42
     - 0
     - +0.163 to +0.078, +0.162 to +0.055
     - +0.055 / +0.029

Each round reroutes the nets of every changed or moved cell and every net at
an SRAM or a port pin, and the new wires took back 0.08 to 0.13 ns of the
repaired setup on the worst path in each round of both runs (in trial 1
through ``flood_unit3``'s select fanout to ``flood_ram3.pin_data``). A setup
margin of the extraction's agreement alone therefore failed the sign-off by
0.064 ns, in exactly the figure that the ECO's own extraction gave. The
margin is now that agreement plus the largest such shortfall, 0.16 ns.
Trial 2 ended at +0.055 ns of setup (``input_stage.config_packet[239]`` to
``output_queue.out_data[7]``) and +0.029 ns of hold, on
``flood_ram1.pin_address[1]`` to the SRAM's ``A_ADDR[1]`` at the fast corner,
the path of release 1.0's worst hold (+0.024 ns). No round found a hold miss
below 0.04 ns, and the last reroute of that SRAM pin net took 0.018 ns of it.
The ECO added 85 cells and 1,061 um2 (``route-7``: 82 cells, 1,194 um2),
997,737 um2 in all.

``make timing_table`` on trial 2's final database and SPEFs, against its own
sign-off output::

    mode   corner setup_flow    signoff difference  hold_flow    signoff difference
    func   slow        0.055      0.055     +0.000      0.146      0.146     -0.000
    func   typ         1.309      1.309     -0.000      0.072      0.072     +0.000
    func   fast        1.546      1.546     -0.000      0.029      0.029     -0.000
    shift  slow       17.617     17.617     -0.000      0.196      0.196     +0.000
    shift  typ        20.061     20.061     -0.000      0.112      0.112     +0.000
    shift  fast       21.449     21.449     -0.000      0.048      0.048     +0.000
    PASS setup and hold within 0.03 ns of the sign-off's in .../eco-2/signoff at every corner in both modes

Trial 1's table passed likewise, with -0.064 ns of setup in both columns at
func slow.

Not changed, not checked
------------------------

The stages before the ECO still time with the kit's views. On release 1.0's
tree-stage database with the placement's wire estimates, the kit's views read
setup at the slow corner 0.119 ns worse (-0.007 against +0.112 ns) and hold
0.031 to 0.038 ns worse than the platform's, so the tree stage and the repair
at global route also work against a stricter figure than the one judged.
Reading the platform's views in ``read_libraries`` of ``flow/setup.tcl``
would change every stage from synthesis on and was not tried. The timing
models of ``make views``, ``make clock_check`` and ``make power`` also read
the kit's views.

Within a repair session the reference register of the port delays stays the
one picked on the routed SPEFs, also for the report after the round's own
extraction; the next round's extraction and ``make timing_table`` pick it
again. The trials' layouts were not checked for DRC, LVS or antennas by the
sign-off, and no layout of the present RTL was built with the fix.
