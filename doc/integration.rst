Integration notes
=================

Rothesay-RXE sits between the flow parser (west) and the forwarding block (east) of
the gateway chip. It is one hard block, ``rxe_top``, of 3,385.44 x 2,256.66 um, which
holds four copies of the cluster ``rxe_cluster`` (700 x 1,905.12 um) in a row along
its south edge. These notes say what the chip must provide and what it gets. Port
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
* The parser abuts the west edge.

Forwarding block
----------------

Verdicts leave in the order in which first beats were accepted (port 0 first in a
cycle). The forwarding block sits across a channel from the east edge.

Port budgets
------------

Every port is registered inside the block. Each budget below is the share of the
clock period left to the neighbour, counted from the mean clock arrival at the
block's registers. The Liberty views fold the block's own clock insertion delay into
their arcs, so at the chip the arcs count from the edge at the ``clk`` or
``ring_clk`` pin. The minimum delay is 0 ns on every port, so the neighbour covers
its own hold within its share.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - ports
     - edge
     - clock
     - left to the neighbour
   * - ``s0_axis_*``, ``s1_axis_*`` inputs
     - west
     - clk
     - 3.75 ns for the parser's clock to output and wire
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - west
     - clk
     - 3.75 ns for wire and the parser's setup
   * - ``m_axis_*`` outputs
     - east
     - clk
     - 4.2 ns for the channel and the forwarding block's setup
   * - ``m_axis_tready``
     - east
     - clk
     - 4.2 ns for the forwarding block's clock to output and the channel
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - ring_clk
     - 16 ns each way
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - north
     - clk
     - 40% of the mode's period, 3.33 ns at 120 MHz and 16 ns in scan shift
   * - ``rst_n``, ``ring_rst_n``
     - north, south
     - none
     - asserted at any time (see Resets)

The views time every input as driven by an ``sg13g2_buf_4`` and every output into
10 fF (20 fF on the ``m_axis`` outputs). A weaker driver or a larger load is covered
by the Liberty tables but not by the budgets above. ``test_mode`` is timed in no mode,
so no view carries an arc for it, and ``mbist_en`` is timed in func and mbist only (see
Modes).

Clocks
------

============  =====  =============================  ================  ================
clock         edge   frequency                      insertion, slow   insertion, fast
============  =====  =============================  ================  ================
``clk``       north  120 MHz, 25 MHz in scan shift  3.32 to 3.89 ns   1.40 to 1.77 ns
``ring_clk``  south  25 MHz, asynchronous to clk    3.10 to 3.41 ns   1.33 to 1.44 ns
============  =====  =============================  ================  ================

The insertion delays from the pin to the registers are the top's Liberty clock tree
paths (``min_clock_tree_path`` to ``max_clock_tree_path``) for a rising edge at the pin
with no transition time, in func, and they include the clusters' own trees. They are
those of release 1.2's views of run r41 (``make views``), from its current layout. The
constraints allow 0.25 ns of setup and 50 ps of hold uncertainty on both clocks, so
jitter and skew at the pins must fit in these. Each cluster's ``clk`` comes through a clock gate in the top, which
``test_mode`` opens. The ring registers run on ``ring_clk`` through a clock mux that
selects ``clk`` in ``test_mode``, so ``ring_clk`` reaches no register in scan shift.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each may be asserted at any
time and alone, and is released through a two-flop synchronizer in the top, so its
clock must run for the release to take effect. Table and class map contents survive
both. The reset inputs reach only the synchronizers' reset pins, under a bound of
one core period and with no hold or removal check.

* Core reset alone discards every segment and verdict in the block, and no verdict
  is sent for them. TREADY and TVALID stay low until the synchronized release.
  DISPATCH_ENABLE and GATE_FORCE return to 0 (DISPATCH_ENABLE returned to 0xF before
  release 1.2), so TREADY stays low until firmware enables a cluster (see Firmware
  sequence). The cluster clock gates are held open during the reset and for 8 cycles
  after it. The ring keeps passing frames, and an access that
  reaches a core in reset is dropped and flagged in STATUS.
* Ring reset alone loses the frames in the ring, and ``ring_out_valid`` stays low
  until the synchronized release. Scanning, dispatch and verdicts carry on.

The exact rules, among them what becomes of a ring access that either reset
catches, are in the interface note (Rothesay-RXE interface, Resets).

Modes
-----

==============  =============  ===========  ============  ============================
mode            ``test_mode``  ``scan_en``  ``mbist_en``  clocks
==============  =============  ===========  ============  ============================
``func``        0              0            0             clk 120 MHz, ring_clk 25 MHz
``scan_shift``  1              1            0             clk 25 MHz
``mbist``       0              0            1             clk 120 MHz, ring_clk 25 MHz
==============  =============  ===========  ============  ============================

* Function follows both resets. Tables and class maps are then loaded over the ring,
  best by broadcast (node 7), and dispatch is enabled by a write to DISPATCH_ENABLE
  (see Firmware sequence).
* Scan shift is entered with ``test_mode`` and then ``scan_en`` at 1 and ``clk`` at
  25 MHz. ``test_mode`` opens every clock gate, moves the ring registers onto
  ``clk`` and lets the reset synchronizers' outputs follow the pins. It is left with
  ``scan_en`` and then ``test_mode`` at 0, and we apply both resets before function
  resumes, since every register holds scan data.
* Memory BIST is entered by raising ``mbist_en`` with ``test_mode`` at 0, and left by
  lowering it. Ingress closes when ``mbist_en`` rises (a segment already under way is
  taken to its TLAST beat), and the pass starts once every accepted segment has been
  scanned. Lowering ``mbist_en`` before ``mbist_done`` stops the pass. BIST overwrites
  every table and class map. From release 1.2 a pass that was handed over also clears
  DISPATCH_ENABLE, so the ports take no segment after it until firmware has loaded
  the tables and written DISPATCH_ENABLE again.

The block samples ``mbist_en`` with one register on ``clk`` (the BIST sequencer's
``request_q``), so the chip must drive it from a register on ``clk``. Each mode's
constraints hold the mode by case analysis on that register's output (0 in func, 1 in
mbist), so the path from the pin to the register is timed in func and mbist under the
test ports' budget. ``test_mode`` blocks it in scan shift.

Scan chains
-----------

Every flop is a scan flop that keeps its reset. There are eight block chains, shifted
at 25 MHz with ``scan_en`` reaching the flops through a buffer tree. Chain ``2k+j``
runs from ``scan_in[2k+j]`` through chain ``j`` of cluster ``k`` (1,700 flops) and then
through 604 of the top's flops (602 on chain 7) to ``scan_out[2k+j]``.

===============  ================================  =====
chains           cluster chain                     flops
===============  ================================  =====
0, 2, 4, 6       chain 0 of the cluster (1,700)    2,304
1, 3, 5          chain 1 of the cluster (1,700)    2,304
7                chain 1 of the cluster (1,700)    2,302
===============  ================================  =====

A full load takes 2,304 shift cycles, 92.2 us at 25 MHz. Every chain shifts its data to
its scan output with the polarity of its scan input. These are release 1.2's figures from
its layout of run r41.

Memory BIST
-----------

A pass of March C- runs on all 20 macros at once through their BIST ports, started
from ``mbist_en`` and taking about 5,131 cycles at 120 MHz. ``mbist_done`` reports
the end of the pass and ``mbist_fail`` a failing macro, and the per-cluster and
per-macro fail flags can be read over the ring. When a pass may start, when it stops
and how ``mbist_done`` and ``mbist_fail`` follow ``mbist_en`` are given in the
interface note (Rothesay-RXE interface, Memory BIST).

Firmware sequence
-----------------

Release 1.2 keeps dispatch off until firmware turns it on, at power-up and after every
BIST pass that was handed over to the clusters, so the parser may offer segments at any
time.

1. After both resets (or a core reset alone), load every table and class map over the
   ring, best by broadcast.
2. Write DISPATCH_ENABLE with the clusters that take segments (0xF for all four). A
   port can accept a first beat from the second core edge after the write is
   performed.
