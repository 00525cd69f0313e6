Crystal processor specification
===============================

The crystal processor takes digitized light-sharing events from four PET
detector blocks, finds the crystal in which each gamma interacted, splits
inter-crystal scatter into two sub-events, and sends one record per event to
the coincidence packetizer. It also counts one 32x32 Anger flood map per block.
Each block is an 8x8 LYSO crystal array read by a 4x4 SiPM array through light
sharing.

The block is one flat hardened macro in IHP SG13G2, clocked at 140 MHz
(7.14 ns), with eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. Ports, packet
and beat formats, registers and ordering rules are in the interface manual.
This document defines the arithmetic, the pipeline, the memories, clocking,
reset, scan, the floorplan, the power grid and the clock tree, and the flow
that builds the layout.

Event processing
----------------

Let e[c] be the 12-bit energy of channel c (0 to 15), at row ``c / 4`` and
column ``c mod 4`` of the SiPM grid. Two channels are neighbours when they
differ by at most one in both row and column. All arithmetic is unsigned and
exact unless stated.

Sum, peak and mantissas
~~~~~~~~~~~~~~~~~~~~~~~

The event energy E is the 16-bit sum of all e[c]. An event with E = 0 gives
the fixed zero record of the interface manual and nothing below applies to it.

The peak p is the channel with the largest energy, the lower index winning a
tie. With L the position of the leading one of E (``floor(log2 E)``), the shift
is s = max(L - 7, 0), and the mantissa of channel c is m[c] = e[c] >> s, which
always fits in 8 bits. The DOI class is 1 when m[p] is at or above the block's
DOI threshold, else 0.

Second peak
~~~~~~~~~~~

A channel c is a local peak when every neighbour n of c has e[n] < e[c], or
e[n] = e[c] and n > c. The candidates are the local peaks that are neither p
nor a neighbour of p. The second peak q is the candidate with the largest
energy, the lower index winning a tie. The event is a two-crystal event when q
exists and e[q] is above the block's scatter threshold.

Scatter split
~~~~~~~~~~~~~

In a two-crystal event each channel goes to the peak at the smaller squared
grid distance. A tie goes to the larger peak, which is always p since p is the
largest channel. Sub-event 1 holds p and its channels, sub-event 2 holds q and
its channels. Each sub-event k has its own energies e_k[c] (e[c] for its own
channels, 0 for the others), its own energy E_k, its own shift s_k from the
leading one of E_k, and its own mantissas m_k[c] = e_k[c] >> s_k. Its peak
mantissa is m_1[p] or m_2[q], and its DOI class compares that mantissa with the
DOI threshold. E_1 + E_2 = E, and both are above zero.

A single-crystal event is scanned once, with m[c] and the class of p. A
two-crystal event is scanned twice, first with sub-event 1, then with
sub-event 2.

Likelihood search
~~~~~~~~~~~~~~~~~

A scan reads the 32 table words {block, class, pair} for pair 0 to 31. Crystal
k = 2 pair + lane uses the log fractions f_k[j] (7 bits) of its lane, as laid
out in the interface manual. Its score is

   S_k = sum over j of m[j] f_k[j]

a 19-bit value. The winner is the crystal with the lowest score, the lower
index winning a tie.

Fine DOI bin
~~~~~~~~~~~~

With the winner's DOI offset o and slope g (both 8-bit) and the scanned peak
mantissa m, let t = m - o. The fine DOI bin is 0 when t <= 0, else
min(7, (t g) >> 8).

Energy window
~~~~~~~~~~~~~

The window flag is 1 when window low <= E <= window high, using the event
energy E for single-crystal and two-crystal events alike, since the
photopeak belongs to the whole gamma. It is 0 for a zero-sum event.

Record
~~~~~~

A single-crystal event reports its winner. A two-crystal event reports the
sub-event with the larger energy, sub-event 1 on a tie, in the first beat, and
the other sub-event's crystal, DOI bin and energy in the second beat.

Anger position and flood map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every event with E above zero, the Anger numerators are
NX = sum of e[c] (c mod 4) and NY = sum of e[c] (c / 4). The X bin is
min(31, floor(32 NX / (3 E))), and the Y bin likewise from NY. Both use the
whole event, also for a two-crystal event. When the block's flood window bit
is 0, the event increments counter (X, Y) of its block's flood map, which
stops at 0xFFFF. When the bit is 1, only an event with a window flag of 1
does (section Flood energy gate).

Pipeline
--------

.. list-table:: Latency budget at two lanes
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register
     - 1
   * - Front end, scatter split and sub-event normalization
     - 6
   * - Table address, SRAM access, read register
     - 2
   * - Multiply and pair sums under each SRAM, SRAM sums, lane sums and lane compare
     - 3
   * - Running-best update, for each of 32 pairs
     - 32
   * - Fine DOI, record assembly, output register
     - 3
   * - Single-crystal event (limit 48)
     - 47
   * - Two-crystal event, with the 32 cycles of the second scan (limit 81)
     - 79

No sixteen-operand sum is made in one cycle, because an adder tree of that
size takes about 5.5 ns at the slow corner. The front end registers four row
sums and adds them in its second stage, and forms sub-event 2's energy from
four masked row sums and sub-event 1's as the difference. The Anger unit
registers its row terms before the numerators, and the engine registers sums
of two products under each SRAM before the SRAM's total.

Latency counts from the edge of the input transfer to the edge after which
``out_valid`` is high with the record's first beat, with an empty engine and
``out_ready`` high. Zero-sum events and configuration packets are not scanned,
and their latency is free apart from the ordering rules. A flood clear's
response leaves at least 256 cycles after its packet.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``input_stage``
     - Input register loaded on a transfer, packet decode, events to the front end, configuration packets to the configuration unit
   * - Front end
     - ``front_end``
     - Sum, peak, mantissas, local peaks and second peak, DOI class, scatter split and sub-event normalization
   * - Anger unit
     - ``anger_unit``
     - Row terms, numerators and two iterative radix-4 dividers, one event every third cycle, and the flood energy gate
   * - Event queue
     - ``event_queue``
     - Two entries between the front end and the engine
   * - Likelihood engine
     - ``likelihood_engine``
     - Table addresses, two lanes of sixteen 8x7 multipliers and adder trees, lane compare, running best
   * - Result stage
     - ``result_stage``
     - Fine DOI bins, sub-event choice, record assembly
   * - Output queue
     - ``output_queue``
     - Beats in stream order, credits, output register
   * - Flood unit
     - ``flood_unit``
     - One per block, read-modify-write of the flood map with forwarding
   * - Configuration unit
     - ``config_unit``
     - Registers, table and flood map access, ordering against events

Throughput
~~~~~~~~~~

