Integration notes
=================

The crystal processor is delivered as one hard macro with its GDS, LEF, gate
netlists with and without supply pins, SPEF at the slow, typical and fast
corners, a late and an early Liberty timing model for each corner and mode,
and the constraints by mode. This note gives
what the chip needs to place, supply, clock and test it. Ports and protocols
are in the interface manual. Figures of the layout are from run ``route-7``,
the clean build of release 1.0 at commit d5fa7c4, unless a figure names
another run.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function, for less
power and area. Nothing changes at the pins: the floorplan places every
signal pin at its shape in release 1.1's LEF, and ``make views`` holds the
LEF to release 1.1's outline, pin names, directions, layers, shapes and pin
order (``make pin_check``; antenna areas may differ). Release 1.2 is commit
ab87348, built and signed off by run ``release-1.2`` (a clean ``make
signoff`` with ``--release``), whose layout equals that of its first full
build, run ``r12-1``, byte for byte.

What changes for the chip, from those runs:

- Power at full load at the typical corner is 23.42 mW of standard-cell
  power (release 1.1: 31.97 mW), with idle at 7.2% and quarter rate at 37.2%
  of it. The clock network takes 6.90 mW of it (14.38 mW).
- Clock arrivals at the slow corner run from 1.975 to 2.456 ns (skew 0.481
  ns), at the typical corner from 1.263 to 1.588 ns, and at the fast corner
  from 0.855 to 1.101 ns. The timing models, SPEF, netlists and GDS are new
  and replace release 1.1's as a set; a chip timed with release 1.1's
  models must be timed again.
