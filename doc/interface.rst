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
SEGMENT_BYTES     48       longest segment that always finds room in its context's buffer
                           (PAYLOAD_BYTES / 2)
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

=========  ============  =============================================
bits       field         meaning
=========  ============  =============================================
7:0        set           flags set after the byte
15:8       clear         flags cleared after the byte (set wins)
18:16      reserved      written as 0, ignored
23:19      default       next state when the guard fails
28:24      alternative   next state when the guard holds
36:29      mask          guard mask
44:37      value         guard value
51:45      rule          rule number reported
52         report_valid  the transition reports ``rule``
63:53      reserved      written as 0, ignored
=========  ============  =============================================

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
mbist_en        in   memory BIST: a rising edge asks for one pass of all 20 macros, and
                     a fall ends the pass or stops it
mbist_done      out  1 once the pass has ended, until ``mbist_en`` falls
mbist_fail      out  1 with ``mbist_done`` when any macro failed
==============  ===  ==================================================================

Ingress rules
-------------

* A port accepts the first beat of a segment only when a flow context has been
  chosen for it and two verdict entries are free. Both ports may accept a first beat
  in one cycle. Verdicts leave in the order in which first beats were accepted, port
  0 before port 1 within a cycle.
* A segment of up to SEGMENT_BYTES bytes always finds room in its context's buffer.
  A longer segment is scanned correctly, but its port stalls whenever its context's
  buffer is full, until the buffer drains. A segment that follows a longer one on its
  port waits until the longer one's last beats have room, and on the other port a
  segment to the same cluster shares the beat path with those beats.
* The two flows of a cluster share one beat path from the top. When both ports send
  to one cluster at once, they take turns beat by beat, and each port's TREADY is low
  at most once for each beat that the other port sends to that cluster, within four
  cycles of it. The cluster still receives one beat of four bytes in every cycle, four
  times its scan rate of one byte a cycle.
* The flow parser should cut payload into segments of at most SEGMENT_BYTES, each
  sent with the context of the flow's previous verdict.
* After a one-beat segment, TREADY is low for one cycle while the port's next
  context is chosen.
* The parser may hold TVALID low inside a segment for any number of cycles. The
  context chosen for that segment is given to no other segment until its TLAST beat
  has been accepted.
* A flow must not have two segments in the block at once, because the second needs
  the first's verdict context. The block does not check this.
* TREADY is 0 while the core reset is asserted, and after the release until a write
  to DISPATCH_ENABLE enables a cluster (see Dispatch). Around a memory BIST pass it
  follows the rules under Memory BIST.

Dispatch
--------

A context is eligible when its cluster is enabled in DISPATCH_ENABLE, no port is
sending a segment to it (from its first beat's handshake until its last beat has left
the port's queue, which for a segment of up to SEGMENT_BYTES is at most three cycles
after the TLAST handshake) or holds it chosen, it holds fewer than two segments, and
the top's credit count shows at least SEGMENT_BYTES / 4 free words. Each port without
a chosen context takes the lowest-numbered eligible context, port 0 first. A port
that holds a chosen context moves to a lower-numbered eligible context before its
next first beat when that context holds no segment, or when the chosen context's
cluster has no work outstanding. A choice or move takes effect at the next edge, so a
first beat accepted within four cycles of the TLAST handshake of such a segment on its
port can still go to the context chosen before. Light traffic therefore stays in
cluster 0 and the other clusters stay gated.

DISPATCH_ENABLE is 0 after a core reset and after a memory BIST pass (from release
1.2; it was 0xF after a reset and kept through a pass before), so no segment reaches
a table that has not been loaded. Firmware loads the tables and class maps and then
writes DISPATCH_ENABLE. Until then no context is eligible and TREADY is 0 on both
ports. A write loads the register at the core edge at which it is performed (edge W),
and a port that expects a first beat can accept one from edge W+2. The same holds
for a write that enables further clusters. A write that disables a cluster drops a
port's choice of its contexts before the next first beat, and segments already
accepted by the cluster are scanned and return their verdicts.

Verdict release
---------------

