Design review
=============

The plan of the block was reviewed against the requirements before design
work, by working concrete cases through it. Each row gives the failing case,
its severity, the fix taken into the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two increments of one block three cycles apart. The younger one's read
       falls in the cycle of the older one's write on the single-port SRAM.
       For another word it is never read and a wrong word is written back. For
       the same word the forwarding select comes after the older increment has
       left, so a count is lost.
     - serious
     - The port serves the write first. A younger increment to another word
       waits one cycle in a one-entry buffer. One to the same word skips its
       read and takes the older one's new word from a forwarding register held
       until its third cycle.
     - ``flood``: increments three cycles apart to the same and to other
       words, two apart after a wait, a counter at saturation, every touched
       map word read back.
   * - 2
     - Two events accepted in consecutive cycles after idle. Nothing holds the
       second while the dividers work on the first, so its flood increment is
       lost.
     - moderate
     - The front-end stage that feeds the Anger unit holds while the dividers
       are busy, and ``in_ready`` follows.
     - ``flood``: burst of back-to-back events after idle, every flood count
       read back.
   * - 3
     - ``out_ready`` taken only into a register. The output stage cannot tell
       in the same cycle that a beat moved, so it duplicates or drops beats.
     - moderate
     - ``in_valid`` and ``out_ready`` drive only the load enables of the input
       register and of the output register and queue, through at most two gate
       levels.
     - ``backpressure`` with ``out_ready`` changing every cycle; the 3.6 ns
       budget timed on that path in mode ``func``.
   * - 4
     - A two-crystal event with peaks at channels 0 and 15. Operands loaded
       once per event score the second scan with the first sub-event's
       mantissas.
     - minor
     - The lane operands load once per scan, at the edge that loads the scan's
       first table word.
     - ``double``: two-crystal events back to back with single events, with
       far-apart peaks.
   * - 5
     - ``rst_n`` falls less than a nanosecond before an edge with a beat
       offered and a flood write due. An asynchronous clear moves ``A_MEN``
       inside its setup window and drops ``in_ready`` while the digitizer
       samples it.
     - serious
     - Every register is reset synchronously from the synchronizer (see row
       14), so nothing changes between edges. The ports and SRAM enables close
       at a stated edge, one edge before the rest of the logic is cleared.
     - ``reset``: reset at random phases in mid-traffic and during table and
       flood writes, with memory words read back afterwards.
   * - 6
     - Reset between the two beats of a record. The packetizer takes the next
       record's first beat as the cut record's second beat and stays
       misframed.
     - moderate
     - Every beat carries its kind. Reset cuts a partly sent record and drops
       packets that have no record or response yet.
     - ``reset``: reset between the beats of a record, then a packet in the
       first cycle after release.
   * - 7
     - ``out_ready`` held low with a queue of two records. A scan started
       against occupancy alone reaches a full queue about 40 cycles later and
       its record is lost.
     - moderate
     - A credit for a record's two beats is taken at scan start and returned
       when each beat leaves.
     - ``backpressure``: ``out_ready`` held low until ``in_ready`` falls, then
       released, every record checked.
   * - 8
     - Scan shift after the tables were loaded. Shifted bits on ``A_MEN`` and
       ``A_WEN`` write random words.
     - minor
     - The SRAM wrapper holds ``A_MEN`` low while ``test_mode`` is high.
     - ``scripts/scan_shift.py``: all eight chains shifted on the placed
       netlist, every word of the four table SRAMs read back after shifting.
   * - 9
     - All sixteen energies zero, or all equal. The sum has no leading one, the
       dividers divide by zero, and equal peaks leave the distance tie
       undefined.
     - minor
     - Channel ties go to the lower index, a distance tie to the first peak,
       and a zero-sum event gets a fixed record and no flood increment.
     - ``directed``: zero sum, all equal, equal peaks, equidistant channels,
       full-scale energies.
   * - 10
     - A flood unit with its read registers, hold cells and ties needs about
       half of a 50 um channel that also carries 346 SRAM pins. 40 um channels
       between SRAMs are known to fail global route on this kit.
     - moderate
     - Flood channels 80 um high, logic band about 830 um.
     - Global route of the first placement, overflow in the channels and
       middle gaps.
   * - 11
     - The farthest sinks are 2.2 mm of wire from the clock pin. With
       repeaters every 200 um, a gate and a leaf level, the tree reaches about
       2.57 ns with derate, and 3.5 ns at 100 um spacing.
     - moderate
     - Large trunk buffers every 300 to 400 um on Metal5 or TopMetal1, one
       gate per SRAM strip, a trial tree at 2.4 ns or less.
     - Trial clock tree on the first placement (3.04 ns, ``review-1``), then
       the tree of ``route-1`` with gates at the centre of their registers
       (2.655 ns, skew 0.392 ns).
   * - 12
     - With 10% free-running flops, their clock pins and leaf buffers and the
       ungated SRAM clock branches, idle power is about 18% of full load.
     - moderate
     - At most 2% of flops run free, and the SRAM clocks are gated by their
       access enables.
     - Idle, quarter-rate and full-load power from the placed netlist.
   * - 13
     - SRAM inputs need 0.34 to 0.42 ns of hold at the fast corner and about
       1.0 ns at the slow one, about 830 delay cells that no budget counted.
     - minor
     - The cells are counted in the area estimate and the channel sizing.
     - Hold repair count after the first clock tree.

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A table write is in its SRAM cycle when ``rst_n`` falls mid-cycle. An
       asynchronous clear of the address and data registers, while the enable
       registers wait for an edge, writes zeros to word 0 or samples a moving
       address. The ports have the same window: ``in_ready`` still high lets an
       event into logic in reset, and ``out_valid`` still high shows a cleared
       ``out_data``.
     - serious
     - No register has an asynchronous clear. ``rst_n`` is synchronized on
       assertion and release, the ports and SRAM enables close one edge ahead
       of the rest of the logic, and the minimum reset is three clock edges.
     - ``reset``: resets at random phases during table and flood writes, with
       written and sentinel words (word 0 among them) read back after
       release.

       ``ready_reset``: minimum resets with ``in_valid`` low and ``in_ready``
       high after random traffic, the ports closed from A + 2 and a packet
       taken at R + 4.
   * - 15
     - A two-crystal event of sum 4500 split 2400 and 2100, each with a 40%
       peak. Normalized by the whole event's shift of 5, the larger
       sub-event's peak of 960 gives a mantissa of 30, class 0 against a
       threshold of 45, and a fine DOI bin of 0. By its own sum the mantissa
       is 60, class 1, and a valid bin.
     - serious
     - Each sub-event is normalized by the leading one of its own sum before
       its DOI class, its scan and its fine DOI bin. The extra stage uses one
       of the spare latency cycles.
     - ``directed``: the split event of the case; model unit test of the
       shifts.
   * - 16
     - Row 0 reads 900, 600, 350, 100 and a threshold of 250. The largest
       channel outside the peak's neighbours, 350, is only the shoulder of one
       light spot, yet it splits the event. With a real second hit of 300 at
       channel 15, the shoulder is still taken and both sub-event energies are
       wrong.
     - moderate
     - A second-peak candidate must be a local peak (no larger neighbour, an
       equal neighbour losing to the lower index).
     - ``directed``: both cases; model unit test of the candidate rule.
   * - 17
     - Scan test left by lowering ``test_mode`` and ``scan_en`` with
       ``rst_n`` high, right after a shift. The SRAM enable registers are scan
       flops and still hold pattern bits, so the first functional edge writes
       a table word (word 88 of RAM 1 in the shift simulation).
     - moderate
     - Scan test is left through a reset: ``rst_n`` low, with ``scan_en``
       low, for at least three edges while ``test_mode`` is still high. The
       interface manual and the integration notes state it.
     - ``scripts/scan_shift.py`` leaves scan test that way and reads every
       table word back.

