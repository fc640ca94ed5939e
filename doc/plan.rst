Rothesay-RXE specification
==========================

Rothesay-RXE scans packet payload against four groups of history-flag DFAs and
returns one verdict per packet segment. It is built in IHP SG13G2 at 120 MHz as a
scan cluster (``rxe_cluster``), hardened once and placed four times, under a top of
shared logic (``rxe_top``). The ports, registers and scanning rules are in the
interface note (Rothesay-RXE interface). This note gives the microarchitecture, the
budgets and the floorplan.

Microarchitecture
-----------------

Data flow
~~~~~~~~~

* Two ingress units take AXI4-Stream beats into a skid register each.
* Dispatch chooses a context for each port ahead of its next first beat, keeps one
  credit count and one segment count for each context, and allocates a verdict entry
  in the reorder buffer when a first beat is accepted.
* Beats pass through the top's boundary register of the target cluster, on that
  cluster's gated clock, into the cluster's input register and its flow buffer.
* In the cluster, the classifier takes one byte each cycle from either flow's buffer,
  reads the class map and queues the four classes for that flow.
* Four lanes, one for each rule group, each read their table for flow 0 and flow 1 in
  alternate cycles and commit one transition for each flow every two cycles.
* The verdict builder collects each lane's reports and the final context and sends
  the verdict with its tag back to the top, which writes it into the reorder buffer.
* Egress releases the oldest entry once it is complete.

Lane recurrence
~~~~~~~~~~~~~~~

A flow's byte takes two cycles in its lane, and the two flows use alternate cycles.

========  =================================================================================
cycle     work
========  =================================================================================
A         table read: address latched at the macro at the start of the cycle, read data
          captured in flops at the DOUT pins at its end
B         guard test, flag update, next-state select, next address ``{next_state, class}``
          and the wire back to A_ADDR, latched at the end of the cycle
========  =================================================================================

The address mux picks one of three sources in cycle B: the next state just computed
(the flow's previous byte was read in cycle A), the flow's state register (the flow
resumes after a gap, a held turn or a new segment, whose context is loaded into the
state and flag registers), or the ring's address for a table access. State and flags
are written back to the flow's registers in every cycle B. Chip select is asserted
only in a cycle that carries a byte, a ring access or a BIST access.

The 26 bits that form the next address (default, alternative, mask, value) lie on
DOUT[44:19], the bits closest to the macro's address pins.

Contexts and segments
~~~~~~~~~~~~~~~~~~~~~

A context holds the segment being scanned and at most one more. Each word of the
flow buffer keeps its byte count and a last-word mark, and the cluster keeps the
context and tag of each segment it holds. When a segment's last byte has been
committed in all four lanes, the final state and flags and the lane reports form
the verdict, and the next segment's context is loaded in the flow's next turn.

Dispatch and full rate
~~~~~~~~~~~~~~~~~~~~~~

The block scans four bytes in every cycle only while each of the eight contexts has
a byte ready in every turn. The rules below come from that.

* The top keeps a credit count for each context. It starts at BUFFER_WORDS (24),
  falls by one for each beat sent and rises by one for each credit returned. A
  credit leaves the cluster when the last byte of a word has been taken, and reaches
  the count about three cycles later, so the count is never above the free space.
* A context is eligible at SEGMENT_WORDS (12) credits. A chosen context receives
  beats only from its own port until TLAST, so a segment of up to SEGMENT_BYTES
  always finds room in its buffer. A segment that follows a longer one on its port
  waits until the longer one's last beats have room, and on the other port a segment
  to the same cluster shares the beat path with those beats.
* At the threshold the context still holds up to SEGMENT_BYTES (48) bytes of work,
  96 cycles at one byte every two cycles. The next segment needs about 13 cycles to
  reach the classifier (choice, first beat, ingress and boundary registers, cluster
  input register, buffer write, classifier, credit lag). The rest covers the ports
  being busy: if all eight contexts reach the threshold together, each port sends
  four segments of at most 12 beats, 48 cycles.
* A buffer of one segment (the first plan) reaches the threshold only when nearly
  empty, so the queued segment rarely arrives in time. The segment limit is
  therefore half the buffer.
* A context holds at most two segments, and the verdict entries are shared by all
  contexts in one reorder buffer of 32 entries. Two slots per context (the first
  plan) left a context idle behind a long oldest segment whenever its two short
  segments were done and waiting to leave.
* Full rate needs 16 segments in flight plus those waiting in the reorder buffer, and
  a flow has one segment in flight, so the parser must keep more than 16 flows busy.
  With 24 flows a simulation lost 12 slots in the window; with 32 and 40 flows it
  lost none.

A probe of the cluster slots in the full-load run counted one byte in every slot
of the window, which is the block's peak of 3.8402 Gb/s at 8.333 ns. The bench's
own figure is measured from the verdicts that leave (Rothesay-RXE interface,
Verdict release), so it lies within about 0.01% of the peak, above or below.

Latency budget
~~~~~~~~~~~~~~

LATENCY_CYCLES (13) runs from the edge at which a segment's last byte becomes the
head byte of its flow buffer (edge 0) to the edge that raises TVALID. Edge 0 loads
the head word from storage when the byte is the first of its word, and is the take
of the byte before it otherwise. The table follows a segment with no older verdict
waiting and TREADY high, in the worst slot phase.

=====  ===========================================================  =======
edge   register loaded                                              unit
=====  ===========================================================  =======
0      head word and byte index (the last byte is the head byte)    cluster
1      none: the other flow owns the slot                           cluster
2      classifier stage 0, class map address (the byte is taken)    cluster
3      classifier stage 1, class map read                           cluster
4      classes captured, slot to the lanes                          cluster
5      lane issue stage, table address formed                       cluster
6      lane read stage, table address latched at the macro          cluster
7      lane update stage, table entry captured at the macro pins    cluster
8      lane result: final state, flags and report                   cluster
9      verdict builder, cluster output registers                    cluster
10     boundary registers on the cluster's gated clock              top
11     return registers in front of the verdict store               top
12     verdict store entry written and marked complete              top
13     egress register, TVALID                                      top
=====  ===========================================================  =======

The cluster takes 9 cycles and the top 4, which leaves no spare cycle. When the
flow owns the slot after edge 0, the take moves to edge 1 and TVALID rises at edge
12. The return registers were added so that a verdict crosses the block from its
cluster's boundary in a cycle of its own, apart from the verdict store's write
decode. Any further stage on this path must be paid for by removing one elsewhere.

Clock gating
~~~~~~~~~~~~

Each cluster's clock comes through one clock gate in the top. Its enable is the
top's own count of work outstanding in that cluster (raised when a first beat for the
cluster is accepted, lowered when the last verdict and every credit are back), held
for 8 cycles after the count reaches zero so that the boundary registers settle; the
synchronized ring ``wake``; reset and the 8 cycles after it; BIST (from the request
until every cluster has released its macros); and GATE_FORCE. ``test_mode`` opens the
gate through the cell's test enable. The cluster's ``busy`` output is not part of the
enable. Only the BIST sequencer reads it, while a pass holds the clusters.

In idle only the top's control runs free: reset synchronizers, gate control,
dispatch and reorder pointers, and the ring head and tail. The budget for
free-running flops in the top is 300 on ``clk`` and 200 on ``ring_clk``. The ring
domain is counted apart because it runs at 25 MHz, so each of its flops costs about a
fifth of a core flop's clock power, and the measured idle ratio (power section) is the
figure that the requirement holds.

The wide registers of the top load on gated clocks of their own, 49 gates besides
the cluster gates: each verdict store entry, each return register, four for each
ingress port (head and skid, beat and context), the egress register and, behind
each cluster gate, the boundary verdict register. We count the flops that see a
running clock in idle in the synthesized netlist, as every kept flop that the
register record places behind no gate, with its clock found by static timing. Of
4,736 flops, 289 run free on ``clk`` and 177 on ``ring_clk`` (ring head, node 4 and
ring tail), so both budgets hold. The largest group left is the read data of node 4,
64 flops in each domain.

Ring crossing
~~~~~~~~~~~~~

Each node collects a packet in the ring domain, then hands a complete access to its
core domain over a four-phase handshake: request level from the ring side through a
two-flop synchronizer, acknowledge level back through another. The command and data
sit in a holding register that is loaded only while the handshake is idle and is not
reset, so a reset of either side never changes it under the other side.

* The core side performs an access on the first cycle in which it sees the request
  with its acknowledge low and ``command_hold`` low, and only if it has seen the
  request low at least once since its own reset ended. A request already high when
  the core leaves reset is acknowledged with a dropped flag and not performed, since
  it may have been performed before the reset.
* The request synchronizer shows its reset value for two cycles after the core's
  synchronized release, so its first real sample is the one taken at the first edge
  after the release. A request that rose between the release and that edge looks
  the same as one left over from before the reset, so it is dropped as well. Telling
  them apart would need a sample taken during the reset, which the synchronizer,
  being reset itself, does not have.
* The ring side sets STATUS.DROPPED when an acknowledge carries the dropped flag.
  Read data is held by the core side while its acknowledge is high.
* After a ring reset the request is low. An access whose request was already seen by
  the core is performed once with the held data. The ring side loads the holding
  register again only when its synchronized acknowledge is low, and a new packet
  takes at least two ring cycles to assemble, which is longer than the core side's
  synchronizer takes to see the request fall (with the gate held open for 8 cycles
  after ``wake`` falls).
* Memory enables (A_MEN, A_WEN) are driven by flops that clear synchronously.

Ring bridge ports
~~~~~~~~~~~~~~~~~

``rxe_ring_bridge`` collects the packets of one node and hands core accesses over
the handshake above. The cluster's ring node and the top's node 4 both use it. It
watches the node's incoming frames, gives the fill for fetch packets, keeps STATUS
bits 2:0 and the read data register, and serves register 0 (STATUS) and every
register access that is not passed to the core in the ring domain. Reads of such
registers other than 0 return 0.

================  =========================================================
parameter         use
================  =========================================================
BROADCAST         1: node 7 addresses this node (clusters), 0: it does not (top)
CORE_REGISTERS    1: register addresses other than 0 go to the core (top)
CORE_MEMORIES     1: spaces 1 to 5 go to the core (clusters), 0: ignored (top)
================  =========================================================

=====================  ====  ======  ==============================================
port                   dir   domain  use
=====================  ====  ======  ==============================================
ring_clk, ring_rst_n   in    ring    ring clock (the test mux output) and reset
node_id[2:0]           in    ring    node number, tied
frame_valid            in    ring    the node's ``ring_in_valid``
frame_data[15:0]       in    ring    the node's ``ring_in_data``
fill_enable            out   ring    replace this frame in the ring stage register
fill_data[15:0]        out   ring    the replacing frame (read data, bits 15:0 first)
status_upper[12:0]     in    ring    STATUS bits 15:3, already in the ring domain
pending                out   ring    flop, an access waits or is in the handshake
                                     (``wake`` and STATUS.PENDING)