3. For a BIST pass, raise ``mbist_en``, and read the result (``mbist_done`` and
   ``mbist_fail``, or MBIST_DONE and MBIST_FAIL in STATUS) before lowering it, because
   MBIST_DONE and MBIST_FAIL clear within four ring cycles after ``mbist_en`` falls.
   DISPATCH_ENABLE reads 0 from the edge after the hand-over, and writes to it are lost
   until the pass releases the ports (edge F+4 after a pass that ended, F+6 or F+8
   after one that was stopped). When ``mbist_en`` falls within four edges before
   ``mbist_done`` would rise, the clusters have ended their passes and the hold ends at
   F+4 or F+5. After ``mbist_en`` has fallen, go to step 1. After a pass during which
   accesses waited for a cluster, its next packet must start at least 2 x RING_SPACING
   ring cycles after edge F. A write to DISPATCH_ENABLE made during the pass must be
   made again after it.
4. If ``mbist_en`` falls before the pass is handed over, no pass runs, the tables and
   DISPATCH_ENABLE keep their values, and traffic resumes at edge F+1.

A ring reset alone changes none of this. The exact edges are in the interface note
(Rothesay-RXE interface, Dispatch and Memory BIST).

Ring
----

The ring carries 16-bit frames at 25 MHz from ``ring_clk``, asynchronous to ``clk``,
through the top (node 4) and the four clusters. Its pins lie at the mouth of the
channel east of cluster 1 on the south edge. A frame leaves on ``ring_out``
RING_LATENCY (6) ring cycles after it entered. Packets to one node must start at
least RING_SPACING (8) ring cycles apart, 320 ns, and a fetch at least FETCH_DELAY
(16) ring cycles after its read. Tables and class maps are loaded after reset and
after every BIST pass, best by broadcast. Framing, addresses and the registers are in
the interface note (Rothesay-RXE interface, Ring).

Segment and verdict counts
--------------------------

Release 1.1 adds two counts to node 4, so that firmware can check after a stall, a
reset or a BIST pass that every segment the parser handed in has left as a verdict.
Both are 32 bits in the core domain, cleared by the core reset and read over the ring
like ACTIVE. The exact rules are in the interface note (Rothesay-RXE interface, Segment
and verdict counts).

=======  ===============  ==================================================
address  name             counts
=======  ===============  ==================================================
4        SEGMENT_COUNT    first beats accepted, one for each port that takes
                          one in a cycle
5        VERDICT_COUNT    ``m_axis`` handshakes
=======  ===============  ==================================================

* A read returns the count in the core cycle that performs it, and the two counts and
  ACTIVE take three accesses. Compare them only with traffic stopped, with no first
  beat accepted and no ``m_axis`` handshake from the first read to the last. Stopping
  the parser and holding ``m_axis_tready`` low does that.
* With traffic stopped, SEGMENT_COUNT minus VERDICT_COUNT (modulo 2^32) is the number
  of segments still in the block and equals ACTIVE bits 9:4. A verdict that waits on
  ``m_axis`` for TREADY is still in the block until its handshake. Once the
  forwarding block has taken every verdict, the two counts are equal and ACTIVE bits
  9:4 read 0.
* SEGMENT_COUNT can also be checked against the parser's own count of segments sent,
  and VERDICT_COUNT against the verdicts that the forwarding block took.
* A core reset discards the segments in the block with no verdict and clears both
  counts, so firmware that needs the counts from before a reset must read them before
  it. A read that reaches the top during the reset is dropped with STATUS.DROPPED.
  After the release both counts read 0 until the first segment is accepted.
* A ring reset alone leaves the counts counting but clears node 4's read data, so a
  read whose fetch has not returned is sent again after the release.
* During a BIST drain and pass the counts can be read as usual. SEGMENT_COUNT holds
  while the ports are closed and VERDICT_COUNT counts the verdicts that leave during
  the drain, so the two are equal once the drain has ended and every verdict has been
  taken. The pass does not clear them.
* A write loads its 16-bit frame, zero extended. After a write the difference no
  longer matches ACTIVE until the next core reset, so firmware that wants a count over
  an interval should subtract two readings modulo 2^32 instead of clearing the count.
* Each count wraps from 2^32 - 1 to 0. Each port takes at most one first beat a
  cycle, so at 120 MHz SEGMENT_COUNT needs at least 17.9 s to wrap and VERDICT_COUNT
  at least 35.8 s. Readings closer together than that give exact differences.

Supply
------

Supply enters on TopMetal2 at five 40 x 28 um taps per rail, three on the north edge
and two on the south edge, at the positions in the supply table below. They are the
only supply pins of ``rxe_top``, and the chip's grid must reach each of them. Inside,
TopMetal2 straps run north to south over each cluster's TopMetal1 supply straps, and
the rails are 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast corner).

The requirement allows a static drop of 2% per rail at 1.25 times full-load power,
from the chip's supply to the cells, and the drops of the chip's grid, the top and
the cluster add. The block's share is taken from the ir check of the sign-off run of
release 1.2's current layout (run r41), at full-load power (block 241.3 mW, cluster
57.75 mW, typical corner), for the top with the taps as sources and for the cluster with
its pins as sources. Drop scales with current, so the block's figures are the sum of the
top's and the cluster's worst drops multiplied by 1.25.

==========  ===================  ===================  ===================  =====================
rail        top                  cluster              block at 1.25 x      left to the chip's
                                                                           grid at 1.25 x
==========  ===================  ===================  ===================  =====================
VDD         5.18 mV (0.432%)     0.72 mV (0.060%)     7.37 mV (0.614%)     16.63 mV (1.386%)
VSS         4.90 mV (0.408%)     0.38 mV (0.032%)     6.60 mV (0.550%)     17.40 mV (1.450%)
==========  ===================  ===================  ===================  =====================

The chip's grid may therefore drop 16.63 mV on VDD and 17.40 mV on VSS at 1.25 times
full-load power, from its supply to the taps, which is 13.3 mV and 13.9 mV at
full-load power. The other products draw other currents and have drops of their own,
given in their sections below.

Keep-out
--------

The keep-out for the chip's process monitor is the south end of the east column,
from x = 2,888.80 to 3,385.44 um and y = 0 to 616.14 um, 4.01% of the outline. It
holds no cells and no metal from Metal1 to TopMetal1. The block's TopMetal2 supply
straps cross it. The abstract of ``rxe_top`` shows it open: its outline on the OVERLAP
layer leaves the keep-out out, and its obstructions on Metal1 to TopMetal1 stop at
its edges, while TopMetal2 is obstructed over it.

Pins
----

Signal pins are 0.2 x 0.72 um, on Metal2 and Metal4 along the north and south edges
and on Metal3 along the west and east edges. The clusters stand at x = 0, 729.6,
1,459.2 and 2,188.8 um and y = 15.12 um, unrotated, with all their pins on their
north edges on Metal4, under the top's strip.

.. pin tables begin

The tables between here and the section's end are generated from the abstracts by
``scripts/views/pin_table.py`` (``make pin-table``), and are not edited by hand.
Positions are the pin centres in um from the block's lower left corner, along the edge.

``rxe_top``, 3,385.44 x 2,256.66 um, signal pins

