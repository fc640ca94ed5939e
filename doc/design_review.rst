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
     - Segments of at most SEGMENT_BYTES never stall; longer ones are scanned
       correctly but stall their port. Stated in the interface and integration notes.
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