clk, rst_n             in    core    core clock and synchronized reset
command_hold           in    core    a request waits unserved while this is 1
                                     (the cluster's BIST, tied 0 at node 4)
command_valid          out   core    one cycle, perform the access below
command_write          out   core    1: write
command_space[2:0]     out   core    space of the access
command_address[8:0]   out   core    register, class map entry or table entry
command_data[63:0]     out   core    write data, stable until ``command_done``
command_done           in    core    the access was performed (one cycle or held)
command_read_data      in    core    read data, valid with ``command_done``
=====================  ====  ======  ==============================================

The node's ring stage register takes ``fill_data`` when ``fill_enable`` is 1 and
the incoming frame otherwise. The core side must answer every ``command_valid``
with ``command_done`` unless its reset comes first. The command fields come from
the holding register, so the core copies what it needs before ``command_done``
and must not use them afterwards.

One complete access may wait in the collector while the previous one is still in
the handshake, because a read and its acknowledge take about as long as
RING_SPACING. A packet for the node whose header arrives while an access is
already waiting is ignored whole and sets OVERRUN when it completes. It stays
ignored when the waiting access leaves for the holding register before the packet
ends, because its first frames were never collected. Register accesses served in
the ring domain take effect at once, also while a core access is in the handshake, and
like every packet are ignored while an access is waiting. A register read taken while a
core access is in the handshake is the newer read, so that access's read data does not
overwrite the read data register (``superseded_q``). The read data register therefore
always holds the data of the last read the node took, and a fetch returns it.

Memory BIST sequencing
~~~~~~~~~~~~~~~~~~~~~~

The BIST sequencer in the top registers ``mbist_en`` (``request_q``) and hands a
pass to the clusters only when the block has drained, so that no byte of a segment
meets BIST data in a table.

* From the edge that registers the request, ingress refuses first beats. A port
  inside a segment takes the rest of it, because the drain needs every accepted
  segment to end.
* The block has drained when every context's segment count in dispatch is 0 and its
  credit count is BUFFER_WORDS (``work_pending`` all 0, the same signal that keeps
  the cluster gates open). The sequencer then raises the clusters' ``mbist_en``
  (``level_q``) and marks the pass (``pass_q``).
* The sequencer keeps the clusters' ``mbist_en`` high until every cluster's
  ``busy`` is 1, and after lowering it waits until every ``busy`` is 0 before it
  clears ``pass_q``. Ingress stays closed and the gates open while ``request_q`` or
  ``pass_q`` is 1.

The drain condition is complete:

* A context's segment count rises when a first beat is accepted and falls only when
  the segment's verdict comes back through the boundary register. A verdict is
  built only after the segment's last byte has been read from the tables in all
  four lanes. A count of 0 therefore means that no byte of an accepted segment is
  left anywhere: in an ingress queue, dispatch, the boundary or input registers, a
  flow buffer, the classifier, the lanes or the verdict builder.
* A port inside a segment keeps its context's count at 1 or more, so the drain
  waits for its TLAST beat.
* A credit count falls with each beat sent and rises when the cluster has taken the
  last byte of a word, so a full count means no beat is between dispatch and the
  classifier and no word waits in a flow buffer.
* First beats are refused from the edge that registers the request, and the counts
  are read only from the cycle after it, so a first beat taken at that edge has
  already raised its count.
* The cluster's own flow buffers count a segment until its verdict leaves the
  verdict builder, two cycles before the top's count falls, so a cluster is empty
  when the top's count shows it.

In the cluster, the BIST controller and the ring bridge share the macros.

* ``busy`` also covers the cluster's registered ``mbist_en`` and the controller's
  running and port-enable flops (``holding``), so it is 1 without a gap from the
  cycle after the cluster sees the request until the macros are released. The
  cluster is empty while it holds a pass, so ``busy`` then shows only the BIST.
* The bridge issues no command while ``mbist_en`` or ``holding`` is 1
  (``command_hold``), so an access that arrives during a pass waits in the handshake.
  The controller does not start while a command is between ``command_valid`` and
  ``command_done`` (``access_open_q``), so a ring access and a BIST access never
  meet at a macro.
* A fall of ``mbist_en`` stops a running pass at once. The port registers drop at
  the next edge and no result is given.

In each STATUS, MBIST_DONE passes one ring flop (``done_seen_q``) after its
synchronizer and is shown only when both are 1. It rises one ring cycle after the
synchronizer sees it, by when MBIST_FAIL and the fail flags have resolved in their
own synchronizer flops, and falls without delay.

Floorplan
---------

Both levels are laid out from the data flow: payload enters at the west edge, runs
east along the top's strip to the four clusters, and verdicts leave at the east edge.
The figures below are those of the routed databases (runs r05 and r06).

Cluster
~~~~~~~

* The four 512x64 tables (784.48 x 191.34 um each) stand rotated in two columns of
  two, R90 in the west column and R270 in the east, so that their pin edges face a
  vertical logic spine. Lanes 0 and 1 face each other in the upper half, lanes 2 and
  3 in the lower half. Each macro has a halo of 10 um.
* The die is 700 um wide: two macro columns of 191.34 um, their halos and a spine of
  about 297 um. The height follows from the cell area. The scan netlist's cell area
  plus a growth allowance of 13% for the tree, hold buffers and repair, at 53% of the
  core left to cells, gives 700 x 1,905 um; the routed cluster measures 52.8%.
* The class map (236.8 x 118.78 um) sits in the north-west corner with its pins
  facing south, under the cluster's pins. The north end holds the classifier, verdict
  builder, ring node and BIST controller.
* A placement region for the flow buffers at the top of the spine was tried first
  (review finding R9). Its flops alone filled 89.5% of it, and the read and write
  logic outside it needed about 3,000 tracks across its lower edge, so global routing
  overflowed by 110,000 tracks. Without the region the placer puts the buffers along
  the upper spine, and the recurrence paths still meet timing (run r05).
* All pins are on the north edge (Metal3 and Metal4), in the order of the top's
  strip above them: ring in and test, ``disp_*``, ``clk`` and ``rst_n``, verdicts and
  credits, ring out.
* Signals route on Metal2 to Metal5. The grid has Metal1 rails and TopMetal1 straps,
  which are the cluster's supply pins. Metal5 straps are laid over the rotated macros'
  horizontal Metal4 supply pins by a script that reads the pin shapes.

Top
~~~

* The outline is 3,385 x 2,257 um (1.50:1). The four clusters stand in a row under a
  strip 320 um tall, with channels of 30 um between them, and an east column holds
  the verdict store and egress above the keep-out.
* The column width follows from the store: the verdict store and egress (32 entries
  of 84 bits with their read and write logic, about 350,000 um2 with scan flops) need
  about 674,000 um2 of region at about 52% before repair. At 1.5:1 every 10 um of
  strip widens the column by 15 um, and a strip of 320 um gives a column of 455 um
  plus margins. The first plan's column of 260 um held only about 40% of the store.
* The keep-out for the process monitor is 4.0% of the outline, at the south end of
  the east column: a hard placement blockage, no rows, and routing blockages on
  Metal1 to TopMetal1. TopMetal2 crosses it.
* Boundary registers sit in a 60 um band of the strip above each cluster's pins, and
  each cluster's clock gate stands above its ``clk`` pin.
* Pins: ingress on the west edge, verdicts on the east edge, the ring at the mouth of
  the channel east of cluster 1 on the south edge, clock, reset and test on the north.
* Signals route up to TopMetal1, and TopMetal2 carries the supply. An 18 um TopMetal2
  strap runs north to south over each 4 um TopMetal1 supply strap of a cluster, joined
  to it by vias along the whole pin, so that each pair conducts about 1,430 um/ohm and
  a cluster's eleven straps of one rail drop about 4 mV over the 1,289 um from the
  north edge. The straps cover 60% of the row. TopMetal1 pairs run in the channels
  (7 um, which fits between the clusters' rows) and the column, under 8 um TopMetal2
  straps that cross the keep-out.
* At each end of a cluster one rail gathers its straps in a TopMetal2 header 28 um
  deep with a 40 um tap in the middle, and the other rail's straps stop 6 um short.
  VDD has its taps on the north ends of clusters 0 and 2 and the column's west half
  and on the south ends of clusters 1 and 3; VSS has the other ends and the column's
  east half. That gives five taps per rail, three north and two south, which are the
  sources of the IR analysis. The first grid, with TopMetal2 running east to west,
  dropped 1.54% (run r11).

Clocks and resets
-----------------

* ``clk`` enters on the north edge. Each cluster's clock gate drives the cluster's
  ``clk`` pin, and the top's tree brings each pin to the latency that the cluster's
  timing view gives (2.03 ns at the slow corner), so that the boundary registers on
  both sides see nearly the same edge.
* ``ring_clk`` reaches the ring registers through the ring clock mux, which selects
  ``clk`` in ``test_mode``. The ring is timed in function at 40 ns and in scan shift
  on ``clk`` at 40 ns.
* Crossings between ``clk`` and ``ring_clk`` use two-flop synchronizers for the
  request and acknowledge levels and hold their data, and each is bounded by a maximum
  delay of one core period. The BIST results cross bit by bit, and MBIST_DONE is
  shown one ring cycle late so that it never leads MBIST_FAIL (Memory BIST
  sequencing).
* Both resets are asserted asynchronously and released through a synchronizer in the
  top. In ``test_mode`` the synchronizers' outputs follow the pins, since their flops
  are on the scan chains.

Test
----

* Every flop is a scan flop that keeps its reset. The cluster has two chains (1,699
  and 1,698 flops), stitched by location after global placement. At the top, block
  chain ``2k+j`` runs from ``scan_in[2k+j]`` through chain ``j`` of cluster ``k`` and
  then through the top's share of flops to ``scan_out[2k+j]``. The top's own flops are
  spread over the eight chains (592 each). They follow the cluster's chain, since flops
  ahead of it would change the cluster's scan inputs, which its own equivalence and
  RTL checks hold fixed.
* ``scan_en`` reaches the flops through a buffer tree of fanout 8.
* Memory BIST runs March C- on all 20 macros at once through their BIST ports, 5,131
  cycles at 120 MHz in an idle block. Under load the block drains first, and a fall
  of ``mbist_en`` stops a pass (Memory BIST sequencing).

Power
-----

The three load states are each measured with their own workload in their own run:
full load (all clusters at line rate, guards firing on 40% of transitions), one
cluster busy (every segment sent to cluster 0, which runs at its line rate), and
idle. The IR drop limit of 2% at 1.25 times full-load power is
shared between the levels: each is held to 0.8% at full load, since
1.25 x (0.8 + 0.8) = 2.0%.

Load-state power is measured on the final netlists (``make power-states``):

* Each state is its own testbench run (``workload``, ``one_busy``, ``idle``) on the
  top's routed netlist, with the cluster's routed netlist under each of the four
  cluster instances, the kit's cell models and the kit's SRAM models. Each run starts
  from reset, and the full-load and one-busy runs load the tables over the ring as on
  the RTL before their traffic (the idle run carries none and loads nothing). At gate
  level the whole full-load run of 8,600 cycles takes seconds, so no backdoor load
  is needed.
* The full-load run is cut to 640 segments. Its steady window, which leaves out the
  first and last 128 verdicts as fill and drain, is then about 3,100 cycles. Doubling
  the segments moved no cluster's cell power by more than 0.1%.
* The run is repeated with the same seeds and dumped over the window that the first
  run printed. The dump holds the nets of the top and of each cluster instance.
* The router's timer reads the dump with each level's routed SPEF and the function
  mode's constraints, and gives every pin the activity of its net. The clock tree
  ahead of the gates then runs at the clock's own rate, and every gated clock keeps
  the simulated one.
* The figures are given for the top's own cells and for each cluster instance, with
  cells and SRAMs apart, at the typical corner, where the limits apply, and at the
  slow corner for the record.

The measurement fails when fewer than 95% of the pins of either level take their
activity from the simulation, or when the dump does not run ``clk`` at its period
within 1%. SRAM power is the internal power of the kit's Liberty alone, so every
figure that includes it is an estimate.

RTL freeze
----------

The RTL is frozen from commit 67a3873 on. After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

==========================================  ===============================
figure at freeze                            value
==========================================  ===============================
cluster, synthesized                        13,307 cells, 11,842 logic cells
                                            without buffers and ties, 3,397
                                            registers, 5 macros
cluster, routed                             cell area 344,235 um2, 52.8% of
                                            the core less macros and halos
cluster outline                             700 x 1,905.12 um
top, synthesized (cluster as a macro)       23,593 cells, 19,711 logic cells,
                                            4,736 registers
block outline                               3,385.44 x 2,256.66 um (1.50:1)
PAYLOAD_BYTES                               96
==========================================  ===============================

The plan's sizes were estimates. The cluster came out at 13,307 cells against
16,000 with the largest accepted buffer, and the top at 19,711 logic cells against
13,000, since the shared reorder buffer holds 32 verdicts of 84 bits. The outline
grew from the plan's 3,150 x 2,080 um with the east column, which is sized for the
verdict store.

Changes after freeze, each named with its reason in its commit:

* 321b48a, 1c4ec82, 2b6dfdb: the memory BIST fence, drain and stop, and MBIST_DONE one
  ring cycle behind its synchronizer (Design review, Third review, T2, T3 and T5). The cluster
  synthesizes to 13,376 cells and the top to 23,940, and both outlines stay those of
  the table above.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds SEGMENT_COUNT and VERDICT_COUNT to node 4 (Rothesay-RXE interface,
Segment and verdict counts). The 1.0 RTL stays frozen and the change is kept as a
patch to it. It is built as a functional ECO on the routed 1.0 top, and the cluster is
unchanged.

The change adds these registers to the ring head:

* two 32-bit counts, each on its own clock gate, which opens only in a cycle that
  writes the count or adds to it
* three handshake registers (two bits for the first beats of a cycle and one for the
  ``m_axis`` handshake), which hold a cycle's handshakes until the next cycle adds them
  to the count, so that no port input reaches a 32-bit adder
* bits 15:4 of node 4's packet data and holding registers, 24 flops in the ring
  domain that 1.0 never read, since its registers took only bits 3:0 of a write

The read select of addresses 4 and 5 feeds bits 31:0 of node 4's core read data, and
a count reads as its register plus its pending handshakes.

The counts, their handshake registers and the sums sit with the read select by the
ring head, at x = 1,090 to 1,370 um and y = 2,020 to 2,210 um in the strip. When a
count's sum had to cross the die from the ingress or the egress to the read select,
setup failed by 2.3 to 4.1 ns. The handshake bits cross the same distance with one gate
in the path.

==========================================  ======
ECO plan, cells                             count
==========================================  ======
new registers (``sg13g2_sdfrbpq_1``)        91
new clock gates (``sg13g2_slgcp_1``)        2
logic copied from the new cones             712
tap buffers beside start drivers            277
ties on the frame bits' reset pins          24
clock leaf buffers (``sg13g2_buf_4``)       11
dead 1.0 cells removed                      74
spare cells, 12 islands                     372
==========================================  ======

Eight of the leaf buffers sit below the two new gates and three are on the ring clock
for the frame bits. The handshake registers take free loads of leaves of ``clk``
beside them, since they are port registers whose skew sign-off bounds. New data loads
on a net of the 1.0 layout hang on a tap buffer beside the net's driver, so that the
1.0 paths see one small pin more and not the new wires. Repair adds 240 buffers and
delay cells (run r22). Besides the new cells, 41 register inputs of the 1.0 layout are rewired.
These are the 32 read data bits and the fetch flag of node 4, and eight registers in
dispatch, the reorder buffer and one boundary register whose cones the new synthesis
builds from a different set of registers. The spare islands are listed in the
integration notes (Integration notes, Spare cells).

The register record of the 1.0 netlist (after the changes above) keeps 4,738 registers,
and that of the 1.1 netlist keeps 4,829. The 91 new ones are the 64 count bits, the
3 handshake bits and the 24 frame bits, and the clock gates go from 53 to 55. The new
flops join the eight scan chains, whose share in the top grows from 587 to 593 flops a
chain to 598 to 605.

We counted the flops that see a running clock in idle again, with the method of the
clock gating section. Every kept flop that the register record places behind no gate
is counted, and its clock is traced in the netlist to the ``clk`` port or to the ring
clock mux output.

============  ======  ===========  ===========  ======
clock         budget  1.0 netlist  1.1 netlist  change
============  ======  ===========  ===========  ======
``clk``       300     290          293          +3
``ring_clk``  200     178          202          +24
============  ======  ===========  ===========  ======

The 1.0 netlist reads one more flop on each clock than at freeze (289 and 177), from
the BIST changes after freeze. On ``clk`` the three handshake registers are new, and
the budget holds with 7 flops to spare. On ``ring_clk`` the budget of 200 is exceeded
by 2 flops. The whole rise there is the 24 frame bits, which load on an enable like the
rest of node 4's collector and see the ring clock in every cycle. The counts add
nothing to either figure, since they sit behind their gates, and the spare flops have
their clock pins tied low.

The budget is a planning figure, and the requirement is the idle ratio of the power
section. We estimate the idle clock power of the new cells from the internal power of
the clock pin in the typical Liberty, at an input transition of 0.1 ns, with reset off,
scan enable low and each flop's data equal to its output. A flop takes 0.0103 to
0.0107 pJ an edge, 0.021 pJ a cycle, and a clock gate 0.0146 pJ a cycle.

==========================  =====  =======  ========
cells                       count  clock    power
==========================  =====  =======  ========
handshake registers         3      120 MHz  7.6 uW
frame bits of node 4        24     25 MHz   12.7 uW
count clock gates           2      120 MHz  3.5 uW
total                       29              23.8 uW
==========================  =====  =======  ========

The total is 0.5% of the block's idle cell power in run r18 (4.52 mW, typical corner)
and takes the idle ratio from 5.7% to about 5.8% of full load, against the limit of
15%. The two flops over the ring budget cost about 1.1 uW. The figure leaves out the
four leaf buffers on running clocks and the clock wires to the new flops, so it is a
lower bound, and idle power has not been measured on the 1.1 layout. Both budgets stay
as they are. Node 4's packet data and holding registers load only on enables, so clock
gates on those enables would take their 32 flops off the ring figure (170). That is a
change of the ring bridge and stays open for the next RTL release.

Release 1.2
~~~~~~~~~~~

Release 1.2 clears DISPATCH_ENABLE at a core reset and for the whole of a BIST pass that
has been handed over (Rothesay-RXE interface, Dispatch and Memory BIST), so that no
segment reaches a table that holds random or BIST data. The change is made in the metal
layers alone, on the routed 1.1 top, with the 1.1 spare cells. The RTL change is a patch
after the 1.1 patches: the reset value of the register goes from 0xF to 0x0, and the
BIST sequencer's pass register (``pass_q``, high from the hand-over until every cluster
has released its macros) forces the register to 0 ahead of a ring write.

In the 1.1 layout each DISPATCH_ENABLE bit is a reset flop that holds the complement of
the bit, since synthesis built the reset value of 1 from a reset-to-0 flop with its data
and output inverted. A reset value of 0 needs the flop to hold the bit itself. We weighed
two ways to get there with spares:

* an inverter on the flop's output, in front of its functional loads, and the clear in
  the data path, so the flop keeps its place, its name, its clock leaf and its scan link
* a spare flop with reset for each bit, with its own clock connection from a leaf net, a
  new scan link or none, and the old flop left in place without a load

The plan takes the first. It needs no clock or scan change, equivalence matches the
register by name, and it uses 8 spares against 12 for the second. The cost is one
inverter and about 300 um of wire on each path, which keep 6.9 ns of setup slack out of
the flops and 4.7 ns into them (flow timing of run r24). The eight spares are
combinational and see no clock, so idle power does not change (5.9% of full load in r24).

The clear uses a ``sg13g2_mux2_1`` per bit with S on the old data net (the complement of
the next value), A1 left on its tie and A0 on the net that carries ``pass_q`` inverted,
which an inverter of the 1.1 layout already drives. The mux gives 0 while the pass is
held and the next value otherwise. An inverter per bit (``sg13g2_inv_2``) turns the flop's
output back into the complement for the old loads.

The plan finds the registers, the pass inverter and the spares by query in the routed
database, takes for each bit the free spare of each kind nearest to the register, and
checks that it is tied. All eight come from island 2, 150 to 170 um north of the
registers, which leaves island 2 with no mux or inverter.

Every start net that the change touches either is rerouted whole, when its wiring lies on
Metal1 to Metal4 only, or keeps its wiring, when part of it lies on Via4 or above. A net
that keeps its wiring has the stubs to the pins that it loses cut back, and any Metal1 or
Metal2 over those pins, and the new pin joins it by a branch to one of its Metal2 or
Metal3 wires. For each such register output the plan tries the loads, then the register
with its scan link, then the loads with the scan link, and takes the first side whose cut
leaves no held wiring unused. With the scan link on the loads' side the next scan flop
shifts the inverted value, which the netlist scan check traces. The new wiring is routed
on Metal2 to Metal4 in a scratch session in which every other net is fixed metal, so that
no other wire moves, and is spliced into the 1.1 DEF.

Speed grade: 140 MHz (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 140 MHz grade is a second implementation of both levels from the release 1.2 RTL, for a
chip whose packet path runs at 140 MHz. ``clk`` runs at 7.142 ns (140.02 MHz) in func and
mbist. Everything else stays as in release 1.2: function, RTL, bench, ports and their order,
both outlines, pin edges and the top's pin positions, the five TopMetal2 taps of each rail,
the keep-out, modes, the 25 MHz ring and shift clocks, uncertainties, derates, the 13-cycle
latency and the power and IR limits. Release 1.2 stays as released and has its own make
target. The grade builds in ``build/g140`` with the same scripts (``make grade``,
``RELEASE=2.0``), with the period and the grade's settings as variables: the constraints
set ``core_clock_period`` before they source the release's own, and the layout settings of
the grade are switched by ``GRADE``.

Port budgets stay in nanoseconds, since the parser's clock-to-output and the channel to the
forwarding block do not shorten with our clock: ingress input delay 3.75 ns, verdict output
delay 4.2 ns, ring 16 ns. Test ports keep 40% of their mode's period and the cluster's core
ports half of it. The bound on every clock-domain crossing is one core period, 7.142 ns.
Scan moves 4 bytes a cycle, 4.4805 Gb/s at full rate against the goal of 4.48 Gb/s.

Timing of release 1.2 at 7.142 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every path with less than 1.191 ns of slack at 8.333 ns fails at 7.142 ns. Run r26 timed the
routed release 1.2 databases at 7.142 ns in every mode at the slow and fast corners, with
the parasitics scaled as sign-off scales them (``make grade-before``). Only setup at the slow
corner fails. Func and mbist fail alike, and scan shift and hold pass.

=====================================  ============  ==========  ===========================================
class                                  level         worst (ns)  failing ends
=====================================  ============  ==========  ===========================================
lane read (A_DOUT to ``entry_q``)      cluster       -0.427      256, every capture flop (sign-off -0.429)
verdict return (boundary to store)     top           -0.379      4 (sign-off -0.515, 16 ends with the next)
dispatch to the boundary registers     top           -0.279      3
1.1 handshake registers and counts     top           -0.269      7
DISPATCH_ENABLE to dispatch            top           -0.173      3
ingress and dispatch                   top           -0.022      1
cluster view's minimum period          top           -0.421      4 cluster pins (sign-off; a view of the
                                                                 120 MHz cluster)
=====================================  ============  ==========  ===========================================

Classes that pass at 7.142 ns in r26: the class map read (+0.224 ns), the ports (+0.103 ns
into the ingress), the gate enables (+0.206 ns), BIST (+0.051 ns), the core reset (+0.198 ns),
the partition boundary both ways and scan shift. The tightest path that passes runs from the
egress in the column to the ingress on the west edge (``u_egress.valid_q`` to
``u_ingress0.ready_q``, +0.002 ns, 190 ends below 0.5 ns in that class), about 3 mm in one
cycle. The worst hold is +0.023 ns into the table's
A_DIN at the fast corner, which neither lag construction below moves.

Budgets and fixes
^^^^^^^^^^^^^^^^^

Cycle A, the table read, does not fit 7.142 ns with the capture flops on the table's clock.
At the slow corner the 512x64 macro's A_DOUT is about 6.50 ns after A_CLK at the tree's
0.19 ns clock slew (6.82 ns with the 5% late derate), and the scan flops need 0.17 to 0.28 ns
of setup. With 0.25 ns of uncertainty the read needs 8.333 - 0.762 = 7.571 ns as built, so
it borrows about 0.43 ns from cycle B through the clock tree: the capture flops (``entry_q``)
lag their table's A_CLK by a lag s.

We weighed the two constructions of the plan:

* Capture flops on a delayed branch. A delay counts early in a setup check, so s counts as
  0.95 s in cycle A. Every path out of the capture flops loses s on setup: the next address
  into A_ADDR, and the state, flag, hit, rule, done, BIST mismatch and ring read registers.
  Only the scan links into the capture flops lose hold, by the lag at the fast corner. Paths
  from other flops into the macro do not move.
* The table's A_CLK on an early tap. The capture flops and all after them do not move, and
  nothing loses hold. Every path into the macro loses s on setup, A_ADDR from the issue
  stage as well as from the capture flops, and A_MEN, A_WEN, A_DIN and the BIST pins.

We build the delayed branch. The tree builder balances the tables with the flops, and a
tap 0.6 to 0.8 ns earlier than the leaves lies two or three levels up a tree of 2.28 ns at
the slow corner, hundreds of microns from the macro, whereas the branch is a local change
behind each table. Its hold cost is confined to scan links, which hold repair mends where the
lag moves them. The class map read needs no skew.

The clock tree stage builds the branch by query (``flow/cluster/cts.tcl``) once the tree
stands and before repair: the 64 capture flops of each lane move off their leaf nets onto
eight drivers (``sg13g2_buf_4``, eight flops each) under a root buffer (``sg13g2_buf_8``),
fed by delay stages (``sg13g2_dlygate4sd1_1``) from the table's A_CLK net. Stages go in until
the lane's lag at the slow corner reaches the lower bound. One stage reaches it in every
lane.

===========================  ===============  ==============================================
lag s (every capture flop)   bounds (ns)      reason
===========================  ===============  ==============================================
slow corner                  0.60 to 0.80     lower: the read's -0.43 ns at 0.95 s with about
                                              0.15 ns in hand; upper: keeps 1.0 ns for
                                              cycle B's worst path (the BIST mismatch compare)
fast corner                  0.25 to 0.45     the branch's cells give 0.42 to 0.54 of their
                                              slow delay (Liberty, at their loads); the upper
                                              end bounds the hold lost on scan links
===========================  ===============  ==============================================

The classes at 7.142 ns and their fixes:

=====================================  ==============================================================
class                                  budget and fix
=====================================  ==============================================================
lane read                              6.82 ns derated A_DOUT, 0.17 to 0.28 ns setup, 0.25 ns
                                       uncertainty; capture lag s as above
cycle B from the capture flops         loses s; keeps over 1.0 ns at the slow corner (BIST mismatch
                                       compare worst, next address into A_ADDR 2.2 ns)
into the tables                        unchanged by the branch; worst hold +0.02 ns into A_DIN at
                                       the fast corner, repaired to the flow's margin as before
scan links into the capture flops      lose the fast lag on hold; hold repair at the tree stage
class map read                         5.31 ns derated A_DOUT at the tree's slew; the read measured
                                       +0.224 ns in r26, about 1 ns less than the Liberty sum, the
                                       rest being the tree's skew to ``classes_q`` and its wires;
                                       no change, and the path is watched in the grade's runs
verdict return, dispatch to the        placement and sizing at the new period: the top's repair may
boundary, ingress and dispatch         trade area for slack freely (twice its cell area is free),
                                       which gives long wires across the strip and column strong
                                       drivers in place of chains of ``buf_1`` repeaters
egress to ingress                      as the verdict return: strong drivers across the die
1.1 handshake registers and counts,    placed by the placer with the rest of the top, no longer
DISPATCH_ENABLE to dispatch            fixed by the release 1.1 ECO next to the ring head
core reset to the clusters' rst_n      the synchronizer stands under the ``rst_n`` pin in the middle
                                       of the strip; left to the placer at 7.142 ns it went beside the
                                       store, 2.5 mm from cluster 0's pin, and missed by 0.3 ns
cluster view's minimum period          the grade's own cluster views, written from its routed database
ports                                  unchanged budgets in ns, port registers near the pins as before
=====================================  ==============================================================

The grade's layout runs (r27) showed three more effects of the branch and the period, each
fixed in the flow:

* The cluster's view carries the capture flops in its ``max_clock_tree_path`` (2.74 ns at
  the slow corner against a ``min_clock_tree_path`` of 2.06 ns). The top, which delays each
  cluster's ``clk`` pin so that the cluster's registers clock with its boundary registers,
  took the max path and clocked the clusters 0.6 ns early, which put the port registers
  0.395 ns from the mean arrival across both levels (limit 0.3 ns). The grade's top balances
  to the min path, which lies within 0.1 ns of the cluster's other registers.
