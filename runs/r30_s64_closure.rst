r30: the derivative to sign-off
===============================

Both levels of the derivative built from the final RTL (commit ff51396 and the flow changes
after it) by ``make s64``, each build two to three minutes from RTL to GDS, then judged by
sign-off and the project's checks. The full sign-off runs took about 14 minutes for the
cluster and 20 for the top.

Cluster
-------

=================================================  ==============  ==================
build                                              sign-off        setup, hold (ns)
=================================================  ==============  ==================
first full run                                     FAIL: sdc,      +0.454, +0.032
                                                   record
route hold margin 0.08 ns, wake budget 35.8 ns     PASS (record    +0.455, +0.107
                                                   written)
=================================================  ==============  ==================

* ``sdc`` failed on ``wake``'s output budget, which the configuration had taken from the
  140 MHz grade (36.4 ns, half a 7.142 ns period short of the ring period). At 8.333 ns it
  is release 1.2's 35.8 ns.
* The worst hold was +0.032 ns at the fast corner, into the class map's A_DIN from the
  access register, where the flow had read +0.054 ns. The route stage's hold margin went
  from 0.05 to 0.08 ns for the derivative, and the same path then read +0.107 ns.
* The staging registers into the tables' A_DIN (design review, W3) came out at +0.329 ns
  at the slow corner and +0.119 ns at the fast corner after hold repair, by sign-off's
  parasitics of the final cluster.

Top
---

* The first timing run failed ``electrical``: a scan link of 950 um between the boundary
  registers of clusters 3 and 2 (``g_boundary[3].u_boundary.verdict_context[42]`` Q) drove
  315.5 fF against 300 fF. The flow had read 280 fF and passed it, and its route stage's
  capacitance margin of 15% had not reached it. The ECO stage now judges limits on its
  extraction with the capacitance scaled by 1.12, as sign-off scales it at the slow corner,
  and puts a buffer halfway between such a driver and its loads (the router's own repair,
  working on the global-route estimate, had left it). The pin then read under its limit.
* The first full run passed every check but ``levels``, which read the cluster's failing
  run, and ``record``, which had no row yet. Setup +0.894 ns, hold +0.054 ns, 295.89 mW.
* On the rebuilt cluster, the full run with ``--record`` passed all 30 checks: setup
  +0.923 ns, hold +0.052 ns, 296.11 mW. Both levels' rows are in ``runs/signoff.csv``.

Project checks
--------------

Every project check passed on the final databases with its bad input refused (figures in
run r31). Two intermediate builds had failed checks that a rebuild cleared: five unloaded
``rebuffer`` inverters in each cluster whose output nets had no wires, which failed flat
timing and clock skew, and a views check at -0.258 ns of pessimism on the cluster's ring
pins against -0.25 ns. The final build has no unloaded buffer, and the views check reads
-0.241 ns there, 9 ps inside its limit.

Unchecked or thin
-----------------

* Cluster hold at the fast corner is +0.107 ns, flat hold across both levels +0.055 ns.
* The view pessimism on the ring pins is 9 ps inside its limit.
* The cluster's global route starts detailed routing with 495 tracks over (run r29).