=====  =======================================  ======  ======  ====================  ===========
edge   pins                                     dir     layer   position (um)         size (um)
=====  =======================================  ======  ======  ====================  ===========
north  scan_in[6, 2, 0]                         input   Metal4  1,542.72 to 1,841.76  0.20 x 0.72
north  scan_in[7, 5:3, 1]                       input   Metal2  1,542.72 to 1,841.76  0.20 x 0.72
north  scan_out[6:5, 3, 0]                      output  Metal2  1,543.20 to 1,842.24  0.20 x 0.72
north  scan_out[7, 4, 2:1]                      output  Metal4  1,543.20 to 1,842.24  0.20 x 0.72
north  mbist_done                               output  Metal4  1,544.64              0.20 x 0.72
north  mbist_fail                               output  Metal2  1,544.64              0.20 x 0.72
north  mbist_en                                 input   Metal4  1,545.12              0.20 x 0.72
north  scan_en                                  input   Metal2  1,545.12              0.20 x 0.72
north  rst_n                                    input   Metal2  1,778.88              0.20 x 0.72
north  clk                                      input   Metal2  1,840.80              0.20 x 0.72
north  test_mode                                input   Metal4  1,840.80              0.20 x 0.72
east   m_axis_tdata[31:0]                       output  Metal3  1,233.96 to 1,633.80  0.72 x 0.20
east   m_axis_tuser[51:0]                       output  Metal3  1,240.26 to 1,628.76  0.72 x 0.20
east   m_axis_tlast                             output  Metal3  1,252.44              0.72 x 0.20
east   m_axis_tvalid                            output  Metal3  1,621.20              0.72 x 0.20
east   m_axis_tready                            input   Metal3  1,629.18              0.72 x 0.20
south  ring_in_data[14, 12, 10:9, 7, 5, 3, 1]   input   Metal4  1,430.88 to 1,434.24  0.20 x 0.72
south  ring_in_data[15, 13, 11, 8, 6, 4, 2, 0]  input   Metal2  1,430.88 to 1,434.24  0.20 x 0.72
south  ring_clk                                 input   Metal4  1,434.72              0.20 x 0.72
south  ring_in_valid                            input   Metal2  1,434.72              0.20 x 0.72
south  ring_rst_n                               input   Metal2  1,442.40              0.20 x 0.72
south  ring_out_data[15:13, 11, 9:7, 4:2]       output  Metal2  1,446.24 to 1,457.76  0.20 x 0.72
south  ring_out_data[12, 10, 6:5, 1:0]          output  Metal4  1,455.36 to 1,457.76  0.20 x 0.72
south  ring_out_valid                           output  Metal2  1,455.36              0.20 x 0.72
west   s1_axis_tkeep[3:0]                       input   Metal3  1,920.66 to 1,971.90  0.72 x 0.20
west   s0_axis_tkeep[3:0]                       input   Metal3  1,921.08 to 2,086.98  0.72 x 0.20
west   s1_axis_tuser[51:0]                      input   Metal3  1,987.86 to 2,013.06  0.72 x 0.20
west   s1_axis_tdata[31:0]                      input   Metal3  1,988.28 to 2,027.34  0.72 x 0.20
west   s1_axis_tlast                            input   Metal3  2,026.92              0.72 x 0.20
west   s1_axis_tvalid                           input   Metal3  2,034.06              0.72 x 0.20
west   s1_axis_tready                           output  Metal3  2,036.16              0.72 x 0.20
west   s0_axis_tuser[51:0]                      input   Metal3  2,037.84 to 2,094.96  0.72 x 0.20
west   s0_axis_tdata[31:0]                      input   Metal3  2,041.62 to 2,079.84  0.72 x 0.20
west   s0_axis_tready                           output  Metal3  2,060.10              0.72 x 0.20
west   s0_axis_tvalid                           input   Metal3  2,061.36              0.72 x 0.20
west   s0_axis_tlast                            input   Metal3  2,062.62              0.72 x 0.20
=====  =======================================  ======  ======  ====================  ===========

``rxe_top`` supply pins, with the edge that each tap lies on

===  =========  ======  =============  =======================================================================
net  layer      shapes  size (um)      x of the centres (um)
===  =========  ======  =============  =======================================================================
VDD  TopMetal2  5       40.00 x 28.00  350.0 north, 1,079.6 south, 1,809.2 north, 2,538.8 south, 3,014.5 north
VSS  TopMetal2  5       40.00 x 28.00  350.0 south, 1,079.6 north, 1,809.2 south, 2,538.8 north, 3,262.8 north
===  =========  ======  =============  =======================================================================

``rxe_cluster``, 700.00 x 1,905.12 um, signal pins

=====  ===================  ======  ======  ================  ===========
edge   pins                 dir     layer   position (um)     size (um)
=====  ===================  ======  ======  ================  ===========
north  scan_in[1:0]         input   Metal4  251.04 to 252.00  0.20 x 0.72
north  scan_en              input   Metal4  252.96            0.20 x 0.72
north  ring_in_data[15:0]   input   Metal4  259.68 to 279.84  0.20 x 0.72
north  test_mode            input   Metal4  261.60            0.20 x 0.72
north  ring_clk             input   Metal4  263.52            0.20 x 0.72
north  ring_rst_n           input   Metal4  264.48            0.20 x 0.72
north  mbist_en             input   Metal4  273.12            0.20 x 0.72
north  node_id[1:0]         input   Metal4  275.04 to 276.96  0.20 x 0.72
north  ring_in_valid        input   Metal4  280.80            0.20 x 0.72
north  disp_context[51:0]   input   Metal4  281.76 to 377.76  0.20 x 0.72
north  disp_data[31:0]      input   Metal4  292.32 to 380.64  0.20 x 0.72
north  disp_tag[4:0]        input   Metal4  316.32 to 321.12  0.20 x 0.72
north  disp_first           input   Metal4  323.04            0.20 x 0.72
north  disp_valid           input   Metal4  341.28            0.20 x 0.72
north  disp_last            input   Metal4  343.20            0.20 x 0.72
north  disp_flow            input   Metal4  344.16            0.20 x 0.72
north  disp_bytes[1:0]      input   Metal4  374.88 to 376.80  0.20 x 0.72
north  rst_n                input   Metal4  381.60            0.20 x 0.72
north  clk                  input   Metal4  382.56            0.20 x 0.72
north  busy                 output  Metal4  387.36            0.20 x 0.72
north  cred_flow            output  Metal4  388.32            0.20 x 0.72
north  cred_valid           output  Metal4  389.28            0.20 x 0.72
north  vrd_context[51:0]    output  Metal4  390.24 to 482.40  0.20 x 0.72
north  vrd_data[31:0]       output  Metal4  404.64 to 485.28  0.20 x 0.72
north  vrd_flow             output  Metal4  433.44            0.20 x 0.72
north  vrd_tag[4:0]         output  Metal4  435.36 to 447.84  0.20 x 0.72
north  vrd_valid            output  Metal4  448.80            0.20 x 0.72
north  wake                 output  Metal4  449.76            0.20 x 0.72
north  mbist_done           output  Metal4  660.96            0.20 x 0.72
north  mbist_fail           output  Metal4  661.92            0.20 x 0.72
north  ring_out_data[15:0]  output  Metal4  662.88 to 677.28  0.20 x 0.72
north  ring_out_valid       output  Metal4  678.24            0.20 x 0.72
north  scan_out[1:0]        output  Metal4  679.20 to 680.16  0.20 x 0.72
=====  ===================  ======  ======  ================  ===========

``rxe_cluster`` supply pins, with the edge that each tap lies on

===  =========  ======  ===========================  ================================================================================
net  layer      shapes  size (um)                    x of the centres (um)
===  =========  ======  ===========================  ================================================================================
VDD  TopMetal1  11      4.00 x 1,898.00              45.0, 105.0, 165.0, 225.0, 285.0, 345.0, 405.0, 465.0, 525.0, 585.0, 645.0
VSS  TopMetal1  12      4.00 x 1,898.00 to 1,898.82  15.0, 75.0, 135.0, 195.0, 255.0, 315.0, 375.0, 435.0, 495.0, 555.0, 615.0, 675.0
===  =========  ======  ===========================  ================================================================================

.. pin tables end

Views
-----