A verdict leaves on ``m_axis`` when it and every older verdict are complete. With
TREADY held high and no older verdict waiting, TVALID rises at most LATENCY_CYCLES
after the segment's last byte leaves its flow buffer, and at most PORT_LATENCY after
the TLAST handshake of a one-byte segment sent to an idle block.

Throughput
----------

The block scans four bytes a cycle (3.84 Gb/s) while every context holds a segment
being scanned and a queued one behind it. Two things decide whether traffic keeps it
there.

* Segment length. A context is given its next segment only once the older segment's
  verdict has come back, and the new segment's first byte is scanned 14 cycles after
  the older segment's last byte. The queued segment fills that time if it scans for at
  least 14 cycles, that is, if it is at least 7 bytes long (a flow scans one byte every
  other cycle). With every segment L bytes long and L below 7, each context scans
  2L bytes in every 14 + 2L cycles, a share of 4L / (14 + 2L) of the peak: 8/11 for
  one-beat segments of 4 bytes (2.79 Gb/s).
* Verdict entries. An entry is held from the first beat's acceptance until its verdict
  leaves in order. A 48-byte segment queued behind another is the oldest entry for
  about 192 cycles, while 768 bytes arrive at full rate, so about 1 + 768 / L entries
  are in use for a mean segment length of L bytes. A first beat needs two free entries
  of the 32, so full rate needs 1 + 768 / L of at most 30, a mean length of at least
  27 bytes. Below that the rate falls, by less the fewer long segments there are.

Two gigabit ports carry at most 2 Gb/s of payload, and less for short packets, since a
frame of L payload bytes takes about L + 78 bytes on the wire with its headers,
preamble and gap (2 x 48 / 126 = 0.76 Gb/s when every frame carries one 48-byte
segment). Their worst traffic is therefore long packets cut into 48-byte segments,
which meets both conditions, and any mix of short segments, which the block serves at
well over the ports' payload. The testbench measures these rates:

==================================================  ==============  ==========
traffic at full load                                measured        run
==================================================  ==============  ==========
segments of 16 to 48 bytes, uniform                 3.8402 Gb/s     workload
every segment 4 bytes                               2.79 Gb/s       short_segments
48 bytes (25%) and 8 bytes (75%)                    3.31 Gb/s       mix_48_8
cluster 0 alone (DISPATCH_ENABLE 0x1)               0.96 Gb/s       one_busy
==================================================  ==============  ==========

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
8:0      address    register number, class map entry (7:0; bit 8 ignored) or
                    table entry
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

A write with too few frames, a space of 6, or a write to space 7 is ignored. A packet
with more frames than its kind needs is performed as its kind, and its extra frames
are ignored. A fetch is never ignored for its length, and its frames are filled as
they pass, bits 15:0 first. The top (node 4) has only registers. Broadcast applies to
writes and reads of the clusters; a broadcast fetch is ignored, and the top ignores
broadcast. Packets for one node must start at least RING_SPACING ring cycles apart. A
node holds one access while the previous one is still being performed, so packets at
that spacing are never lost. A packet that arrives while an access is already waiting
is ignored and sets STATUS.OVERRUN. A fetch must start at least FETCH_DELAY ring
cycles after its read. The read data register always holds the data of the last read
the node took, and a fetch returns it. A register read of a cluster, or of the top's
STATUS, is served at once, also while the node's previous access is still in the
handshake with its core, and is then the newer read, so that access's read data is
not loaded.

Table and class map accesses reach the memories through the core domain of their
cluster. A pending access opens the cluster's clock gate through ``wake``, so a
gated cluster serves it. An access takes one table cycle from one flow, which holds
that flow's byte in all four lanes for one turn. A byte scanned at the same time as
a write to the entry it reads uses either the old or the new entry whole; which
bytes see the new entry is free. Class map accesses behave alike.

