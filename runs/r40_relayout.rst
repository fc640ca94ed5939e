r40: every product laid out again
=================================

The ring bridge mend (commit 47a4bb6) changes a flop and a few gates in every cluster node
and in node 4, and the move of the ``mbist_en`` case analysis onto the register that samples
the pin (3e6ff8e) changes what every mode times. Every product was therefore laid out again
by its make target, and each level went through a full sign-off run with ``--record`` to
renew its record and to find what the changes broke before the clean runs of r41. Release
1.2 was laid out for the first time by the shared flows from its own sources (f5b031d), in
place of the release 1.0 top with the 1.1 ECO and the 1.2 metal change. The layouts took
4 to 6 minutes a product at the pinned thread counts. The sign-off runs shared the machine
with two other jobs, at a load average of 14 to 30 on 15 cores, and took 40 to 60 minutes a
level.

What failed, and the fix
------------------------

* ``crossings`` of ``rxe_cluster`` and ``rxe_cluster-140`` failed 9 of 10 items in mbist:

  ::

    fail qualified/u_ring_node.u_bridge.holding_header_q: in mode mbist, access_address_q[0]
    takes u_ring_node.u_bridge.holding_header_q with no select, enable or clock gate that
    follows from a listed synchroniser out of ring_clk

  With the mode held on ``mbist_en_q``, ``command_hold`` is constant in mbist and the
  command valid flop no longer depends on the request synchronizer there. In that mode the
  BIST holds every ring access in the node, so no core register loads the holding register.
  The four cluster configurations list this crossing as of scheme other in mbist, with that
  reason, ahead of the qualified entry that still covers func (45aa679). The low-power
  cluster, run after the fix, passed 11 of 11.

* ``drc`` and ``routing`` of ``rxe_cluster-s64`` failed on one marker:

  ::

    fail rule/M1.d: 1 of 'Min. Metal1 area (µm²) = 0.09' at (415.20, 1744.26) in rxe_cluster
    fail rules/Min_Area/Metal1: 1 in .../routing/violations.txt: _09987_ at 415.200 1744.260 um

  The net's route ends in a via on Metal1 over a fill cell, with only the via's own
  enclosure (0.061 um2): the routed repair had resized a cell whose pin stood there and left
  the via. The router's own check found it on the routed database (``check_drc``: 1
  violation), and one more detailed route removed it in 3 s. The route stages of both levels
  now check the routed database after the repair and route again when the check finds a
  fault (c999166). No other routed database of the four products had a fault, so their
  layouts do not change. The derivative was laid out again with the fix: its cluster's
  check found the fault after the repair and none after the second route.

* ``check-views`` of release 1.2 failed on the integration notes' pin tables: the new run
  had placed the top's pins by the pin placer, away from release 1.2's places. Both levels
  of release 1.2 now place every pin from release 1.2's pin tables, as the 140 MHz grade
  does (65c47a4), and the floorplans report 239 and 328 pins placed as in the tables.

* The ``levels`` check of ``rxe_top`` and ``rxe_top-140`` failed only because their
  cluster's report said FAIL (the crossing above).

Every other sign-off check of every level passed. Of the project checks that ran, only
release 1.2's views check failed, on the pin tables above. The derivative's run was stopped
after its cluster, when the route fix came, and release 2.0's and 4.0's scripts were stopped
when their clean runs of r41 started.

Global route at the start of detailed routing
---------------------------------------------

The flows start detailed routing from the global route whatever it leaves over capacity.
The figures are the final congestion report's total, in tracks over the adjusted capacity,
before (the same make targets at commit f3e4065, laid out again for this record) and after
the changes. Each overflow that is not in the earlier open items was not listed before.

=======================  ===================  ===================
level                    before (f3e4065)     after (run r41)
=======================  ===================  ===================
release 1.2, cluster     1,948                1,270
release 1.2, top         7 to 9 (release 1.2  16
                         runs, r24)
release 2.0, cluster     1,952                1,566
release 2.0, top         134                  13
release 3.0, cluster     495                  660
release 3.0, top         710                  10
release 4.0, cluster     0                    0
release 4.0, top         8                    25
=======================  ===================  ===================


In every case the detailed router finished with no violation. Release 1.2's cluster reports
every such edge with free tracks left (GRT-9010), and its tightest area at 100% of what
detailed routing can fill. The derivative's top overflows where the reorder buffer's
contexts run into the east column; its count moves with every small change of the netlist
(319 before the derivative's cluster was routed again for the fault above, 10 after). The
before figures of release 2.0 and of release 1.2's cluster, and of the derivative's top,
were never in the open items.

Records
-------

The runs renewed ``runs/signoff.csv`` for ``rxe_cluster-140``, ``rxe_top-140`` and
``rxe_cluster-lp`` (debac76) and, after the pin fix, the clean runs of r41 renewed release
1.2's and the derivative's rows. Figures of the runs:

=================  ================  ================  ===========  ========================
level              setup (ns)        hold (ns)         power (mW)   verdict
=================  ================  ================  ===========  ========================
rxe_cluster-140    +0.294            +0.040            67.63        crossings failed (fixed)
rxe_top-140        +0.301            +0.046            282.70       levels failed
rxe_cluster-lp     +0.692            +0.012            48.37        SIGNOFF PASS
rxe_top-lp         +0.935            +0.034            203.41       SIGNOFF PASS
=================  ================  ================  ===========  ========================

The same figures came back in r41's clean runs of releases 2.0 and 4.0, whose record checks
compared them.
