Rothesay-RXE interface
======================

This note gives what is seen at the ports of ``rxe_top`` and ``rxe_cluster`` and
in the registers reached over the ring. It is written so that a testbench can be
built from it alone. Sizes follow the parameters in the table below.

Parameters
----------

================  =======  ==============================================================
name              value    meaning
================  =======  ==============================================================
PAYLOAD_BYTES     96       flow buffer of one context, in bytes (24 words of 32 bits)
SEGMENT_BYTES     48       longest segment that never stalls its port (PAYLOAD_BYTES / 2)
CONTEXTS          8        four clusters, two flows each; context ``c`` is cluster
                           ``c / 2``, flow ``c % 2``
ROB_ENTRIES       32       verdict entries held in arrival order
RING_LATENCY      6        ring cycles from ``ring_in`` to ``ring_out``
RING_SPACING      8        least ring cycles from one packet's header to the next packet's
                           header for the same node (broadcast counts for every cluster)
FETCH_DELAY       16       least ring cycles from a read's header to its fetch's header
LATENCY_CYCLES    13       most core cycles from a segment's last byte leaving its flow
                           buffer to TVALID of its verdict, with no older verdict waiting
PORT_LATENCY      24       most core cycles from the TLAST handshake of a one-byte
                           segment to TVALID of its verdict, in an idle block whose
                           clusters are all gated
================  =======  ==============================================================

Scanning
--------

Each packet on an ingress port is one segment of one flow. The first beat's TUSER
carries the flow's context, and every byte of the segment is scanned against four
rule groups (``g`` = 0 to 3) in order.

Context layout (TUSER, 52 bits). Group ``g`` takes bits ``13g+12 .. 13g``:

===================  ===========  =========================
bits                 field        meaning
===================  ===========  =========================
``13g+4 .. 13g``     state[g]     DFA state, 0 to 31
``13g+12 .. 13g+5``  flags[g]     history flags
===================  ===========  =========================

For each byte ``b`` of the segment, and for each group ``g``:

1. ``class = class_map[b][4g+3 : 4g]``, read from the class map (256 entries of 16 bits).
2. ``entry = table[g][{state, class}]`` (512 entries of 64 bits, address bits 8:4 the
   state and 3:0 the class).
3. ``guard = (flags & entry.mask) == entry.value``, on the flags as they stand before this byte.
4. ``flags = (flags & ~entry.clear) | entry.set``.
5. ``state = guard ? entry.alternative : entry.default``.
6. If ``entry.report_valid`` is 1, the byte reports rule ``entry.rule``.

Transition entry (64 bits). The 26 bits that form the next address lie on bits 44 to 19.

=========  ===========  =============================================
bits       field        meaning
=========  ===========  =============================================
7:0        set          flags set after the byte
15:8       clear        flags cleared after the byte (set wins)
18:16      reserved     written as 0, ignored
23:19      default      next state when the guard fails
28:24      alternative  next state when the guard holds
36:29      mask         guard mask
44:37      value        guard value
51:45      rule         rule number reported
52         report_valid the transition reports ``rule``
63:53      reserved     written as 0, ignored
=========  ===========  =============================================

Verdict. For each segment, one verdict beat leaves on ``m_axis``. TUSER holds the
context after the segment's last byte, in the layout above. TDATA holds one byte for
each group: bits ``8g+7`` (hit: some byte of the segment reported in group ``g``) and
``8g+6 .. 8g`` (the rule of the first byte that reported in group ``g``, 0 when none
did). TLAST is always 1.

A flow's bytes are scanned in order and each segment starts from its own TUSER
context, so the result does not depend on which context, cluster or interleave slot
scans it.

Ports of rxe_top
----------------

Clock and reset (north edge)

==============  ===  ==================================================================
port            dir  function
==============  ===  ==================================================================
clk             in   core clock, 120 MHz; 25 MHz scan shift clock in ``test_mode``
rst_n           in   core reset, active low, asynchronous assert, released through a
                     two-flop synchronizer in the top