* Timing across both levels counts port budgets from the mean arrival over every register of
  both levels. It read hold on the verdict outputs 0.03 to 0.04 ns short at the fast corner.
  The grade's layout flow holds those outputs 0.1 ns harder than their budget (a margin of
  the flow alone; sign-off reads the budget as specified).
* Scan stitching ended a cluster chain on a ring-clock flop, which makes ``scan_out`` a
  crossing in the functional modes. No chain now ends on a flop of the ring clock.

No RTL change is needed: no path report of the grade's layouts shows a class that placement
and sizing do not close, and the latency table keeps its 13 cycles.

Cluster area
^^^^^^^^^^^^

Utilization counts the cells over the core less the macros and their halos, 651,510 um2. At
the same outline the cluster's cells can grow by 6,236 um2 over release 1.2 (345,580 um2,
53.04%) before utilization passes 54%, the upper end of the 53% target's tolerance. The
grade's cluster sits at 53.86%, 0.86 points into that tolerance, and leaves 0.14 points
(939 um2) for later changes.
We budget the growth as below. The measured column compares the grade's
routed cluster with release 1.2's (cells 350,876 against 345,580 um2, utilization 53.86%
against 53.04%, run r27's final build), and names delay and hold cells apart from the rest.

=====================================  ===========  ===========  ================================
item                                   budget um2   measured     content
=====================================  ===========  ===========  ================================
capture lag                            700          617          per lane one delay stage, a root
                                                                 buffer and eight drivers
