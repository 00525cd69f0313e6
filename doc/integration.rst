Integration notes
=================

The crystal processor is delivered as one hard macro with its GDS, LEF, gate
netlist, Liberty timing views at the slow and fast corners and the constraints
by mode. This note gives what the chip needs to place, supply, clock and test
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
digitizer and packetizer trees. The port budgets of the Liberty views count
from the mean clock arrival at the macro's registers.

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
