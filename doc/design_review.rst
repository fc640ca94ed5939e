Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and again later from the plan alone. Each row is a failing case that
was shown on the plan, with the fix that went into the specification and the bench
run or flow run that covers it. Runs are named as the bench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Dispatch to any context with a free slot sends every segment to cluster 0,
       each port waits on one context's drain and the block runs at 0.96 Gb/s.
     - blocking
     - A context is eligible only with room for a whole segment by the top's
       credit count; the lowest eligible context is taken.
     - ``workload`` (``scan_gbps``), ``onebusy`` (only cluster 0 active)
   * - R2
     - A 1,460-byte segment fills its buffer and stalls its port for thousands of
       cycles.
     - blocking
     - A segment of at most SEGMENT_BYTES always finds room in its context's buffer.
       Longer ones are scanned correctly but stall their port, and a segment behind one
       waits. Stated in the interface and integration notes.
     - ``long``
   * - R3
     - Eight flows leave every queue place empty, so the scan rate is never reached.
     - serious
     - Full rate needs 16 segments in flight; the full-load run uses at least 32
       flows in a closed loop.
     - ``workload`` (flow count and mix printed)
   * - R4
     - A one-beat segment to a gated cluster waits for a clock that never comes,
       because ``busy`` reaches the gate too late.
     - serious
     - The gate enable is the top's own outstanding-work count, raised when the
       first beat is accepted, with ring wake, reset, BIST and ``test_mode``.
     - ``gated``
   * - R5
     - A reset of one side of the ring-to-core handshake repeats or corrupts a table
       write.
     - serious
     - Four-phase handshake; the holding register is loaded only while idle and is
       not reset; the core acts once and only after seeing the request low since
       its reset; accesses during a core reset are dropped and flagged.
     - ``core_reset``, ``ring_reset``
   * - R6
     - With 15 of 16 verdict slots busy, both ports starting together overflow the
       order queue or deadlock.
     - serious
     - A first beat is accepted only with two free verdict entries; port 0 takes the
       older entry.
     - ``both_ports``
   * - R7
     - Idle standard-cell power is 19% of full load with the top's boundary and
       ingress registers free-running.
     - serious
     - Boundary registers on each cluster's gated clock; ingress and verdict entries
       load behind gates; a budget of 300 free-running flops.
     - ``make power-states`` on the routed netlists (idle 5.3% of full-load cell power, run r16)
   * - R8
     - Configuration read by the core straight from ring-domain flops changes at an
       unrelated time under a ring reset alone.
     - minor
     - Core-used configuration lives in core-domain registers written through the
       handshake and reset by ``rst_n`` only.
     - ``ring_reset``, sign-off crossings check
   * - R9
     - The north end of the cluster is 94% full if the flow buffers stay there.
     - minor
     - Flow buffers were first held in a region at the top of the spine. At 96 bytes
       their flops filled 89.5% of it and global routing overflowed across its lower
       edge, so the region was dropped and the placer spreads the buffers along the
       upper spine, with the north end left to its own logic.
     - runs r02 and r05: placed and routed timing of the recurrence paths (+0.879 ns
       at the slow corner in the cluster's sign-off run r09)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A context still receiving one port's segment (TVALID held low inside it)
       looks empty and is given to the other port's segment, mixing two flows.
     - blocking
     - A context chosen for a port stays owned by that port until its TLAST beat
       is accepted.
     - ``gaps``
   * - S2
     - Two verdict slots per context leave short segments' contexts idle behind a
       long oldest segment, far below 3.84 Gb/s with mixed lengths.
     - blocking
     - One reorder buffer of 32 entries shared by all contexts, in place of two
       slots per context and a separate order queue.
     - ``workload``
   * - S3
     - A buffer one segment deep becomes eligible only when almost empty, so the
       queued segment that full rate needs rarely arrives in time.
     - serious
     - The segment limit is half the buffer (SEGMENT_BYTES = PAYLOAD_BYTES / 2), and
       the eligibility threshold is derived from it.
     - ``workload``
   * - S4
     - Ring table writes under sustained load find no free table cycle and have no
       back-pressure, so writes are lost.
     - serious
     - A pending access takes the next table cycle of one flow and holds that flow's
       byte for one turn; packets to one node must be RING_SPACING apart.
     - ``core_reset`` and ``ring_reset`` (writes in mid-traffic)
   * - S5
     - Capture paths between ring and core flops in scan are timed in no mode.
     - serious
     - The scan-shift mode holds only ``test_mode`` by case analysis, so it times
       shift and capture at 40 ns with the ring flops on ``clk``.
     - sign-off timing of mode ``scan_shift``

Third review
------------

The third review read the plan's changes after the first full pass: the shared
reorder buffer, the segment limit, ring access under load, the outline, the top grid
and the scan-shift case analysis. Each case got its directed test first, run on the
design as it stood. T2, T3 and T5 failed there and were fixed in the RTL. The
``bist-probe`` runs watch every macro's BIST enable and STATUS, which no port shows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Full rate depends on the segment mix: a queued segment shorter than 7 bytes
       idles its context, and a low mean length fills the 32 verdict entries.
     - serious
     - No design change. The interface states both conditions, and the rates of
       short and mixed segments against the two gigabit ports' payload.
     - ``short_segments`` (2.79 Gb/s), ``mix_48_8`` (3.31 Gb/s), ``workload``
   * - T2
     - BIST start is not fenced: ``mbist_en`` under full load switched the macros
       to BIST within a few edges, and verdicts left computed from BIST data.
     - serious
     - Ingress closes when ``mbist_en`` rises (a segment under way runs to TLAST)
       and the pass starts only once every context is drained. Failed before the
       fix: held verdicts differed from the model from cycle 4,709.
     - ``mbist_under_load``, ``bist-probe``
   * - T3
     - ``mbist_en`` falling before the pass ends reopened ingress and closed the
       gates while the macros were still held, so ring writes were lost.
     - serious
     - A fall of ``mbist_en`` stops the pass. The top keeps ingress closed and the
       gates open until every cluster has released its macros, and a ring access
       waits in the node during a pass. Failed before the fix: TREADY was high for
       4,410 cycles while the macros were held, and writes sent during the pulse
       were lost.
     - ``mbist_pulse``, ``bist-probe``
   * - T4
     - A ring request that rises just after the core reset's synchronized release
       is dropped with STATUS.DROPPED.
     - minor
     - No design change, since the synchronizer has no earlier sample to tell it
       apart. The interface's reset section states the rule, and the bench expects
       it.
     - ``reset_first_access``
   * - T5
     - BIST DONE and FAIL cross to the ring domain bit by bit, so a STATUS read can
       show DONE with FAIL clear.
     - minor
     - STATUS shows MBIST_DONE one ring cycle after its synchronizer, in the top
       and in every cluster. Failed before the fix.
     - ``bist-probe`` (``status_fail``, 17 read times across the pass end)

Of the smaller notes, the interface now says that a cluster receives four times its
scan rate, the plan's chain order follows the layout (each cluster's chain, then the
top's flops), the idle budget of free-running flops is stated per clock, and the
``one_busy`` run holds cluster 0 at its line rate (0.96 Gb/s) with dispatch enabled
to cluster 0 alone.

Release 1.1 review
------------------

The release 1.1 review worked each case of the count rules through the interface text
(Rothesay-RXE interface, Segment and verdict counts) and the RTL patch. No case fails
in the RTL or in the interface text. Every count test passes on the 1.1 RTL. One row
fails outside the count logic, the idle budget of the ring clock (C11).

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 42 24

   * - id
     - case
     - result
     - how the RTL meets it
     - covered by
   * - C1
     - A write to a count is performed in a cycle that also takes first beats or a
       handshake.
     - holds
     - The write loads its frame at the edge that ends its cycle, and the handshake
       register takes 0 in place of that cycle's events, so a read from the next cycle
       on shows the written value plus later events only. The events of the cycle
       before, still pending, go with the old count. A write to one count leaves the
       other counting.
     - ``count_write`` (0xFFEF and 0xFFF0 written in cycles with two first beats and
       with one handshake, then traffic that carries into bit 16)
   * - C2
     - Both ports take a first beat in one cycle.
     - holds
     - The handshake register takes the sum of the two ports' first beats (0 to 2),
       and the count adds it in the next cycle.
     - ``count_two_first`` (six pairs of 1 to 48 bytes offered on one edge),
       ``count_workload`` (138 cycles with two first beats in 1,500 segments)
   * - C3
     - SEGMENT_COUNT minus VERDICT_COUNT against ACTIVE bits 9:4 after a stall.
     - holds
     - ACTIVE bits 9:4 are the reorder buffer's tail minus its head plus
       ``m_axis_tvalid``. A released verdict moves into the one egress register and
       its handshake empties it, so the entries in use are the first beats minus the
       handshakes. A count read and an ACTIVE read each show the events of the cycles
       before their own, so with traffic stopped between the reads the two agree.
     - ``count_stall`` (TREADY low until the ports stop with at least 31 entries in
       use, again with the parser stopped, and after random TREADY bursts)
   * - C4
     - The same difference with a verdict held on ``m_axis``.
     - holds
     - The held verdict has left the reorder buffer but counts in ACTIVE through
       ``m_axis_tvalid``, and VERDICT_COUNT takes it only at its handshake, so it stays
       in the difference. A cycle with TVALID high and TREADY low adds nothing.
     - ``count_stall``, ``count_write`` (up to 30 verdicts held before a burst of
       TREADY)
   * - C5
     - A core reset in traffic.
     - holds
     - The counts and the handshake registers clear on the synchronized core reset,
       asynchronously, so their gates need not open. TREADY and TVALID stay 0 until
       the cycle after the release, so counting starts there, and first beats held
       through the reset are counted when they are taken.
     - ``count_core_reset`` (reset with 23 segments in the block, and two first beats
       held through a second reset and taken in the first cycle that may take them)
   * - C6
     - A read in the first cycle after a core reset.
     - holds
     - Node 4 performs no access before its request synchronizer has settled, and
       drops a request that is already high at the first sample (Rothesay-RXE
       interface, Resets). The earliest read comes a few cycles after the release and
       shows the events since it, 0 with the ports idle. A read that reaches the top
       in reset sets STATUS.DROPPED.
     - ``count_core_reset`` (a read taken at the first ring edge at or after the
       release reads 0, and a read sent in reset sets DROPPED)
   * - C7
     - A ring reset alone, in traffic.
     - holds
     - The counts are core registers, reset by ``rst_n`` only. The ring reset clears
       node 4's read data, and an access in the handshake is performed once or not
       at all, as in release 1.0.
     - ``count_ring_reset`` (ring reset after 132 first beats, both counts against
       the bench after the traffic)
   * - C8
     - A read in the first ring cycle after a ring reset.
     - holds
     - The header is taken at the first ring edge after the synchronized release.
       Node 4 hands the read over once its acknowledge synchronizer, which resets to
       1, has seen the core's acknowledge low, and the read shows every first beat
       since the last core reset.
     - ``count_ring_reset`` (header at the third ring edge after ``ring_rst_n``
       rises, value at least the first beats taken before the reset)
   * - C9
     - A BIST drain and pass, with reads throughout.
     - holds
     - From edge E the ports refuse first beats, so SEGMENT_COUNT stays still, and the
       verdicts that leave during the drain are counted. Node 4's command hold is
       tied 0, so count accesses are performed during the drain and the pass, and the
       pass clears neither count.
     - ``count_bist`` (36 count reads across the drain and the pass, counts against
       the bench after the drain, at the end of the pass and after the reload)
   * - C10
     - A count wraps at 2^32.
     - holds, not simulated
     - The counts, their sums with the handshake registers and the read select are
       32 bits wide with no carry kept, so a count goes from 2^32 - 1 to 0 and the
       difference modulo 2^32 is unchanged. A write sets at most 2^16 - 1, and the
       wrap is at least 17.9 s of traffic away from it, so no bench run reaches it.
     - ``count_write`` covers the carry into bit 16 only. The wrap itself is open.
   * - C11
     - Flops that see a running clock in idle, per clock.
     - fails, minor
     - 293 on ``clk`` against 300 and 202 on ``ring_clk`` against 200. The 24 new
       frame bits of node 4 load on an enable behind no gate. No design change in this
       release. The new free-running cells draw about 24 uW, 0.5% of idle power
       (Rothesay-RXE specification, Release 1.1).
     - register record of the 1.1 synthesis
   * - C12
     - The count mutant check on the 1.1 RTL.
     - fixed
     - ``make eco-mutants`` first failed to run on the present patch: eight of its
       twenty edits looked for text of the first form of the RTL patch, in which the
       port handshakes fed the count adders directly. The edits now follow the patch,
       and eleven more cover the handshake registers (their reset, the write that
       clears them, a pending pair), the read that adds the pending count and each gate
       enable term. Four of the 31 survived the bench at first (the handshake
       registers' lost reset, and a read that drops or halves a pending pair), so
       ``count_core_reset`` now resets right after a cycle with a first beat and a
       handshake, and ``count_two_first`` reads SEGMENT_COUNT in the cycle after a
       pair. 31 of 31 are caught; with the count tests left out, 12 are
       (``make eco-mutants-bad``).
     - ``make eco-mutants``, ``eco-mutants-bad``

Every count read also checks that bits 63:32 of the fetched data are 0. The cluster has
no spare cells in this release, which is an open item (Integration notes, Spare cells).

Release 1.2 review
------------------

The release 1.2 review worked each case of the DISPATCH_ENABLE rules through the
interface text (Rothesay-RXE interface, Dispatch and Memory BIST), the RTL patch and the
metal ECO. Edges are core edges: W the edge at which a write is performed, E and F the
first edges that sample ``mbist_en`` high and low, H the hand-over and R the end of the
pass's hold on the ports.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 42 24

   * - id
     - case
     - result
     - how the design meets it
     - covered by
   * - D1
     - First beats are offered on both ports from the first cycle after a core reset.
     - holds
     - DISPATCH_ENABLE resets to 0, so no context is eligible and both TREADY stay 0.
       The write at W makes the contexts eligible at W+1, the ports' ready registers
       take it at W+2, and both first beats are taken there.
     - ``dispatch_reset`` (both beats at exactly W+2, verdicts against the model)
   * - D2
     - A pass ends with firmware writing DISPATCH_ENABLE during it and at R.
     - holds
     - The pass register holds the data input at 0 from H+1 to R, and the clear wins over
       a write in the same cycle, so both writes are lost and the register reads 0. The
       ports reopen at R with no context eligible.
     - ``dispatch_bist_end`` (H = E+1, R = F+4, writes during the pass and at R lost, no
       first beat until a write after the reload, then at W+2 with verdicts checked)
   * - D3
     - A pass is stopped by ``mbist_en`` falling before ``mbist_done``.
     - holds
     - The pass register stays high until every cluster has released its macros, so the
       clear lasts to R = F+6, and the outcome is that of D2.
     - ``dispatch_bist_stop``
   * - D4
     - A write at R+1, the first edge after the clear.
     - holds
     - The pass register is low, so the write loads. First beats follow at R+3.
     - ``dispatch_bist_late`` (F+7 after an ended pass, F+9 after a stopped one)
   * - D5
     - ``mbist_en`` falls before the hand-over.
     - holds
     - The pass register never rises, so DISPATCH_ENABLE keeps its value, and a first
       beat that waited is taken at F+1, as in release 1.1.
     - ``dispatch_bist_abort`` (0x5 kept, first beat at exactly F+1)
   * - D6
     - A ring reset alone in traffic.
     - holds
     - DISPATCH_ENABLE is a core register and the ring reset does not reach it.
     - ``dispatch_ring_reset`` (0x6 kept; only four first beats fell inside the reset,
       so the case is lightly covered)
   * - D7
     - ``mbist_en`` falls at the hand-over edge or the next one, and a write is performed
       at the hand-over edge itself.
     - holds, not simulated
     - The clear runs from H+1 to R = F+8 and a write at H is overwritten at H+1, by the
       same register and mux as D2.
     - no test
   * - D8
     - SEGMENT_COUNT while no cluster is enabled.
     - holds, not simulated on its own
     - No first beat is accepted, so the count does not move. Writes load it as before.
     - no test reads the count between a reset and the first write
   * - D9
     - A mutant of the new logic.
     - holds
     - Eight edits of the reset value and the clear (reset to 0xF, no clear, clear on the
       request, on the request or the pass, on the clusters' BIST enable, for the
       hand-over cycle alone, write over the clear, one bit cleared) are caught.
     - ``make metal-mutants`` (8 of 8; 1 of 8 with the dispatch tests left out,
       ``metal-mutants-bad``)
   * - D10
     - The clear on the final netlist.
     - holds
     - The netlist BIST check writes DISPATCH_ENABLE before an ended and a stopped pass
       and reads 0 after each. Release 1.1's netlist keeps the value and is refused.
     - ``make check-netsim-top``, ``check-mbist-top-dispatch-bad``
   * - D11
     - The four-state check with dispatch off after reset.
     - fixed
     - With DISPATCH_ENABLE at 0 the reorder pointers no longer reach TREADY, so the
       check's reset-cut input was no longer refused. The check now writes
       DISPATCH_ENABLE after both resets and requires TREADY to open on both ports.
     - ``make check-xprop-top``, ``check-xprop-top-bad``
   * - D12
     - Scan through the rewired register outputs.
     - holds
     - The metal ECO leaves every flop and scan link in place. For ``_00003_`` the scan
       link stays with the loads behind the new inverter, so chain 1 shifts inverted data
       from that flop on. The chains keep their lengths.
     - ``make check-netsim-top`` (8 chains of 2,297 to 2,305 flops, chain 1 inverted)
   * - D13
     - The bench in the two simulators.
     - fixed
     - Every random draw is a statement of its own and the bench's processes at one
       clock edge run in a fixed order, so all twelve runs print the same lines in both.
       ``ring_access`` (seed 6) failed in the simulator of the project's own scripts on
       a class map byte drawn twice, and now draws six distinct bytes.
     - the twelve bench runs in both simulators


Fourth review: the 140 MHz grade
--------------------------------

The plan of the 140 MHz grade was reviewed from the requirements, the plan's speed-grade
section, its locked limits, the specification and run records of release 1.2, and the kit's
SRAM and cell Liberty. The grade's section of the specification was then reviewed on its
own, from the requirements and the specification, by a reviewer who had no part in it
(G1 to G5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The planned skew does not close the table read at its lower end. The read needs
       7.571 ns as built, -0.429 ns at 7.142 ns; a lag of 0.4 ns leaves -0.049 ns on a
       delayed branch. The plan's Liberty sum took A_DOUT at the smallest clock slew.
     - blocking
     - Lag of 0.60 to 0.80 ns at the slow corner, from the routed read slack; A_DOUT 6.50 ns
       at the tree's 0.19 ns slew (6.82 ns derated); fast bounds from the cells' ratio.
     - r26 (-0.427 ns on all 256 capture flops, sign-off -0.429 ns); the grade's lag per lane
       at both corners (``make capture-lag``, ``capture-lag-bad``); the cluster's sign-off
       slack in r28
   * - S2
     - The skew's side effects had the wrong sign and mixed two constructions.
     - serious
     - The specification lists what each construction moves on setup and hold and builds
       the delayed branch; hold repair goes where it moves hold, the scan links into the
       capture flops.
     - the grade's slack by class (cycle B from the capture flops over 1.0 ns at the slow
       corner), sign-off's hold at both levels and the netlist scan check in r28
   * - S3
     - The top fails at 7.142 ns as built, away from the lanes: port budgets stay in ns, and
       every path under 1.191 ns of slack at 8.333 ns fails.
     - serious
     - The release 1.2 databases are timed at 7.142 ns first and each failing class gets its
       fix in the specification (placement and sizing, strong drivers, the reset
       synchronizer under its pin).
     - r26 (``make grade-before``, ``grade-before-signoff``: verdict return -0.515 ns in
       sign-off, 16 ends); the top's sign-off in r28
   * - G1
     - The area budget overstates the room: 54% of 651,510 um2 leaves 6,236 um2 over
       release 1.2, not 6,500, and the four rows at their budgets give 54.04%.
     - serious
     - The budget is stated against the core less the macros and halos and cut to
       6,236 um2; the grade's 53.89% leaves 732 um2.
     - ``make targets`` (cluster utilization) in r28
   * - G2
     - The class map read's margin is about 0.8 ns too generous: the Liberty sum gives
       about +1.25 ns, r26 measured +0.224 ns.
     - minor
     - The budget takes the measured figure and names the rest (tree skew and wires); the
       path is watched.
     - r26 near-miss list; the cluster's sign-off slack in r28
   * - G3
     - The fast lag bounds (0.22 to 0.40 ns) cannot both hold with the slow bounds: the
       branch's cells give 0.42 to 0.54 of their slow delay, so 0.80 ns slow is about
       0.41 ns fast.
     - minor
     - Fast bounds 0.25 to 0.45 ns.
     - ``make capture-lag`` in r28
   * - G4
     - The r26 summary left out the top's tightest passing path, the egress in the column
       to the ingress on the west edge (+0.002 ns).
     - minor
     - The class is listed with its fix (strong drivers across the die).
     - the top's sign-off slack in r28
   * - G5
     - The runs the section relies on have no record.
     - minor
     - Run records r26 and r27, with their rows in the run table.
     - ``runs/r26_release_1_2_at_140.rst``, ``runs/r27_grade_140.rst``

Fifth review: the 64-state derivative
-------------------------------------

The plan of the 64-state derivative was reviewed from the requirements, the plan's derivative
section, the specification, interface notes and run records of release 2.0, the RTL package
and lane, the floorplan scripts, and the kit's SRAM Liberty and LEF. V3 to V5 are its minor
points.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The corridor between the macro columns cannot carry the lanes' nets: about 524
       cross at the top of lanes 0 and 1, 153% of the 340 usable tracks of a 137 um
       corridor.
     - blocking
     - The RTL cuts the crossing nets to 233: a 16-bit read bus chained through the lanes,
       write data in 16-bit words staged in each lane and written whole, one address bus
       for ring and BIST. The cluster is 830 um wide with its east tables mirrored, so the
       corridor is 156.98 um with 490 usable tracks, 48% used.
     - ``make crossing-nets`` (233, most 300), ``crossing-nets-bad`` (release 1.2's cluster
       refused at 518); ``make congestion-cluster``; r29 (global route of the corridor
       about 500 tracks over, cleared by the detailed router); ``table_address``,
       ``table_packets``, ``tear_free`` and ``tear_free_under_load`` (r36, ``make
       s64-split-write``) on the new buses; sign-off routing in r30
   * - V2
     - The cluster's rows were over-counted: the halos and the class map were left out, so
       355,000 um2 of cells at 810 x 2,195 um is 56.4%, over the flow's 54%.
     - serious
     - Heights come from the floorplan script's own measure. As built the cluster is
       830 x 2,241.54 um and the top 3,889.92 x 2,593.08 um, under die-area caps of
       1,950,000 and 10,600,000 um2.
     - r29 (floorplans of both levels); the utilization target and the locked die-area
       goals in r30
   * - V3
     - The top's IR share was scaled from the wrong base; from 0.449% at full load (r24)
       it is about 0.68%, not 0.57%, against 0.8%.
     - minor
     - The specification scales from 0.449% and 0.407% (r24) and gets about 0.70% and
       0.63%, an upper estimate.
     - sign-off's drop analysis in r30
   * - V4
     - ``mbist_done`` moves from about 5,130 to about 10,250 cycles after the start, while
       the BIST drain bound does not depend on the pass length.
     - minor
     - ``mbist_done`` at edge E+10250 in an idle block (10,249 edges after the hand-over),
       the drain bound unchanged, and firmware time-outs restated.
     - ``mbist``, ``mbist_fault`` (the bench's monitor holds ``mbist_done`` to the
       hand-over plus 10,250 edges; ``mbist_fault`` over a stuck bit above entry 511)
   * - V5
     - A state width made a build parameter in ``rtl/`` would edit the sources that the
       released builds read.
     - minor
     - The derivative is a patch after release 1.2's, applied to a copy in
       ``build/s64/src``. ``rtl/``, ``tb/`` and ``model/`` are not edited.
     - r31 (releases 2.0 and 1.2 built and signed off at the same commit)

Sixth review: the derivative's section of the specification
------------------------------------------------------------

The derivative's section of the specification was then reviewed on its own, independently of
its writing. Row W1 is the review's finding 1, and so on. A mutant run on the derivative's changed
logic (``make s64-mutants``) has no recorded result yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - RING_SPACING is restated without an argument. The handshake is longer for a read
       that must wake a gated cluster.
     - serious
     - The specification gives the worst handshake per access kind: 9 ring cycles for a
       table read on a gated cluster (acknowledge at most 16 core cycles after the request),
       8 for every other. The 9-cycle handshake comes only after the collector has been
       empty, the packet after it waits at most one ring cycle, and a loss needs 6 (read)
       or 2 (write). RING_SPACING stays 8. FETCH_DELAY stays 16 against a least working
       value of 11.
     - ``table_packets`` (writes and reads to one node at RING_SPACING, fetches at exactly
       FETCH_DELAY, no OVERRUN); the streams at random clock phases (21 to 24 nine-cycle
       handshakes a run, losses at spacing 7) were run on the RTL and are not bench tests
   * - W2
     - The die-area headroom is overstated and the staging flops are missing from the cell
       estimate.
     - serious
     - The top's limit caps the cluster at 2,305.80 um (610 rows) at 1.5:1, below the
       cluster's own 2,349.40 um at 830 um wide, 64.26 um above the built height. The
       synthesized 336,519 um2 include the 192 staging flops and the 48-flop gather
       register.
     - r29 (floorplan logs of both levels); the locked die-area goals in r30
   * - W3
     - The staging registers drive A_DIN, whose hold in the kit is 1.05 to 1.11 ns at the
       slow corner and 0.38 to 0.43 ns at the fast corner, and no class covers them.
     - serious
     - "Staging to A_DIN" is a timing class at both corners, repaired by the flow's hold
       repair after the tree at both corners.
     - sign-off's hold at both corners in r30
   * - W4
     - The two balance fixes of release 2.0 are not carried into release 3.0.
     - serious
     - The top balances cluster clock pins to the view's ``min_clock_tree_path`` and holds
       the verdict outputs 0.1 ns harder for hold in the flow. It also keeps release 2.0's
       ban on ``sg13g2_buf_1`` repeaters, its held port nets, the reset synchronizer under
       its pin and the spare islands.
     - the top's sign-off in r30
   * - W5
     - The exact edge of ``mbist_done`` when a ring access is open at the hand-over is not
       bounded.
     - minor
     - The pass starts only once the access in the pipeline is done, so ``mbist_done``
       comes at most 10 edges later after a table read and 7 after a table write.
     - ``bist_access_race`` (reads sent 0 to 40 cycles before ``mbist_en`` return the
       entry, so a read in the pipeline ends before the pass); the bound itself is derived
       from the RTL, and no test holds ``mbist_done`` to it
   * - W6
     - The corridor count leaves out the global nets and has no fallback.
     - minor
     - Done. The count takes ``clk``, ``rst_n`` and the shared nets once, and the fallback
       was taken: the read chain narrowed to 16 bits.
     - ``make crossing-nets``, ``crossing-nets-bad``; ``make congestion-cluster``; r29
   * - W7
     - The core reset rule counts from the packet's last frame, which is wrong for an
       access that waits in the collector.
     - minor
     - The rule counts from the rise of the access's request, and the collector case is
       stated in the specification and the interface.
     - ``table_packets`` (a write cut by a long core reset dropped, a write and a read whose
       headers enter during a reset performed); the collector case was simulated on the
       RTL and is not a bench test
   * - W8
     - The packet-length rules miss longer packets, and a short fetch cannot be ignored,
       since its frames are replaced as they pass.
     - minor
     - A longer packet is performed as its kind (a seven-frame write as a six-frame write,
       a three-frame read performed). A short fetch returns the low words of the read
       data.
     - ``table_packets`` (short table reads and writes, release 1.2's five-frame write);
       longer packets and short fetches are not bench tests
   * - W9
     - The integration notes give no IR share for the chip's grid and no full-load power.
     - minor
     - The integration notes give the estimates: 285 to 290 mW, and 1.09% and 1.15% left
       to the chip's grid at 1.25 times full load.
     - sign-off's power and drop analysis in r30
   * - W10
     - ``command_address`` is still given as 9 bits.
     - minor
     - ``command_address[9:0]`` at the clusters, 9 bits at node 4.
     - ``table_address`` (entries either side of 512, walking one and walking zero on the
       address at every cluster)
   * - W11
     - The lag rule gives no rounding step, and hold on the scan links is noted at the fast
       corner alone.
     - minor
     - Bounds in steps of 0.05 ns, slow 0.40 to 0.70 ns. The scan links into the capture
       flops lose the lag on hold at both corners and are repaired at both.
     - ``make capture-lag``, ``capture-lag-bad`` (slow bounds 0.40 to 0.70 ns, fast
       bounds once they are set); sign-off's hold at both corners in r30
   * - W12
     - The channel is given as 30 um.
     - minor
     - The cluster pitch is 859.68 um on the site grid, which leaves channels of 29.68 um.
     - r29 (the top's floorplan log)

Seventh review: the low-power build
-----------------------------------

The plan of the low-power build was reviewed for its power goals, its floorplan and the scan
test of its clock gates. P1 and P2 are serious and P3 is minor. The build's section of the
specification was then reviewed on its own, by a reviewer who had no part in it, against the
requirements, the RTL patch, the build's databases and the kit's Liberty (L1 to L4, all minor).

That review found the rest of the section sound. The gate and flop counts, the holding count
(2,814 to 671, also at a depth of five cells) and the saving estimate recompute. Every enable
comes from flops with a reset, and no gated bank takes a wrong edge in a core reset, a ring
reset alone, a BIST pass, scan shift or capture. The floorplan and power arithmetic
recomputes, and the top's own logic in the trial sign-off sums to 10.40 mW against the 10.46 mW
assumed. Hold into the gated banks before repair was estimated from the routed database, not
timed again without the repair cells.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The top's goal fails while every cluster meets its own. A cluster at 52.0 mW passes a
       goal of 52.1 mW, and the top then reads 4 x 52.0 + 10.46 = 218.46 mW against
       217.8 mW.
     - serious
     - The cluster's goal is the top's share. Sign-off counts the top as four clusters and
       its own logic (10.46 mW in release 1.2, whose top RTL the build keeps), so the
       cluster's goal is (217.8 - 10.46) / 4, locked at 51.8 mW.
     - the locked power goals of both levels (``rxe_cluster-lp`` at most 51.8 mW,
       ``rxe_top-lp`` at most 217.8 mW) in sign-off's power check of the release run
   * - P2
     - The outline was cut where no area was freed, 77 um off the north end.
     - serious
     - The cluster keeps release 1.2's height and takes its width from the cells of a
       synthesized gated netlist, so the rows come out of the spine and the north end
       together (691.20 x 1,905.12 um with 14 um halos). The density of each region is stated.
     - the floorplan derivation and each region's placed density (Rothesay-RXE
       specification, Low-power build (release 4.0), Floorplan), with the placed density
       map of ``make density-cluster``; the utilization target and the locked die-area goals
       in the release run
   * - P3
     - Gates opened by ``test_mode`` hide their own enables. The gate is open in capture as
       in shift, so no scan test sees a stuck enable.
     - minor
     - The cluster's new gates take ``scan_en`` as their test enable, so they open in shift
       and follow their enables in capture. The top's cluster gates keep ``test_mode``.
     - the netlist scan shift through every gated bank (``make check-scan-cluster``, and
       ``check-scan-cluster-gate-bad``, which refuses a word gate with its test enable tied
       low); the capture check with one enable stuck (``make capture-gates``,
       ``capture-gates-bad``, words 0, 12 and 23, one head word and one segment slot of each
       flow); the floorplan check's count of gates on ``scan_en`` (56 of 56)
   * - L1
     - The stated reasons for leaving registers ungated are wrong for 244 core-clock flops.
       The lanes' ``done_*`` (84 flops) load once a segment, like the gated verdict
       registers, ``held_flags_q`` (32) on ``slot_first`` and ``rule_q`` and ``hit_q`` (64)
       once or twice a segment. The bridge's ``core_read_data_q`` (64) is on ``clk`` and
       loads once a ring read. Together they draw about 1.4 mW a cluster in release 1.2.
     - minor
     - The specification lists the 244 flops with their load rates and power and states that
       they are left ungated by choice. The goal is met without them (4.73 mW to spare at the
       cluster, 19.05 mW at the top in r33), and every added gate is an RTL change with its
       own enable to prove.
     - ``make holding-registers`` (lanes 284 holding, ring node 311) and
       ``make holding-saving``; ``make power-groups-4.0`` in the release run
   * - L2
     - The Timing section gives no figures, and "earlier by the gate's insertion" has no
       value to check.
     - minor
     - The specification gives, on r33's routed cluster, the gates' clock at 1.9 to 2.5 ns
       against 3.4 to 3.65 ns at the banks, the enable budget of 6.0 ns after 1.72 ns of
       skew, the least gating slack (segment slot, +3.264 ns at the slow corner by sign-off in
       r34, head word +3.722 ns), the view's ``clk`` latency as the top's tree reads it (3.121 ns
       against 2.195 ns in r34) and the top's boundary registers at 4.20 to 4.24 ns against
       3.57 to 3.61 ns.
     - sign-off's setup and hold with its clock-gating checks, at the slow and fast
       corners; ``make clock-skew``; ``make flat-timing``
   * - L3
     - The placed density table does not match the script that produces it (north end 45.9%
       against 45.6%, spine 48.4% against 48.5%), and the tree and hold counts are those of
       a database that the build no longer holds.
     - minor
     - The table takes the figures of ``make density-cluster``, placed and routed, for both
       releases. The 1,884 tree buffers and 1,052 hold cells are named as the first routed
       database's, and the release run's final database's 1,613 tree buffers and 1,735 inserted
       hold buffers are given beside them.
     - ``make density-cluster``
   * - L4
     - The width derivation counts the die's core margins as rows. The floorplan check reads
       615,988 um2 of core less macros and halos, so the derived outline gives 53.4%, not
       53%.
     - minor
     - The specification states the check's measure of the core less the macros and halos,
       and that the final database reads 53.2% on it in the release run (r34), inside the band of 52%
       to 54%.
     - the floorplan check on the final database; ``make targets`` (cluster utilization)