Findings on the gated clock tree
--------------------------------

The tree with one hub per unit and a control gate in every unit was reviewed
against the clock sections of the specification, on the tree stage and on
the routed and final layouts of one flow run at commit 21ad67c.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A flood increment that ``flood_unit1`` issues from the Anger unit's
       registers reaches the enable of the control gate of ``flood_ram1``,
       1,750 um away. The gate's clock arrives 0.93 ns before that of the
       launching register, because the gated tree and the balancing delay
       sit below the gate, and the control gate's enable has one OR level
       more than the pin gate fed by the same request. Setup misses by
       0.138 ns at the slow corner in mode ``func`` after both ECO rounds.
       Before repair the control gate of ``table_ram2`` is the worst
       endpoint of the block at -1.645 ns.
     - serious
     - The balancing delay cells of the SRAM control and pin gates (one
       ``sg13g2_dlygate4sd3_1`` or ``sg13g2_dlygate4sd1_1`` each, 0.25 to
       0.7 ns) move to the gate's clock input, where they add 28 always-on
       cells, about 0.14 mW. The control gate's enable is formed as the
       request ORed with a term of registers alone, so that the request
       passes one gate level. The first part is in the flow from commit
       d5fa7c4 (run ``tree-2``: worst enable before repair -1.533 to
       -1.163 ns, 22 cells, 0.10 mW); the second, an RTL change, is not
       made.
     - Setup of every clock-gate enable at the slow corner in modes ``func``
       and ``shift`` on the final layout, in the sign-off timing.
   * - 19
     - The tree stage places the gates of each unit at its hub, and
       ``clock_tree_synthesis`` then moves every gate to the centre of its
       own tree. On the final layout 72 of the 111 gates stand more than
       50 um from their hub, 34 more than 200 um, and
       ``likelihood_engine.strips[3]`` 652 um. The hub buffers drive
       5,979 um of always-on wire, and the log line that reports the gates
       at their hubs is taken before the move.
     - moderate
     - The gates return to their hubs after ``clock_tree_synthesis``, and the
       nets from each gate to its tree are repaired, or the specification
       states where the builder leaves the gates and what the hub wire
       costs. The return was tried in run ``tree-2``: every gate within
       28 um of its hub, but the latest arrival rose to 2.901 ns, over the
       2.7 ns limit, so the specification states where the gates stay.
     - A report in the tree stage of each gate's distance from its hub,
       which fails above a stated bound.
   * - 20
     - Balancing uses the placement's wire estimates. Routing moves the
       register clock arrivals by -0.222 to +0.121 ns, so the skew grows
       from 0.310 ns at the tree stage to 0.480 ns on the final layout and
       the insertion delay reaches 2.541 ns, 0.12 ns and 0.16 ns inside the
       limits. The root, trunk and branch nets carry 35% to 45% coupling
       capacitance on default rules, and no crosstalk delay is analysed.
       Between units the common clock path ends at the trunk or a branch, so
       5% OCV on about 1.6 ns of uncommon clock path on each side costs a
       setup path between units about 0.15 ns (``result_stage.doi1``,
       -0.162 ns at the slow corner, +0.303 ns without OCV).
     - moderate
     - A balancing pass on the parasitics of global routing, hubs that
       exchange critical paths under one branch, and a non-default rule with
       double spacing on the always-on nets.
     - ``make clock_check`` on the final layout, and setup of the paths
       between units at the slow corner in the sign-off timing.
   * - 21
     - Balancing is done at the slow corner only. At the fast corner the
       skew is 0.284 ns of 1.157 ns insertion delay (25%, against 19% at
       the slow corner), because cell and wire delay scale differently
       between corners and the trees differ in their share of each. The
       SRAM clocks lead their pin registers by 0.03 to 0.17 ns at the slow
       corner and by 0.01 to 0.06 ns at the fast one.
     - minor
     - None needed, since hold is repaired at the fast corner and no skew
       target applies there.
     - ``make clock_check``, table of every corner and mode.
   * - 22
     - The SRAM clocks and read registers aimed 0.15 ns early take 0.069 ns
       of the 0.310 ns skew at the tree stage. The table reads into the
       engine still miss setup (-0.306 ns before repair, -0.016 ns on the
       final layout at ``likelihood_engine.partial[142]``), and the lead
       costs hold on paths from the read registers (-0.060 ns at the fast
       corner before repair). SRAM read setup keeps 0.914 ns, write setup
       4.8 ns in mode ``func``, and SRAM pin hold 0.028 ns at the fast
       corner after repair (-0.331 ns before).
     - minor
     - None in the tree. The lead is kept, and the 0.016 ns left on the
       read path into the engine stays with the ECO's setup misses.
     - Groups ``sram_read`` and ``sram_write`` and the engine's setup in the
       sign-off timing at both corners.
   * - 23
     - The scan chains follow placement order and cross hubs. Before repair
       236 scan hops fail hold at the fast corner (worst -0.109 ns, 222 of
       them between units). Repair adds 2,772 buffers at the tree stage,
       152 after global routing and 6 in the ECO rounds. On the final layout
       the worst hold is 0.021 ns in ``func`` and ``shift``, and 74 hops
       between units are within 0.05 ns.
     - minor
     - Chains stitched by gate within placement order, so that most hops
       share one gate and its clock path.
     - Hold at the fast corner in mode ``shift`` in the sign-off timing, and
       ``scripts/scan_shift.py`` on the final netlist.

