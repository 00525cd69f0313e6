place-5: shared tie cells
=========================

Release 1.1 holds 8,298 tie cells, about 60,200 um2 and 6% of the
standard-cell area. Nearly all of them drive the ``RESET_B`` pin of a scan
flop, which the block never uses, and ``repair_tie_fanout`` in the floorplan
gives every tied pin a tie of its own. At commit 2e9f69d the global step of
``flow/placement.tcl`` shares them once the cells are placed and while the
fences stand (``flow/ties.tcl``). The tied pins of each polarity and region
are grouped from west to east, each group round its first free pin with the
nearest free pins, the farthest dropped until every pin is within 35 um of
the group's tie, and a group that is not full is then dissolved into its
neighbours where its pins fit. The tie nearest the middle of each group is
kept, moved to the median of the group's ties, and the others are removed.

The run was ``taskset -c 0-3 make place THREADS=4`` on the netlist of the
present RTL (sha256 1be2237d...), with synthesis taken from the flow's build
at commit a40f8ad. The floorplan at four threads equals that build's byte for
byte (400ad741...), and after global placement the 6,825 scan flops stand
exactly where they stand in that build's global placement at eight threads,
so the comparison below differs in the ties alone. Global placement took 10
minutes and the detailed step 17.

::

   Shared ties: 8298 ties before, 7135 removed, 1163 left.
   tied pins 8298, largest fanout 8 (limit 8)
   farthest pin 35.0 um from its tie (limit 35.0), widest net 107.7 um half-perimeter

Of the 1,163 ties, 860 drive eight pins and 111 seven; 49 drive a single pin
that fitted no group within reach. The flood unit
regions hold 62 ties or 61 each, the logic band 918. The grouping was tried
on the present flow's global placement, whose flops stand where this run's
do, at three reaches before the run: 1,257 ties at 30 um,
1,163 at 35 um and 1,138 at 40 um. Plain halving of the pin set, the first
trial, gave 2,006 ties at 30 um.

.. list-table:: Placement of the present flow (commit a40f8ad) and place-5
   :header-rows: 1

   * - Figure
     - a40f8ad
     - place-5
   * - Tie cells
     - 8,298
     - 1,163
   * - Standard cells after the detailed step
     - 49,967, 863,988 um2
     - 42,832, 812,205 um2
   * - Tie area
     - 60,224 um2
     - 8,441 um2
   * - Cells and SRAMs over the core
     - 62.4%
     - 60.4%
   * - Global route overflow on the placed database
     - 0
     - 0
   * - Global route wire length
     - 4,159,065 um
     - 4,221,295 um
   * - Usage of Metal1, Metal2, Metal3
     - 44.1%, 58.3%, 53.9%
     - 50.5%, 58.5%, 54.1%
   * - Tie nets on Metal1 and Metal2 alone (global route guides)
     - 6,956 of 8,298
     - 213 of 1,163
   * - Setup WNS, TNS (slow, ``func``, ideal clock)
     - -0.112 ns, -0.996 ns (39 endpoints)
     - -0.112 ns, -0.823 ns (35 endpoints)
   * - Average and largest move in legalization
     - 3.0 um, 70.9 um
     - 2.6 um, 70.9 um

The check in ``report_ties`` stopped with error FLW-72 on three copies of
the shared global placement broken on purpose in a scratch script: a ninth pin
on a full tie, a flood unit's pin on a logic band tie, and a tie moved 100 um
from its pins.

The global route was run on each placed database alone, with the layer
adjustments of ``flow/routing.tcl``, in a scratch script; it is not a stage of
make. The worst path at placement is the same in both runs
(``table_ram2.memory_enable_reg``). ``make check_floorplan early scan_shift``
passed: 22 floorplan checks, SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing, and eight chains of 853 and 854 flops shifting clean. The
same 12 pins break the fanout limit in the timing report at placement in both
runs, three in each flood unit, and none of them is a tie.

Two weaknesses were found. First, the detailed step moves the read registers
that lie more than 100 um from their SRAM pin back to it after the ties are
shared. In this run 47 registers moved and their pins were left up to 551 um
from their tie (54 pins beyond 35 um). Commit f30a91e lets such pins join a
tie of their region with room within 35 um, or new ties of their own; on this
placement that joins 9 pins and adds 15 ties, 1,177 in all. Second, most tie
nets no longer stay on Metal1 and Metal2 at global route: 858 use Metal3 and
92 reach Metal4 or Metal5. Metal1 is horizontal and derated by 80% for the
router, and the eight pins of a tie span two or more flop widths (18 um each)
across the rows, so the router takes Metal3 for the horizontal part. A
weighting of the grouping towards columns narrowed the median horizontal span
only from 31 to 23 um at about the same count (1,190 ties), in a trial outside
the flow, and was not taken. Legalization also moves ties and pins after the reach is checked,
so on the placed database 155 pins other than the read registers lie beyond
35 um of their tie, the farthest 53 um. The sign-off's fanout check and the
detailed route of the tie nets were not run.
