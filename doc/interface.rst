Crystal processor interface
===========================

The crystal processor has one clock, one reset, an input stream of 256-bit
packets from the digitizer, an output stream of 64-bit beats to the coincidence
packetizer, and the scan ports. This manual gives every port, packet and beat
bit, every register, and the outcome wherever two requests meet on one address
or resource. The arithmetic behind the record fields is defined in the
specification, section Event processing.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - input
     - 1
     - south
     - Core clock, 140 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - input
     - 1
     - south
     - Reset, active low, asynchronous to ``clk`` (section Reset)
   * - ``test_mode``
     - input
     - 1
     - south
     - Held high during scan test, low in functional mode
   * - ``scan_en``
     - input
     - 1
     - south
     - Scan shift enable
   * - ``scan_in``
     - input
     - 8
     - south
     - Scan chain inputs, ignored in functional mode
   * - ``scan_out``
     - output
     - 8
     - south
     - Scan chain outputs, low in functional mode
   * - ``in_valid``
     - input
     - 1
     - west
     - Input packet valid
   * - ``in_ready``
     - output
     - 1
     - west
     - Input packet ready, from a register
   * - ``in_data``
     - input
     - 256
     - west
     - Input packet
   * - ``out_valid``
     - output
     - 1
     - east
     - Output beat valid, from a register
   * - ``out_ready``
     - input
     - 1
     - east
     - Output beat ready
   * - ``out_data``
     - output
     - 64
     - east
     - Output beat, from a register

Both streams follow the usual valid/ready rule. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both high. The sender never
waits for ready before raising valid, and keeps valid and data unchanged until
the transfer. ``in_ready`` may fall without a transfer. ``in_valid`` reaches
only the input register, and ``out_ready`` only the output register and the
output queue's read pointer, each through at most two gate levels.

The input stream carries one packet per beat. The type field (``in_data[255:252]``)
tells an event (1) from a configuration packet (2). Any other type is answered
with an error response. Fields not listed below are ignored.

Event packet
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 255:252
     - type
     - 1
   * - 239:238
     - block
     - Detector block, 0 to 3
   * - 231:192
     - timestamp
     - 40-bit time stamp, returned unchanged in the record
   * - 12c+11:12c
     - energy c
     - Channel c energy, 12 bits unsigned, for c = 0 to 15

Channel c lies on the 4x4 SiPM grid at row ``c / 4`` and column ``c mod 4``.

Configuration packet
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 255:252
     - type
     - 2
   * - 251:248
     - operation
     - See the table of operations
   * - 247:240
     - tag
     - Returned unchanged in the response
   * - 239:238
     - block
     - Block of a register or flood map operation
   * - 237:236
     - RAM
     - Table SRAM of a table operation (``table_ram0`` to ``table_ram3``)
   * - 235
     - half
     - Read half: 0 returns data bits 31:0 of the word, 1 returns bits 63:32
   * - 231:224
     - word
     - SRAM word address, or register index
   * - 63:0
     - data
     - Write data

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
     - Fields used
     - Effect
   * - 0
     - register write
     - block, word, data[31:0]
     - Writes register ``word`` of the block
   * - 1
     - register read
     - block, word
     - Returns register ``word`` of the block
   * - 2
     - table write
     - RAM, word, data
     - Writes the 64-bit word of the table SRAM
   * - 3
     - table read
     - RAM, word, half
     - Returns one half of the table SRAM word
   * - 4
     - flood write
     - block, word, data
     - Writes the 64-bit word (four counters) of the block's flood map
   * - 5
     - flood read
     - block, word, half
     - Returns one half (two counters) of the flood map word
   * - 6
     - flood clear
     - block
     - Writes zero to all 256 words of the block's flood map
   * - 7 to 15
     - none
     -
     - Error response, status 2, nothing changes

Output beats
------------

Every output beat carries its kind in bits 63:62, so that a receiver can find
the start of the next record after a cut stream. Kind 0 is never sent. An event
gives a record of two beats, first beat then second beat, which always leave
back to back in the stream (no response comes between them). A configuration
packet gives one response beat.

