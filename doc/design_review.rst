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
     - Scan test is left through a reset: ``rst_n`` low for at least three
       edges while ``test_mode`` is still high. The interface manual and the
       integration notes state it.
     - ``scripts/scan_shift.py`` leaves scan test that way and reads every
       table word back.