The engine scores one crystal pair per cycle and starts the next scan in the
cycle after the last pair of the previous one, so a stream of single-crystal
events leaves one record every 32 cycles (4.375 M events per second at
140 MHz) and a stream of two-crystal events one every 64 cycles. The front
end and the Anger unit take one event every third cycle, so increments of one
block can come three cycles apart, and the input register takes one packet
every second cycle.

Credits
~~~~~~~

The output queue holds eight beats. A credit counter starts at eight. The
engine takes two credits when it starts the first scan of an event, and the
configuration unit one when it executes a packet. A credit returns when its
beat leaves on ``out_data``. A record in the engine or the result stage is
therefore always counted, and a scan never stalls on a full queue. When
``out_ready`` stays low the queue fills, the engine stops starting scans, the
event queue and the front end fill, and ``in_ready`` falls.

Flood energy gate
~~~~~~~~~~~~~~~~~

Each block has a flood window bit, bit 31 of its register 0, which restricts
the block's flood map to events inside its energy window. The Anger unit
decides whether an event is counted at the edge where its dividers load the
event (``numerator_valid`` high), and takes the decision from registers only:

* the event energy E, held in ``row_total``,
* the block's ``window_low`` and ``window_high``, selected by ``row_block``,
* the block's ``flood_window`` bit.

The event is counted when ``flood_window`` is 0, or when
``window_low`` <= E <= ``window_high``. This is the comparison that gives the
record's window flag in the front end (section Energy window), on the same
energy and the same registers, since a configuration packet runs only with
the datapath drained. Zero-sum events do not reach the Anger unit and are
never counted.

The decision is stored in ``flood_count``, which loads with the divider's
``block`` register and travels with it through the division. It qualifies
the increment at its source register: at the end of ``step`` 3,
``increment_valid`` is set only when ``flood_count`` is 1. An event that is
not counted still takes the dividers for its three cycles and still loads the
increment's block and bin registers, so the Anger unit's throughput does not
depend on the bit, but the flood unit sees no increment. No logic level is
added on the increment wires that run from the Anger unit to the flood
channels. The control gate of the Anger unit needs no enable term for the
gate, because ``increment_valid`` can rise only while ``step`` is 3.