``make views`` writes the hand-off views of release 1.2's two levels from their final
routed databases into ``build/views/rxe_top`` and ``build/views/rxe_cluster``. Nothing
there is committed. On a fresh checkout the target builds both levels first. The other
products write theirs into their own build folders with the same target
(``make grade-make GRADE_TARGETS=views`` into ``build/g140/views``,
``make s64-make S64_TARGETS=views`` into ``build/s64/views`` and
``make lp-make LP_TARGETS=views`` into ``build/lp/views``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (LEVEL is the level)
     - contents
   * - ``LEVEL.gds``
     - layout, with the kit's cells and SRAMs (the top's with the cluster's GDS)
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``LEVEL.v``
     - routed netlist without fill, decap, antenna diodes, taps or end caps
   * - ``LEVEL_physical.v``
     - routed netlist with every instance
   * - ``LEVEL_CORNER.spef``
     - parasitics at the slow, typ and fast corner
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model for each mode and corner
   * - ``LEVEL_MODE.sdc``
     - constraints of each mode, written whole

* Each Liberty view is written in a session of its own, with one mode's constraints
  and one corner's libraries and parasitics, and without port drivers. The top's
  view holds the cluster's view of the same mode and corner.
* The cluster compares each ring header with ``node_id``, which the top ties to a
  different number for each cluster. The ring input pins whose arcs depend on that
  number (``ring_in_data[13]`` to ``[15]``) carry one set of arcs for each number,
  under a ``when`` condition on ``node_id``. With ``node_id`` tied, as in the top, the
  timer takes the set of the cluster's own number.
* The func and mbist views differ only through the case analysis on the register that
  samples ``mbist_en`` (the top's ``request_q``, the cluster's ``mbist_en_q``). Both
  are written, and each serves its own mode.
* Extraction has one rule set. Like sign-off, the slow corner's SPEF counts the
  extracted capacitance 12% higher and the fast corner's 12% lower, through the
  capacitance unit in its header, and resistance is the same at every corner.
* The constraints are read as sign-off reads them, after the parasitics with the
  clock tree built, and written out with every value resolved. Port delays count from
  a named register's clock pin, chosen at the slow corner. The top's file times the
  clusters through their views, and flat timing of both levels also needs each
  cluster's own clock mux settings, which are in the cluster's file.
* The abstracts obstruct every layer that the level uses over its outline, except
  the keep-out, and no obstruction reaches past the outline.

``make check-views`` reads each Liberty view back with its abstract in a fresh
session, and times the top's netlist with the clusters as their Liberty views against
flat timing of both netlists, in every mode and corner. It prints each comparison
with its limit and PASS or FAIL, and fails on any miss.

* The LEF pins, the Liberty pins and the netlist ports must match by name and
  direction, every signal pin must lie on the outline, every Liberty pin must have
  the arcs that its clock and mode call for, and the library's conditions must be its
  corner's.
* The worst setup slack between registers, from the top with the views and from the
  cluster alone, must lie within 0.05 ns above and 0.25 ns below flat timing. Worst hold is
  printed but not judged.
* At every cluster pin the views may read at most 0.05 ns more and 0.25 ns less
  setup or hold slack than flat timing.
* ``wake`` crosses into the top's core clock under a bound that ignores clock latency,
  while its arc holds the cluster's ring clock latency. Release 1.2's views read up to
  2.20 ns less slack there than flat timing at the slow corner (run r41), and only
  optimism is judged there.
* The cluster's func and mbist views carry the ``mbist_en`` arc to the register that
  samples it (``mbist_en_q``), under half the core period like the other core ports.
  The top drives the pin from a register, and in release 1.2 flat timing gives its
  paths at least 3.38 ns of setup and 1.04 ns of hold slack (run r41).

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - comparison
     - release 1.2's result over every mode and corner (run r41)
     - limit
   * - worst setup between registers
     - equal within 2 ps
     - +0.05/-0.25 ns
   * - setup at cluster pins
     - +0.002 ns most optimistic, -0.004 ns most pessimistic
     - +0.05/-0.25 ns
   * - hold at cluster pins
     - +0.003 ns most optimistic, -0.003 ns most pessimistic
     - +0.05/-0.25 ns
   * - worst hold between registers
     - equal within 1 ps
     - not judged

``make check-views-bad`` passes only when the check refuses three damaged copies: the
cluster's fast Liberty in place of its slow one, the top's abstract without the
``m_axis_tvalid`` pin, and the top's abstract with the keep-out obstructed.
``make pin-table`` writes the pin tables above from the abstracts, and
``make check-views`` fails when they are out of date.

Scan chain descriptions
-----------------------

``make scan-chains`` writes a description of every scan chain of both levels from their
final netlists, ``rxe_cluster.chains`` and ``rxe_top.chains`` in ``build/chains/RELEASE``.
The top's description lists the flops inside each cluster copy under the copy's instance
name. The netlists come from ``CHAINS_CLUSTER_NETLIST`` and ``CHAINS_TOP_NETLIST`` and the
folder from ``CHAINS_OUT``, so another build writes its own descriptions with the same rule.

A description is plain text with one record a line and its fields separated by spaces.
The first line is a comment (``#``) naming the level and the netlists. Each ``chain``
record is followed by that chain's ``flop`` and ``inversion`` records in the order the
data is shifted, from the scan input. Polarity is stated against the scan input, as
``same`` or ``inverted``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - record
     - fields
   * - ``chain``
     - chain, scan input port, scan output port, length in flops, polarity at the scan
       output
   * - ``flop``
     - chain, position (1 is the flop next to the scan input), instance, polarity of the
       data the flop holds
   * - ``inversion``
     - chain, position of the flop that the inversion follows (0 for the scan input),
       that flop or port, the inverting element, polarity after it

Instance names are those of the netlist without the Verilog escape, and ``/`` separates a
cluster's instance name from the path inside it. An inverting element is an inverter or
the ``Q_N`` pin of a flop (written ``INSTANCE/Q_N``). Buffers, hold delay cells and lockup
latches on the scan links are not listed, since they do not change the data.

Most inversions come in pairs of inverters that buffer a scan link, so they cancel.
Release 1.2's descriptions of run r41 have no unpaired inversion (the top's counts include
those inside the cluster copies):

=======  =====  =====  ==========  ========
level    chain  flops  inversions  scan_out
=======  =====  =====  ==========  ========
cluster  0      1,700  4           same
cluster  1      1,700  2           same
top      0      2,304  12          same
top      1      2,304  66          same
top      2      2,304  10          same
top      3      2,304  4           same
top      4      2,304  6           same
top      5      2,304  8           same
top      6      2,304  8           same
top      7      2,302  4           same
=======  =====  =====  ==========  ========

``make check-scan-chains`` writes the descriptions and runs the netlist scan check on the
same netlists, which shifts a random pattern through every chain. It fails unless each
chain's length and polarity at the scan output in the description are those the shift
measured. It also fails on a line it cannot read, on records that disagree with each other
(positions, polarities, the length) and on a flop listed twice. ``make check-scan-chains-bad``
passes only when the check refuses descriptions that leave out one inversion or one flop
of a chain, each rewritten to agree with itself, and when no description is written for a
top netlist with a scan link tied low.

Spare cells
-----------

The top holds 12 islands of spare cells for later metal changes, seven along the north
strip and five down the east column above the keep-out. Every island holds 31 cells: four
each of ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``,
``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, and seven ``sg13g2_tielo`` that hold every
input low, the flops' clock, reset and scan pins included. The instances of island N
are named ``spare_N_*``. Places are the bounding boxes of each island's cells in the
final database of release 1.2's layout of run r41, in um from the block's lower left
corner. No island overlaps another, and every cell is unused.

======  ======  ==================  ========================================  =====
island  area    centre              bounding box                              cells
======  ======  ==================  ========================================  =====
0       strip   198.2, 2,090.3      182.4, 2,075.2 to 214.1, 2,105.5          31
1       strip   617.8, 2,088.4      602.9, 2,075.2 to 632.6, 2,101.7          31
2       strip   1,031.5, 2,086.6    1,014.7, 2,071.4 to 1,048.3, 2,101.7      31
3       strip   1,441.4, 2,088.4    1,424.2, 2,075.2 to 1,458.7, 2,101.7      31
4       strip   1,855.0, 2,090.3    1,839.4, 2,075.2 to 1,870.6, 2,105.5      31
5       strip   2,262.7, 2,090.3    2,246.9, 2,075.2 to 2,278.6, 2,105.5      31
6       strip   2,680.8, 2,088.4    2,667.8, 2,071.4 to 2,693.8, 2,105.5      31
7       column  3,133.4, 776.8      3,118.6, 763.6 to 3,148.3, 790.0          31
8       column  3,132.2, 1,109.4    3,102.2, 1,096.2 to 3,162.2, 1,122.7      31
9       column  3,133.7, 1,436.4    3,108.5, 1,425.1 to 3,158.9, 1,447.7      31
10      column  3,133.2, 1,765.3    3,117.6, 1,750.1 to 3,148.8, 1,780.4      31
11      column  3,139.0, 2,094.1    3,113.8, 2,079.0 to 3,164.2, 2,109.2      31
======  ======  ==================  ========================================  =====

The cluster has no spare cells in this release, so a metal change inside a cluster
has no cells to use. This stays an open item.

Speed grade: 140 MHz (release 2.0)
----------------------------------

The 140 MHz grade is the same block, implemented anew from the release 1.2 RTL. For
integration it differs from release 1.2 only as follows.

* ``clk`` runs at up to 140 MHz (7.142 ns) in func and mbist; ``ring_clk`` and the shift
  clock stay at 25 MHz. The port budgets are the same in nanoseconds (ingress 3.75 ns,
  verdict 4.2 ns, ring 16 ns), so the flow parser and the forwarding block see no change.
  Test ports keep 40% of their mode's period.
* Outline, pin positions, pin layers and sizes, supply taps and keep-out are those of
  release 1.2 at both levels: every signal pin is placed from a table written from release
  1.2's routed DEFs (``flow/top/pins_release_1_2.tsv``, ``flow/cluster/pins_release_1_2.tsv``),
  and the pin tables above hold for both grades. No pin moved.
* The grade's clock insertion delays, taken as in Clocks from its views of run r41:

  ============  ================  ================
  clock         insertion, slow   insertion, fast
  ============  ================  ================
  ``clk``       3.99 to 5.02 ns   1.67 to 2.11 ns
  ``ring_clk``  3.12 to 3.48 ns   1.35 to 1.47 ns
  ============  ================  ================

* Timing views come from the grade's own databases: ``make grade-make GRADE_TARGETS=views`` (or the
  grade's ``make signoff``) writes them into ``build/g140/views``. The cluster's Liberty
  carries its 140 MHz arcs. Its ``max_clock_tree_path`` at ``clk`` is that of the capture
  flops, which lag the rest of the cluster's tree on purpose (Rothesay-RXE specification,
  Speed grade: 140 MHz). In the views of run r41 it is 2.95 ns at the slow corner, against
  a ``min_clock_tree_path`` of 2.21 ns that stands for the other registers. A level above
  that balances a cluster's clock must take the min path.