While a memory BIST pass holds a cluster's macros (from the time the pass is handed
to the clusters until the cluster has released them, see Memory BIST), a table or
class map access to that cluster is not lost. It waits in the node, with
STATUS.PENDING and ``wake`` at 1, and is performed once the macros are released,
whether the pass ended or was stopped. Only one access waits in the handshake and one
more in the collector, so a third packet for the cluster during a pass is ignored
and sets STATUS.OVERRUN, as any packet that arrives while an access waits. Packets
at RING_SPACING are therefore not safe during a pass. After a pass during which
accesses waited for a cluster, its next packet must start at least 2 x RING_SPACING
ring cycles after edge F (see Memory BIST). A read that waits loads the
node's read data only after the release, and a fetch sent before then returns the
previous read data. Register accesses and accesses to the top do not wait. A STATUS
read of the cluster while a read waits (firmware polling MBIST_DONE, for example) is
the newer read, so the waiting read's data is never loaded and the read must be sent
again after the pass. While a second access waits in the collector, a STATUS read of
the cluster is ignored and sets STATUS.OVERRUN like any other packet.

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
1        DISPATCH_ENABLE  core  0x0      3:0 clusters that take new segments;
                                         0 after a BIST pass (release 1.2)
2        GATE_FORCE       core  0x0      3:0 clusters whose clock gate is held open
3        ACTIVE           core  (ro)     3:0 clock gate enables; 9:4 verdict
                                         entries in use, each from its first
                                         beat to its m_axis handshake
4        SEGMENT_COUNT    core  0        31:0 first beats accepted on s0_axis and
                                         s1_axis (release 1.1)
5        VERDICT_COUNT    core  0        31:0 verdicts delivered, one for each
                                         m_axis handshake (release 1.1)
=======  ===============  ====  =======  ==========================================

Writes to read-only bits and to unlisted addresses are ignored; reads of unlisted
addresses return 0.

Segment and verdict counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

SEGMENT_COUNT and VERDICT_COUNT let firmware check, after a stall, a reset or a BIST
pass, that every segment the parser handed in has left as a verdict.

* SEGMENT_COUNT adds one in each cycle in which a first beat is accepted on
  ``s0_axis`` and one more when a first beat is accepted on ``s1_axis``, so two first
  beats in one cycle add two. VERDICT_COUNT adds one for each ``m_axis`` handshake.
  Both wrap from 2^32 - 1 to 0.
* A core reset clears both, and they count from the first cycle after the synchronized
  release. A ring reset alone leaves them counting.
* A ring write loads the packet's one value frame, zero extended to 32 bits, so a
  write can clear a count or set it below 2^16. In the cycle in which a write is
  performed the written value is loaded and that cycle's first beats or handshake are
  not counted.
* A read returns the count of one core cycle, the cycle in which the access is
  performed, and includes every first beat or handshake of the cycles before it. A
  read performed before any first beat or handshake since a core reset returns 0.
* An access that reaches the top while its core is in reset is dropped with
  STATUS.DROPPED, as for every top register (see Resets). During a BIST drain and pass
  accesses are performed as usual. VERDICT_COUNT goes on counting the verdicts that
  leave during the drain, and SEGMENT_COUNT stays still while the ports are closed.
* While no cluster is enabled in DISPATCH_ENABLE no first beat is accepted, so
  SEGMENT_COUNT holds its value. A write still loads it, and VERDICT_COUNT goes on
  counting the verdicts of segments accepted before.
* With traffic stopped (no first beat accepted and no ``m_axis`` handshake since the
  last count changed), SEGMENT_COUNT minus VERDICT_COUNT, modulo 2^32, equals the
  verdict entries in use that ACTIVE bits 9:4 show, as long as neither count was
  written since the last core reset.

Resets
------

The two resets are independent. Each is asserted asynchronously and released
through a two-flop synchronizer in the top. The synchronized release is the second
rising edge of the domain's clock after the reset pin rises. Memory contents survive
both.

Core reset (``rst_n``) alone:

* Every segment and verdict in the block is discarded, with no verdict for it.
  TREADY and TVALID are 0 from the reset's assertion until the synchronized release.
* DISPATCH_ENABLE and GATE_FORCE return to 0. TREADY then stays 0 until a write to
  DISPATCH_ENABLE, performed at edge W, enables a cluster, and a first beat can be
  accepted from edge W+2 (see Dispatch).
