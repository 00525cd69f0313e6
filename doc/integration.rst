Integration notes
=================

The crystal processor is delivered as one hard macro with its GDS, LEF, gate
netlist, SPEF, Liberty timing views at the slow, typical and fast corners and
the constraints by mode. This note gives what the chip needs to place, supply, clock and test
it. Ports and protocols are in the interface manual.

Outline and pins
----------------

The macro is a rectangle of width to height 1.2:1, about 1780 x 1482 um, with
the exact outline in its LEF. The event stream (``in_*``) enters on the west
edge and the result stream (``out_*``) leaves on the east edge, both on Metal3
and within the height of the logic band. ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` sit on Metal2 in the middle of the
south edge, with ``clk`` at its centre.

Routing inside the macro uses Metal1 to TopMetal1. TopMetal2 is free for the
chip over the whole macro.

Supply
------

VDD and VSS reach the macro on its TopMetal1 straps, 5 um wide at a pitch of
60 um, which are its supply pins. The chip joins them from TopMetal2 straps
that cross them. The macro's static IR-drop budget is 3% of the supply on each
rail, counted from those crossings, so the chip's own grid must keep its drop
to the macro's pins within the chip's share.

Clock
-----

The macro's clock tree is built from ``clk`` and must have its insertion delay
within 2.7 ns at the slow corner, the figure to which the chip balances the
digitizer and packetizer trees. The port budgets of the hand-off constraints
count from the mean clock arrival at the macro's registers, while the arcs of
the Liberty views count from the ``clk`` pin.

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

Reset
-----

``rst_n`` is synchronized inside the macro on assertion and release, so it
may be driven from any domain. The clock must run while it is low, and it must
stay low for at least three clock edges. The ports close two edges after
``rst_n`` is sampled low.

Scan
----

In scan test ``test_mode`` and ``scan_en`` are held high and the eight chains
between ``scan_in[i]`` and ``scan_out[i]`` are shifted at 25 MHz. With
``test_mode`` high the SRAMs are never enabled and ``rst_n`` drives the reset
directly. In functional mode both pins must be held low. Scan test is left
with ``rst_n`` low for at least three clock edges before ``test_mode`` falls,
since the SRAM enable registers still hold pattern bits.

Hand-off views
--------------

``make views`` writes the views of the macro into
``build/crystal_processor/views/`` from the final database and the gate netlist
and GDS written with it. The target stops when an input is missing or a tool
reports an error or a warning while reading or writing a view.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - View
     - Made by
   * - ``crystal_processor.gds``
     - Layout
     - Copy of the final GDS
   * - ``crystal_processor.lef``
     - Abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``crystal_processor.v``
     - Gate netlist
     - Copy of the final netlist
   * - ``crystal_processor.spef``
     - Parasitics
     - OpenRCX on the final database with the extraction rules of the kit's flow
   * - ``crystal_processor_slow.lib``, ``crystal_processor_typ.lib``,
       ``crystal_processor_fast.lib``
     - Timing models
     - ``write_timing_model`` on the gate netlist with the SPEF, in one session
       for each corner
   * - ``crystal_processor_func.sdc``, ``crystal_processor_shift.sdc``
     - Constraints
     - ``write_sdc`` after the block's constraints are read in the mode

The abstract has every signal pin on the layer where it is routed, and VDD and
VSS as their TopMetal1 straps. Metal1 to TopMetal1 are obstructed over the area
that the macro's shapes occupy. The abstract has no TopMetal2 shape.

The kit's flow has a single set of extraction rules, so one SPEF serves the
slow, typical and fast corners. It includes coupling capacitance.

Each timing model is written in a session that loads only the libraries of its
corner, because with several corners loaded the fast model would get the
clock-to-output delays of the slow corner and hide its hold requirements. The
clock is propagated through the routed tree with the parasitics of the SPEF.
The constraints are those of mode func without driving cells on the inputs,
since ``write_timing_model`` would count the driver of ``clk`` into every arc.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``clk``
     - Clock pin, with the insertion delay of the tree as minimum and maximum
       clock tree arcs
   * - ``in_valid``, ``in_data``, ``out_ready``, ``scan_in``
     - Setup and hold
   * - ``rst_n``
     - Setup only, since the synchronizer takes it without a hold check
   * - ``in_ready``, ``out_valid``, ``out_data``
     - Clock to output, as a table over the load
   * - ``scan_en``, ``test_mode``, ``scan_out``
     - None, since mode func holds them constant
   * - ``in_data[234:232]``
     - None, since no cell reads them

The models carry no derate and no clock uncertainty, so the chip applies its
own to the macro's arcs. Setup and hold are single values that do not depend on
the slew at the pin. Each clock-to-output arc holds only the latest arrival of
its corner. The earliest arrival in the gate netlist can be up to 0.08 ns
before the fast model's arc, which the chip must allow for as hold margin on
paths from the macro's outputs. The 2 ns bound on ``rst_n`` inside the macro is
met by the layout and is not in the models. The models have no supply pins and
no power. Scan shift is not modelled and is timed on the gate netlist with the
shift constraints.

The constraint files hold the block's constraints as signed off. Their port
budgets count from the clock pin of the register nearest the mean clock
arrival (the ``-reference_pin`` of each delay), so they apply to the gate
netlist with the SPEF and not to the models.
