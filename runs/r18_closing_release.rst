r18: closing and release run
============================

One ``make signoff SIGNOFF_JOBS=12 THREADS=4`` in a clean clone of commit 5389b03, with
an empty build folder: both levels from the RTL to GDS at the pinned layout thread
counts, the sign-off command at each level (cluster first), then every project check
on the final data with its bad input, and the hand-off views with their check. The same
run serves as the closing run of the sign-off work and as the release run of 1.0.

The first attempt, at commit 72de3ed, stopped after a minute: the top's synthesis hash
read the cluster's views before a clean build had made them. The rules now make the
views first (commit 5389b03), and nothing else changed between the two.

Reproduction
------------

The runs recorded in ``runs/signoff.csv`` (commit 72de3ed) were made on the working
build folder. The clean build gave the same databases:

========================================  ==========================
file                                      against the working build
========================================  ==========================
``build/cluster/1_synth.v``               identical
``build/cluster/7_route.def``             identical
``build/cluster/rxe_cluster_fast.lib``    identical
``build/rxe_top/1_synth.v``               identical
``build/rxe_top/9_fill.def``              identical
GDS of both levels                        differ in the file's date only
========================================  ==========================

Sign-off's record check passed at both levels (27 of 27 items each).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of both runs are in ``runs/excerpts``.

==================================  ====================  ====================
figure                              ``rxe_cluster``       ``rxe_top``
==================================  ====================  ====================
setup slack, slow corner            +0.762 ns             +0.754 ns
hold slack, fast corner             +0.021 ns             +0.063 ns
full-load power, typical corner     57.9 mW               241.8 mW
IR drop VDD / VSS                   0.028% / 0.041%       0.444% / 0.407%
synthesized cells                   13,376                23,940
die                                 700.00 x 1,905.12 um  3,385.44 x 2,256.66 um
==================================  ====================  ====================

Full-load IR maps
-----------------

Static drop at full-load power (typical corner) from sign-off's analysis in this run,
blue for none to red for the worst drop of each map.

.. figure:: pictures/rxe_top_ir_vdd.png
   :width: 300

   ``rxe_top`` VDD, r18: worst 5.33 mV (0.444%), fed at the 15 tap points.

.. figure:: pictures/rxe_top_ir_vss.png
   :width: 300

   ``rxe_top`` VSS, r18: worst 4.88 mV (0.407%).

.. figure:: pictures/rxe_cluster_ir_vdd.png
   :width: 150

   ``rxe_cluster`` VDD, r18: worst 0.34 mV (0.028%), fed at its TopMetal1 pins.

.. figure:: pictures/rxe_cluster_ir_vss.png
   :width: 150

   ``rxe_cluster`` VSS, r18: worst 0.49 mV (0.041%).

At 1.25 times full load the two levels add to 7.09 mV (0.591%) on VDD and 6.72 mV
(0.560%) on VSS, against 24 mV (2%) per rail, which leaves 16.91 mV and 17.28 mV to the
chip's grid (Integration notes, Supply).

Project checks
--------------

=======================================  ==========================================================
check                                    result
=======================================  ==========================================================
``check-netsim-cluster``                 2 chains of 1,700 and 1,699 flops shift intact; 7 of 7
                                         control outputs known after reset; BIST passes in 5,128
                                         cycles
``check-netsim-top``                     8 chains of 2,286 to 2,293 flops; 6 of 6 outputs known;
                                         BIST passes on all 20 macros in 5,131 cycles
``targets``                              utilization 53.0%, aspect 1.500:1, channels 29.60 um,
                                         keep-out 4.01%, pins on their edges
``power-states``                         idle 5.7% of full-load cell power (4.52 of 78.79 mW),
                                         one busy 26.6% of full load (58.03 of 218.04 mW), typical
                                         corner; 99.42% of the top's and 99.99% of the clusters'
                                         pins annotated
``flat-timing``                          setup +0.764 ns (slow), hold +0.023 ns (fast); ring paths
                                         in scan_shift timed clk to clk, hold +0.523 ns worst
``clock-skew``                           port registers within 0.139 ns (slow) and 0.069 ns (fast)
                                         of their mean, limit 0.3 ns
each check's bad input                   refused
``views``, ``check-views``               38 views written; 153 items pass (read-back, pins and arcs,
                                         the outline, agreement with flat timing within +0.003 ns
                                         and -0.097 ns at the cluster pins); the three damaged
                                         copies refused
=======================================  ==========================================================

Load-state power by instance at the typical corner, from ``make power-states``
(SRAM figures rest on the kit's Liberty alone):

.. code-block:: text

   corner  state      instance        cells     SRAMs*     total*  (mW)
   typ     workload   rxe_top         8.554      0.000      8.554
   typ     workload   u_cluster0     17.576     34.812     52.388
   typ     workload   u_cluster1     17.551     34.812     52.363
   typ     workload   u_cluster2     17.553     34.811     52.364
   typ     workload   u_cluster3     17.556     34.812     52.368
   typ     workload   all            78.790    139.247    218.037
   typ     one_busy   rxe_top         4.365      0.000      4.365
   typ     one_busy   u_cluster0     17.620     34.808     52.428
   typ     one_busy   u_cluster1      0.410      0.002      0.412
   typ     one_busy   u_cluster2      0.411      0.002      0.412
   typ     one_busy   u_cluster3      0.410      0.002      0.412
   typ     one_busy   all            23.216     34.813     58.029
   typ     idle       rxe_top         2.910      0.000      2.910
   typ     idle       u_cluster0      0.403      0.002      0.405
   typ     idle       u_cluster1      0.403      0.002      0.405
   typ     idle       u_cluster2      0.403      0.002      0.405
   typ     idle       u_cluster3      0.403      0.002      0.405
   typ     idle       all             4.522      0.007      4.529


Run time
--------

The run took 4,038 s (67 minutes) on the 15 cores of this machine, with sign-off at
twelve jobs: both levels to GDS in 4 minutes (18:54:51 to 18:58:52), the cluster's
sign-off in 22 minutes (to 19:20:34), the top's in 21 (to 19:41:50), and the project
checks, their bad inputs and the views in 21. Runs of other work shared the machine
for part of that time.

Not covered
-----------

* The top's DRC in this run is the kit's main deck, the setting for a design of over
  10,000 cells. The extra rules ran once in a run of their own, ``signoff run --only drc``
  with a copy of the configuration that sets ``extra_rules = true``, on the GDS of the
  working build, streamed from the same routed DEF::

     PASS  drc          3 of 3 items passed, 7442 s
     deck pass ran 862 KLayout rules
* Density rules were not run, since the layout has no metal fill.