The gate is a 4:1 select of the window registers, two 16-bit comparisons and a
few gates. It adds 180 cells to the synthesized netlist, five of them flops
(34,574 cells against release 1.0's 34,394, run ``release-1.1``). A read of
register 0 returns the block's bit in bit 31.

.. list-table:: Flops of the flood energy gate
   :header-rows: 1

   * - Flops
     - Module
     - Clock gate
     - Reset
   * - ``registers[b].flood``, one for each block b
     - ``config_unit``
     - ``registers[b].threshold_gate``, the register-0 gate of the block
     - 0
   * - ``flood_count``
     - ``anger_unit``
     - ``divider_gate``
     - none, loaded with each event

The bench run ``flood_window`` writes and reads back the bit beside the other
fields of register 0, and counts events at both edges of the window and just
outside them in every block, with the bit at 1 and at 0. It sends two-crystal
events under windows placed at their sub-event energies, where only the whole
event's energy may decide the count, sends groups of counted and gated events
back to back on one flood word in every order, and interleaves blocks with
different bits and windows. Register writes between events, zero-sum events
and random traffic follow, and two resets in mid-traffic with the bit at 1,
after which the bit must read 0 and every event must be counted under a narrow
window. ``make flood_mutants`` builds the bench on 14 named mutants of the
gate (in the decision, its timing, its block select, the window edges, the
read-back, the write and the reset value) and fails unless a bench run kills
every one of them. It runs in ``make ci`` and in ``make signoff``.

Memories
--------

Every SRAM is behind the wrapper ``sram_256x64``. It registers the address,
data, mask and enables at the SRAM pins, registers every ``A_DOUT`` bit at its
pin with no logic in between, ties ``A_BIST_EN`` and the BIST inputs low and
``A_DLY`` high, drives ``A_MEN`` only in cycles that access the memory, and
holds it low while ``test_mode`` is high, so that scan patterns never write a
memory. The SRAM's clock and the registers of the wrapper are gated by their
access enables. A request's address, data and enables are loaded into the
pin registers at one edge, the SRAM acts at the next, and the read data is in
the wrapper's read register after the edge after that.

The four table SRAMs are read together as one 256-bit word. Each feeds eight
multipliers of one lane. They are written and read singly by configuration
packets, only while no event is in the datapath.

Flood unit
~~~~~~~~~~

An increment reads its word in its first cycle, registers the read data in its
second, selects the forwarded word and adds one with saturation in its third,
and writes the word back from the registers at the SRAM pins, with the bit mask
of the one counter, in its fourth. The write data carries the new count in
all four counter fields, since the mask admits only the one counter, and the
full updated word goes only to the forwarding register. Increments of one block come at least three
cycles apart, because the Anger unit takes one event every third cycle.

The SRAM has one port, and a write is served before a read in the same cycle.
A younger increment whose read falls in the cycle of an older one's write is
handled as follows.

* To another word, it waits one cycle in a one-entry buffer and reads after the
  write. A following increment then comes two cycles after it at the least.
* To the same word as an older increment still in flight, it skips the read
  and takes the older one's new word, which is held in a forwarding register
  until the younger one's third cycle.

Configuration reads, writes and clears of a map are made only while no
increment is in flight.

Reset
-----

``rst_n`` passes through the wrapper ``reset_sync``, a two-stage synchronizer
followed by one more register, all without a reset of their own. Every other
register that has a reset takes it synchronously. The port handshake
registers (``in_ready``, ``out_valid``) and the SRAM enable registers are
cleared from the second stage, one edge ahead of the rest of the logic, which
is cleared from the third register, and both leave reset at the same edge. The
edges are given in the interface manual, section Reset. The ports thus close
before the logic behind them is cleared, and no SRAM input changes between
clock edges, so a reset can never write a word that no request addressed.
Datapath registers that only carry operands have no reset, since they are
loaded before they are used.

The minimum reset length is three rising edges of ``clk`` with ``rst_n`` low.
One cleared edge empties every pipeline, queue and flood unit and the
configuration unit (including a flood clear in progress), because all of them
are cleared synchronously at once. In scan test, ``test_mode`` bypasses the
synchronizer so that ``rst_n`` drives the reset directly, and the synchronizer
registers are kept out of the scan chains.

Clocks, gating and isolation
----------------------------

Every register bank is clocked through the wrapper ``clock_gate`` around
``sg13g2_slgcp_1``, whose test enable is ``scan_en``. Gates sit at pipeline
stage or register bank level, so that the tree keeps one gating level. Every
data register loads only in cycles with work.

The control flops of a unit (valid bits, state, pointers and credits) sit
behind a gate of their own, ``control_gate``, whose enable is the OR of the
signals that can change them and of the unit's resets. A term is taken from a
register wherever one can stand in for it. The reset terms keep every
register with a synchronous reset clocked while the reset is applied. While
the enable is low, the next value of every flop behind the gate must equal its
present value, and each unit asserts this in simulation.

.. list-table:: Control gates
   :header-rows: 1

   * - Module
     - Enable terms besides the resets
   * - ``input_stage``
     - ``in_valid``, ``packet_valid``, ``in_ready`` low
   * - ``front_end``
     - ``event_valid``, any stage valid, ``descriptor_valid``, ``anger_pending``
   * - ``anger_unit``
     - ``anger_valid``, ``numerator_valid``, ``step`` not zero, ``increment_valid``
   * - ``event_queue``
     - ``push_valid``, an entry held
   * - ``likelihood_engine``
     - ``descriptor_valid``, ``scanning``, any token valid, ``finish_scan``, ``finish_event``
   * - ``result_stage``
     - ``result_valid``, ``doi_valid``, ``record_valid``
   * - ``output_queue``
     - ``record_valid``, ``response_valid``, both credit takes, ``out_valid``, a beat queued
   * - ``config_unit``
     - ``config_valid``, ``drained``, a state other than idle, a table access in flight, ``flood_access_done``
   * - ``flood_unit``
     - ``increment_valid``, ``waiting_valid``, the four stage valid bits, ``access_valid``, a word access in flight
   * - ``sram_256x64``
     - ``request``, ``memory_enable``, ``read_capture``

Only the input stage takes a primary input into its enable, because no
register tells it that a packet is coming. The credit takes, ``access_valid``
and the SRAM request are start decisions that other units make in the same
cycle, and each already drives the enable of another gate (the engine's event
register, the configuration unit's held word, the SRAM pin registers).

At most 2% of the flops may run free. Only the three synchronizer flops do.

.. list-table:: Free-running flops
   :header-rows: 1

   * - Flops
     - Reason
   * - ``reset_synchronizer`` ``first_stage``, ``second_stage``, ``third_stage``
     - They must follow ``rst_n`` while every gate may be closed, and the reset
       terms of the enables come from them. Scan leaves them out.

Operands are isolated by holding them. Every arithmetic unit takes its
operands from registers that load only with valid work, so an idle
multiplier, adder tree, divider or comparator sees no toggles. The mantissa
operands of the lanes load at the edge that loads the scan's first table word,
and change once per scan. No gates are added on the SRAM-to-multiplier path.

Scan
----

Scan flops replace every flop but the synchronizer's in the floorplan stage.
After global placement they are stitched into eight chains balanced within one
flop, between ``scan_in[i]`` and ``scan_out[i]``, and shifted at 25 MHz with
``test_mode`` and ``scan_en`` high. Each chain ends in an AND with
``test_mode``, which holds ``scan_out`` low in functional mode.

The chains are ordered by clock gate, so that a shift path stays inside one
gated tree and its hold depends on the skew of that tree alone. The flops
behind one gate form a cluster, which the chains take whole. From the clock
pin on, the next cluster is the one whose centre is nearest the last flop
taken. Inside a cluster the path starts at the flop nearest that point and
goes on to the nearest flop left, and 2-opt then exchanges any two hops for a
shorter pair until none is left. The sequence is cut into eight chains whose
lengths differ by one flop at most. A shift path passes from one gated tree
to another only where a cluster ends.

Run ``r12-1`` stitched its global placement the same way, with 102 of 6,817
shift paths between gates and 242,774 um of scan wire from pin to pin. It did
not measure either figure on the final layout, where ``make scan_shift``
shifted the eight chains of 853 and 854 flops without a wrong bit.

In run ``place-6`` (commit 2e9922e) the 6,825 scan flops formed 103 clusters
and eight chains of 853 and 854 flops. Of the 6,817 shift paths, 102 crossed
between gates, against 3,554 with the placement order of the flow before it
(commit a40f8ad). The scan wire on the placed database grew by about 10%, to
228,638 um from 207,307 um, because the largest clusters spread over much of
the logic band.

Tie cells
~~~~~~~~~

Every scan flop of the kit has an asynchronous reset, which the block does not
use, so the ``RESET_B`` pin of every flop is tied high. With the SRAMs' test
and delay pins and a few constant inputs of the logic, 8,298 pins are tied.
The floorplan stage puts a tie beside each tied pin, and the placement stage
then shares them. Unshared, the ties took about 60,200 um2, 6% of the
standard-cell area, in release 1.1.

A shared tie drives at most eight pins (the kit's fanout limit), all of one
placement region and each within 35 um of the tie (Manhattan distance). The
tie nets then stay short, and no tie joins a flood channel to the logic band.
Ties are shared after global placement, while the fences stand. The tied pins
of each polarity and region are grouped from west to east. A group starts at
the westernmost free pin and takes the nearest free pins, and the farthest is
dropped until all pins lie within reach of the point where the group's tie
will stand, the median of the ties that the placer put beside its pins. A
group that is not full is then dissolved into its neighbours wherever its
pins fit. The tie nearest each group's median is kept and moved there, and
the others are removed. A tie on a port stays as it is.

The detailed placement stage moves each read register that lies more than
100 um from its SRAM pin back to that pin, after the ties are shared. A tied
pin that this leaves beyond 35 um of its tie joins the nearest tie of its
polarity and region with room within reach. The pins left over are grouped
into new ties by the same rule. Each tie keeps the name of its region once
the fences are gone.

Both steps report the fanout and reach of each tie (``global_ties.rpt`` and
``ties.rpt`` in ``build/crystal_processor/place/``) and stop the flow with
error FLW-72 if a tie drives more than eight pins or none, drives a pin of
another region, or lies more than 35 um from one of its pins. The check was
seen to stop on three copies broken on purpose (run ``place-5``). Legalization
moves ties and pins after the check, and in run ``place-6`` it left 172 pins
beyond 35 um of their tie, the farthest at 52.3 um. Most tie nets also leave
Metal1 and Metal2 at global route (950 of 1,163 in run ``place-5``), because
the pins of a tie span two or more flop widths along the rows and the router
keeps most of Metal1 for pin access.

In run ``r12-1`` global placement shared the 8,298 pins among 1,157 ties.
After the read registers were moved, 5 pins joined ties with room and 13 new
ties were added, for 1,170 ties of at most eight pins each, the farthest pin
35.0 um from its tie (``ties.rpt``). On the final layout ``make cell_growth``
counted the same 1,170 ties, 8,491 um2 of cell area.

Run ``place-6`` shared the 8,298 pins among 1,177 ties, within the 1,040 to
1,200 that the design review expects (finding 32). Run ``place-5``, before the
moved read registers were followed, had 1,163 ties and about 51,800 um2 less
cell area at placement than the flow before it. In its trials on the same
placement a reach of 30 um gave 1,257 ties and 40 um gave 1,138.

Floorplan
---------

The die is a rectangle of width to height 1.2:1, sized for 53% utilization
of the core by the standard cells and SRAMs of the frozen netlist. The RTL was
frozen at commit c448a72, and the outline is fixed from it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1782.72 x 1485.54 um, 2,648,302 um2
   * - Core
     - 1762.56 x 1462.86 um, 2,578,379 um2
   * - Standard cells of the frozen netlist
     - 621,035 um2
   * - SRAMs
     - 745,444 um2 (eight of 93,181 um2)
   * - Starting utilization of the core
     - 53.0%

Later RTL changes need a reason from a report, a review finding or a failing
test.

The SRAMs (784.48 x 118.78 um, pins along one long edge on Metal2) stand in
four rows of two, split by a gap of about 100 um in the middle of the die.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - SRAMs
     - Orientation
     - Pins face
   * - 1
     - ``flood_ram0``, ``flood_ram1``
     - R0
     - the north flood channel
   * - 2
     - ``table_ram0``, ``table_ram1``
     - R0
     - the logic band (lane 0)
   * - 3
     - ``table_ram2``, ``table_ram3``
     - MX
     - the logic band (lane 1)
   * - 4
     - ``flood_ram2``, ``flood_ram3``
     - MX
     - the south flood channel

A channel of 80 um between rows 1 and 2, and between rows 3 and 4, holds the
flood units, each under its own SRAM's pins. A flood unit with its read and
pin registers, hold delay cells and ties is about 19,500 um2, half of an 80 um
channel under one SRAM, and the channel still carries the SRAM's 346 signal
pins. The logic band between rows 2 and 3 holds everything else: lane 0 along
its top under ``table_ram0`` and ``table_ram1``, lane 1 along its bottom, each
SRAM's eight multipliers under its pins, the input stage, front end and Anger
unit at the west end near the input pins, the engine control, lane sums and
the running-best loop at the centre, and the result stage and output queue at
the east end. The SRAMs block Metal1 to Metal4, so the flood increments,
the maps' configuration traffic and the clock reach the flood channels through
the middle gaps on Metal2 and Metal4.

The floorplan stage fences each flood unit and its SRAM wrapper into their
channel, and all other cells into the logic band, as exclusive placement
regions. The fences stand through global placement. The detailed placement
stage removes them before repair, since repair buffers join no region.

The input pins lie on the west edge and the output pins on the east edge,
within the height of the logic band. The clock, reset and scan pins are in the
middle gap of the south edge. Every signal pin stands where release 1.1 has
it, so that the chip's integration does not change. The floorplan stage
places each signal pin at its shapes from release 1.1's pin table
(``doc/release_1.1_pins.txt``, written by ``scripts/lef_pins.py`` from release
1.1's LEF) and fixes it, and no later stage moves a pin. The stage stops if a
port has no place in the table, a pin of the table is not a port, or a line
of the table cannot be read. The supply pins come from the power grid.
``make pin_check``, which ``make views`` also runs, holds the LEF of the final
layout to the table: outline, pins, pin shapes and pin order, antenna lines
aside. The LEF of the floorplan passed it at commit 15ed326, and the LEF of
the final layout of run ``r12-1`` passed it within ``make views``.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps, which also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left to the chip. Signals route on Metal1 to Metal5 and
TopMetal1. The static IR drop stays within 3% of the supply on VDD and on VSS,
judged with the grid fed where the chip's TopMetal2 straps cross the TopMetal1
pins, at the pitch stated in the integration notes.

Clock tree
----------

The clock pin is in the middle of the south edge. Insertion delay must stay
within 2.7 ns and skew within 0.6 ns at the slow corner, over all register
and SRAM clock pins, because the chip balances the digitizer and packetizer
trees to that figure. On the placement's wire estimates the tree stage aims at
2.5 ns or less and a skew of 0.35 ns or less, since routing and repair moved
release 1.0's arrivals by up to 0.12 ns and widened its skew from 0.307 to
0.474 ns (run ``route-7``). In run ``r12-1`` they widened it from 0.355 to
0.481 ns.

The tree has two parts, both built by the project's script in the tree
stage. The always-on tree carries the clock from the pin to the 111 clock
gates and to the three free-running synchronizer flops, and switches in every
cycle whatever the load. Below each gate a gated tree reaches the gate's
registers and switches only while the gate is open. Every buffer is sized by
its estimated load, which is the slow-corner input capacitance of the pins
that it drives and 0.145 fF/um of star wire on the clock layers:
``sg13g2_buf_4`` up to 40 fF, ``sg13g2_buf_8`` up to 100 fF and
``sg13g2_buf_16`` above. The kit's fanout limit of 8 holds on clock nets too.

Gated trees
~~~~~~~~~~~

The registers of a gate are split by position into leaf groups of at most
eight, each split across the wider side of the set, so that nearly all groups
are full. A group whose registers spread over more than 150 um of width and
height together is split again. Each group gets a leaf buffer at its centre.
The leaf buffers are grouped in the same way, at most eight under one buffer,
level by level up to a single root buffer, and the gate is placed at the root.
A gate with a single sink, such as the clock gate of an SRAM, drives it
directly and stands at its pin. The gate's weak output then drives no long
wire. With the gates at their
units' hubs instead, each driving the wire to its tree, the latest arrival
rose to 2.901 ns (run ``tree-2``).

A gated tree thus holds about one leaf buffer per eight registers, and
its only balancing delay stands at its root and at early leaves. The tree
builder of release 1.0 made more than twice the 853 leaf buffers that the
fanout limit needs and balanced them with 639 delay cells (section Release
1.0). On release 1.0's final layout its gated buffers took 12.75 mW at full
load, more than the 6,823 register clock pins (10.04 mW, run ``route-7``).

Always-on tree
~~~~~~~~~~~~~~

The always-on tree reaches each unit at hub buffers, each SRAM wrapper and
each flood unit counting as a unit. A hub buffer drives at most eight gate
clock pins or free registers of its unit, grouped by position, and stands at
their centre. Above the hubs, levels of at most six branches, each buffer at
the centre of the branches that it drives, end in one trunk buffer, and a
``sg13g2_buf_16`` at the clock pin drives the trunk up the middle gap. Once
both parts stand, ``repair_clock_nets`` buffers the long nets of the trunk and
of wide banks. Since each gate stands at the root of its tree, the wire
from the hub buffers to the gates is always on. The always-on tree carries no
balancing delay but that of the SRAM wrappers' pin and control gates and of
the synchronizer flops (section Balancing).

.. list-table:: Always-on tree of run ``r12-1`` (tree stage, ``clock_tree.rpt``)
   :header-rows: 1

   * - Level
     - Cells
     - Ends on
     - Wire (um)
   * - 0, at the clock pin
     - 1 ``sg13g2_buf_16``
     -
     - 28
   * - 1, trunk
     - 1 ``sg13g2_buf_16``
     -
     - 754
   * - 2, branches
     - 4 ``sg13g2_buf_16``
     -
     - 1,449
   * - 3, hubs
     - 24 (11 ``sg13g2_buf_16``, 5 ``sg13g2_buf_8``, 8 ``sg13g2_buf_4``)
     -
     - 4,117
   * - 4
     - 17 (9 ``sg13g2_dlygate4sd3_1``, 8 ``sg13g2_dlygate4sd2_1``)
     - 95 clock gates
     - 7,291
   * - 5
     - 16 (12 ``sg13g2_buf_2``, 3 ``sg13g2_dlygate4sd1_1``, 1 ``sg13g2_dlygate4sd2_1``)
     - 1 clock gate
     - 145
   * - 6
     - 9 (8 ``sg13g2_buf_2``, 1 ``sg13g2_dlygate4sd1_1``)
     - 7 clock gates
     - 138
   * - 7
     - 3 ``sg13g2_buf_2``
     - 6 clock gates
     - 85
   * - 8
     -
     - 2 clock gates and the 3 synchronizer flops
     - 42

The report gives for each level its cells, the half-perimeter wire of the
nets that they drive and the gates and flops where the level ends. The 30
buffers of levels 0 to 3 are followed by 45 delay cells, the
``sg13g2_buf_2`` used as delays among them, for 75 always-on cells in all.

.. list-table:: Always-on tree of release 1.0 (tree stage of run ``route-7``)
   :header-rows: 1

   * - Level
     - Buffers
     - Drives
     - Wire (um)
   * - Root, at the clock pin
     - 1 ``sg13g2_buf_16``
     - the trunk up the middle gap
     - 766
   * - Trunk
     - 1 ``sg13g2_buf_16``, at the centre of the core
     - the four branches
     - 1,485
   * - Branches
     - 4 ``sg13g2_buf_16``
     - the hub buffers, at most six each
     - 4,271
   * - Hubs
     - 24 (10 ``sg13g2_buf_16``, 4 ``sg13g2_buf_8``, 10 ``sg13g2_buf_4``)
     - 111 gates at 21 hubs, 16 of them through 21 delay cells, and a chain
       of four delay cells to the synchronizer
     - 5,829

The wire is the half-perimeter of the nets that each level drives.

In run ``r12-1`` the tree stage estimated the 75 always-on cells at
1.284 mW at the typical corner. On the final layout ``make power`` gave them
1.399 mW and the 111 clock gates 0.342 mW at full load. At idle the standard
cells took 1.679 mW, 7.2% of their full load of 23.421 mW. The clock network
took 1.637 mW of the idle power, 0.237 mW of it in the gates.

In release 1.0 the 30 buffers and 25 delay cells that switch in every cycle
took an estimated 1.17 mW at the typical corner at the tree stage, and the 111
gate clock pins about 0.24 mW more (run ``route-7``). Against a full load of
about 32 mW of standard-cell power, the always-on clock was about 4.5% of it,
inside the idle limit of 15%.

Balancing
~~~~~~~~~

Delay that balances the trees goes where it switches only while a gate is
open. The latest register arrival of the block, with the SRAM lead counted
(section SRAM lead and hold), is taken once before any delay is added. Every
gate then gets a delay cell at its root, between the gate and its root buffer,
which brings its latest register to 0.1 ns below the block's latest. A gate
whose latest register already lies between 0.04 ns below that aim and the
block's latest gets no cell. Where the longest cell leaves a tree early, a
second cell follows the first. Because the latest is fixed before balancing,
a cell that overshoots is sized down again instead of being followed by all
other trees, and the insertion delay is that of the slowest gated tree.

.. list-table:: Delay cells, as the tree stage counts them at the slow corner
   :header-rows: 1

   * - Cell
     - Delay (ns)
   * - ``sg13g2_dlygate4sd3_1``
     - 0.65
   * - ``sg13g2_dlygate4sd2_1``
     - 0.34
   * - ``sg13g2_dlygate4sd1_1``
     - 0.26
   * - ``sg13g2_buf_2``
     - 0.13

A delay cell's load makes it faster or slower than the table, so each pass
measures the delay of each root cell in place and resizes the cell by the
ratio of that delay to the table's. A cell that has been resized twice stays,
since it would swing between two sizes. The passes end when none adds or
resizes a cell, after eight at most, and the cells are legalized and the wires
estimated again after each pass.

Three kinds of sink take their delay elsewhere.

* The pin and control gates of each SRAM wrapper take it at the gate's clock
  input, on the always-on tree. Their enables carry a request from a unit up
  to 1,750 um away, and a gate clocked ahead of the register that launches the
  request loses the enable's cycle. In release 1.0's flow this took the worst
  enable before repair from -1.533 to -1.163 ns, for 22 delay cells and about
  0.1 mW (run ``tree-2``).
* The three synchronizer flops take delay cells in front of them, on the
  always-on tree.
* Early leaves. A bank that stretches along an SRAM strip (read, pin and lane
  registers) reaches its near registers well before its far ones. After the
  roots are balanced, a leaf buffer whose registers all arrive more than
  0.25 ns before the block's latest gets a delay cell at its input, the
  longest that stays within the aim of 0.1 ns below the latest. A need under
  0.08 ns gets no cell. Early registers that share their driver with later
  ones get a separate buffer, sized by their load, because a
  ``sg13g2_buf_2`` in front of six registers 300 um apart broke the clock-pin
  slew in run ``route-3``. At most three passes are made.

The constraints are then read again, so that the port budgets count from the
mean clock arrival of the built tree, as in the sign-off.

SRAM lead and hold
~~~~~~~~~~~~~~~~~~

The SRAM clock pins and the registers that capture the SRAM read data aim
0.2 ns ahead of the other registers, within 0.04 ns and never later. A gate
whose tree holds an SRAM clock pin or a read register takes the lead for its
whole tree. The table reads into the multipliers end in the engine's banks
within the same cycle, and the early launch from the read registers gives
those paths the time. The SRAM read itself loses nothing, since the SRAM and
its read registers move together.

The lead also gives the SRAM inputs hold. An SRAM input needs 0.34 to 0.42 ns
of hold at the fast corner and about 1.0 ns at the slow one. Before repair,
release 1.0's tree missed hold at the SRAM pins by up to 1.05 ns at the slow
corner and 0.331 ns at the fast one, with a lead of 0.15 ns (design review,
finding 27). Clock delay grows about 2.2 times from the fast corner to the
slow one, so meeting that hold with the clock alone would take about 0.72 ns
more lead at the slow corner, past the skew limit. Release 1.1's skew of
0.463 ns left about 0.14 ns of further lead below the limit, of which the lead
takes 0.05 ns, and hold repair puts delay cells at the SRAM inputs for the
rest. The lead costs hold on the paths from the read registers, and setup on
the SRAM writes, which kept 4.8 ns in mode ``func`` in release 1.0's flow
(design review, finding 22).

Hold is repaired at the slow and fast corners together, at the tree stage,
after global routing and in each repair round, with the margins given in
section Timing closure. The flow times mode ``implementation``, which is
``func`` with ``scan_en`` left free, so that the shift paths are repaired in
the same passes.

Run ``r12-1`` did not measure the worst hold at the SRAM pins before repair
at either corner, because the clock check script did not run with
``CLOCK_CHECKS`` in it. Its tree stage found 1,337 endpoints below the hold
margin at the two corners together, the worst at ``flood_ram1.memory/A_BM[33]``
(-0.758 ns as the repair reads it), and inserted 2,395 hold buffers. Global
routing inserted 37 more and the first repair round 7, and the second found
none to repair. ``make cell_growth`` counted all 2,439 hold buffers on the
final layout, 39,828 um2 of cell area. At sign-off the worst hold was
+0.044 ns at the fast corner in mode ``func``, at an SRAM input
(``flood_ram2.pin_address[0]_reg`` to ``flood_ram2.memory/A_ADDR[0]``). The
SRAM clock pins arrived at 2.135 to 2.212 ns at the tree stage, against a
register mean of 2.315 ns and a latest of 2.470 ns (slow corner).

In release 1.0, hold repair left 2,746 hold buffers (44,841 um2) on the final
layout (run ``route-7``).

Tree report
~~~~~~~~~~~

The tree stage writes ``cts/clock_tree.rpt``: the late arrivals at the slow
corner without and with the SRAM clock pins, the arrival at each SRAM clock
pin, the clock network's cells by kind (leaf, upper, root delay, leaf delay
and always-on) with their area, and the always-on tree level by level with
its power at the typical corner. ``CTS_STOP=tree`` ends the stage after the
tree and its reports, before repair, for trials.

.. list-table:: Tree stage of run ``r12-1`` (slow corner, estimated wires)
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion delay (ns)
     - 2.115 to 2.470, mean 2.315
   * - Skew (ns)
     - 0.355, the same with the SRAM clock pins
   * - Buffers below the gates
     - 1,238 leaf (23,132 um2) and 239 upper (9,502 um2)
   * - Delay cells
     - 148 at the roots (2,043 um2), 284 at early leaves (2,776 um2) and 41
       at the clock inputs of the SRAM wrappers' pin and control gates
   * - Always-on cells
     - 75 (1,550 um2)
   * - Worst setup after the stage's repair (ns)
     - -0.028, the only failing endpoint (``table_ram0.pin_gate``, an enable)
   * - Worst setup other than an enable (ns)
     - +0.101 (``likelihood_engine.partial[13]_reg``)
   * - Worst hold after the stage's repair (ns)
     - +0.042

The run met the insertion aim and missed the skew aim by 5 ps, and its latest
register lay below ``likelihood_engine.current_gate``. Before the stage's
repair the worst setup was -1.006 ns at the enable of ``table_ram0.pin_gate``.
The run did not measure the clock power at the tree stage. On the final
layout ``make power`` gave the clock network 6.900 mW at full load, of which
5.160 mW in the gated buffers, against 10.033 mW in the 6,828 register clock
pins. ``make clock_check`` read the final layout with its SPEF as follows.

.. list-table:: Clock tree on the final layout of run ``r12-1`` (``make clock_check``, 6,836 sinks with the eight SRAMs)
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Worst clock slew (ps)
   * - Slow
     - 1.975 to 2.456
     - 0.481
     - 155.4
   * - Typical
     - 1.263 to 1.588
     - 0.325
     - 92.3
   * - Fast
     - 0.855 to 1.101
     - 0.246
     - 57.6

Routing and repair widened the skew at the slow corner from 0.355 ns at the
tree stage to 0.481 ns, within the limit of 0.6 ns (release 1.0 went from
0.307 to 0.474 ns). Modes ``func`` and ``shift`` read the same. The
sign-off's clock group passed, with a clock slew of 58.9 ps at the typical
corner.

.. list-table:: Tree stage on a placement of the present RTL, trial of commit 37d066e (slow corner, estimated wires)
   :header-rows: 1

   * - Figure
     - Tree builder of release 1.1's flow
     - Gated trees
   * - Insertion delay (ns)
     - 2.291 to 2.599
     - 2.170 to 2.507
   * - Skew (ns)
     - 0.308
     - 0.337 (0.339 with the SRAM clock pins)
   * - Buffers below the gates
     - 1,966
     - 1,257 leaf and 239 upper
   * - Delay cells
     - 687
     - 149 at the roots, 288 at early leaves and 41 at the clock inputs of
       the SRAM wrappers' pin and control gates
   * - Clock network at full load (mW)
     - 14.1
     - 7.2
   * - Worst setup after the stage's repair (ns)
     - -0.391
     - -0.369 (``result_stage.doi1``)
   * - Worst clock-gate enable after repair (ns)
     - -0.019
     - -0.152 (``table_ram2.pin_gate``)

In the trial the clock power is that of ``make power``, with bench activity,
on the tree-stage netlist with an estimated SPEF. The gated trees missed the
insertion aim by 7 ps, and their latest register lay below
``input_stage.packet_gate``, which balancing cannot make earlier. The SRAM
wrappers' pin and control gates took 41 always-on delay cells at their clock
inputs, against 21 in release 1.0, and their worst enable after repair was
0.13 ns worse than with the tree builder.

Implementation flow
-------------------

The layout is built from the RTL by the project's flow, one Yosys or OpenROAD
script for each stage, run by make, with a database saved after each stage. A
stage runs again when the content of one of its inputs changes, and the same
commit writes the same netlists and databases byte for byte.

.. list-table:: Stages of the flow
   :header-rows: 1

   * - Stage
     - Make target
     - Work
   * - Synthesis
     - ``synth``
     - Yosys with the kit's Liberty, generated names renumbered in a fixed order
   * - Floorplan
     - ``floorplan``
     - Outline, SRAMs, fences, signal pins from release 1.1's pin table, scan flops, a tie for each tied pin, power grid
   * - Global placement
     - ``global_place``
     - Timing- and routability-driven placement at a density of 0.60 inside the fences, scan chains, shared ties
   * - Detailed placement
     - ``place``
     - Fences removed, read registers at their SRAM pins, ties rejoined, port buffers, repair of slew, capacitance, fanout and setup, legalization
   * - Tree stage
     - ``cts``
     - Always-on and gated trees, balancing, repair of setup and hold
   * - Global route
     - ``groute``
     - Global routing, then repair of slew, capacitance, setup and hold on its parasitics
   * - Detailed route
     - ``route``
     - Antenna diodes, fill, detailed routing
   * - Repair rounds
     - ``eco``
     - Two rounds of extraction, repair and routing of the changed nets, with antenna repair in the last
   * - Finish
     - ``finish``
     - Placement, grid and antenna checks, final database, DEF, netlist and GDS

Timing closure
~~~~~~~~~~~~~~

Every stage after synthesis times the standard cells with the flow platform's
Liberty, which the sign-off uses. The kit's Liberty gives each pin
capacitance a range of about 10% either way. On release 1.0's final database
with the same SPEFs it read setup 0.166 ns and hold 0.015 to 0.027 ns worse
than the sign-off (commit 1a7eebe), so that the flow repaired against a
stricter figure than the one judged. Synthesis keeps the kit's Liberty.

Repair also works to tighter limits than the kit's. It keeps slew within
0.75 ns, because repair to the kit's 2.5 ns leaves slow edges on long nets
behind the weakest buffers, keeps the kit's fanout limit of 8, and adds
margins of 10% on slew and capacitance. Setup and hold are repaired at the
slow and fast corners together.

.. list-table:: Repair margins
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup margin (ns)
     - Hold margin (ns)
   * - Detailed placement
     - Placement estimate, ideal clock
     - 0
     - no hold repair
   * - Tree stage
     - Placement estimate, propagated clock
     - 0.1
     - 0.04
   * - Global route
     - Global routes
     - 0.05
     - 0.05
   * - Repair rounds
     - The flow's extraction of the routed database
     - 0.16
     - 0.04

The tree stage keeps a setup margin of 0.1 ns because the routed database read
0.45 ns worse than the estimate at the tree stage in run ``route-1``. The
setup margin of the repair rounds is the agreement that ``make timing_table``
requires between the flow's timing and the sign-off's, 0.03 ns, plus what the
reroute after repair takes back, up to 0.13 ns in run ``route-7``. With a
margin of 0.03 ns alone, two rounds on release 1.0's routed database repaired
setup to +0.039 and +0.033 ns, and each reroute took that back to -0.047 and
-0.064 ns, which the sign-off read too (the trial behind commit 6e66a33). The
hold margin stays at 0.04 ns or more, because repair stops short of its own
margin (0.02 ns left +0.009 ns in run ``route-7``) and release 1.1's worst
hold at sign-off was +0.042 ns. Only the setup margin follows the agreement
(design review, finding 31).

In the repair rounds, setup repair only sizes and swaps cells, since
rebuffering stopped on a net that the global router could not rebuild
(RSZ-0074). The buffers that slew and capacitance repair adds are sized by
the span of their loads, because their nets have no parasitics until they are
routed (in run ``route-4`` a ``sg13g2_buf_1`` drove 0.34 pF after routing).
The nets of changed or moved cells are routed again, and with them all nets
at SRAM and port pins, whose off-grid jogs the router cannot read back
(DRT-1010). The constraints are read on the extracted parasitics and the
SPEFs are read again after them. The port budgets count from the register
nearest the mean clock arrival, which moved port slacks by up to 0.03 ns when
it was picked on estimated wires, and a load set on a net that was already
timed is seen only once the parasitics are read again.

``make timing_table`` gives the worst and total setup and hold slack of a
routed database in each mode and corner, in one session for each with that
corner's libraries alone and the SPEF read before and after the constraints,
as the sign-off times them. With ``TABLE_SIGNOFF`` naming a sign-off output
folder of the same database, it sets each worst setup and hold beside the
sign-off's figure and fails when the two differ by more than 0.03 ns, when a
figure or row is missing, when a line cannot be read, or when the sign-off
read another database. ``make signoff`` runs it on the final database
against the sign-off's output folder, after the sign-off command.

.. list-table:: ``make timing_table`` against the sign-off on the final database of run ``r12-1`` (worst slack, ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - ``func``
     - slow
     - 0.069
     - 0.069
     - 0.186
     - 0.186
   * - ``func``
     - typical
     - 1.153
     - 1.153
     - 0.095
     - 0.095
   * - ``func``
     - fast
     - 1.461
     - 1.461
     - 0.044
     - 0.044
   * - ``shift``
     - slow
     - 17.572
     - 17.572
     - 0.245
     - 0.245
   * - ``shift``
     - typical
     - 20.052
     - 20.052
     - 0.137
     - 0.137
   * - ``shift``
     - fast
     - 21.452
     - 21.452
     - 0.068
     - 0.068

Every difference printed as 0.000 ns, so the check passed. The last repair
round read setup +0.069 ns and hold +0.044 ns, the same as the sign-off. The
worst setup of the block is the read from ``table_ram0.read_data[17]_reg``
into ``likelihood_engine.partial[30]_reg`` at the slow corner.

On release 1.0's and release 1.1's final databases the flow agreed with their
sign-off within 0.0005 ns at every corner in both modes (commit 69fb6fc). With
the kit's Liberty, setup at the slow corner in mode ``func`` had read 0.166
and 0.205 ns worse.

The record of the sign-off's main figures (``runs/signoff.csv``) held
release 1.0's figures for the block, from run ``route-7``. A release sign-off
requires the figures within 2% of the record, release 1.2 aims at about 7%
less cell area than release 1.0's 997,869 um2, and the command refuses
``--record`` together with ``--release``. Release 1.2's record is therefore
written by a separate sign-off run with ``--record`` on release 1.2's
database, and committed before the clean release run (design review,
finding 30). In run ``r12-1`` the sign-off's ``record`` group failed on
these two figures, and every other group passed or did not apply. Run
``r12-1-record`` then wrote release 1.2's figures into the record from that
database, and the clean release run ``release-1.2`` passed the group, 19 of
19.

.. list-table:: Figures of run ``r12-1`` outside the record of release 1.0
   :header-rows: 1

   * - Figure
     - Run ``r12-1``
     - Record
     - Allowed difference
   * - Cell area (um2)
     - 895,940
     - 997,870
     - 20,000
   * - Power at full load (mW)
     - 19.551
     - 23.563
     - 0.471

The cell area is about 10% below release 1.0's. The remaining figures of the
record were within their limits, among them a setup slack of 0.069 ns against
0.149 ns recorded and a hold slack of 0.044 ns against 0.024 ns.

Release history
---------------

Release 1.0 is the layout of commit d5fa7c4 (run ``route-7``), from the RTL
frozen at commit c448a72. Release 1.0.1 (commit 87db7a9, run ``route-9``)
keeps that layout and adds a late and an early timing model for each corner
and mode, and the bench run ``ready_reset``. Release 1.1 adds the flood
energy gate to release 1.0's layout as a functional ECO. Release 1.2 is a new
implementation of release 1.1's function by the whole flow from the RTL,
which holds the gate, with the same outline and pins. Its flow differs from
release 1.0's in the shared tie cells, the chains ordered by clock gate, the
gated trees built by the project's script, the flow platform's Liberty in
all stages after synthesis, the margins of the repair rounds, and the signal
pins taken from release 1.1's pin table. The sections above describe release
1.2's flow.

Release 1.0
~~~~~~~~~~~

Release 1.0's flow gave each tied pin a separate tie (8,293 ties on the
final layout of run ``route-7``) and stitched the chains in a serpentine over
the placed flops, so that about half of the shift paths ran from one gated
tree into another. The flow's pin placer put the signal pins in their edge
regions, the last time after a first global placement. Every stage timed the
standard cells with the kit's Liberty. The repair rounds repaired with a
setup margin of 0.1 ns and a hold margin of 0.02 ns, and the tree stage
repaired hold with a margin of 0.03 ns.

Below the gates the installed tree builder (``clock_tree_synthesis``) made
the trees, with leaf clusters of at most eight registers. The tree stage
placed each clock gate at its unit's hub, and the builder then moved the
gate to the root of its tree. On the final layout of run ``route-3``, 72
of the 111 gates stood more than 50 um from their hub, 34 more than 200 um,
and the farthest 652 um, so the wire from the hubs to the gates (5,979 um of
half-perimeter) was always on. Moving the gates back to their hubs after the
builder (run ``tree-2``) lowered the always-on power by about 0.1 mW but
raised the latest arrival to 2.901 ns, and the gates stayed where the builder
put them.

Delay cells between each gate and its tree brought the gate's latest register
within 0.1 ns of the block's latest, and a leaf buffer whose registers were
all more than 0.2 ns ahead of the latest got a delay cell at its input. The
SRAM clock pins and the read registers aimed 0.15 ns early. From commit
d5fa7c4 on (run ``tree-2``) the pin and control gates of the SRAM wrappers
took their balancing delay at their clock input. At the tree stage of run
``route-7`` the builder placed 1,959 buffers below the gates, including 78
that split loads over the fanout limit and 88 for far registers. The balancing
added 172 delay cells below the gates, 21 at the clock inputs of the SRAM
wrappers' pin and control gates and 467 at early leaves (51
``sg13g2_dlygate4sd3_1``, 41 ``sg13g2_dlygate4sd1_1``, 480 ``sg13g2_buf_2``,
72 ``sg13g2_buf_4`` and 16 ``sg13g2_buf_8`` in all, the synchronizer's four
included). The late arrivals at the slow corner spanned 2.136 to 2.444 ns
(skew 0.307 ns) at the tree stage, and 1.932 to 2.406 ns (skew 0.474 ns) on
the final layout with its SPEF. At full load the clock network took 14.36 mW
of 31.90 mW of standard-cell power (``make power``, run ``route-7``). Release
1.1 kept this tree and added its five new flops at the leaves of their banks'
trees.

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit 2a58098, run ``release-1.1``) was made as a functional ECO
on the final database of release 1.0, after both repair rounds and fill, and
the layout was not placed again. Records, latency and throughput are those of
release 1.0. At that commit the RTL change was a patch that make applied to
a copy of the design, with the copy's own model, bench and cases, and a full
synthesis of the patched copy was the reference for equivalence. Release
1.0's RTL, bench and constraints were unchanged, so release 1.0 still rebuilt
byte for byte. The ECO ran in this order:

#. The new cells were inserted, with every existing instance, pin and net that
   they connect to found by query. They were the logic cones, in the patched
   synthesis, of the five new flops, of the next state of
   ``increment_valid`` and of ``response_data[31]``, the read-back bit, which
   end at flops, SRAM pins, ports behind their port buffers and the core
   reset net. The old drivers of the two changed signals, and the cells that
   only they fed, were removed.
#. They were placed in free sites next to their fan-in and fan-out. Only
   filler cells were removed to make room.
#. The clock pin of each new flop went on the nearest leaf net of its bank's
   clock tree that drives fewer than eight sinks, or on a new leaf buffer
   beside an existing one. It was never connected to the gate's output net,
   which is the root of the gate's own tree and would clock the flop about
   1.1 ns ahead of its bank.
#. The five new flops became scan flops. In release 1.0 chains 0 to 3 hold
   853 flops and chains 4 to 7 hold 852 (run ``route-7``), so one new flop
   went to each of chains 4 to 7 and the fifth to the nearest chain, which
   kept every chain within one flop of the others. The ECO wrote its own
   chain report, and the scan shift check traced the chains against it.
#. The cells of the clock tree were held in place for the rest of the ECO.
#. The touched nets were routed and repaired as in the repair rounds of the
   layout flow. Every net at an SRAM or port pin was rerouted with them,
   because the router cannot read back its own off-grid jogs at those pins
   (DRT-1010). These were about 3,100 nets (3,112 in run ``antenna-1``), the
   SRAM read nets among them, so setup and hold were repaired on everything
   that the rerouting moved, not only on the new logic.
#. Filler cells were placed again and the GDS was written.

The ECO'd layout had its own sign-off configuration with the block's limits,
a frozen table that kept ports, pins, pin order, outline and the clock tree
but for the five new flops, and goals on the cells added, removed, resized
and moved and the nets rerouted, set from the trial ECO of run ``flood-1``.
Run ``release-1.1`` built release 1.0's layout and the ECO on it from a clean
checkout, equal to ``route-7``'s and ``flood-2``'s byte for byte, gave
SIGNOFF PASS for both and passed every project check on both.

Commit a40f8ad moved the gate into the RTL, the model, the bench and the
cases, and removed the ECO's stages, sign-off configuration and checks from
make. The synthesis of that RTL equals the patched synthesis of run
``release-1.1`` byte for byte (sha256 1be2237d9d04743d). ``make release_rebuild
RELEASE=1.1`` rebuilds release 1.1 by running the ``make signoff`` of commit
2a58098 in a copy of that commit under ``build/releases/1.1/``, and
``RELEASE=1.0`` does the same for release 1.0 from the commit of release
1.0.1. Neither has a run record yet.