* Full load at 140 MHz draws 282.7 mW in the block and 67.63 mW in each cluster at the
  typical corner (sign-off's power check, run r41), against 241.3 mW and 57.75 mW for
  release 1.2. The drops, taken as in Supply from the same run, leave the chip's grid less
  than release 1.2 does:

  ==========  ================  ================  ================  =====================
  rail        top               cluster           block at 1.25 x   left to the chip's
                                                                    grid at 1.25 x
  ==========  ================  ================  ================  =====================
  VDD         6.25 mV (0.521%)  0.46 mV (0.039%)  8.39 mV (0.699%)  15.61 mV (1.301%)
  VSS         5.73 mV (0.478%)  0.56 mV (0.046%)  7.86 mV (0.655%)  16.14 mV (1.345%)
  ==========  ================  ================  ================  =====================

  The chip's grid may therefore drop at most 15.61 mV on VDD and 16.14 mV on VSS at 1.25
  times full load, less than release 1.2 allows.
* Scan chain descriptions of both levels join the views from release 1.2 on (see Scan
  chain descriptions). The grade's chains have no inversion that does not cancel.
* Both levels carry spare cells (next section).

Spare cells of the 140 MHz grade
--------------------------------

Each island holds the mix of release 1.1's: four each of ``sg13g2_inv_2``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbpq_1``, and seven ``sg13g2_tielo`` holding every input low. Island N of a
level is named ``spare_N_*``. The boxes are those of the final databases of the grade's
layout of run r41, in um from each level's lower left corner.

=======  ======  =========  ===========================================
level    island  area       bounding box (um)
=======  ======  =========  ===========================================
cluster  0       spine      328.8, 226.8 to 361.0, 253.3
cluster  1       spine      327.4, 710.6 to 358.6, 737.1
cluster  2       spine      327.4, 1,186.9 to 361.4, 1,213.4
cluster  3       spine      326.4, 1,564.9 to 358.6, 1,595.2
top      0       strip      179.5, 2,071.4 to 214.6, 2,097.9
top      1       strip      584.6, 2,079.0 to 644.2, 2,109.2
top      2       strip      1,011.4, 2,071.4 to 1,058.4, 2,105.5
top      3       strip      1,417.0, 2,075.2 to 1,465.0, 2,105.5
top      4       strip      1,835.5, 2,075.2 to 1,873.9, 2,101.7
top      5       strip      2,244.5, 2,079.0 to 2,288.2, 2,101.7
top      6       strip      2,660.6, 2,075.2 to 2,698.6, 2,101.7
top      7       column     3,116.2, 763.6 to 3,147.8, 786.2
top      8       column     3,114.7, 1,096.2 to 3,153.6, 1,118.9
top      9       column     3,116.6, 1,417.5 to 3,153.1, 1,451.5
top      10      column     3,116.2, 1,750.1 to 3,156.5, 1,772.8
top      11      column     3,113.3, 2,082.8 to 3,148.8, 2,109.2
=======  ======  =========  ===========================================

The placement stage of each level prints each island's box and stops if two overlap. The
boxes above, after the clock tree and routing, do not overlap either. Each cluster copy
carries its own four islands, 16 in the block with the top's 12.

64-state derivative (release 3.0)
---------------------------------

Release 3.0 is the same block with 64 DFA states in each rule group, and so 1,024 entries in
each transition table, at 120 MHz. It is a hard block of its own, 3,889.92 x 2,593.08 um,
with four clusters of 830 x 2,241.54 um in a row at a pitch of 859.68 um (channels of
29.68 um) and a column of 480.88 um east of them. Its pin positions, supply tap positions and
scan chain lengths come from its own layout. The ports keep their names, edges and
functions, and the port budgets, clocks, modes, resets and the five supply taps a rail on the
north and south edges are those of release 1.2.

For the flow parser and the forwarding block the only change is the context. TUSER is 56
bits on ``s0_axis``, ``s1_axis`` and ``m_axis``, 14 bits a group: the state in bits
``14g+5 .. 14g`` (0 to 63) and the flags in bits ``14g+13 .. 14g+6``. A new flow still starts
with every state and flag at 0 unless the rule set says otherwise. The verdict's TDATA is
unchanged.

Firmware that loads and reads the tables must change in three ways.

* Table packets carry the entry address in a frame of their own. A table write is six
  frames: the header, an address frame with the entry address ``{state, class}`` in bits 9:0
  and bits 15:10 at 0, then the entry in four frames, bits 15:0 first. A table read is two
  frames, the header and the address frame, and its fetch follows at least FETCH_DELAY (16)
  ring cycles after the read's header. Write the header's address field as 0 in a table
  packet, since it is ignored. Register, class map and fetch packets are unchanged.
* A table packet in the format of releases 1.2 and 2.0 is too short and is ignored without
  a flag, so firmware that has not been ported loads nothing into the tables. Read a few
  entries back after each load, before DISPATCH_ENABLE is written.
* The entry's fields move, as below. Their meanings are unchanged, and the next states are
  6 bits.

=============  ============================  ============================
field          releases 1.2 and 2.0 (bits)   release 3.0 (bits)
=============  ============================  ============================
set            7:0                           7:0
clear          15:8                          15:8
reserved       18:16                         17:16
default        23:19                         23:18
alternative    28:24                         29:24
mask           36:29                         37:30
value          44:37                         45:38
rule           51:45                         52:46
report_valid   52                            53
reserved       63:53                         63:54
=============  ============================  ============================

Packets to one node still start at least RING_SPACING (8) ring cycles apart, so a full load
by broadcast takes twice as long as before: 4,096 table writes and 256 class map writes,
4,352 packets at 320 ns, about 1.39 ms against about 0.74 ms for release 1.2.

A memory BIST pass covers the larger tables in about twice the time. In an idle block
``mbist_done`` rises on the 10,251st rising edge of ``clk`` after ``mbist_en`` rises, 85.4 us
at 120 MHz, against 5,131 edges (42.8 us) for release 1.2. With the drain in front of it (at
most 224 cycles after the last segment's TLAST beat, and two more for each ring table or
class map access meanwhile) a pass ends within about 87.3 us of ``mbist_en`` when no
segment is held open and no access is made. A time-out chosen for release 1.2 fails every
pass of release 3.0, so firmware or a tester that waits for ``mbist_done`` or for
MBIST_DONE in STATUS must allow at least 10,485 core cycles, plus the time of any open
segment and a few ring cycles for STATUS. The 10,485 cycles include up to 10 for a ring
table access that a cluster is still performing when the pass is handed over. The exact
edges are in the interface note (Rothesay-RXE interface, Release 3.0: 64-state rule groups).

Full load draws 297.6 mW in the block and 71.49 mW in each cluster at the typical corner
(sign-off's power check of the derivative's layout, run r41), against 241.3 mW and 57.75 mW
for release 1.2, because every 1024x64 read takes about a third more energy (Rothesay-RXE
specification, Derivative: 64-state rule groups (release 3.0), Power and IR drop). The drops,
taken as in Supply from the same run, leave the chip's grid less than release 1.2 does:

==========  ================  ================  ================  =====================
rail        top               cluster           block at 1.25 x   left to the chip's
                                                                  grid at 1.25 x
==========  ================  ================  ================  =====================
VDD         5.91 mV (0.492%)  0.46 mV (0.038%)  7.96 mV (0.664%)  16.04 mV (1.336%)
VSS         6.13 mV (0.511%)  0.84 mV (0.070%)  8.71 mV (0.726%)  15.29 mV (1.274%)
==========  ================  ================  ================  =====================

The derivative's clock insertion delays, taken as in Clocks from its views of run r41, are:

============  ================  ================
clock         insertion, slow   insertion, fast
============  ================  ================
``clk``       3.88 to 4.88 ns   1.65 to 2.08 ns
``ring_clk``  2.62 to 2.91 ns   1.15 to 1.26 ns
============  ================  ================

The cluster's view carries the capture flops in its ``max_clock_tree_path``, which lag the
rest of the cluster's tree on purpose, as at the 140 MHz grade. In the views of run r41 it is
2.78 ns at the slow corner, against a ``min_clock_tree_path`` of 2.13 ns. A level above that
balances a cluster's clock must take the ``min_clock_tree_path``.

Both levels carry spare islands with the mix of release 1.1's. In the final databases of run
r41 the cluster has four near x = 411 um, three in the corridor between its table columns
(y = 302, 799 and 1,302 um) and one in the north end (y = 1,901 um). The top has twelve, seven
along the strip and five down the column above the keep-out.

Pins of the derivative
^^^^^^^^^^^^^^^^^^^^^^

The derivative's pins stand on the same edges as release 1.2's, at positions of its own
outline.

.. pin tables s64 begin

The tables between here and the section's end are generated from the abstracts by
``scripts/views/pin_table.py`` (``make pin-table``), and are not edited by hand.
Positions are the pin centres in um from the block's lower left corner, along the edge.

``rxe_top``, 3,889.92 x 2,593.08 um, signal pins

=====  ====================================  ======  ======  ====================  ===========
edge   pins                                  dir     layer   position (um)         size (um)
=====  ====================================  ======  ======  ====================  ===========
north  scan_in[6, 2, 0]                      input   Metal4  1,795.20 to 2,094.24  0.20 x 0.72
north  scan_in[7, 5:3, 1]                    input   Metal2  1,795.20 to 2,094.24  0.20 x 0.72
north  scan_out[6, 4:3, 0]                   output  Metal2  1,795.68 to 2,094.72  0.20 x 0.72
north  scan_out[7, 5, 2:1]                   output  Metal4  1,795.68 to 2,094.72  0.20 x 0.72
north  mbist_done                            output  Metal2  1,797.12              0.20 x 0.72
north  mbist_fail                            output  Metal4  1,797.12              0.20 x 0.72
north  mbist_en                              input   Metal2  1,797.60              0.20 x 0.72
north  test_mode                             input   Metal4  1,797.60              0.20 x 0.72
north  scan_en                               input   Metal2  1,798.08              0.20 x 0.72
north  rst_n                                 input   Metal2  2,036.64              0.20 x 0.72
north  clk                                   input   Metal2  2,093.28              0.20 x 0.72
east   m_axis_tdata[31:0]                    output  Metal3  1,513.68 to 1,913.52  0.72 x 0.20
east   m_axis_tuser[55:0]                    output  Metal3  1,519.98 to 1,909.32  0.72 x 0.20
east   m_axis_tlast                          output  Metal3  1,535.94              0.72 x 0.20
east   m_axis_tvalid                         output  Metal3  1,899.24              0.72 x 0.20
east   m_axis_tready                         input   Metal3  1,909.74              0.72 x 0.20
south  ring_in_data[14, 12, 10:8, 5:4, 2:1]  input   Metal2  1,691.04 to 1,694.88  0.20 x 0.72
south  ring_in_data[15, 13, 11, 7:6, 3, 0]   input   Metal4  1,691.04 to 1,694.40  0.20 x 0.72
south  ring_in_valid                         input   Metal4  1,692.96              0.20 x 0.72
south  ring_clk                              input   Metal4  1,694.88              0.20 x 0.72
south  ring_out_data[11:4, 1:0]              output  Metal2  1,709.28 to 1,717.92  0.20 x 0.72
south  ring_out_data[15:12, 3:2]             output  Metal4  1,711.68 to 1,717.44  0.20 x 0.72
south  ring_rst_n                            input   Metal2  1,716.48              0.20 x 0.72
south  ring_out_valid                        output  Metal4  1,717.92              0.20 x 0.72
west   s1_axis_tkeep[3:0]                    input   Metal3  2,257.08 to 2,308.32  0.72 x 0.20
west   s0_axis_tkeep[3:0]                    input   Metal3  2,257.50 to 2,400.72  0.72 x 0.20
west   s1_axis_tuser[55:0]                   input   Metal3  2,326.38 to 2,371.74  0.72 x 0.20
west   s1_axis_tdata[31:0]                   input   Metal3  2,326.80 to 2,344.44  0.72 x 0.20
west   s1_axis_tlast                         input   Metal3  2,347.80              0.72 x 0.20
west   s1_axis_tvalid                        input   Metal3  2,371.32              0.72 x 0.20
west   s1_axis_tready                        output  Metal3  2,372.58              0.72 x 0.20
west   s0_axis_tdata[31:0]                   input   Metal3  2,380.98 to 2,396.10  0.72 x 0.20
west   s0_axis_tlast                         input   Metal3  2,394.00              0.72 x 0.20
west   s0_axis_tready                        output  Metal3  2,399.04              0.72 x 0.20
west   s0_axis_tvalid                        input   Metal3  2,399.46              0.72 x 0.20
west   s0_axis_tuser[55:0]                   input   Metal3  2,402.40 to 2,436.84  0.72 x 0.20
=====  ====================================  ======  ======  ====================  ===========

``rxe_top`` supply pins, with the edge that each tap lies on

===  =========  ======  =============  =======================================================================
net  layer      shapes  size (um)      x of the centres (um)
===  =========  ======  =============  =======================================================================
VDD  TopMetal2  5       40.00 x 28.00  415.0 north, 1,274.7 south, 2,134.4 north, 2,994.0 south, 3,530.8 north
VSS  TopMetal2  5       40.00 x 28.00  415.0 south, 1,274.7 north, 2,134.4 south, 2,994.0 north, 3,771.2 north
===  =========  ======  =============  =======================================================================

``rxe_cluster``, 830.00 x 2,241.54 um, signal pins

=====  ===================  ======  ======  ================  ===========
edge   pins                 dir     layer   position (um)     size (um)
=====  ===================  ======  ======  ================  ===========
north  scan_in[1:0]         input   Metal4  251.04 to 252.00  0.20 x 0.72
north  scan_en              input   Metal4  252.96            0.20 x 0.72
north  ring_in_data[15:0]   input   Metal4  259.68 to 278.88  0.20 x 0.72
north  test_mode            input   Metal4  261.60            0.20 x 0.72
north  ring_clk             input   Metal4  263.52            0.20 x 0.72
north  mbist_en             input   Metal4  274.08            0.20 x 0.72
north  node_id[1:0]         input   Metal4  275.04 to 276.00  0.20 x 0.72
north  ring_in_valid        input   Metal4  279.84            0.20 x 0.72
north  ring_rst_n           input   Metal4  280.80            0.20 x 0.72
north  disp_data[31:0]      input   Metal4  281.76 to 326.88  0.20 x 0.72
north  disp_bytes[1:0]      input   Metal4  291.36 to 303.84  0.20 x 0.72
north  disp_valid           input   Metal4  293.28            0.20 x 0.72
north  disp_tag[4:0]        input   Metal4  294.24 to 300.00  0.20 x 0.72
north  disp_last            input   Metal4  300.96            0.20 x 0.72
north  disp_flow            input   Metal4  304.80            0.20 x 0.72
north  disp_first           input   Metal4  305.76            0.20 x 0.72
north  disp_context[55:0]   input   Metal4  327.84 to 380.64  0.20 x 0.72
north  clk                  input   Metal4  385.44            0.20 x 0.72
north  rst_n                input   Metal4  386.40            0.20 x 0.72
north  vrd_context[55:0]    output  Metal4  387.36 to 487.20  0.20 x 0.72
north  busy                 output  Metal4  388.32            0.20 x 0.72
north  vrd_data[31:0]       output  Metal4  391.20 to 486.24  0.20 x 0.72
north  cred_flow            output  Metal4  392.16            0.20 x 0.72
north  cred_valid           output  Metal4  409.44            0.20 x 0.72
north  vrd_flow             output  Metal4  411.36            0.20 x 0.72
north  wake                 output  Metal4  412.32            0.20 x 0.72
north  vrd_tag[4:0]         output  Metal4  413.28 to 433.44  0.20 x 0.72
north  vrd_valid            output  Metal4  488.16            0.20 x 0.72
north  mbist_done           output  Metal4  790.56            0.20 x 0.72
north  mbist_fail           output  Metal4  791.52            0.20 x 0.72
north  ring_out_data[15:0]  output  Metal4  792.48 to 806.88  0.20 x 0.72
north  ring_out_valid       output  Metal4  807.84            0.20 x 0.72
north  scan_out[1:0]        output  Metal4  809.76 to 810.72  0.20 x 0.72
=====  ===================  ======  ======  ================  ===========

``rxe_cluster`` supply pins, with the edge that each tap lies on

===  =========  ======  ===========================  ===============================================================================================
net  layer      shapes  size (um)                    x of the centres (um)
===  =========  ======  ===========================  ===============================================================================================
VDD  TopMetal1  14      4.00 x 2,234.42 to 2,234.83  45.0, 105.0, 165.0, 225.0, 285.0, 345.0, 405.0, 465.0, 525.0, 585.0, 645.0, 705.0, 765.0, 825.0
VSS  TopMetal1  14      4.00 x 2,234.42 to 2,234.83  15.0, 75.0, 135.0, 195.0, 255.0, 315.0, 375.0, 435.0, 495.0, 555.0, 615.0, 675.0, 735.0, 795.0
===  =========  ======  ===========================  ===============================================================================================

.. pin tables s64 end

Low-power build (release 4.0)
-----------------------------

Release 4.0 is release 1.2 with clock gates on the cluster's holding registers, for less power
at full load. It is a hard block of its own, 3,356.64 x 2,237.76 um, which holds four clusters of
692.64 x 1,905.12 um in a row along its south edge, at x = 0, 722.40, 1,444.80 and 2,167.20 um
and y = 15.12 um (channels of 29.76 um), with a column of 496.80 um east of them. The outline is
7,511,355 um2 against release 1.2's 7,639,787 um2. These are the figures of its current layout
(run r41), whose cluster width the flow derives from the gated netlist's cells.

The ports keep their names, widths, directions and functions, and every pin of both levels
stands on its release 1.2 edge and in release 1.2's order along it (``make pin-order``). Their
positions come from the new outline. The port budgets,
clocks, modes, resets, firmware sequence, ring rules, counts, memory BIST timing and the 13-cycle
latency are those of release 1.2, so the flow parser and the forwarding block see no change.
Scan chain lengths and spare cell places come from the build's own layout and views. The clock
insertion delays, taken as in Clocks from its views of run r41, are:

============  ================  ================
clock         insertion, slow   insertion, fast
============  ================  ================
``clk``       3.36 to 3.99 ns   1.40 to 1.74 ns
``ring_clk``  3.18 to 3.51 ns   1.37 to 1.46 ns
============  ================  ================

Scan test must allow for the new gates. Each cluster has 56 clock gates of its own whose test
enable is ``scan_en``, so they are open throughout shift, where ``scan_en`` is 1 as before. In a
capture cycle a gated bank loads only when its enable is true in the shifted state, so test
patterns must model the gates' enables. The cluster gates in the top still open with
``test_mode``.

The keep-out is the south end of the east column, from x = 2,859.84 to 3,356.64 um and y = 0 to
604.80 um, 4.0% of the outline. It holds no cells and no metal from Metal1 to TopMetal1, the
block's TopMetal2 straps cross it, and the abstract shows it open as in release 1.2.

Supply enters on TopMetal2 at five 40 x 28 um taps a rail, three on the north edge and two on the
south edge as in release 1.2, at the positions below. Each cluster has 11 VDD and 12 VSS
TopMetal1 straps at a pitch of 60 um, as in release 1.2.

===  =====================================================================================
net  x of the tap centres (um), with the edge each lies on
===  =====================================================================================
VDD  346.3 north, 1,068.7 south, 1,791.1 north, 2,513.5 south, 2,985.5 north
VSS  346.3 south, 1,068.7 north, 1,791.1 south, 2,513.5 north, 3,233.9 north
===  =====================================================================================

Full-load power at the typical corner is at most 217.8 mW for the block, 10% below the 242.1 mW
that release 1.2 drew when the goal was set, and at most 51.8 mW for each cluster. Sign-off's
power check of the current layout (run r41) reads 48.37 mW for the cluster and 203.4 mW for the
block, 15.7% below release 1.2's 241.3 mW in the same run. The drops, taken as in Supply from the
same run, are:

==========  ================  ================  ================  =====================
rail        top               cluster           block at 1.25 x   left to the chip's
                                                                  grid at 1.25 x
==========  ================  ================  ================  =====================
VDD         4.46 mV (0.372%)  0.88 mV (0.073%)  6.68 mV (0.556%)  17.32 mV (1.444%)
VSS         4.50 mV (0.375%)  1.03 mV (0.086%)  6.91 mV (0.576%)  17.09 mV (1.424%)
==========  ================  ================  ================  =====================

The block draws about 16% less current than release 1.2 on a grid of the same structure, but
its cluster's drops are larger than release 1.2's, so on VSS the block drops more than release
1.2 (0.576% against 0.550%) and leaves the chip's grid less (17.09 mV against 17.40 mV at 1.25
times full load). A chip grid built for release 1.2's share on VSS is too weak for this build.