* The clock gates are held open during reset and for 8 cycles after it.
* A ring access that reaches a cluster or the top while its core is in reset is not
  performed, and STATUS.DROPPED is set for it within four ring cycles after the
  synchronized release. An access already handed to the core when the reset arrives
  is performed once or not at all, and STATUS.DROPPED is set when it may not have been
  performed, which includes an access performed just before the reset. No access is
  repeated or made of reset values.
* The node's core side takes its first sample of the ring request at the first
  rising edge of ``clk`` after the synchronized release. A request that is high at
  that sample cannot be told from one that was served before the reset, so its
  access is not performed and sets STATUS.DROPPED, also when the request rose only
  after the release. The node raises its request at the ring edge after the one
  that takes a packet's last frame, when no other access is in the handshake. Of the
  accesses that did not wait in the collector, every one whose last frame the node
  takes at or after the synchronized release is therefore performed, one whose last
  frame it took more than one ring cycle before the release is dropped, and one in
  between may go either way, with STATUS.DROPPED set when it was not performed.
* An access that waits in the collector during a core reset has its request raised
  only when the access ahead has been acknowledged. If the access ahead is still
  waiting for the core, that one is acknowledged as dropped after the release and the
  waiting access is then performed. If the access ahead had already been acknowledged,
  the waiting access is handed over during the reset and is dropped with
  STATUS.DROPPED.
* The ring keeps passing frames.

Ring reset (``ring_rst_n``) alone:

* Frames in the ring are lost and ``ring_out_valid`` is 0 until the synchronized
  release. The first frame is accepted in the cycle after it.
* STATUS bits and read data registers clear. A pending access is performed once with
  its whole data, or not at all.
* Scanning, dispatch and verdicts are unaffected.

Memory BIST
-----------

A pass runs March C- on every macro of every cluster at once, through the macros'
BIST ports. It is asked for by a rising edge of ``mbist_en`` with ``test_mode`` 0.
The block first finishes the segments it has accepted, so that no byte is scanned
against BIST data, and hands the pass to the clusters once it has drained. Below,
edge E is the first rising edge of ``clk`` that samples ``mbist_en`` high, and edge F
the first that samples it low again.

Fence and drain:

* A port that expects a first beat can still accept one at edge E, and its TREADY
  is 0 from edge E on. A port inside a segment (first beat accepted, TLAST beat not
  yet) keeps its usual TREADY until its TLAST beat has been accepted, and is 0 from
  then on. The block cannot drain a segment that never ends, so a parser that holds
  TVALID low inside a segment delays the pass by as long.
* The block has drained when every segment whose first beat was accepted has had its
  verdict returned from its cluster to the reorder buffer and every flow buffer word
  has been freed. The pass is handed to the clusters at the next edge. The drain
  ends at most 224 cycles (2 x (PAYLOAD_BYTES + 8) + 16) after the last of those
  TLAST handshakes, plus two cycles for each ring table or class map access
  performed meanwhile. With nothing to drain the pass is handed over at edge E+1.
* Verdicts keep leaving on ``m_axis`` as usual during the drain and the pass, in
  arrival order.
* Ring accesses are performed as usual during the drain.
* A first beat offered after edge E waits. If edge F comes before the hand-over, no
  pass is handed over, the tables keep their contents, DISPATCH_ENABLE keeps its
  value, and a first beat can be accepted from edge F+1.

Pass and result:

* The clock gates of all clusters are open from edge E+1 (ACTIVE bits 3:0 read 1)
  at least until the ports reopen.
* ``mbist_done`` rises 5,129 edges after the pass is handed over, that is at edge
  E+5130 (the 5,131st rising edge after ``mbist_en`` rises) when there is nothing to
  drain. When a ring table access is in a cluster's core at the hand-over,
  ``mbist_done`` rises up to 10 edges later. ``mbist_fail`` rises with it when any
  macro failed. Both stay 1 until ``mbist_en`` falls and are 0 from edge F+1.
* The per-macro fail flags of each cluster (STATUS bits 9:5) and the per-cluster
  flags of the top (STATUS bits 8:5) are cleared when a pass is handed over and kept
  until the next pass or a core reset.