.. list-table:: Kinds
   :header-rows: 1

   * - Kind
     - Beat
   * - 1
     - Record, first beat
   * - 2
     - Record, second beat
   * - 3
     - Configuration response

.. list-table:: Record, first beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - kind
     - 1
   * - 61:60
     - block
     - From the event packet
   * - 59:54
     - crystal
     - Crystal index 0 to 63 of the reported sub-event
   * - 53:51
     - DOI
     - Fine depth-of-interaction bin, 0 to 7
   * - 50
     - scatter
     - 1 for a two-crystal event
   * - 49
     - window
     - 1 when the event energy lies inside the block's energy window
   * - 48
     - zero
     - 1 for an event whose energy sum is zero
   * - 47:40
     - reserved
     - 0
   * - 39:0
     - timestamp
     - From the event packet

.. list-table:: Record, second beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - kind
     - 2
   * - 61:56
     - other crystal
     - Crystal of the other sub-event of a two-crystal event, else 0
   * - 55:53
     - other DOI
     - Fine DOI bin of the other sub-event, else 0
   * - 52:48
     - reserved
     - 0
   * - 47:32
     - energy
     - Event energy, the sum of all sixteen channels
   * - 31:16
     - reported energy
     - Energy of the reported sub-event (the event energy for a single-crystal event)
   * - 15:0
     - other energy
     - Energy of the other sub-event, else 0

An event whose sixteen energies are all zero gives a fixed record. Its first
beat holds the kind, block, timestamp and a zero flag of 1, and every other
field of both beats is 0. It makes no flood map increment.

.. list-table:: Configuration response
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - kind
     - 3
   * - 61:60
     - status
     - See the table of status codes
   * - 59:56
     - operation
     - ``in_data[251:248]`` of the packet
   * - 55:48
     - tag
     - ``in_data[247:240]`` of the packet
   * - 47:46
     - block
     - ``in_data[239:238]`` of the packet
   * - 45:44
     - RAM
     - ``in_data[237:236]`` of the packet
   * - 43
     - half
     - ``in_data[235]`` of the packet
   * - 42:40
     - reserved
     - 0
   * - 39:32
     - word
     - ``in_data[231:224]`` of the packet
   * - 31:0
     - read data
     - For a read with status 0, else 0

The echoed fields are copied from the packet whatever its type or status.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Done
   * - 1
     - Unknown packet type, nothing changed
   * - 2
     - Unknown operation, nothing changed
   * - 3
     - Register index not 0 or 1, nothing changed

Registers
---------

Each block has two 32-bit registers. Bits not listed are ignored on a write and
read as 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Bits
     - Field
     - Reset
     - Use
   * - 0
     - 11:0
     - scatter threshold
     - 0xFFF
     - A second peak must be above it to split the event
   * - 0
     - 23:16
     - DOI threshold
     - 0x80
     - A peak mantissa at or above it selects DOI class 1
   * - 0
     - 31
     - flood window
     - 0
     - When 1, the block's flood map counts only events inside the window (section Memories)
   * - 1
     - 15:0
     - window low
     - 0x0000
     - Lowest event energy inside the window
   * - 1
     - 31:16
     - window high
     - 0xFFFF
     - Highest event energy inside the window

With the reset values no event is split, since no 12-bit energy lies above
0xFFF.

Memories
--------

The table and flood SRAMs keep their contents through reset. Their contents
after power-up are unknown, so the tables must be written before events are
sent, and each flood map cleared before it counts.

.. list-table:: Table SRAM word (RAM r, word w)
   :header-rows: 1

   * - Bits
     - RAM 0 and 2
     - RAM 1 and 3
   * - 7j+6:7j
     - Log fraction j, for j = 0 to 7
     - Log fraction 8+j, for j = 0 to 7
   * - 63:56
     - DOI offset
     - DOI slope

Word w = {block (2 bits), DOI class (1 bit), crystal pair (5 bits)}. Crystal k
of a block uses pair k / 2, and RAMs 0 and 1 for even k, RAMs 2 and 3 for odd
k.

A flood map word w = {Y bin (5 bits), X bin bits 4:2} holds four 16-bit
counters. The counter of X bin x is at bits 16(x mod 4)+15:16(x mod 4).
Counters stop at 0xFFFF.