==============  ===  ==================================================================

Ingress, ports 0 and 1 (west edge, ``s0_axis_*`` and ``s1_axis_*``)

==============  ===  ==================================================================
port            dir  function
==============  ===  ==================================================================
tvalid          in   AXI4-Stream
tready          out  AXI4-Stream
tdata[31:0]     in   payload, byte ``i`` of the beat on bits ``8i+7 .. 8i``
tkeep[3:0]      in   contiguous from bit 0, never 0; only the TLAST beat may be partial
tlast           in   last beat of the segment
tuser[51:0]     in   flow context, read on the first beat only
==============  ===  ==================================================================

Verdict (east edge, ``m_axis_*``)

==============  ===  ==================================================================
port            dir  function
==============  ===  ==================================================================
tvalid          out  AXI4-Stream; held with its data until TREADY
tready          in   AXI4-Stream
tdata[31:0]     out  verdict
tuser[51:0]     out  updated context
tlast           out  always 1
==============  ===  ==================================================================

Ring (south edge), on ``ring_clk``

===================  ===  ============================================================
port                 dir  function
===================  ===  ============================================================
ring_clk             in   25 MHz, asynchronous to ``clk``
ring_rst_n           in   ring reset, active low, asynchronous assert, released through
                          a two-flop synchronizer in the top
ring_in_valid        in   a frame is present
ring_in_data[15:0]   in   frame
ring_out_valid       out  a frame is present
ring_out_data[15:0]  out  frame
===================  ===  ============================================================

Test (north edge)

==============  ===  ==================================================================
port            dir  function
==============  ===  ==================================================================
test_mode       in   1 in scan: clock gates open, ring registers on ``clk``
scan_en         in   scan shift enable
scan_in[7:0]    in   scan chain inputs
scan_out[7:0]   out  scan chain outputs; 0 in the RTL, driven by the chains after
                     scan insertion
mbist_en        in   memory BIST: a rising edge starts one BIST pass of all 20 macros
mbist_done      out  1 once the pass has ended, until ``mbist_en`` falls
mbist_fail      out  1 with ``mbist_done`` when any macro failed
==============  ===  ==================================================================

Ingress rules
-------------

* A port accepts the first beat of a segment only when a flow context has been
  chosen for it and two verdict entries are free. Both ports may accept a first beat
  in one cycle. Verdicts leave in the order in which first beats were accepted, port
  0 before port 1 within a cycle.
* Segments of up to SEGMENT_BYTES bytes never wait for buffer room once the first
  beat is accepted. A longer segment is scanned correctly, but its port stalls
  whenever its context's buffer is full, until the buffer drains.
* The two flows of a cluster share one beat path from the top. When both ports send
  to one cluster at once, they take turns beat by beat, so each sees TREADY low in
  every other cycle. The cluster still receives one beat of four bytes in every
  cycle, four times its scan rate of one byte a cycle.
* The flow parser should cut payload into segments of at most SEGMENT_BYTES, each
  sent with the context of the flow's previous verdict.
* After a one-beat segment, TREADY is low for one cycle while the port's next
  context is chosen.
* The parser may hold TVALID low inside a segment for any number of cycles. The
  context chosen for that segment is given to no other segment until its TLAST beat
  has been accepted.
* A flow must not have two segments in the block at once, because the second needs
  the first's verdict context. The block does not check this.
* TREADY is 0 while the core reset is asserted and in the cycle it is released by
  the synchronizer. It is also 0 from the second rising edge of ``clk`` after
  ``mbist_en`` rises until ``mbist_en`` falls, because the input is registered before
  it reaches TREADY.

Dispatch
--------