* In every STATUS, MBIST_DONE is shown one ring cycle after its synchronizer has
  taken it. MBIST_FAIL and the fail flags are set on the same core edge as
  MBIST_DONE or earlier and cross in synchronizer flops of their own, which can
  resolve one ring cycle later, so a read that shows MBIST_DONE 1 also shows the
  pass's MBIST_FAIL and fail flags. After ``mbist_en`` falls, MBIST_DONE and
  MBIST_FAIL clear within four ring cycles in either order, and a read in that time
  may show either alone.
* After ``mbist_en`` falls the ports stay closed, and the gates open, until every
  cluster has shown on its ``busy`` output that it has released its macros. The
  pass's hold on the ports ends at edge F+4, and they reopen with DISPATCH_ENABLE at
  0 (see Dispatch after a pass).

Stop:

* A pass stops when ``mbist_en`` falls after the hand-over but before the pass has
  ended, that is when ``mbist_done`` is still 0 after edge F. Every cluster's BIST
  controller stops and releases its macros by edge F+4. The ports stay closed, and
  the gates open, until every cluster has shown that on its ``busy`` output. The
  pass's hold on the ports ends at edge F+6. When edge F is the hand-over edge or the
  next one, both come up to two edges later (release by F+6, hold ended at F+8).
  When ``mbist_en`` falls within four edges before ``mbist_done`` would rise, the
  clusters have ended their passes and the hold ends at F+4 or F+5.
* ``mbist_done`` and ``mbist_fail`` stay 0, and so do MBIST_DONE and MBIST_FAIL in
  every STATUS. A fall of ``mbist_en`` within four cycles of the pass's own end can
  leave a cluster's MBIST_DONE set while ``mbist_done`` stays 0.
* The fail flags of a stopped pass are not a result. In a cluster's STATUS they
  hold the mismatches found by the reads performed before the stop, so a 1 marks a
  real fault but a 0 proves nothing. In the top's STATUS they read 0, because they
  are set only by a cluster that ends its pass.
* A core reset stops a pass at once, and a ring access that waited for it is then
  dropped with STATUS.DROPPED (see Resets). If ``mbist_en`` is still high after the
  reset, the block takes it as a new request.

After a pass, ended or stopped, the tables and class maps hold BIST data and must be
loaded again before scanning. Only entries written by accesses that waited for the
pass hold the values written.

Dispatch after a pass:

* A pass that has been handed over clears DISPATCH_ENABLE. Call the hand-over edge H
  and the edge at which the pass's hold on the ports ends R (F+4 after a pass that
  ended, F+6 or F+8 after one that was stopped, as above). When ``mbist_en`` falls
  within four edges before ``mbist_done`` would rise, the clusters have ended their
  passes and R is F+4 or F+5. DISPATCH_ENABLE is forced to 0 at every edge from H+1
  to R, and reads 0 from edge H+1 on.
* A write to DISPATCH_ENABLE performed at any edge from H+1 to R, edge R included,
  is lost and the register stays 0. One performed at edge H is loaded and then
  cleared at H+1. The first write that takes effect is one performed at edge R+1 or
  later, and a first beat can then be accepted from two edges after it (from edge
  F+7 after an ended pass if the write is performed at F+5).
* TREADY stays 0 on both ports from edge E until then, however long the parser
  offers a first beat. A core reset during a pass also leaves DISPATCH_ENABLE at 0.
* GATE_FORCE, ACTIVE and the counts behave as without the clear.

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
busy                 out  a flow holds bytes, a verdict is being built, or the cluster's
                          BIST is asked for or holds the macros
wake                 out  ring domain: a core access is pending
ring_in_valid        in   ring frame in
ring_in_data[15:0]   in
ring_out_valid       out  ring frame out, one ring cycle later
ring_out_data[15:0]  out
test_mode            in
scan_en              in
scan_in[1:0]         in
scan_out[1:0]        out  0 in the RTL
mbist_en             in   a rising edge starts the cluster's pass once no ring access
                          is in progress, and a fall stops a pass that has not ended.
                          The top raises it only when the cluster holds no segment,
                          and keeps it high until ``busy`` is 1
mbist_done           out  1 from the end of a pass until ``mbist_en`` falls, and 0
                          for a stopped pass