spare cells                            2,100        2,090        four islands of 31 cells
hold repair                            1,800        961          delay and hold cells over 1.2's,
                                                                 mostly scan links into the
                                                                 capture flops
resizing for the shorter period        1,636        1,627        the other cells
total                                  6,236        5,296        939 um2 left below 54%
=====================================  ===========  ===========  ================================

Spare cells
^^^^^^^^^^^

Both levels carry spare islands from the floorplan, placed at fixed spots before repair and
legalized with the rest. Each island holds the mix of release 1.1's islands: four each of
``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
and ``sg13g2_sdfrbpq_1``, with every input tied low by seven ``sg13g2_tielo``. The placement
stage reports each island's box and stops if two overlap.

=========  =======  =====================================================================
level      islands  spots (um)
=========  =======  =====================================================================
cluster    4        down the logic spine at x = 350: y = 240, 720, 1,200 and 1,580
top        12       seven along the middle of the strip, evenly over the four clusters'
                    width; five down the middle of the column above the keep-out
=========  =======  =====================================================================

Derivative: 64-state rule groups (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 serves rule sets that need more than 32 states in a group. Each lane's DFA has
64 states, so each transition table holds 1,024 entries and is one
RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um). The class maps stay 256x16, and the
block has 20 macros as before. The derivative is a product of its own beside releases 1.2 and
2.0, which stay as released and keep their make targets. It runs at 120 MHz against every
target of release 1.2: scan rate 3.84 Gb/s, latency of 13 cycles, port budgets, modes, clocks,
uncertainties and derates, the IR limit and its split, the power ratios, cluster utilization
of 53%, an outline of 1.5:1, channels of at most 30 um, the keep-out, five TopMetal2 taps per
rail and the layers.

Its RTL, model and bench are release 1.2's with a patch of the derivative's own after 1.2's,
applied to a copy, so ``rtl/``, ``tb/`` and ``model/`` are not edited and every earlier
release builds the same netlists as before. ``make s64`` builds both levels in ``build/s64``
with ``RELEASE=3.0``, by the same scripts with the derivative's constraints and layout
settings. The sign-off configurations are ``signoff/rxe_cluster_s64.toml``
(``rxe_cluster-s64``) and ``signoff/rxe_top_s64.toml`` (``rxe_top-s64``). Their locked limits
keep the 120 MHz clocks, port budgets and test ports of release 1.2, ask for
``bench_scan_gbps`` of at least 3.84 at both levels, and cap the die area at 1,950,000 um2 for
the cluster and 10,600,000 um2 for the top.

Widths
^^^^^^

===================  ===========  ===========  ===============================================
parameter            release 1.2  release 3.0  where it shows
===================  ===========  ===========  ===============================================
STATE_BITS           5            6            next states of the entry, state registers
GROUP_BITS           13           14           one group's context (state and 8 flags)
CONTEXT_BITS         52           56           ``s0_axis_tuser``, ``s1_axis_tuser``,
                                               ``m_axis_tuser``, ``disp_context``,
                                               ``vrd_context``
TABLE_ADDR_BITS      9            10           table address ``{state, class}``
table macro          512x64       1024x64      16 in the block
===================  ===========  ===========  ===============================================

The verdict's TDATA, the port names and their edges, PAYLOAD_BYTES (96) and the lane's
recurrence of two cycles a byte do not change. The latency table keeps its 13 cycles, and no
stage is added.

Transition entry
^^^^^^^^^^^^^^^^

The fields and their meaning are those of release 1.2. Both next states grow to 6 bits, so
the 28 bits that form the next address (default, alternative, mask and value) now span
bits 45 to 18.

=====  ============  ======================================  =================
bits   field         meaning                                 release 1.2 bits
=====  ============  ======================================  =================
7:0    set           flags set after the byte                7:0
15:8   clear         flags cleared after the byte            15:8
17:16  reserved      written as 0, ignored                   18:16
23:18  default       next state when the guard fails         23:19
29:24  alternative   next state when the guard holds         28:24
37:30  mask          guard mask                              36:29
45:38  value         guard value                             44:37
52:46  rule          rule number reported                    51:45
53     report_valid  the transition reports ``rule``         52
63:54  reserved      written as 0, ignored                   63:53
=====  ============  ======================================  =================

The placement follows the macro's pins (the kit's LEF of the 1024x64 macro, which has the
same pin edge as the 512x64). A_DOUT[0] to A_DOUT[63] lie along the 784.48 um edge at a
pitch of 11.24 um, from x = 10.75 um to 773.73 um in the macro's own coordinates. The
address pins and A_CLK, A_MEN, A_WEN and A_REN lie in the gap between A_DOUT[31]
(x = 359.19 um) and A_DOUT[32] (x = 425.29 um), A_ADDR from x = 376.33 um (A_ADDR[6]) to
406.42 um (A_ADDR[8]). The 28 data pins nearest to them are A_DOUT[18] to A_DOUT[45],
fourteen on each side. The outermost, A_DOUT[18] at x = 213.07 um and A_DOUT[45] at
x = 571.41 um, lie 163 and 165 um from the nearest address pin and at most 195 um from the
farthest. Release 1.2's 26 bits ended one pin pitch nearer, at A_DOUT[19] and A_DOUT[44]
(152 and 154 um). Set, clear, rule and report feed only the flag, hit and rule registers, so
they take the outer pins.

Ring table packets
^^^^^^^^^^^^^^^^^^

A table entry address needs 10 bits and the header's address field has 9. A table packet
(spaces 2 to 5) therefore carries the entry address in an address frame right after the
header, and the header's address field is ignored in it. Register, class map and fetch
packets, the header and the 16-bit frames do not change.

=====================================  ===============================================  ======
packet                                 frames after the header                          frames
=====================================  ===============================================  ======
table write (spaces 2 to 5)            the address frame, then entry bits 15:0, 31:16,  6
                                       47:32, 63:48
table read (write 0, spaces 2 to 5)    the address frame                                2
=====================================  ===============================================  ======

==========  ============  ===========================
frame bits  field         meaning
==========  ============  ===========================
9:0         address       table entry ``{state, class}``
15:10       reserved      written as 0, ignored
==========  ============  ===========================