A context is eligible when its cluster is enabled in DISPATCH_ENABLE, no port is
sending a segment to it or holds it chosen, it holds fewer than two segments, and
the top's credit count shows at least SEGMENT_BYTES / 4 free words. Each port
without a chosen context takes the lowest-numbered eligible context, port 0 first.
A port that holds a chosen context moves to a lower-numbered eligible context
before its next first beat when that context holds no segment, or when the chosen
context's cluster has no work outstanding. Light traffic therefore stays in
cluster 0 and the other clusters stay gated.

Verdict release
---------------

A verdict leaves on ``m_axis`` when it and every older verdict are complete. With
TREADY held high and no older verdict waiting, TVALID rises at most LATENCY_CYCLES
after the segment's last byte leaves its flow buffer, and at most PORT_LATENCY after
the TLAST handshake of a one-byte segment sent to an idle block.

Ring
----

The ring carries 16-bit frames through the top and the four clusters. Every frame
that enters on ``ring_in`` leaves on ``ring_out`` exactly RING_LATENCY ring cycles
later, in order, unchanged except where a node fills read data into a fetch packet.

A packet is a run of frames with ``ring_in_valid`` high on consecutive cycles. Its
first frame is the header:

=======  =========  ==========================================================
bits     field      meaning
=======  =========  ==========================================================
15:13    node       0 to 3: cluster; 4: top; 7: every cluster (broadcast)
12       write      1: write, 0: read or fetch
11:9     space      0: registers; 1: class map; 2 to 5: table of group 0 to 3;
                    7: fetch read data
8:0      address    register number, class map entry (7:0) or table entry
=======  =========  ==========================================================

================================  =================================================
packet                            frames after the header
================================  =================================================
register write (space 0)          one: the value
class map write (space 1)         one: bits ``4g+3 .. 4g`` the class of group ``g``
table write (spaces 2 to 5)       four: entry bits 15:0, 31:16, 47:32, 63:48
read (write 0, spaces 0 to 5)     none: the node reads the location into its read
                                  data register (zero extended to 64 bits)
fetch (write 0, space 7)          four, any value: the node replaces them with its read
                                  data register, bits 15:0 first
================================  =================================================

A packet with too few frames, a space of 6, or a write to space 7 is ignored. The top
(node 4) has only registers. Broadcast applies to writes and reads of the clusters;
a broadcast fetch is ignored, and the top ignores broadcast. Packets for one node
must start at least RING_SPACING ring cycles apart. A node holds one access while
the previous one is still being performed, so packets at that spacing are never
lost. A packet that arrives while an access is already waiting is ignored and sets
STATUS.OVERRUN. A fetch must start at least FETCH_DELAY ring cycles after its read.

Table and class map accesses reach the memories through the core domain of their
cluster. A pending access opens the cluster's clock gate through ``wake``, so a
gated cluster serves it. An access takes one table cycle from one flow, which holds
that flow's byte in all four lanes for one turn. A byte scanned at the same time as
a write to the entry it reads uses either the old or the new entry whole; which
bytes see the new entry is free. Class map accesses behave alike.

Registers of a cluster (node 0 to 3):

=======  ===========  ====  =======  ==============================================
address  name         dom   reset    bits
=======  ===========  ====  =======  ==============================================
0        STATUS       ring  0        0 DROPPED, 1 OVERRUN (write 1 to clear);
                                     2 PENDING; 3 MBIST_DONE; 4 MBIST_FAIL;
                                     9:5 fail of class map, table 0, 1, 2, 3
=======  ===========  ====  =======  ==============================================

Registers of the top (node 4):

=======  ===============  ====  =======  ==========================================
address  name             dom   reset    bits
=======  ===============  ====  =======  ==========================================
0        STATUS           ring  0        0 DROPPED, 1 OVERRUN (write 1 to clear);
                                         2 PENDING; 3 MBIST_DONE; 4 MBIST_FAIL;
                                         8:5 fail of cluster 0 to 3
1        DISPATCH_ENABLE  core  0xF      3:0 clusters that take new segments
2        GATE_FORCE       core  0x0      3:0 clusters whose clock gate is held open
3        ACTIVE           core  (ro)     3:0 clock gate enables; 9:4 verdict
                                         entries in use, each from its first
                                         beat to its m_axis handshake