mbist_fail           out  1 with ``mbist_done`` when a macro failed
===================  ===  =========================================================

Release 3.0: 64-state rule groups
---------------------------------

Release 3.0 gives each rule group 64 DFA states. Everything above holds for it except the
rules restated in this section, which replace the ones above for release 3.0 alone.
Releases 1.2 and 2.0 keep the text above.

Parameters of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =======  ==============================================================
name              value    meaning
================  =======  ==============================================================
STATE_BITS        6        DFA state of one group, 0 to 63
CONTEXT_BITS      56       flow context, four groups of 14 bits
TABLE_ADDR_BITS   10       table entry address ``{state, class}``, 1,024 entries
RING_SPACING      8        least ring cycles from one packet's header to the next packet's
                           header for the same node (broadcast counts for every cluster)
FETCH_DELAY       16       least ring cycles from a table read's header to its fetch's
                           header
================  =======  ==============================================================

PAYLOAD_BYTES, SEGMENT_BYTES, CONTEXTS, ROB_ENTRIES, RING_LATENCY, LATENCY_CYCLES and
PORT_LATENCY keep their values.

Scanning in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Context layout (TUSER, 56 bits). Group ``g`` takes bits ``14g+13 .. 14g``:

===================  ===========  =========================
bits                 field        meaning
===================  ===========  =========================
``14g+5 .. 14g``     state[g]     DFA state, 0 to 63
``14g+13 .. 14g+6``  flags[g]     history flags
===================  ===========  =========================

The scan of a byte is that of the steps above, with step 2 reading
``entry = table[g][{state, class}]`` from 1,024 entries of 64 bits, address bits 9:4 the
state and 3:0 the class. The verdict's TDATA keeps its format, and its TUSER carries the
context after the segment's last byte in the layout above.

Transition entry (64 bits). The 28 bits that form the next address lie on bits 45 to 18.

=========  ============  =============================================
bits       field         meaning
=========  ============  =============================================
7:0        set           flags set after the byte
15:8       clear         flags cleared after the byte (set wins)
17:16      reserved      written as 0, ignored
23:18      default       next state when the guard fails
29:24      alternative   next state when the guard holds
37:30      mask          guard mask
45:38      value         guard value
52:46      rule          rule number reported
53         report_valid  the transition reports ``rule``
63:54      reserved      written as 0, ignored
=========  ============  =============================================

Ports of release 3.0
~~~~~~~~~~~~~~~~~~~~

Five ports are wider. Every other port, and every port's name, direction, edge and
function, is that of the tables above.

=======================  ============  =====================  ==========================
port                     level         release 1.2 and 2.0    release 3.0
=======================  ============  =====================  ==========================
``s0_axis_tuser``        rxe_top       [51:0]                 [55:0]
``s1_axis_tuser``        rxe_top       [51:0]                 [55:0]
``m_axis_tuser``         rxe_top       [51:0]                 [55:0]
``disp_context``         rxe_cluster   [51:0]                 [55:0]
``vrd_context``          rxe_cluster   [51:0]                 [55:0]
=======================  ============  =====================  ==========================

Ring in release 3.0
~~~~~~~~~~~~~~~~~~~

A table packet (spaces 2 to 5) carries the entry address in an address frame that follows
the header. The header's address field (bits 8:0) is ignored in a table packet. The header
itself, the register and class map packets and the fetch packet are those of Ring above.

====================================  =====================================================
packet                                frames after the header
====================================  =====================================================
register write (space 0)              one: the value
class map write (space 1)             one: bits ``4g+3 .. 4g`` the class of group ``g``
table write (spaces 2 to 5)           five: the address frame, then entry bits 15:0,
                                      31:16, 47:32, 63:48
read (write 0, spaces 0 and 1)        none: the node reads the location into its read
                                      data register (zero extended to 64 bits)
table read (write 0, spaces 2 to 5)   one: the address frame (the node reads the entry
                                      into its read data register)
fetch (write 0, space 7)              four, any value: the node replaces them with its
                                      read data register, bits 15:0 first
====================================  =====================================================

Address frame:

=======  =========  ============================================================
bits     field      meaning
=======  =========  ============================================================
15:10    reserved   written as 0, ignored
9:0      address    table entry, bits 9:4 the state and 3:0 the class
=======  =========  ============================================================

A table write is therefore six frames and a table read two. The rules of Ring above hold
with these lengths:

* A packet with too few frames is ignored. A table read of the header alone, a table write
  that ends before its fourth data frame, and a table write of five frames (the format of
  releases 1.2 and 2.0) are ignored and change nothing.
* A packet with more frames than its kind needs is performed as its kind, and its extra
  frames are ignored. A seven-frame table write is performed as a six-frame write, and a
  three-frame table read is performed.
* A fetch is never ignored for its length. The node replaces its frames as they pass with
  the read data register, bits 15:0 first, so a fetch of fewer than four frames returns only
  the low words of the read data and a fetch of more than four leaves its later frames
  unchanged.
* A packet's last frame is the fourth data frame of a table write and the address frame of
  a table read. The node raises its request at the ring edge after the one that takes the
  last frame when no other access is in the handshake, and otherwise once the access ahead
  has been acknowledged.
* Packets for one node must start at least RING_SPACING ring cycles apart, header to
  header, and packets at that spacing are never lost, also when a table read must first
  wake a gated cluster. A fetch must start at least FETCH_DELAY ring cycles after the
  header of its read.
* Broadcast (node 7) applies to table writes and reads of the clusters as to the other
  packets. A broadcast fetch is ignored, and the top ignores broadcast.
* A packet for a node that arrives while an access is already waiting there is ignored
  whole, address frame included, and sets STATUS.OVERRUN.
* During a memory BIST pass a table access waits in the node as described under Ring, and
  a third packet for the cluster during the pass is ignored and sets STATUS.OVERRUN.

The rules of Resets for an access that meets a core reset count, in release 3.0, from the
rise of the access's request rather than from its last frame:

* An access whose request rises one ring cycle or more after the synchronized release is
  performed.
* An access whose request rose while the core was in reset is not performed and sets
  STATUS.DROPPED.
* An access whose request rises within the ring cycle after the synchronized release may go
  either way, and sets STATUS.DROPPED when it was not performed.

A table access still takes one table cycle from one flow, which holds that flow's byte in
all four lanes for one turn. A table write is written to the macro whole in that cycle, so a
byte scanned at the same time as a write to the entry it reads uses either the old or the
new entry whole, and which bytes see the new entry is free.

Memory BIST in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass covers the 1,024 entries of each table. ``mbist_done`` rises 10,249 edges after the
pass is handed over, that is at edge E+10250 (the 10,251st rising edge after ``mbist_en``
rises) when there is nothing to drain.

A cluster starts its pass only once the ring access it is performing is done. When a table
access is in a cluster's core at the hand-over, ``mbist_done`` therefore rises up to 10
edges later after a table read and up to 7 after a table write, by edge E+10260 at the
latest with nothing to drain.

The drain bound of 224 cycles after the last TLAST handshake, plus two cycles for each ring
table or class map access, is unchanged, and so is every other rule of Memory BIST.

Release 4.0: low-power build
----------------------------

Release 4.0 is release 1.2 with clock gates on the cluster's holding registers. Its ports,
parameters and rules are those above, and the section on release 3.0 does not apply to it. Only
the test ports read differently.

==============  ====================================  ============================================
port            releases 1.2 to 3.0                   release 4.0
==============  ====================================  ============================================
``test_mode``   1 in scan: clock gates open, ring     1 in scan: the top's clock gates open (those
                registers on ``clk``                  ahead of the clusters included), ring
                                                      registers on ``clk``
``scan_en``     scan shift enable                     scan shift enable, and test enable of the
                                                      clusters' own clock gates
==============  ====================================  ============================================

Each cluster has 56 clock gates of its own, on the flow-buffer words, the head words, the
segment slots, the access register and the verdict registers.

* In shift (``scan_en`` 1) every one of them is open, so every chain shifts through every gated
  register.
* In capture (``scan_en`` 0) each gate follows its enable, so a gated register loads only when
  its enable is true in the shifted state and otherwise keeps its shifted value. Test patterns
  must model the enables.