Pins of the low-power build
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The build's pins stand on the same edges as release 1.2's, at positions of its own outline. The
tables below are written from its abstracts by ``make pin-table``.

.. pin tables lp begin

The tables between here and the section's end are generated from the abstracts by
``scripts/views/pin_table.py`` (``make pin-table``), and are not edited by hand.
Positions are the pin centres in um from the block's lower left corner, along the edge.

``rxe_top``, 3,356.64 x 2,237.76 um, signal pins

=====  =====================================  ======  ======  ====================  ===========
edge   pins                                   dir     layer   position (um)         size (um)
=====  =====================================  ======  ======  ====================  ===========
north  scan_in[6:3, 1]                        input   Metal2  1,528.32 to 1,827.36  0.20 x 0.72
north  scan_in[7, 2, 0]                       input   Metal4  1,528.32 to 1,827.36  0.20 x 0.72
north  scan_out[6:5, 2:1]                     output  Metal4  1,528.80 to 1,827.84  0.20 x 0.72
north  scan_out[7, 4:3, 0]                    output  Metal2  1,528.80 to 1,827.84  0.20 x 0.72
north  mbist_done                             output  Metal4  1,530.24              0.20 x 0.72
north  mbist_fail                             output  Metal2  1,530.24              0.20 x 0.72
north  mbist_en                               input   Metal4  1,530.72              0.20 x 0.72
north  scan_en                                input   Metal2  1,530.72              0.20 x 0.72
north  rst_n                                  input   Metal2  1,768.32              0.20 x 0.72
north  clk                                    input   Metal2  1,781.76              0.20 x 0.72
north  test_mode                              input   Metal2  1,826.40              0.20 x 0.72
east   m_axis_tdata[31:0]                     output  Metal3  1,218.84 to 1,618.68  0.72 x 0.20
east   m_axis_tuser[51:0]                     output  Metal3  1,362.90 to 1,507.80  0.72 x 0.20
east   m_axis_tlast                           output  Metal3  1,411.20              0.72 x 0.20
east   m_axis_tvalid                          output  Metal3  1,476.72              0.72 x 0.20
east   m_axis_tready                          input   Metal3  1,510.32              0.72 x 0.20
south  ring_in_data[13:12, 10:9, 7, 5, 2:1]   input   Metal2  1,416.00 to 1,419.36  0.20 x 0.72
south  ring_in_data[15:14, 11, 8, 6, 4:3, 0]  input   Metal4  1,416.00 to 1,419.36  0.20 x 0.72
south  ring_clk                               input   Metal4  1,419.84              0.20 x 0.72
south  ring_in_valid                          input   Metal2  1,419.84              0.20 x 0.72
south  ring_rst_n                             input   Metal2  1,434.72              0.20 x 0.72
south  ring_out_data[13, 9:8, 4:2]            output  Metal4  1,435.20 to 1,443.36  0.20 x 0.72
south  ring_out_data[15:14, 12:10, 7:5, 1:0]  output  Metal2  1,435.20 to 1,443.36  0.20 x 0.72
south  ring_out_valid                         output  Metal4  1,438.56              0.20 x 0.72
west   s1_axis_tkeep[3:0]                     input   Metal3  1,920.66 to 1,989.12  0.72 x 0.20
west   s0_axis_tkeep[3:0]                     input   Metal3  1,921.08 to 2,099.58  0.72 x 0.20
west   s1_axis_tuser[51:0]                    input   Metal3  1,989.54 to 2,022.30  0.72 x 0.20
west   s1_axis_tdata[31:0]                    input   Metal3  1,989.96 to 2,038.68  0.72 x 0.20
west   s1_axis_tlast                          input   Metal3  2,037.84              0.72 x 0.20
west   s1_axis_tvalid                         input   Metal3  2,039.10              0.72 x 0.20
west   s1_axis_tready                         output  Metal3  2,041.62              0.72 x 0.20
west   s0_axis_tuser[51:0]                    input   Metal3  2,044.98 to 2,112.60  0.72 x 0.20
west   s0_axis_tdata[31:0]                    input   Metal3  2,051.28 to 2,095.80  0.72 x 0.20
west   s0_axis_tready                         output  Metal3  2,066.40              0.72 x 0.20
west   s0_axis_tvalid                         input   Metal3  2,070.18              0.72 x 0.20
west   s0_axis_tlast                          input   Metal3  2,071.86              0.72 x 0.20
=====  =====================================  ======  ======  ====================  ===========