- The scan chains still hold 853 and 854 flops, but in another order (each
  clock gate's flops together), so a pattern set written for release 1.1
  does not fit release 1.2.
- The standard cells take 895,936 um2 (release 1.1: 1,003,017 um2) and the
  layout 47,603 placed cells (56,133).

Release 1.1
-----------

Release 1.1 adds the flood window bit, bit 31 of each block's register 0
(interface manual, sections Registers and Memories). It is an ECO of release
1.0's layout: ports, pins, pin order, outline and the clock tree's cells are
those of release 1.0, as the sign-off's frozen check shows, and the chip
needs no change beyond the register bit and the new set of views. Release
1.1 is commit 2a58098, built and signed off by run ``release-1.1`` (a clean
``make signoff`` that also rebuilt release 1.0 byte for byte).

What changed for the chip, from that run's views:

- The LEF and the SDC of both modes equal release 1.0's byte for byte, so
  placement, pins, blockages, antenna areas and constraints stay as they are.
- The GDS, both gate netlists, the SPEF and the timing models are new and
  replace release 1.0's as a set: the layout holds 5 more flops and 283 more
  placed cells (56,133), the SPEF 672.8, 600.7 and 528.6 pF of wire at the
  slow, typical and fast corners (release 1.0: 646.9, 577.6 and 508.3).
- Clock arrivals at the slow corner run from 1.950 to 2.413 ns (skew 0.463
  ns), at the typical corner from 1.280 to 1.589 ns, and at the fast corner
  from 0.874 to 1.108 ns (release 1.0: 1.932 to 2.406, 1.268 to 1.583, 0.877
  to 1.103).
- The scan chains hold 853 flops, chain 1 854 (release 1.0: 852 and 853);
  a pattern set written for release 1.0 does not fit release 1.1.
- Power at full load at the typical corner is 31.97 mW (release 1.0: 31.90),
  with idle at 4.8% and quarter rate at 33.8% of it.

Release 1.1's views were written by ``make signoff`` at its commit into
``build/flood_window/views/``, with the names and checks of the table of
hand-off views below; every check passed in ``release-1.1``. ``make
release_rebuild RELEASE=1.1`` writes them again from that commit, under
``build/releases/1.1/``. The other figures of this note are release 1.0's
unless a figure names release 1.1.

Outline and pins
----------------

The macro is a rectangle of 1782.72 x 1485.54 um (width to height 1.2:1),
with the exact outline in its LEF. The event stream (``in_*``) enters on the
west edge and the result stream (``out_*``) leaves on the east edge, both on
Metal3 and within the height of the logic band. ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` sit on Metal2 in the
middle of the south edge, with ``clk`` at its centre. Positions are the pin
centres, from the die's lower left corner.

.. list-table:: Signal pins of ``route-7`` (written by ``scripts/pin_table.tcl`` from its final database)
   :header-rows: 1

   * - Pins
     - Direction
     - Side
     - Layer
     - Position along the side (um)
   * - ``clk``
     - input
     - south
     - Metal2
     - 891.36
   * - ``in_data[255:0]``
     - input
     - west
     - Metal3
     - 509.46 to 1147.86
   * - ``in_ready``
     - output
     - west
     - Metal3
     - 688.38
   * - ``in_valid``
     - input
     - west
     - Metal3
     - 689.22
   * - ``out_data[63:0]``
     - output
     - east
     - Metal3
     - 825.30 to 1083.18
   * - ``out_ready``
     - input
     - east
     - Metal3
     - 826.98
   * - ``out_valid``
     - output
     - east
     - Metal3
     - 816.06
   * - ``rst_n``
     - input
     - south
     - Metal2
     - 924.96
   * - ``scan_en``
     - input
     - south
     - Metal2
     - 852.00
   * - ``scan_in[7:0]``
     - input
     - south
     - Metal2
     - 852.96 to 859.68
   * - ``scan_out[7:0]``
     - output
     - south
     - Metal2
     - 924.00 to 931.68
   * - ``test_mode``
     - input
     - south
     - Metal2
     - 860.64

Routing inside the macro uses Metal1 to TopMetal1. TopMetal2 is free for the
chip over the whole macro.

Supply
------

VDD and VSS reach the macro on its TopMetal1 straps, 5 um wide at a pitch of
60 um, which are its supply pins. The chip joins them from TopMetal2 straps
that cross them, with only vias between the two layers over the macro. Wide
TopMetal2 straps must keep the kit's rule TM2.bR: lines wider than 5 um that
run side by side for more than 50 um stand at least 5 um apart (against 2 um
for narrow lines, TM2.b).

The macro's static IR-drop budget is 3% of the supply on each rail, counted
from the crossings of the chip's TopMetal2 straps with its TopMetal1 pins.
In ``route-7`` the sign-off's static analysis, fed with ideal supplies over
all 33 VDD and 30 VSS pin shapes, gave a drop of 0.038% (0.46 mV) on the worse
rail. The chip's own grid must keep its drop to those crossings within the
rest of the chip's budget.

Metal fill
~~~~~~~~~~

The macro draws no metal or active fill, and its layout was checked against
the kit's rules without the density rules. The chip must add fill over the
macro, keeping out of nothing but TopMetal2 where its own straps run, and run
the kit's density checks over the whole die.

Clock
-----

The macro's clock tree is built from ``clk`` and must have its insertion delay
within 2.7 ns at the slow corner, the figure to which the chip balances the
digitizer and packetizer trees. The chip balances to the arrivals below, the
late arrivals at the macro's register and SRAM clock pins from the ``clk``
pin, on the final layout with each corner's SPEF. Modes func and shift give
the same arrivals, since the test pins gate nothing in the clock tree.

.. list-table:: Clock arrivals at the register and SRAM clock pins of ``route-7``
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow (1.08 V, 125 C)
     - 1.932
     - 2.406
     - 0.474
   * - typical (1.2 V, 25 C)
     - 1.268
     - 1.583
     - 0.315
   * - fast (1.32 V, -40 C)
     - 0.877
     - 1.103
     - 0.226

The figures come from ``make clock_check`` on the final database with the
ECO's SPEF of each corner. The SRAM clock pins are aimed 0.15 ns ahead of the
registers, and the three synchronizer flops hang on the always-on tree.

The port budgets of the hand-off constraints
count from the mean clock arrival at the macro's registers, while the arcs of
the timing models count from the ``clk`` pin.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Ports
     - Outside delay (ns)
     - Load or driver
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 3.2
     - 10 fF, driven by ``sg13g2_buf_2``
   * - ``out_valid``, ``out_data``, ``out_ready``
     - 3.6
     - 20 fF, driven by ``sg13g2_buf_2``

Power
-----

Standard-cell power of ``route-7`` at the typical corner, from ``make power``
on its final netlist and SPEF, with the activity of the bench's full-load
(``workload``), quarter-rate and idle windows. The groups are OpenSTA's:
clock holds the clock buffers and gates, sequential the flops (their clock
pins included) and combinational the rest. Each group includes its leakage,
which comes to 0.018 mW in all at the typical corner. The SRAMs stand beside,
from the kit's model, and are left out of the ratios.

.. list-table:: Power of ``route-7`` at commit d5fa7c4 (mW, typical corner)
   :header-rows: 1

   * - Window
     - Standard cells
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Ratio to full load (limit)
   * - Full load
     - 31.90
     - 14.36
     - 10.80
     - 6.74
     - 27.90
     - 
   * - Quarter rate
     - 10.77
     - 4.69
     - 3.46
     - 2.62
     - 1.83
     - 33.7% (40%)
   * - Idle
     - 1.54
     - 1.50
     - 0.04
     - 0.01
     - 0.01
     - 4.8% (15%)

At the slow corner (125 C) the standard cells leak 0.066 mW and the SRAMs
0.010 mW. In the idle window 1.26 mW of the clock power is the always-on tree
(30 buffers, the synchronizer's four delay cells and 21 delay cells in front of
the SRAM wrappers' pin and control gates) and 0.24 mW the 111 gates' clock
pins.

Antenna data of the pins
------------------------

``write_abstract_lef`` writes no antenna data, so ``make views`` adds to
every signal pin the gate area of the cell inputs and the diffusion area of
the drivers on its net, from the kit's cell LEF (see the hand-off views
below). In ``route-7`` the input pins carry 0.109 to 0.315 um2 of gate area
(the input of their port buffer, and of a hold buffer on some), ``clk``
1.451 um2 (the root buffer of the clock tree), and every output 0.707 um2 of
diffusion area (its port buffer). The chip's router must keep the
antenna rule on its own wire into these pins with these areas; the macro's
wire between a pin and its first cell is not in the abstract.

Reset
-----

``rst_n`` is synchronized inside the macro on assertion and release, so it
may be driven from any domain. The clock must run while it is low, and it must
stay low for at least three clock edges. The ports close two edges after
``rst_n`` is sampled low. The three synchronizer flops are the only registers
that run on the always-on clock, and they are not in a scan chain.

Scan
----

In scan test ``test_mode`` is held high, and ``scan_en`` is high while the
chains shift. The eight chains between ``scan_in[i]`` and ``scan_out[i]`` are
shifted at 25 MHz.
In ``route-7`` the chains hold 852 or 853 flops each, 6,820 in all, in
placement order; the three synchronizer flops are on no chain.
With ``test_mode`` high the SRAMs are never enabled and ``rst_n`` drives the
reset directly. In functional mode both pins must be held low. A reset must be
applied while ``test_mode`` falls: ``rst_n`` must be held low, with
``scan_en`` low, for at least three clock edges while ``test_mode`` is still
high, and stay low until ``test_mode`` has fallen, since the SRAM enable
registers and the control flops still hold pattern bits. Leaving scan test
without that reset, or with ``scan_en`` high during it, can write SRAM words.

Hand-off views
--------------

``make views`` writes the views of the macro into
``build/crystal_processor/views/`` from the final database and the GDS and
DEF written with it, reads each one back with the tool that the chip uses on
it and holds it to the final database. The target fails when an input is
missing, when a tool reports an error or a warning while writing or reading a
view, or when any check misses.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``crystal_processor.gds``
     - Layout, the cell tree of ``crystal_processor`` alone
     - KLayout, from the final GDS, which also holds the kit's unplaced cells
       as further top cells
   * - ``crystal_processor.lef``
     - Abstract: outline, signal pins with their antenna areas, supply pins,
       obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       then the antenna areas from the kit's cell LEF
   * - ``crystal_processor.v``
     - Gate netlist without the cells that have no signal pin (fill and
       decap)
     - ``write_verilog -remove_cells``
   * - ``crystal_processor_pg.v``
     - Gate netlist of every cell with its ``VDD`` and ``VSS`` pins, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``crystal_processor_slow.spef``, ``crystal_processor_typ.spef``,
       ``crystal_processor_fast.spef``
     - Parasitics with coupling capacitance
     - OpenRCX on the final database, one session for each corner
   * - ``crystal_processor_MODE_CORNER_late.lib``, for ``MODE`` ``func`` or
       ``shift`` and ``CORNER`` ``slow``, ``typ`` or ``fast``
     - Timing model for the chip's setup (max) analysis, with the latest
       clock to output
     - ``write_timing_model`` on the gate netlist with its corner's SPEF, one
       session for each mode and corner
   * - ``crystal_processor_MODE_CORNER_early.lib``
     - Timing model for the chip's hold (min) analysis, with the earliest
       clock to output
     - The late model of the same session, with each clock-to-output table
       moved by the block's own lead of the earliest arrival over the latest
   * - ``crystal_processor_func.sdc``, ``crystal_processor_shift.sdc``
     - Constraints by mode, flat
     - ``write_sdc`` after the block's constraints are read in the mode

Abstract
~~~~~~~~

The abstract has every signal pin on the layer where it is routed (``in_*``
on the west edge and ``out_*`` on the east edge on Metal3, the rest on the
south edge on Metal2), and ``VDD`` and ``VSS`` as their TopMetal1 straps.
Metal1 to TopMetal1 are obstructed over the area that the macro's shapes
occupy. The abstract has no TopMetal2 shape.

``write_abstract_lef`` writes no antenna data, so the areas are added to every
signal pin from the final database and the kit's cell LEF.
``ANTENNAGATEAREA`` is the sum of the gate areas of the cell inputs on the
port's net, normally the input of the port buffer or of a hold delay cell.
``ANTENNADIFFAREA`` is the sum of the diffusion areas of the drivers and
antenna diodes on it, normally the output of the port buffer. Neither carries
a ``LAYER``, so each holds for the pin's whole antenna, as a comment in the
abstract says. No ``ANTENNAPARTIALMETALAREA`` is written, so the chip's
antenna check does not count the macro's own wire between the pin and its
first cell.

Netlists
~~~~~~~~

The gate netlist keeps the antenna diodes, since the Liberty gives their pin
a capacitance and the SPEF connects them. The power netlist has every cell of
the layout, fill included, and every supply pin on ``VDD`` or ``VSS``; the
SRAMs' ``VDDARRAY!`` is on ``VDD``. The standard-cell Liberty has no supply
pins, so that netlist links to the LEF alone.

Parasitics
~~~~~~~~~~

The kit's flow has a single set of nominal extraction rules. The slow SPEF
takes the coupling and ground capacitance 12% above them, the fast SPEF 12%
below them, and the typical one as they are. Resistance is the same in
all three. Each corner is extracted in a session of its own, because
``adjust_rc`` scales by the ratio to the factor of an earlier call in the
same session.

Timing models
~~~~~~~~~~~~~

Each corner and mode has a pair of models. The late model gives the latest
clock to output of every output bit and serves the chip's setup analysis; the
early model gives the earliest and serves its hold analysis. Both hold the
same setup and hold constraints, pin capacitances and clock-tree arcs. The
chip reads the pair of a corner as the maximum and minimum library of that
corner, with its own libraries beside them:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner fast sg13g2_stdcell_fast_1p32V_m40C.lib
   read_liberty -corner fast -max crystal_processor_func_fast_late.lib
   read_liberty -corner fast -min crystal_processor_func_fast_early.lib

and likewise for each further corner. A chip that times scan shift reads
the ``shift`` models in that mode's analysis. The late model alone, read
without ``-max``, serves both analyses and makes every hold check on a path
from the macro's outputs optimistic by the lead in the table below.

Each pair is written in a session that loads only the libraries of its
corner, because with several corners loaded the fast model would get the
clock-to-output delays of the slow corner and hide its hold requirements. The
clock is propagated through the routed tree with the parasitics of the
corner's SPEF. The constraints are those of the mode without the drivers and
loads of the ports, since ``write_timing_model`` would count the driver of
``clk`` into every arc, the port loads into the input pin capacitances, and
the output loads once more into every clock-to-output arc.

``write_timing_model`` puts the latest arrival into every clock-to-output
table. The early model is the late one with each table moved by the
difference between the earliest and the latest arrival at that output bit
and edge, which the same session measures with derates of one and no input
delays, as the model is made. The tables keep the late model's dependence on
the load. No model is edited by hand.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Pins
     - Mode func
     - Mode shift
   * - ``clk``
     - Clock pin, with the insertion delay of the tree as minimum and maximum
       clock tree arcs
     - As in func
   * - ``in_valid``, ``in_data``, ``out_ready``, ``scan_in``
     - Setup and hold
     - Setup and hold
   * - ``rst_n``
     - Setup only, since the synchronizer takes it without a hold check
     - Setup and hold, since the tester drives the reset through the bypass
   * - ``in_ready``, ``out_valid``, ``out_data``
     - Clock to output, as a table over the load
     - Clock to output
   * - ``scan_out``
     - None, since ``test_mode`` is held low
     - Clock to output
   * - ``scan_en``, ``test_mode``
     - None, since the mode holds them constant
     - None
   * - ``in_data[234:232]``
     - None, since no cell reads them
     - None

The models carry no derate and no clock uncertainty, so the chip applies its
own to the macro's arcs. Setup and hold are single values that do not depend on
the slew at the pin. The arcs count from the ``clk`` pin and include the
macro's insertion delay, so the chip times them with propagated clocks, as the
view check does. The 2 ns bound on ``rst_n`` inside the macro is met by the
layout and is not in the models. The models have no supply pins and no power.

Constraints
~~~~~~~~~~~

The constraint files hold the block's constraints as signed off, written flat,
so that they read with no other file. Their port budgets count from the clock
pin of the register nearest the mean clock arrival (the ``-reference_pin`` of
each delay), so they apply to the gate netlist with the SPEF and not to the
models.

Checks
~~~~~~

.. list-table:: Checks of the views in ``make views``
   :header-rows: 1

   * - View
     - Read back by
     - Held to
   * - Abstract
     - OpenROAD
     - The final database. Every port has its direction and pin shapes and
       lies on its planned edge and layer. ``VDD`` and ``VSS`` are on
       TopMetal1 with every pin shape of the database. Metal1 to TopMetal1 are
       obstructed over the core and the power grid, and TopMetal2 holds
       nothing. Each antenna area is within 0.0001 um2 of the sum taken again
       over the port's net from OpenROAD's own copy of the cell libraries.
   * - Netlists
     - OpenROAD
     - The final database. Ports and directions match, and every cell that
       the netlist must hold is there with its master and the net of each of
       its pins.
   * - SPEF
     - OpenROAD, on the gate netlist
     - Each SPEF reads without a warning and annotates every net that a cell
       reads. The wire capacitance of the slow and fast SPEF is 1.12 and 0.88
       times the typical one within 0.002.
   * - Timing models
     - OpenROAD, in a wrapper module with the LEF, the late model read as the
       corner's maximum library and the early one as its minimum, with
       propagated clocks
     - The gate netlist at the same corner, with its SPEF and the constraints
       of the same mode without port delays, derates, uncertainty and the
       bound on ``rst_n``. Setup and hold at every input bit and the latest
       and earliest clock to output at every output bit, at the constraints'
       loads, agree within 3 ps, and no earliest clock to output of the models
       lies after the block's. Every input pin capacitance of both models
       agrees within 0.5 fF. Every port has its direction, and ``clk`` is a
       clock pin.
   * - Constraints
     - OpenROAD, on the gate netlist with the three SPEFs
     - No command reads a file, and every endpoint is constrained. The worst
       setup and hold slack at each corner, over all paths, from the inputs
       and to the outputs, is within 0.5 ps of the block's constraints read
       the same way.
   * - Layout
     - KLayout
     - The final DEF. The only top cell is ``crystal_processor``, and its box
       is the die. The kit's device, metal and via layers up to TopMetal1 and
       the pin layers hold shapes, and TopVia2 and TopMetal2 hold none in any
       datatype.

``make views`` on the final database of ``route-8``, which equals that of
``route-7`` byte for byte, passed every check at commit 4b5c760 (run
``views-1``), and again inside the clean release run ``route-9`` at 87db7a9,
whose models equal those of ``views-1`` byte for byte. Its figures hold for
both modes unless a row names one.

.. list-table:: Views of release 1.0's layout
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Wire capacitance in the SPEF (pF)
     - 646.9
     - 577.6
     - 508.3
   * - ``clk`` pin capacitance in the block (pF), and the models' difference (fF)
     - 0.0212, +0.04
     - 0.0220, +0.03
     - 0.0231, -0.02
   * - Largest model error, setup and hold (ps)
     - 0.1
     - 0.1
     - 0.1
   * - Largest model error, latest clock to output (ps)
     - 0.8
     - 0.8
     - 0.8
   * - Largest model error, earliest clock to output (ps), never after the
       block's
     - 0.7
     - 0.7
     - 0.7
   * - Lead of the earliest clock to output over the latest, per bit and
       edge, mode func (ps)
     - 43.7 to 64.0
     - 34.8 to 48.4
     - 29.3 to 38.9
   * - The same in mode shift, ``scan_out`` included (ps)
     - 43.7 to 76.4
     - 34.8 to 61.7
     - 29.3 to 48.4

Release 1.0 had one model for each corner, for mode func alone, with the
latest clock to output in place of the earliest. Read as both models of its
corner, it fails the view check at every corner with 66 misses, one for each
output bit of mode func, its earliest clock to output up to 58.1 ps (slow),
44.0 (typical) and 35.6 (fast) after the block's. The
gate netlist of ``route-7`` has 55,858 cells with 344 ports; the fill and tap
cells are left out of it and kept in the power netlist (138,984 cells, 346
ports with the two supplies).