Findings on release 1.1
-----------------------

The plan of release 1.1, the flood energy gate made as a functional ECO on
release 1.0's final layout, was reviewed in the same way. The gate's function
is given in the specification, section Flood energy gate, and the findings
concern the ECO. The review of the plan numbers them 14 to 16; here they follow the
rows above as 24 to 26.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The ECO destroys the wires of the nets it touches and runs the
       detailed router on release 1.0's layout. Every net at an SRAM or port
       pin is rerouted with them, because the router cannot read back its own
       off-grid jogs there (3,112 nets in run ``antenna-1``). A goal on
       rerouted nets set from the touched nets alone fails, and the SRAM read
       nets, the tightest paths of the block (+0.149 ns at the sign-off of
       ``route-7``), move without repair.
     - serious
     - The ECO starts from the final database and routes as the repair
       rounds do. Setup and hold are repaired on everything that the
       rerouting moved, and the ECO's goals are set from a trial.
     - The trial ECO run ``flood-1`` on release 1.0's final database, with
       the count of rerouted nets and setup and hold before and after,
       recorded before the goals are written; the goals passed in ``flood-2``
       and ``release-1.1``.
   * - 25
     - A new flop hung on its bank gate's output net is clocked about 1.1 ns
       ahead of its bank, since that net is the root of the gate's own tree.
       Release 1.0's sinks arrive between 1.932 and 2.406 ns at the slow
       corner (``route-7``), so such a sink would take the skew past the
       0.6 ns limit. An early clock on the decision bit takes hold
       margin from its path into ``increment_valid``, and release 1.0's worst
       hold at the fast corner is +0.024 ns (``route-7``). A leaf net that
       already drives eight sinks would exceed the kit's fanout limit of 8
       with the new flop.
     - moderate
     - Each new flop goes on the nearest leaf net of its bank's tree that
       drives fewer than eight sinks, or on a new leaf buffer.
     - ``make clock_check`` on the ECO'd layout (insertion delay and skew at
       every corner), and the sign-off's fanout, slew and hold on the new
       sinks, in runs ``flood-2`` and ``release-1.1``.
   * - 26
     - Chains 0 to 3 hold 853 scan flops and chains 4 to 7 hold 852
       (``route-7``). Five new flops put into their nearest chains can leave
       two chains two flops apart, and the scan shift check would compare the
       traced chains with the placement stage's chain report, which lists
       release 1.0's lengths.
     - minor
     - The chains are chosen for balance first, one new flop to each of
       chains 4 to 7 and the fifth to the nearest chain, and the ECO writes
       its own chain report.
     - ``make scan_shift`` on the ECO'd netlist against the ECO's chain
       report, every chain within one flop, in runs ``flood-2`` and
       ``release-1.1``.