``rxe_top`` supply pins, with the edge that each tap lies on

===  =========  ======  =============  =======================================================================
net  layer      shapes  size (um)      x of the centres (um)
===  =========  ======  =============  =======================================================================
VDD  TopMetal2  5       40.00 x 28.00  346.3 north, 1,068.7 south, 1,791.1 north, 2,513.5 south, 2,985.5 north
VSS  TopMetal2  5       40.00 x 28.00  346.3 south, 1,068.7 north, 1,791.1 south, 2,513.5 north, 3,233.9 north
===  =========  ======  =============  =======================================================================

``rxe_cluster``, 692.64 x 1,905.12 um, signal pins

=====  ===================  ======  ======  ================  ===========
edge   pins                 dir     layer   position (um)     size (um)
=====  ===================  ======  ======  ================  ===========
north  scan_in[1:0]         input   Metal4  254.88 to 255.84  0.20 x 0.72
north  scan_en              input   Metal4  256.80            0.20 x 0.72
north  ring_in_data[15:0]   input   Metal4  257.76 to 283.68  0.20 x 0.72
north  test_mode            input   Metal4  259.68            0.20 x 0.72
north  ring_clk             input   Metal4  267.36            0.20 x 0.72
north  ring_rst_n           input   Metal4  268.32            0.20 x 0.72
north  mbist_en             input   Metal4  276.96            0.20 x 0.72
north  node_id[1:0]         input   Metal4  278.88 to 280.80  0.20 x 0.72
north  ring_in_valid        input   Metal4  284.64            0.20 x 0.72
north  disp_context[51:0]   input   Metal4  285.60 to 381.60  0.20 x 0.72
north  disp_data[31:0]      input   Metal4  296.16 to 384.48  0.20 x 0.72
north  disp_tag[4:0]        input   Metal4  320.16 to 324.96  0.20 x 0.72
north  disp_first           input   Metal4  326.88            0.20 x 0.72
north  disp_valid           input   Metal4  336.48            0.20 x 0.72
north  disp_last            input   Metal4  338.40            0.20 x 0.72
north  disp_flow            input   Metal4  339.36            0.20 x 0.72
north  disp_bytes[1:0]      input   Metal4  378.72 to 380.64  0.20 x 0.72
north  rst_n                input   Metal4  385.44            0.20 x 0.72
north  clk                  input   Metal4  386.40            0.20 x 0.72
north  busy                 output  Metal4  391.20            0.20 x 0.72
north  cred_flow            output  Metal4  392.16            0.20 x 0.72
north  cred_valid           output  Metal4  393.12            0.20 x 0.72
north  vrd_context[51:0]    output  Metal4  394.08 to 485.28  0.20 x 0.72
north  vrd_data[31:0]       output  Metal4  408.48 to 488.16  0.20 x 0.72
north  vrd_flow             output  Metal4  437.28            0.20 x 0.72
north  vrd_tag[4:0]         output  Metal4  439.20 to 458.40  0.20 x 0.72
north  vrd_valid            output  Metal4  459.36            0.20 x 0.72
north  wake                 output  Metal4  460.32            0.20 x 0.72
north  mbist_done           output  Metal4  653.28            0.20 x 0.72
north  mbist_fail           output  Metal4  654.24            0.20 x 0.72
north  ring_out_data[15:0]  output  Metal4  655.20 to 669.60  0.20 x 0.72
north  ring_out_valid       output  Metal4  670.56            0.20 x 0.72
north  scan_out[1:0]        output  Metal4  671.52 to 672.48  0.20 x 0.72
=====  ===================  ======  ======  ================  ===========

``rxe_cluster`` supply pins, with the edge that each tap lies on

===  =========  ======  ===========================  ================================================================================
net  layer      shapes  size (um)                    x of the centres (um)
===  =========  ======  ===========================  ================================================================================
VDD  TopMetal1  11      4.00 x 1,898.00              45.0, 105.0, 165.0, 225.0, 285.0, 345.0, 405.0, 465.0, 525.0, 585.0, 645.0
VSS  TopMetal1  12      4.00 x 1,898.00 to 1,898.82  15.0, 75.0, 135.0, 195.0, 255.0, 315.0, 375.0, 435.0, 495.0, 555.0, 615.0, 675.0
===  =========  ======  ===========================  ================================================================================

.. pin tables lp end

Open items
----------

The open items of both levels are listed in the README.