=======  ===============  ====  =======  ==========================================

Writes to read-only bits and to unlisted addresses are ignored; reads of unlisted
addresses return 0.

Resets
------

The two resets are independent. Each is asserted asynchronously and released
through a two-flop synchronizer in the top. Memory contents survive both.

Core reset (``rst_n``) alone:

* Every segment and verdict in the block is discarded, with no verdict for it.
  TREADY and TVALID are 0 from the reset's assertion until the synchronized release,
  and the first beat can be accepted in the cycle after it.
* DISPATCH_ENABLE and GATE_FORCE return to their reset values.
* The clock gates are held open during reset and for 8 cycles after it.
* A ring access that reaches a cluster or the top while its core is in reset is not
  performed and sets STATUS.DROPPED. An access already handed to the core when the
  reset arrives is performed once or not at all, and STATUS.DROPPED is set when it
  was not. No access is repeated or made of reset values.
* The ring keeps passing frames.

Ring reset (``ring_rst_n``) alone:

* Frames in the ring are lost and ``ring_out_valid`` is 0 until the synchronized
  release. The first frame is accepted in the cycle after it.
* STATUS bits and read data registers clear. A pending access is performed once with
  its whole data, or not at all.
* Scanning, dispatch and verdicts are unaffected.

Memory BIST
-----------

A rising edge of ``mbist_en`` (with ``test_mode`` 0) starts a March C- pass of every
macro in every cluster at once, through the macros' BIST ports. Ingress is held off
while ``mbist_en`` is 1. ``mbist_done`` rises when all clusters have finished, with
``mbist_fail`` set if any cluster failed, and both fall when ``mbist_en`` falls.
Per-macro fail flags stay readable in each cluster's STATUS, and per-cluster flags in
the top's STATUS, until the next pass or core reset. BIST overwrites every table and
class map, which must be loaded again before scanning. A pass of the 512x64 tables
takes 10 x 512 cycles plus a few cycles of start and end.

Ports of rxe_cluster
--------------------

All on the north edge. Every port is registered inside the cluster, and the top
registers them on its side too, on the cluster's gated clock. ``clk`` is the
cluster's gated copy from the top.

===================  ===  =========================================================
port                 dir  function
===================  ===  =========================================================
clk                  in   gated core clock
rst_n                in   core reset, already synchronized to ``clk``
ring_clk             in   ring clock
ring_rst_n           in   ring reset, already synchronized to ``ring_clk``
node_id[1:0]         in   cluster number, tied at the top
disp_valid           in   a payload beat for flow ``disp_flow``
disp_flow            in   flow 0 or 1
disp_first           in   first beat of a segment
disp_last            in   last beat of a segment
disp_bytes[1:0]      in   valid bytes in the beat, minus one
disp_data[31:0]      in   payload
disp_context[51:0]   in   segment context, valid with ``disp_first``
disp_tag[4:0]        in   verdict entry, valid with ``disp_first``
cred_valid           out  one buffer word of flow ``cred_flow`` has been freed
cred_flow            out  flow of the freed word
vrd_valid            out  a verdict
vrd_flow             out  flow that scanned it
vrd_tag[4:0]         out  verdict entry given with the segment
vrd_data[31:0]       out  verdict
vrd_context[51:0]    out  updated context
busy                 out  status: a flow holds bytes or a verdict is being built
wake                 out  ring domain: a core access is pending
ring_in_valid        in   ring frame in
ring_in_data[15:0]   in
ring_out_valid       out  ring frame out, one ring cycle later
ring_out_data[15:0]  out
test_mode            in
scan_en              in
scan_in[1:0]         in
scan_out[1:0]        out  0 in the RTL
mbist_en             in   level; a rising edge starts the cluster's BIST pass
mbist_done           out
mbist_fail           out
===================  ===  =========================================================
