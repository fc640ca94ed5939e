Integration notes
=================

Rothesay-RXE sits between the flow parser (west) and the forwarding block (east) of
the gateway chip. These notes say what the chip must provide and what it gets. Port
and register details are in the interface note (Rothesay-RXE interface).

Flow parser
-----------

* Cut each flow's payload into segments of at most SEGMENT_BYTES (48) bytes and
  send each with the context from the flow's previous verdict. A new flow starts
  with every state and flag at 0 unless the rule set says otherwise.
* A flow must have at most one segment in the block. Full rate (3.84 Gb/s) needs at
  least 16 segments in flight, so the parser must keep at least 16 flows active,
  and more to cover its own round trip from verdict to next segment. We measure with
  32 or more.
* Longer segments are scanned correctly but stall their port while their context
  drains, at one byte every two cycles.
* TVALID may drop inside a segment. The chosen context waits for the rest.
* Ingress timing: the block's inputs are budgeted at 3.75 ns of the 8.333 ns period
  from the parser, and TREADY leaves 3.75 ns for the parser. The parser abuts the
  west edge.

Forwarding block
----------------

Verdicts leave in the order in which first beats were accepted (port 0 first in a
cycle). The verdict port is budgeted at 4.2 ns each way, for a channel crossing of
the block's east edge.

Ring
----

The ring runs at 25 MHz from ``ring_clk``, asynchronous to ``clk``. Tables and class
maps are loaded after reset and after every BIST pass, best by broadcast (node 7).
Packets to one node must start at least eight ring cycles apart. Ring inputs and
outputs are budgeted at 16 ns each way, at the south edge.

Clocks, resets and test
-----------------------

* ``clk`` is 120 MHz in function and 25 MHz in scan shift. ``test_mode`` opens every
  clock gate and moves the ring registers onto ``clk``.
* ``rst_n`` and ``ring_rst_n`` may be asserted at any time and independently. Each is
  released through a synchronizer in the block. Table contents survive both.
* Eight scan chains: chain ``2k+j`` runs through chain ``j`` of cluster ``k``, and the
  top's own flops are spread over all eight.
* ``mbist_en`` starts one memory BIST pass of all 20 macros. Tables must be loaded
  again after it.

Power and floorplan
-------------------

* Supply enters on TopMetal2 at five taps per rail, three on the north edge and two
  on the south edge.
* The keep-out for the chip's process monitor lies in the south half of the east
  column. It has no cells and no metal from Metal1 to TopMetal1; TopMetal2 may cross.
* The block's static IR drop is held to 0.8% at full-load power, leaving 0.8% for
  the chip's grid down to the taps (2% in all at 1.25 times full load).