Findings on release 1.2
-----------------------

The plan of release 1.2, a new implementation of release 1.1's function with
the same outline and pins and with less power and area, was reviewed in the
same way, on the block as built at release 1.1. The review found the area and
power targets within reach, and tie sharing sound within the fanout limit. The
review of the release 1.2 plan numbers its findings 17 to 22; here they follow
the rows above as 27 to 32. Run ``r12-1`` is the first full build of release
1.2. Its ``make signoff`` passed every group of the sign-off but ``record``
and every project check that it runs, from ``make timing_table`` to
``make views``, and ``make cell_growth`` reported the added cells. A row is
covered by ``r12-1`` only where its check ran in that run and passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - SRAM input hold met by the clock. Before repair the worst hold at the
       SRAM pins is -1.05 ns at the slow corner and -0.331 ns at the fast
       one, with the SRAM clocks already 0.15 ns ahead. Clock delay grows
       about 2.2 times from the fast corner to the slow one, so the
       fast-corner hold alone needs about 0.72 ns more lead at the slow
       corner, past the 0.6 ns skew limit. Release 1.1's skew takes 0.463 ns
       of the limit, which leaves about 0.14 ns.
     - serious
     - The SRAM clocks and the read registers lead by 0.2 ns, within 0.04 ns
       and never later, and hold repair puts delay cells at the SRAM inputs
       for the rest.
     - The tree stage's report of the arrivals with the SRAM clock pins
       (skew 0.355 ns with and without them in run ``r12-1``, 0.339 and
       0.337 ns in the trial of commit 37d066e), the hold at each SRAM input
       before repair at both corners from the clock check script with
       ``CLOCK_CHECKS``, and ``make clock_check`` on the final layout, which
       counts the SRAM clock pins among the sinks at all corners.
       ``make clock_check`` passed in ``r12-1`` with 6,836 sinks, the eight
       SRAMs among them, and a skew of 0.481 ns at the slow corner. The
       clock check script with ``CLOCK_CHECKS`` on ``r12-1``'s tree-stage
       database (``CTS_STOP=tree``, a session of its own after the run) read
       the worst hold before repair at the SRAM inputs as -0.758 ns at the
       slow corner and -0.316 ns at the fast one (``flood_ram1``). After repair the sign-off's worst hold was
       +0.044 ns, at an SRAM input at the fast corner.
   * - 28
     - Tree-stage aim of 2.55 ns and 0.5 ns of skew. Release 1.0's tree
       reached 2.444 ns and 0.307 ns at the tree stage, and routing and
       repair widened the skew to 0.474 ns and moved arrivals by up to
       0.12 ns, so a 0.5 ns tree ends near 0.67 ns. The read, pin and lane
       registers stretch along a 784 um SRAM strip and cannot form a compact
       cluster. The path from a read register into
       ``likelihood_engine.partial`` (+0.149 ns at the sign-off of
       ``route-7``) failed by 0.405 ns in trial 6 of run ``tree-1``, whose
       read register clock came 0.17 ns after its capture.
     - serious
     - The tree stage aims at 2.5 ns or less and a skew of 0.35 ns or less.
       A leaf whose registers are all more than 0.25 ns ahead of the latest
       gets a delay at its input, so a bank along an SRAM strip keeps its
       near leaves late enough.
     - The tree stage's clock report, ``make clock_check`` on the final
       layout at every corner, and the setup of ``likelihood_engine.partial``
       at the slow corner in the sign-off. In run ``r12-1`` the tree stage
       reached 2.115 to 2.470 ns with a skew of 0.355 ns, 5 ps over the skew
       aim (trial of commit 37d066e: 2.170 to 2.507 ns, skew 0.337 ns, 7 ps
       over the insertion aim). ``make clock_check`` passed at 2.456 ns and
       0.481 ns at the slow corner, 0.126 ns wider than at the tree stage.
       The sign-off passed with the block's worst setup, +0.069 ns, on a path
       from ``table_ram0.read_data[17]_reg`` into
       ``likelihood_engine.partial[30]_reg``.
   * - 29
     - The 21 delay cells at the clock inputs of the SRAM wrappers' pin and
       control gates counted as gated, to move below the gates. A gate
       clocked up to 0.9 ns ahead of the register that launches its request
       loses the enable's cycle. Without them the worst enable before repair
       was -1.533 ns, against -1.163 ns with them (run ``tree-2``).
     - serious
     - The delays stay at the gates' clock inputs on the always-on tree. If
       they have to change, the RTL change that removes the control gate's
       extra OR level is made first. That change is not made.
     - Setup of every clock-gate enable at the slow corner in modes ``func``
       and ``shift``, at the tree stage (clock check script with
       ``CLOCK_CHECKS``) and in the sign-off. In the trial of commit 37d066e
       these gates took 41 delay cells at their clock inputs, against 21 in
       ``route-7``, and the worst enable after the stage's repair was
       -0.152 ns (``table_ram2.pin_gate``), against -0.019 ns with release
       1.1's flow on the same placement. On ``r12-1``'s tree-stage database
       (``CTS_STOP=tree``, checked after the run) the clock check script with
       ``CLOCK_CHECKS`` read the worst enable before repair at the slow corner
       as -1.006 ns in mode ``func`` (``table_ram0.pin_gate``, release 1.0:
       -0.994 ns) and +18.656 ns in mode ``shift``; the tree stage's repair
       left -0.028 ns at the same enable. The sign-off passed with no setup
       below +0.069 ns in mode ``func`` or +17.572 ns in mode ``shift`` at the
       slow corner.
   * - 30
     - The record renewed by the release run. ``--release`` holds the main
       figures within 2% of the record, release 1.2's area target of
       930,000 um2 lies about 7% below release 1.0's 997,869 um2, and the
       command refuses ``--record`` with ``--release``.
     - moderate
     - The record is renewed by a separate sign-off run with ``--record``
       on release 1.2's database, and committed before the clean release
       run.
     - The release run's ``record`` group. In run ``r12-1``, which was not a
       release run, the group failed as the case expects, on the cell area
       (895,940 um2 against 997,870 um2 recorded) and the power (19.551 mW
       against 23.563 mW). Run ``r12-1-record`` then renewed the record
       from that database with ``--record`` (SIGNOFF PASS), before any
       release run. In the release run ``release-1.2`` the ``record``
       group passed, 19 of 19 figures within the record.
   * - 31
     - Hold margins cut to the measured difference between the flow's
       extraction and the sign-off's (0.015 ns). Repair stops short of its
       own margin (0.02 ns left +0.009 ns in ``route-7``), so a fast-corner
       path that the flow reads 0.03 ns optimistic ends near -0.026 ns.
       Release 1.1's worst hold at sign-off is +0.042 ns.
     - moderate
     - The hold margin stays at 0.04 ns at the tree stage and in the repair
       rounds, and at 0.05 ns after global routing. Only the setup margin of
       the repair rounds follows the agreement with the sign-off (0.03 ns,
       and 0.13 ns for what the reroute takes back).
     - ``make timing_table`` with ``TABLE_SIGNOFF`` on the final database,
       against the sign-off's hold at every corner in both modes, which fails
       on a difference over 0.03 ns. On release 1.0's and 1.1's final
       databases it agreed within 0.0005 ns (commit 69fb6fc).
       ``make signoff`` runs it, and in run ``r12-1`` it passed with every
       difference printed as 0.000 ns. The worst hold there was +0.044 ns, at
       the fast corner in mode ``func``.
   * - 32
     - About 1,000 ties, fewer than the 1,038 that 8,298 pins need at eight
       each. A tie also cannot serve pins in two exclusive flood regions.
     - minor
     - 1,040 to 1,200 ties, each driving at most eight pins of one placement
       region within 35 um, checked by the flow after each sharing step.
     - The flow's tie check, seen to stop on three broken copies in run
       ``place-5``, and the tie count at placement: 1,163 ties in
       ``place-5`` and 1,177 in ``place-6``, and the sign-off's fanout check
       and the tie count of ``make cell_growth`` on the final layout. In run
       ``r12-1`` the tie check passed at both sharing steps, with 1,157 and
       then 1,170 ties. The sign-off's fanout check passed, but its worst
       fanout was 4 (``fanout37278/X``) while ties of the final netlist drive
       eight pins (``net1207``, for one), so it does not see the tie nets.
       ``make cell_growth`` counted 1,170 ties (8,491 um2) on the final
       layout, inside the 1,040 to 1,200 of the fix, so the row is covered
       but for the fanout of the tie nets at sign-off.