The ring bridge's ``command_address`` is 10 bits wide (``[9:0]``) at the clusters, where it
carries the table entry, and stays 9 bits wide (``[8:0]``) at node 4, which has registers
only. The other bridge ports are those of Ring bridge ports above.

Packets of the wrong length behave as follows.

* A packet with fewer frames than its kind needs is ignored. A table read of the header
  alone, a table write that stops after the address frame or before its fourth data frame,
  and a table write in release 1.2's format (header and four data frames) are ignored.
* A packet with more frames than its kind needs is performed as its kind, and the frames
  after its last are ignored. A seven-frame table write is performed as a six-frame write,
  and a three-frame table read is performed.
* A fetch is not collected. The node fills its read data into the fetch's frames as they
  pass, bits 15:0 first, so a fetch of fewer than four frames returns only the low words and
  a fetch of more than four carries its later frames unchanged.

A table write ends with its fourth data frame and a table read with its address frame. The
node raises its request at the ring edge after the one that takes that frame when no access
is in the handshake, and otherwise once the access ahead has been acknowledged.

The handshake of a table access now depends on its kind and on whether the cluster's clock
must first wake from its gate. The figures are worst cases derived from the RTL and
simulated at random clock phases. Times run from the rise of the request to the rise of the
acknowledge, and the handshake is counted in ring cycles from the request's rise until the
node can load its next access.

===========  ================  =================================  ===================
access       cluster clock     acknowledge after the request      handshake, most
                                                                  (ring cycles)
===========  ================  =================================  ===================
table read   gated, must wake  16 core cycles (125 to 133.3 ns,   9
                               after the third ring edge)
table read   running           13 core cycles (108.3 ns)          8
table write  gated, must wake  13 core cycles (108.3 ns)          8
table write  running           10 core cycles (83.3 ns)           8
===========  ================  =================================  ===================

The ring rules of release 1.2 hold for the longer packets and the longer read.

* RING_SPACING stays 8 ring cycles from header to header. The node holds one access in its
  collector while the one ahead is in the handshake, and a packet is lost only when its
  header arrives while that access still waits. A read in the collector has 6 idle ring
  cycles before the next header at the spacing, and a six-frame write has 2. Every
  handshake but one takes at most 8 ring cycles, so the collector empties in time. The
  9-cycle handshake, a read that wakes a gated cluster, happens only when the node's
  collector has been empty long enough for the gate to close. The packet after it then
  waits at most one ring cycle, far less than the 6 (read) or 2 (write) that a loss needs,
  and from then on the clock runs and every handshake takes at most 8. Streams at spacing 8
  with gaps lost nothing with 21 to 24 nine-cycle handshakes a run, and at spacing 7
  packets are lost.
* FETCH_DELAY stays 16 ring cycles, counted from the read's header. The least value that
  always works is 11 ring cycles, for a read that waits behind a write at RING_SPACING, and
  8 for a read alone on a gated cluster, so 16 keeps 5 ring cycles in hand. The bench
  fetches at exactly FETCH_DELAY after its reads and fails on old read data, as the first
  bench runs did at 8 ring cycles (run r04).
* Broadcast (node 7) reaches every cluster with table writes and reads, and the spacing
  counts for every cluster. A broadcast fetch is ignored, and the top ignores broadcast.
* A packet whose header arrives while an access waits in the node is ignored whole,
  address frame included, and sets STATUS.OVERRUN when it completes.
* A ring reset performs a pending access once with its whole data or not at all, as in
  release 1.2.
* The core reset rules count from the rise of the access's request, not from its last
  frame. An access whose request rises one ring cycle or more after the synchronized
  release is performed, one whose request rose while the core was in reset is dropped with
  STATUS.DROPPED, and one whose request rises within the ring cycle after the release may
  go either way, with STATUS.DROPPED set when it was not performed.
* An access that waits in the collector during a core reset follows from that rule. If the
  access ahead of it is still waiting for the core, that one is acknowledged as dropped
  after the release and the waiting access is then performed. If the access ahead had
  already been acknowledged, the waiting access is handed over during the reset and dropped
  with STATUS.DROPPED.
* During a BIST pass a table access waits in the node as before. One waits in the handshake
  and one in the collector, and a third packet is ignored and sets STATUS.OVERRUN.

Memory BIST
^^^^^^^^^^^

March C- makes ten accesses to each entry, so a pass over the 1,024 entries of each table
takes twice as long as release 1.2's. Release 1.2 gives ``mbist_done`` 5,129 edges after the
hand-over, which is 10 x 512 and nine edges of start and drain. With the same controller
written against the table address width, the derivative gives it 10 x 1,024 + 9 = 10,249
edges after the hand-over, at edge E+10250 in an idle block, the 10,251st rising edge after
``mbist_en`` rises. The RTL and the bench measure that edge, and the bench holds a pass to it
exactly. The class maps finish within the same pass.

A cluster's controller starts only once the ring access in its pipeline is done
(``access_open_q``). A table read now runs 10 cycles from ``command_valid`` to its
acknowledge and a table write 7, so with an access open at the hand-over ``mbist_done``
rises at most 10 edges later than above, by edge E+10260 in a block with nothing to drain.
The drain bound (224 cycles after the last TLAST handshake, and two more for each ring
access) does not depend on the pass length. The bench's time-outs and the netlist BIST
check take the new length.

Cycle A at 120 MHz
^^^^^^^^^^^^^^^^^^

The 1024x64 macro reads about 0.87 ns slower than the 512x64. From the kit's Liberty at the
slow corner, A_CLK to A_DOUT, over output loads of 0.8 to 64 fF:

=======================  ==================  ==================
clock slew at A_CLK      512x64 (ns)         1024x64 (ns)
=======================  ==================  ==================
8 ps                     6.42 to 6.56        7.27 to 7.41
0.19 ns (the tree's)     6.47 to 6.61        7.33 to 7.47
=======================  ==================  ==================

The figures are those of the rising output, the later edge. The difference is 0.86 to
0.87 ns at every slew and load, 0.91 ns with the 5% late derate. At the fast corner the
1024x64 reads in 2.64 to 2.80 ns. Release 1.2's read needs 7.571 ns as built (8.333 - 0.762 ns,
run r24), so the derivative's needs about 8.48 ns and misses 8.333 ns by about 0.15 ns.

We therefore build the capture lag of the 140 MHz grade here too (Speed grade: 140 MHz,
Budgets and fixes). The capture flops (``entry_q``) of each lane move onto a delayed branch
from their table's A_CLK net, built by release 2.0's clock tree script by query. A lag s
counts as 0.95 s in cycle A. The RTL does not change for it, and ``entry_q`` stays loaded
straight from the A_DOUT pins with no logic between. One delay stage of release 2.0 gives
0.66 to 0.72 ns (r28), more than the derivative needs, so the derivative's branch has one
buffer stage (``sg13g2_buf_2``) at its head in its place. After the tree the four lanes lag
by 0.527 to 0.541 ns at the slow corner.

=====================  ===========  ========================================================
lag s                  bounds (ns)  reason
=====================  ===========  ========================================================
slow corner            0.40 to      lower: without the lag the read misses by about 0.1 ns
                       0.70         at the placed estimate, and 0.95 x 0.40 = 0.38 ns covers
                                    it with about 0.28 ns in hand; upper: cycle B's worst
                                    path from the capture flops keeps over 2 ns
fast corner            0.15 to      the measured fast lag (0.21 to 0.24 ns) with room on both
                       0.30         sides; the hold it costs on scan links is repaired
=====================  ===========  ========================================================

The lower bound must cover the read's miss at 0.95 s with at least 0.15 ns in hand, which
here takes 0.27 ns, and bounds are set in steps of 0.05 ns. The bound is 0.40 ns rather
than 0.30 ns because the branch is never shorter than its head stage, root buffer and
drivers (about 0.52 ns at the slow corner), so the wider margin costs nothing. At the fast corner the branch
lags by 0.212 to 0.235 ns on the routed database (``make capture-lag``, run r30), inside
the starting bounds of 0.15 to 0.30 ns, which are kept.

The lag moves the same paths as in release 2.0, and the staging registers add a class of
their own. The table lists the classes that the derivative changes.

==================================  =============  ==============================================
class                               check, corner  effect and fix
==================================  =============  ==============================================
lane read (A_DOUT to ``entry_q``)   setup, slow    the capture lag as above
cycle B from the capture flops      setup, slow    loses s: the next address into A_ADDR, the
                                                   state, flag, hit, rule, done and BIST mismatch
                                                   registers, the staging load of a read and
                                                   word 0 on the read chain; keeps over 2 ns
scan links into the capture flops   hold, slow     lose the lag at each corner (0.53 to 0.54 ns
                                    and fast       at the slow corner); hold repair after the
                                                   tree at both corners
staging to A_DIN                    hold, slow     the kit's A_DIN hold is 1.05 to 1.11 ns at the
                                    and fast       slow corner and 0.38 to 0.43 ns at the fast
                                                   corner; words 0 to 2 come from the lane's
                                                   staging register and word 3 from the word
                                                   bus; hold repair after the tree at both
                                                   corners, to the flow's margin of 0.1 ns
                                                   (0.08 ns after routing)
==================================  =============  ==============================================