An event adds one to the counter of its X and Y bins (specification, section
Anger position and flood map) in its block's flood map when its energy E is
above zero and either condition below holds:

* the block's flood window bit is 0,
* the bit is 1 and the event's window flag is 1 (window low <= E <= window
  high, with E the whole event's energy for single-crystal and two-crystal
  events alike).

With the bit at 0 every event with E above zero is counted. With the bit at
1 and window low above window high no event is counted. The bit changes no
record.

Ordering
--------

Records and responses leave in the order of their packets. A configuration
packet is executed only after every earlier event has its record in the output
queue and its flood increment written, and no later event starts before the
packet is done. Every event therefore sees exactly the registers, tables and
flood counts written before it in the input stream, and a read returns the
value written by the last earlier write to that address. A flood clear takes
256 cycles, and its response follows the last write.

.. list-table:: Requests on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two events of one block, same flood map word
     - Both increments are counted
   * - Two events of one block, same counter at 0xFFFF
     - The counter stays at 0xFFFF
   * - Event, then flood read or write of its block
     - The read sees the event's increment; the write replaces the word after it
   * - Flood or table write, then event
     - The event uses the new contents
   * - Register write, then event
     - The event uses the new value
   * - Register 0 or 1 write of a block, then events of that block
     - Each event after the write is counted in the flood map or not by the
       flood window bit and window as written. Events ahead of it are counted by
       the old values
   * - Write then read of one address
     - The read returns the written value
   * - Packet with an unknown type or operation between events
     - Error response in its place in the stream, nothing changes
   * - ``out_ready`` low
     - Beats wait in the output queue, and ``in_ready`` falls once the queues are full. The number of packets taken before then is free. No beat is lost or repeated

Reset
-----

``rst_n`` may fall and rise at any time relative to ``clk``, and ``clk`` must
run while it is low. It is taken through a two-stage synchronizer, and every
register of the block is cleared synchronously, so nothing changes between
clock edges. Let edge A be the first rising edge of ``clk`` at which ``rst_n``
is sampled low, and edge R the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - A + 2
     - ``in_ready`` and ``out_valid`` fall, and no SRAM is enabled after this edge
   * - A + 3
     - Every pipeline, queue, flood unit and the configuration unit are cleared, and the registers take their reset values
   * - R + 3
     - The block leaves reset, and ``in_ready`` may rise at this edge
   * - R + 4
     - The first transfer can take place

An edge may come one cycle later where ``rst_n`` changes within the
synchronizer's setup window. The minimum reset is ``rst_n`` low for three
rising edges of ``clk``. The ports close one edge before the logic behind them
is cleared, so no transfer is accepted into logic in reset, and they open only
after it has left reset.

Reset drops every accepted packet whose record or response has not wholly left
on ``out_data``. A record cut between its beats is not completed, and the next
beat after reset is a first beat or a response. Register values return to
their reset values. SRAM contents are kept. A table or flood write whose packet
had no response when reset took effect may or may not have been made. A flood
increment of a dropped event may or may not have been counted, and that of
every other event has been. A flood clear without its response may have
cleared any part of its map. No other word changes.

In scan test (``test_mode`` high) the synchronizer is bypassed and ``rst_n``
controls the reset directly, and the SRAM enables are held low. The SRAM
enable registers are scan flops and hold pattern bits after a shift, so
``rst_n`` must be held low, with ``scan_en`` low, for at least three clock
edges while ``test_mode`` is still high, and stay low until ``test_mode`` has
fallen. Leaving scan test without that reset, or with ``scan_en`` high during
it, can write SRAM words. When ``test_mode`` rises with packets in flight, a
table or flood write, clear or increment in flight may or may not be made, and
no other word changes.

Releases
--------

Releases 1.0 and 1.0.1 do not implement the flood window bit. Bit 31 of
register 0 is ignored on a write and reads as 0, and every event with an
energy above zero is counted. Release 1.1 added the bit. Ports, packets,
beats, the other register fields and the ordering and reset rules are the
same in every release.