Sign-off's worst hold into A_DIN from the staging registers is +0.329 ns at the slow corner
and +0.119 ns at the fast corner (run r30, sign-off's timing of the final cluster). Paths from other flops into the macro do not move,
and A_ADDR's setup and hold are the same in both macros.

Crossing nets
^^^^^^^^^^^^^

The four table macros stand rotated in two columns as in release 1.2, lane 0 north-west,
lane 1 north-east, lane 2 south-west and lane 3 south-east, with their pin edges facing a
corridor between the columns. The west tables are turned R90 and the east tables mirrored
(MXR90) in place of release 1.2's R270, so that every table has its data pins in the same
order from south to north. Each lane's logic sits in the corridor at its macro's pin edge, and the rest
of the cluster (flow buffers, class map, classifier, verdict builder, ring node and BIST
controller) takes the north end. Every net between the north end and a lane therefore
crosses the top of lanes 0 and 1 inside the corridor (review finding V1).

The tables block Metal1 to Metal4 over their outlines, and Metal5 runs east to west, so these
nets run north to south on Metal2 and Metal4 alone. The corridor is 156.98 um wide: the
cluster's 830 um less two rotated tables of 336.46 um, with the east column on the site grid
at x = 493.44 um. The derivative's global route keeps 65% of the Metal2 capacity and 85% of
the Metal4 capacity (adjustments of 0.35 and 0.15). Release 1.2 keeps 35% of Metal2. The
derivative keeps more because its corridor routed without a violation from a global route
far over the lower capacity.

=====================================  ===============  ===============
corridor                               release 1.2      release 3.0
=====================================  ===============  ===============
width                                  316.98 um        156.98 um
tracks on Metal2 (pitch 0.48 um)       660              327
tracks on Metal4 (pitch 0.48 um)       660              327
kept by the global route, Metal2       35%              65%
kept by the global route, Metal4       85%              85%
usable tracks                          792              490
=====================================  ===============  ===============

``make crossing-nets`` counts the nets between the lanes and the north end on the elaborated
RTL, with the lanes kept whole, a net shared by the lanes counted once, and ``clk`` and
``rst_n`` included. It fails above 300. ``make crossing-nets-bad`` runs the same count on
release 1.2's cluster, which must fail (518 nets at its 5-bit state).

=====================================================  ===========  ======================
RTL                                                    crossing     share of the usable
                                                       nets         tracks
=====================================================  ===========  ======================
release 1.2's lane ports at a 6-bit state              528          108%
first derivative RTL (64-bit read chain)               281          57%
release 3.0 (16-bit read chain)                        233          48%
=====================================================  ===========  ======================

Of the 233, 190 belong to one lane each and 43 are shared by all four. Another 48 run
between lanes only (the read chain from lane 3 to lane 0).

===========================================================================  =====
nets of release 3.0                                                          count
===========================================================================  =====
read chain into the north end (lane 0's output)                              16
results of each lane (state, flags, hit, rule) and lane 0's valid and flow   90
contexts (14 a lane)                                                         56
classes (4 a lane)                                                           16
slot access, access done and BIST mismatch (one each a lane)                 12
write word bus, word index and load strobe                                   19
address bus                                                                  10
slot strobes (4), access write, BIST controls (7), ``clk`` and ``rst_n``     14
total                                                                        233
===========================================================================  =====

The RTL cuts the nets in three places. Results, contexts, classes, slot strobes and each
lane's BIST mismatch stay per lane.

* Read data. One 16-bit read bus is chained through the lanes, from lane 3 through lanes 2,
  1 and 0 to the north end. A lane drives its entry onto the chain a word a cycle from its
  update cycle on, and passes the next lane's chain on otherwise, through AND-OR gates with
  no flops. A table read still takes one table cycle. 256 nets become 16.
* Write data. The north end sends words 0 to 2 of the entry to every lane's staging register
  over one 16-bit word bus, with a word index and a load strobe. Word 3 stays on the bus,
  and the target lane writes word 3 and its staging register to the macro whole in its table
  cycle, so a byte scanned at the same time sees the old or the new entry whole. 64 nets
  become 19.
* Address. One 10-bit address bus serves both the ring access and memory BIST. BIST holds
  the macros while ring accesses wait, so the two never need it at once. 20 nets become 10.

The lane's staging register (48 bits) serves both kinds of access: it holds words 0 to 2 of
a write, or the upper 48 bits of a read's entry on their way up the chain. Only one access
is in the pipeline at a time, so the two uses never meet. A table write is unchanged in
time. Its words go out in the cycles from C1 to C3, where C0 is the edge that raises
``command_valid``, its ``command_done`` follows C6 and the bridge acknowledges at C7. A
table read runs as below.

======  ==============================================  =========================================
edge    lane of the access                              north end
======  ==============================================  =========================================
C0                                                      ``command_valid`` from the bridge
C1-C3   classifier slot stages
C4      issue stage: enable and address
C5      the macro takes the address
C6      ``entry_q`` takes A_DOUT (update stage); the
        lane drives entry bits 15:0 on the chain
C7      ``staging_q`` takes ``entry_q[63:16]``; the     the gather register takes word 0
        lane drives bits 31:16
C8      the lane drives bits 47:32                      the gather register takes bits 31:16
C9      the lane drives bits 63:48                      the gather register takes bits 47:32;
                                                        ``command_done`` with word 3 straight
                                                        from the chain
C10                                                     the bridge loads its read data and raises
                                                        the acknowledge
======  ==============================================  =========================================

The corridor was settled in run r29. At 810 um the first RTL overflowed the global route over
lanes 0 and 1, where every net of lanes 2 and 3 also passes. With the east tables mirrored
the read chain crosses the corridor straight, bit for bit, from lane 1 to lane 0 and from
lane 3 to lane 2. Widening the cluster to 830 um
widened the corridor by 20 um and cost the east column of the top 80 um (480.88 um, its
store region 42% used). Narrowing the read chain did the rest.

==========  ============================  ===============================================
width       RTL and arrangement           global route, upper corridor
==========  ============================  ===============================================
810 um      64-bit chain, east R270       about 19,800 tracks over
810 um      64-bit chain, east MXR90      about 15,500 tracks over; the detailed router
                                          still routed it with no violation
830 um      64-bit chain                  about 6,000 tracks over
830 um      32-bit chain (experiment)     about 2,600 tracks over
830 um      16-bit chain (experiment)     about 150 tracks over
830 um      release 3.0                   about 500 tracks over in the middle of the upper
                                          corridor; the detailed router cleared them (633
                                          violations in its first pass, 0 at the end)
==========  ============================  ===============================================

Floorplan
^^^^^^^^^

Both levels are floorplanned anew, from the synthesized RTL of release 3.0 (run r29), and
the top keeps the structure of release 1.2: a strip along the north edge with the ingress on
the west, a column on the east with the verdict store above the keep-out, the ring pins on the
south edge, and four clusters in a row. The clusters stand at a pitch of 859.68 um, the
cluster's width and a 30 um channel rounded down to the site grid, which leaves channels of
29.68 um. A 2 x 2 arrangement would put the strip between the rows of clusters, a gap far
wider than 30 um, so it is not used.

The cluster floorplan script sizes the height from the width. It counts as blocked two
macro columns from the die's south edge to 10 um above the upper tables, and the class map
with its halo. It then adds the rows that the cells need, which it takes as the synthesized
cell area with flops at their scan twins' area, plus the growth allowance of 13%, at 53%.
The lower tables stand at y = 3.78 um and the upper ones at y = 808.92 um (one table and two
halos, in whole rows), with their tops at y = 1,593.40 um.

=======================================  ==================================================
item                                     as built
=======================================  ==================================================
cells after synthesis                    336,519 um2 with flops at their scan twins' area,
                                         including the staging registers (192 flops, about
                                         12,200 um2) and the north end's gather register
                                         (48 flops, about 3,000 um2)
rows at 53% with the 13% allowance       336,519 x 1.13 / 0.53 = 717,484 um2
blocked by the tables                    2 x (336.46 + 10) x (1,593.40 + 10) = 1,111,028 um2
blocked by the class map                 (236.8 + 10) x (118.78 + 10) = 31,783 um2
height                                   (717,484 + 1,142,811) / 830 = 2,241.3 um, in whole
                                         rows 2,241.54 um
cluster                                  830.00 x 2,241.54 um (1,860,478 um2)
north end above the upper tables' halo   638.14 um (release 1.2: 302 um)
=======================================  ==================================================

The top floorplan script stands the clusters 15.12 um above the south edge, puts the strip
(320 um in its settings) and the north margin of 15 um above them, rounds the height up to
whole rows and sets the width to 1.5 times the height on the site grid. The column is what
the row of clusters leaves. The keep-out spans the column's width from the south edge, 4% of
the die.

=======================================  ==================================================
item                                     as built
=======================================  ==================================================
die height                               15.12 + 2,241.54 + 320 + 15 um in rows, 2,593.08 um
die width                                1.5 x 2,593.08 um on the site grid, 3,889.92 um
top                                      3,889.92 x 2,593.08 um (1.50:1, 10,086,874 um2)
row of four clusters                     3 x 859.68 + 830 = 3,409.04 um
column                                   480.88 um (release 1.2: 496.64 um)
keep-out                                 480.88 x 839.16 um, 4.0% of the die
verdict store region                     318,745 um2 of cells in 762,246 um2 (42%)
=======================================  ==================================================

The cluster uses 1,860,478 um2 of its 1,950,000 um2 limit, 89,522 um2 (4.6%) below it, and
the top 10,086,874 um2 of its 10,600,000 um2, 513,126 um2 (4.8%) below. The top's limit
binds first. At 1.5:1 it allows a die at most 2,657.34 um high (703 rows, 3,986.40 um wide,
10,593,220 um2), and that die holds a cluster of at most 2,305.80 um (610 rows). The
cluster's own limit would allow 2,349.40 um at 830 um wide. The cap leaves 64.26 um of
height (17 rows) above the built cluster, about 53,300 um2 of core and room for about
28,000 um2 more cells at 53%.

Layout of both levels
^^^^^^^^^^^^^^^^^^^^^

The cluster's layout settings for the derivative are those of release 1.2 except for these:

* The outline is 830 um wide with the east tables mirrored (Crossing nets), and the global
  route keeps 65% of Metal2.
* The capture lag is a buffer stage on each lane's branch (Cycle A at 120 MHz).
* Four spare islands stand at x = 415 um, three down the corridor at y = 300, 800 and
  1,300 um and one above it in the north end at y = 1,900 um, with the mix of release 1.1's
  islands.

The top carries release 2.0's layout fixes (Speed grade: 140 MHz, Budgets and fixes) into
the derivative:

* Each cluster's ``clk`` pin is balanced to the view's ``min_clock_tree_path``, since the
  capture flops make the view's ``max_clock_tree_path`` about 0.5 ns later than the
  cluster's other registers.
* The layout flow holds the verdict outputs 0.1 ns harder for hold than their budget.
* Repair uses no ``sg13g2_buf_1`` repeaters, and the port nets are held.
* The core reset synchronizer stands under the ``rst_n`` pin in the middle of the strip.
* Twelve spare islands stand as in release 2.0, seven along the strip and five down the
  column above the keep-out.

The top's ECO judges capacitance limits on its own extraction scaled by 1.12, the factor
that sign-off applies at the slow corner, and buffers a driver over its limit halfway to its
loads. A 950 um scan link, for example, read 280 fF in the flow and 315 fF at sign-off.

Power and IR drop
^^^^^^^^^^^^^^^^^

A 1024x64 read takes 33% more energy than a 512x64 read. The kit's typical Liberty gives
A_CLK an internal power of 91.83 against 68.90 pJ a read (A_MEN and A_REN high). At full load
every table is read in every cycle, so the 16 tables draw 16 x 22.93 pJ x 120 MHz = 44.0 mW
more. Release 1.2's full load is 242.09 mW at the typical corner (r24), so the derivative's
is about 286 mW, and about 285 to 290 mW with the wider state's cells. The SRAM share rests
on the Liberty alone and is an estimate.

=========================================  ===============================  ==================
figure, typical corner                     release 1.2 (r24)                release 3.0,
                                                                            estimate
=========================================  ===============================  ==================
full load (sign-off)                       242.09 mW                        285 to 290 mW
one busy over full load, cells and SRAMs   26.7% (58.15 of 217.95 mW)       26.4% (69.2 of
                                                                            262.0 mW)
idle cells over full-load cells            5.9% (4.61 of 78.70 mW)          about 6%
=========================================  ===============================  ==================

The one-busy figure adds 11.0 mW for cluster 0's four tables and 44.0 mW for all 16 to
r24's. Idle compares cells with cells, and the tables do not enter it. Each load state is
measured again in its own run.

The top's drop at full load grows with the current, by about 18%, and roughly with the
square of the distance from the taps, 15% longer on the taller die. Release 1.2's top drops
0.449% on VDD and 0.407% on VSS (r24), so the derivative's is about 0.70% and 0.63% against
the top's 0.8% share. That takes the whole rise in current onto straps of release 1.2's
count, while the wider clusters carry more, so it is an upper estimate. The TopMetal1 straps
stay at least as dense as in release 1.2, and the grid is designed for the taller die. The
cluster draws its current from its own TopMetal1 pins over a larger area, so its drop stays
near release 1.2's 0.028% and 0.041%. At 1.25 times full load both levels together come to
about 0.91% on VDD and 0.85% on VSS, against 2%, which leaves the chip's grid about 1.09%
(13.1 mV) and 1.15% (13.8 mV).

Size
^^^^

Synthesis gives the cluster 13,756 cells (3,700 registers) and the top 25,196 cells (5,025
registers), against estimates of about 13,500 and 24,500 from release 1.2's 13,376 and 23,940
with the wider state, context and verdict store (a verdict entry holds 88 bits in place of
84). The cluster's extra registers are mostly the staging and gather registers of the
crossing-net changes.

Low-power build (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is release 1.2's 32-state product at 120 MHz with less full-load power. Its
function, ports, modes, clocks, port budgets and the 13-cycle latency are those of release 1.2,
and release 1.2's bench runs on it unchanged. The saving comes from clock gates on the cluster's
holding registers. Releases 1.2, 2.0 and 3.0 stay as released and keep their make targets.

The RTL is release 1.2's with a patch of the build's own after 1.2's, applied to a copy in
``build/lp/src`` (``make lp-sources``), so ``rtl/``, ``tb/`` and ``model/`` are not edited.
``make lp`` builds both levels in ``build/lp`` with ``RELEASE=4.0``, by the same scripts with the
build's constraints and layout settings. The sign-off configurations are
``signoff/rxe_cluster_lp.toml`` (``rxe_cluster-lp``) and ``signoff/rxe_top_lp.toml``
(``rxe_top-lp``). Their locked limits are release 1.2's, with full-load power goals of at most
51.8 mW for the cluster and 217.8 mW for the top (Power goals below) and die areas of at most
1,334,000 and 7,640,000 um2, the areas of release 1.2's outlines.

Synthesis of this build reads its constraints and times its paths at 8.333 ns, and by its own
estimate of the layout meets the clock with 1.07 ns to spare. The 140 MHz grade and the 64-state
derivative were synthesized with no constraints read, because synthesis could not read the line
of their constraints that sources the release's own, and so were built for area alone. They
keep the netlists they were signed off with.

Clock gates
^^^^^^^^^^^

In release 1.2 every flop of the cluster sees every edge of its clock, and a register that keeps
its value reloads it through a multiplexer from its own output. At full load most of these
registers hold in nearly every cycle. A flow-buffer word, for example, is written about once in
192 cycles. In release 4.0 the largest holding registers of the cluster load on clocks of their
own through ``rxe_clock_gate``, the kit's integrated clock gate (``sg13g2_slgcp_1``) with a scan
test enable. The cluster has 56 such gates with 2,144 flops of the RTL behind them, 2,143 of the
netlist's 3,399 (Power goals below).

=================  ===========  ================================  ========================================
register           gates        flops each                        enable
=================  ===========  ================================  ========================================
flow-buffer word   48 (24       35 (32 data, 2 byte count,        ``write_valid`` of the flow and
                   words x 2    last mark)                        ``write_pointer_q`` equal to the word
                   flows)
head word          2 (one a     35                                ``head_load`` of the flow
                   flow)
segment slot       4 (two a     57 (52 context, 5 tag)            ``write_valid``, ``write_first`` and
                   flow)                                          ``segment_write_q`` equal to the slot
access register    1            77 (space 3, write 1, address     ``command_valid``
                                9, data 64), 76 in the netlist
verdict registers  1            89 (tag 5, data 32, context 52)   ``done_valid`` of lane 0
=================  ===========  ================================  ========================================

* ``write_valid`` of a flow is ``in_valid_q`` with ``in_flow_q`` equal to the flow. Both are
  input registers, and the write pointer and ``segment_write_q`` are registers too, so a word's
  or a slot's enable is one decode level after flops.
* ``head_load`` is (NOT ``head_valid_q`` OR ``head_done``) AND ``count_q`` not 0, with
  ``head_done`` = ``take`` AND ``byte_index_q`` = ``head_bytes_q``. ``take`` comes from the
  classifier in the same cycle.
* ``command_valid`` is a one-cycle pulse from the core side of the ring bridge.

At line rate a word loads once in 192 cycles, a head word once in 8 cycles, a segment slot once
in two segments of its flow, the verdict registers once a verdict and the access register once a
ring access.

The test enable of every new gate is ``scan_en`` (Design review, Seventh review, P3). Scan shift
opens every gate, so every gated bank shifts. In capture each gate follows its enable, so a
stuck enable shows as a bank that capture did not load. The top's cluster gates keep
``test_mode``, as in release 1.2.

None of the gated flops has a reset, and none had one in release 1.2. The gates replace the
hold multiplexers in front of the 2,144 flops. Each word is a register of its own, loaded from
the input registers at its gate's edge, and the head word reads the words through the read
pointer's multiplexer as before.

Both netlists are synthesized against their constraints at 8.333 ns. Release 4.0's cluster has
8,471 cells (3,399 registers) against release 1.2's 13,381 (3,399), and its cells take
265,046 um2 with flops at their scan twins' area against 308,060 um2. The count falls by the
hold multiplexers that the gates replace, 1,680 in front of the words and those of the segment
slots and head words. Synthesis built each of them from an and-or-invert cell and an inverter,
with buffers on the selects. The top, whose RTL does not change, has 24,141 cells (4,829
registers) against 24,242 (4,829).

The lane pipeline, the entry capture flops and the input registers load in every cycle at full
load. A gate there would open in nearly every cycle and add a clock pin of its own. The ring
bridge's ring-domain flops run at 25 MHz and cost about a fifth of a core flop's clock power.

Some registers load rarely and still stay on the cluster's clock. They are left ungated by
choice, not because a gate could not serve them. The goal is met without them, with 4.73 mW to
spare at the cluster and 19.05 mW at the top in the trial sign-off of the first full build
(run r33, Power goals below), and every added gate is an RTL change whose enable has to be
proven through reset, BIST and scan capture like the others. Their flops draw about 1.2 mW in
release 1.2's power of each instance and about 1.4 mW a cluster with their share of the leaf
buffers, 5.8 mW at the top.

================================  =====  ======  ================================  ============
register                          where  flops   loads                             1.2 (uW)
================================  =====  ======  ================================  ============
``done_state``, ``done_flags``,   lanes  84      once a segment, on                390
``done_hit``, ``done_rule``                      ``update_byte_q`` and
                                                 ``update_last_q``
``held_flags_q``                  lanes  32      on ``slot_first``                 141
``rule_q``, ``hit_q``             lanes  64      once or twice a segment           302
``core_read_data_q``              ring   64      once a ring read (``busy_q`` and  332
                                  node           ``command_done``)
total                                    244                                       1,165
================================  =====  ======  ================================  ============

A lane could gate its ``done_*`` registers with one gate enabled by the D input of
``done_valid``, the same condition as their load. The bridge is also the top's ring head, whose
RTL stays release 1.2's, so a gate on ``core_read_data_q`` would need a variant of the module.
``make holding-registers`` counts all 244 among the holding flops that are not gated (lanes 284,
ring node 311).

The BIST controller, 47 flops and 0.25 mW in release 1.2, is left out too. Its enable would
have to cover the drain of the compare pipeline.

Resets and mode changes
^^^^^^^^^^^^^^^^^^^^^^^

Every enable is low in a core reset, and none is forced open in function.

* Core reset. ``in_valid_q``, ``head_valid_q`` and ``count_q``, ``command_valid`` and the lanes'
  ``done_valid`` reset to 0. The word and segment enables are then low through ``write_valid``,
  the head enable through ``count_q`` (no word is waiting), and the access and verdict enables
  directly. No gated bank is written during the reset or in the first cycle after it.
* Gate latches. A gate's latch is transparent while ``clk`` is low and takes its enable from
  these reset flops, so it is known after the first low phase of ``clk``. The top holds the
  cluster's clock open during a core reset and for 8 cycles after it, so that phase comes during
  the reset.
* Ring reset alone. It does not touch the core-side enables. ``command_valid`` is a core flop,
  and an access in the handshake is performed once or not at all, as in release 1.2.
* Scan shift. ``scan_en`` at 1 opens every new gate, and ``test_mode`` opens the top's cluster
  gates, so every chain shifts through every gated bank.
* Capture. With ``scan_en`` at 0 each gate follows the enable that the shifted state gives. A
  bank whose enable is stuck at 0 keeps its shifted value.
* BIST start, pass and stop. The BIST controller does not write the flow buffers, and a pass is
  handed over only once the block has drained, so the word, head, segment and verdict enables
  stay low until the ports reopen. Ring accesses wait in the node while BIST holds the macros
  (``command_hold``), so the access gate's enable stays low during a pass. A pass that is
  stopped releases the macros in the same way, and the waiting access then opens the gate with
  its own ``command_valid``.

Timing
^^^^^^

The gates add two timing classes. The table lists them with the hold class that release 1.2
already had.

================================  =============  ===============================================
class                             check, corner  effect and fix
================================  =============  ===============================================
enable to the gate's latch        setup, slow    The path ends at the gate, whose clock arrives
                                                 at 1.9 to 2.5 ns at the slow corner, against
                                                 about 3.4 to 3.65 ns at the bank's flops. Word
                                                 and segment enables are a registered pointer
                                                 and one decode level. The head enable starts
                                                 at ``take`` and is the longest in delay.
ungated launch into a gated bank  hold, slow     ``in_data_q`` into the words, for example. The
                                  and fast       tree is balanced through the gates, since the
                                                 tree builder delays its taps so that gated and
                                                 ungated flops meet. Before repair no hold miss
                                                 ends in a gated bank.
into the tables and port          hold, slow     The misses before repair end at the macros'
registers                         and fast       A_DIN, A_ADDR and BIST pins and at the input
                                                 ports' registers, as in release 1.2, and the
                                                 flow's hold repair after the tree mends them.
================================  =============  ===============================================

The enable's budget is set by the skew from its launching flop to the gate. The tree's skew
report gives 1.72 ns, from ``segment_write_q`` at 3.61 ns to a segment slot's gate at
2.05 ns, so an enable has 8.333 - 1.72 - 0.25 - 0.34 = 6.0 ns for clock-to-Q and decode, after
the setup uncertainty and the gate's own setup.

The gates' setup slack below is sign-off's, on the final routed cluster (run r34), in function
mode at the slow corner. The segment slot gates have the least slack,
although the head path is longer, because their clock arrives earliest.

==============  ==============
gate            setup, slow
==============  ==============
segment slot    +3.264 ns
word            +3.578 ns
head word       +3.722 ns
access          +3.857 ns
verdict         +5.179 ns
==============  ==============

At the fast corner every gate has at least 6.31 ns of setup slack, and hold slack of 0.41 ns
to 1.13 ns.

The gates lengthen the cluster's clock tree. The top's tree stage reads the cluster view's
``clk`` latency as 3.121 ns at the slow corner, against 2.195 ns in release 1.2, and places the
top's own boundary registers at 4.20 to 4.24 ns, against 3.57 to 3.61 ns in release 1.2, to
meet the cluster pins (run r34, the tree logs of both tops).

The first full build gave these figures in its trial sign-off (run r33), and the release run
(run r34) gives them on the final databases, with the flat timing and skew checks
(``make flat-timing``, ``make clock-skew``).

==========================================  ======================  ======================  ====================
figure                                      release 4.0, r33        release 4.0, r34        limit
==========================================  ======================  ======================  ====================
cluster, sign-off setup and hold            +0.660 ns, +0.075 ns    +0.601 ns, +0.044 ns    0 ns
top, sign-off setup and hold                (not signed off)        +1.074 ns, +0.055 ns    0 ns
flat timing, setup (slow) and hold (fast)   +0.665 ns, +0.054 ns    +0.601 ns, +0.045 ns    0 ns
port register skew, slow and fast           0.114 ns, 0.061 ns      0.200 ns, 0.091 ns      0.3 ns from the mean
==========================================  ======================  ======================  ====================

Floorplan
^^^^^^^^^

The cluster keeps release 1.2's height, 1,905.12 um, which the macro columns (two 512x64 tables
in each, turned) and the north end set, and takes its width from the cells (Design review,
Seventh review, P2). The floorplan script counts the tables and the class map as blocked, as for
the derivative, takes the rows that the cells need from the synthesized gated netlist with flops
at their scan twins' area, and solves for the width at the fixed height.

The growth allowance of 24% is the one measured on the first routed database of this build,
23.9% over the scan netlist against release 1.2's 12.9%. In that database the subtrees behind
the word gates took 1,884 tree buffers against release 1.2's 719, because the placer spreads a
word's flops by bit, and hold repair took 1,052 cells against 470. The final database of the
release run (run r34) has 1,613 tree buffers (instances named ``clkbuf``), and the repair
stages inserted 1,735 hold buffers (477 after the tree, 754 after global routing and 504 after
routing, by their logs).

The macros keep a halo of 14 um in this build (release 1.2: 10 um). Along the pin edges of the
narrower spine, where the lanes' north-south nets pass the macros, global routing stood up to
three tracks over at 10 and 12 um, and at 14 um nothing is over (run r33).

=======================================  ==================================================
item                                     as built
=======================================  ==================================================
cells after synthesis                    265,046 um2 with flops at their scan twins' area
                                         (release 1.2: 308,060 um2)
rows at 53% with the 24% allowance       265,046 x 1.24 / 0.53 = 620,108 um2
upper tables' top                        816.48 + 784.48 = 1,600.96 um
blocked by the tables                    2 x (191.34 + 14) x (1,600.96 + 14) = 663,238 um2
blocked by the class map                 (236.8 + 14) x (118.78 + 14) = 33,301 um2
width                                    (620,108 + 696,539) / 1,905.12 = 691.11 um, on the
                                         site grid 691.20 um
cluster                                  691.20 x 1,905.12 um (1,316,819 um2, release 1.2
                                         1,333,584 um2)
spine between the halos                  280.34 um (release 1.2: 296.98 um)
=======================================  ==================================================

The derivation divides by the die's height, but rows stand only in the core, which is
1,897.56 um tall inside margins of 3.78 um. The floorplan check reads utilization as the cells
over the core less the macros and halos, and the final database reads 53.2% (run r34), inside
the check's band of 52% to 54%.

The die is 8.80 um narrower over its whole height, so the rows come out of the spine and the
north end together, and the wider halos take more. The north end is the core above the upper
tables' halo (y = 1,614.96 um), and the spine the rows between the columns' halos below it.
Each region's density is its cells' area over its rows' area. ``make density-cluster`` gives the
figures below from the placed and routed databases, and draws the placed density map in 20 um
bins (``rxe_cluster_density.png`` in the cluster's build folder, ``runs/pictures/`` for the
release).

===========  ===========  ===========  ===========  ===========
region       release 1.2  release 1.2  release 4.0  release 4.0
             placed       routed       placed       routed
===========  ===========  ===========  ===========  ===========
north end    47.1%        49.3%        45.0%        50.7%
spine        52.0%        54.7%        48.7%        54.4%
all rows     50.7%        53.2%        47.7%        53.4%
===========  ===========  ===========  ===========  ===========

Release 4.0's figures are those of the release run's placed and routed databases at 691.20 um
(run r34; 292,587 and 327,860 um2 of cells), and release 1.2's those of its rebuilt databases
(329,170 and 345,580 um2). When placed, the spine is 3.3 points less dense than release 1.2's.
Routed, after the tree and hold repair, the spine is 0.3 points less dense than release 1.2's
and the north end 1.4 points denser. The map shows the foot of the spine and the corners of the north end
nearly empty.

The layout settings of the cluster are release 1.2's except for these:

* Global placement runs at a density of 0.55 (release 1.2: 0.62). At 0.62 the narrower spine
  overflowed in global routing over the word store, whose read multiplexers draw every word's
  bits to the head register, while the foot of the spine stood empty.
* The global route keeps 65% of Metal2 and 90% of Metal4 (cuts of 0.35 and 0.1), where release
  1.2 keeps 35% and 85%. Metal4 along the east column's pin edge stood single tracks over at a
  cut of 0.15. With the 14 um halos, global routing ends with nothing over.
* Every pin keeps its edge and release 1.2's order along it. The placer first places the pins
  in the regions of this outline, then each edge's places are dealt out again in the order of
  release 1.2's pin table (``order_pins_as``), and ``make pin-order`` holds the result at both
  levels.
* Four spare islands stand down the middle of the spine at x = 326 um, y = 240, 720, 1,200 and
  1,580 um, with the mix of release 1.1's islands.

The top is floorplanned anew from the cluster's width at 1.5:1, with the strip cut to 300 um.

=======================================  ==================================================
item                                     as built
=======================================  ==================================================
die height                               15.12 + 1,905.12 + 300 + 15 um in rows, 2,237.76 um
die width                                1.5 x 2,237.76 um on the site grid, 3,356.64 um
top                                      3,356.64 x 2,237.76 um (1.50:1, 7,511,355 um2,
                                         release 1.2 7,639,787 um2)
cluster pitch                            691.20 + 30 um down to the site grid, 720.96 um,
                                         channels of 29.76 um
row of four clusters                     3 x 720.96 + 691.20 = 2,854.08 um
column                                   502.56 um (release 1.2: 496.64 um)
keep-out                                 502.56 x 601.02 um in the south of the column, 4.0%
                                         of the die
strip and column                         3,356.64 x 300 + 502.56 x 1,905.12 = 1.96 mm2
                                         (release 1.2: 2.03 mm2)
=======================================  ==================================================

The strip of 300 um was derived with clusters of 681.12 um, which left the top's logic release
1.2's room. With the wider halos the clusters came out 691.20 um wide and the room 3.5% less.
The verdict store's region holds its cells at 41%, and the top routes with no violation.

The supply keeps five TopMetal2 taps a rail, three north and two south, over the clusters' ends
and the column's halves as in release 1.2. VDD has its taps at x = 345.6, 1,066.6, 1,787.5,
2,508.5 and 2,981.2 um, and VSS at x = 345.6, 1,066.6, 1,787.5, 2,508.5 and 3,232.5 um.

The figures of this section are those of run r34. The same derivation on the netlist of run r41
gives a cluster 692.64 um wide, so the pitch is 722.40 um, the row 2,859.84 um, the column
496.80 um and the keep-out 496.80 x 604.80 um, and the supply taps move with the clusters. The
integration notes give that layout's figures.

The top's layout settings are release 1.2's with these fixes of releases 2.0 and 3.0:

* The layout flow holds the verdict outputs 0.1 ns harder for hold than their budget.
* Repair uses no ``sg13g2_buf_1`` repeaters, and the port nets are held.
* The core reset synchronizer stands under the ``rst_n`` pin in the middle of the strip.
* The ECO judges capacitance limits on its own extraction scaled by 1.12 and buffers a driver
  over its limit with ``sg13g2_buf_4``.
* Twelve spare islands stand as in release 2.0, seven along the strip and five down the column
  above the keep-out.

Each cluster's ``clk`` pin is balanced to the view's ``max_clock_tree_path``, as in release 1.2.
That path now ends in a gated bank (``g_word[21].last_q`` in the tree's latency report), and the
view's spread from min to max has doubled to 0.21 ns (release 1.2: 0.11 ns) in run r34. Balancing to the
max therefore aligns the top's tree with the gated banks, which hold 2,143 of the cluster's
3,399 flops. The cluster has none of the delayed capture flops that made the derivative balance
to the min.

Power goals
^^^^^^^^^^^

The goal is full-load power of at most 217.8 mW at the top, 10% below release 1.2, in sign-off's
power check (workload test, seed 1, typical corner). Sign-off counts the top as its four
clusters and its own logic. On release 1.2's final databases, checked again for this build, the
cluster draws 57.909 mW and the top's own logic 10.460 mW, 242.09 mW in all as in r24. The top's
RTL does not change, so the cluster's goal is the top's share, (217.8 - 10.46) / 4 = 51.83 mW,
locked at 51.8 mW (Design review, Seventh review, P1). A cluster goal of 52.1 mW would pass a
cluster at 52.0 mW while the top, at 4 x 52.0 + 10.46 = 218.46 mW, fails.

Release 1.2's cluster at full load by group, from sign-off's power of each instance
(``make power-groups-1.2``), in mW:

==========================  =====  ==========  =============  ======  ======
group                       clock  sequential  combinational  SRAMs   total
==========================  =====  ==========  =============  ======  ======
word store                         6.904       0.256                  7.160
head words                         0.329       0.069                  0.397
segment contexts and tags          1.004       0.006                  1.010
other flow-buffer logic            0.235       0.012                  0.247
lanes                              3.967       0.675                  4.642
class map path                     0.409       0.112                  0.521
verdict registers                  0.443       0.029                  0.472
BIST controller                    0.249                              0.249
ring node                          0.682       0.037                  0.719
access register                    0.395                              0.395
input and output registers         0.491       0.035                  0.526
logic shared by groups                         0.257                  0.257
clock tree                  6.506                                     6.506
SRAMs                                                         34.807  34.807
total                       6.506  15.109      1.488          34.807  57.909
==========================  =====  ==========  =============  ======  ======

The clock tree's 6.51 mW is 4.51 mW in 527 leaf buffers and 2.00 mW in 192 upper buffers. The
word store's 1,680 flops draw 4.11 uW each, nearly all of it at their clock pins.

A flop holds when its output reaches its data input through at most three cells, buffers and
inverters not counted, and the input can equal the output (``make holding-registers``, on the
synthesized netlists). The count does not change from three cells to five.

==================================  =====  ============  ============  ==========
group                               flops  holding, 1.2  holding, 4.0  gated, 4.0
==================================  =====  ============  ============  ==========
word store                          1,680  1,680         0             1,680
head words                          70     70            0             70
segment contexts and tags           228    228           0             228
verdict registers                   91     89            0             89
access register                     76     76            0             76
other flow-buffer logic             48     48            48            0
lanes                               646    284           284           0
class map path                      57     2             2             0
BIST controller, ``access_open_q``  48     26            26            0
ring node                           354    311           311           0
input and output registers          101    0             0             0
total                               3,399  2,814         671           2,143
==================================  =====  ============  ============  ==========

The netlist's access register has 76 flops, since synthesis drops bit 2 of the space. Only the
low two bits reach the lane select. The gates therefore cover 2,143 flops of the netlist, and
holding flops fall by exactly those.

We estimate each measure's saving from release 1.2's power of each instance. A gated flop saves
its internal power and its share of its leaf buffer in every cycle without a load, and each gate
costs its own power. The least saving credits the leaf buffers with their switching power alone,
since a buffer that keeps other loads keeps its internal power.

==========================  ================  ============  ==================
measure                     load rate         saving (uW)   least saving (uW)
==========================  ================  ============  ==================
word store                  1 in 192          9,066         8,002
head words                  1 in 8            358           319
segment contexts and tags   1 in 127          1,295         1,156
verdict registers           1 in 32           507           455
access register             none in the       505           447
                            window
total                                         11,730        10,378
==========================  ================  ============  ==================

The rates of the words and head words are those of line rate, and the others are sign-off's
activity in its window, which holds no ring access. The estimate puts the cluster at 46.2 to
47.5 mW and the top at 195.2 to 200.6 mW. It leaves out the tree that the layout builds around
the gates and the word store's combinational power.

Sign-off's power check on the first routed cluster database of this build gave 48.06 mW, with
the words still written as one array on 24 gated clocks. The database with each word a
register of its own read 47.07 mW in the trial sign-off of the first full build (run r33), and
the final database reads 47.12 mW in the release run (run r34), 18.6% below release 1.2 and
inside the estimate. Its tree has 1,613 buffers against release 1.2's 719 (Floorplan above).
The top's own logic reads 10.25 mW against 10.46 mW in release 1.2, so the top comes to
10.246 + 4 x 47.119 = 198.72 mW, 17.9% below release 1.2 and 19.08 mW under the goal.

The architecture estimated 49 to 51 mW for the cluster and 206 to 214 mW for the top, with idle
cell power at about 8% of full load and one busy cluster at about 27% (limits 15% and 35%). Idle
power hardly moves, since the top already gates the clusters' clocks in idle, so its ratio rises
as full load falls. The load-state runs on the final netlists (``make power-states``, run r34)
read idle at 8.8% and one busy at 26.7%.

=========================================  ======================  ========================
figure, typical corner                     release 1.2             release 4.0, r34
=========================================  ======================  ========================
cluster, full load (sign-off)              57.91 mW                47.12 mW
top, full load (sign-off)                  242.09 mW               198.72 mW
top's own logic                            10.46 mW                10.25 mW
idle cells over full-load cells            5.9% (r24)              8.8%
one busy over full load                    26.7% (r24)             26.7%
=========================================  ======================  ========================

The tables of both releases by group (``make power-groups-4.0``, both from sign-off's
per-instance power on the same workload and window) are in run r34. In the cluster the word
store fell from 7.16 to 1.26 mW, the clock tree from 6.51 to 3.62 mW, the segment contexts
from 1.01 to 0.04 mW, and the access, verdict and head registers by 0.39, 0.38 and 0.27 mW;
the SRAMs stay at 34.81 mW and the lanes rose by 0.10 mW. The cluster's clock, sequential and
combinational parts fell by 2.77, 7.83 and 0.19 mW.
