r39: CI takes release 4.0's cluster
===================================

CI now takes release 4.0's cluster as far as the derivative's: the cluster's sign-off
bench, coverage and mutants, the cluster placed with the placed-design checks and their bad
input, the floorplan check on the placed database beside the routed one, equivalence of
the placed netlist, and the early sign-off of the placed cluster and of the top synthesized
against the routed cluster's views. That is 9 steps more, 33 in all. Two steps that left
most of their threads idle now use them. No layout changed.

Other layout runs shared the machine throughout, with a load average of 14 to 30 on its
15 cores, so every time here reads high, against r37's and against each other. The CPU
seconds, which the load moves less, are given where they were measured.

Runs
----

=========  ==================================================  ==============  ==============
commit     run                                                 time            result
=========  ==================================================  ==============  ==============
47a4bb6    CI (``.ci/run``, empty HOME, ``THREADS=8``),        832 s, stopped  2 passed
           to compare with                                     after two steps
032b3f6    CI (``.ci/run``, empty HOME, ``THREADS=8``),        52 min 53 s     33 passed,
           load average 24 on the whole                                        0 failed
=========  ==================================================  ==============  ==============

Steps
-----

Seconds of each step, and the CPU seconds of those that took 10 s or more (the counter was
read every 2 s). r37 ran at 3a3a3fa, before the bench gained ``ring_read_order``, and its
load was not recorded. The 47a4bb6 column is the same CI run at the commit before these
changes, stopped after two steps so that the machine was free for the rest. In r37
``route_lp_cluster`` took the cluster from synthesis; here ``place_lp_cluster`` does that
part.

============================  =========  =========  =========  =========
step                          r37        47a4bb6    032b3f6    CPU s
============================  =========  =========  =========  =========
bench_lp_top                  201        405        528        2349
bench_lp_cluster                                    408        1844
ports_lp                      165        427        260        950
ports_lp_bad                  181                   417        2081
place_lp_cluster                                    15         23
placed_checks_lp                                    3
placed_checks_lp_bad                                2
floorplan_check_lp                                  2
floorplan_check_lp_bad        1                     3
equivalence_lp                                      5
early_lp_cluster                                    33         92
route_lp_cluster              28                    62         140
floorplan_check_lp_final      1                     2
views_lp_cluster                                    19         28
early_lp_top                                        45         123
capture_lp                    14                    38         43
capture_lp_bad                175                   92         448
bench_s64_top                 247                   523        2021
bench_s64_cluster             268                   476        1898
split_write_s64               8                     15         18
split_write_s64_bad           4                     8
crossing_nets                 1                     4
place_s64_cluster             9                     18         29
placed_checks_s64             2                     4
placed_checks_s64_bad         1                     2
floorplan_check_s64           1                     2
floorplan_check_s64_bad       1                     2
equivalence_s64               4                     6
early_s64_cluster             18                    37         119
views_s64_cluster             40                    95         211
early_s64_top                 17                    33         103
bist_probe                    4                     8
bist_probe_bad                5                     5
whole run                     1397                  3173       12565
============================  =========  =========  =========  =========

Threads that sat idle
---------------------

``ports_lp`` spent most of its time building its two copies' benches, each on one thread
while six of the eight jobs waited: 333 s of its 427 s at 47a4bb6. Each copy now builds
with its share of the jobs, four threads for the two copies of ``ports_lp`` and two for the
four of ``ports_lp_bad``. ``ports_lp`` alone then took 255 s (builds of 208 s), and 260 s in
the run above, with the same 36 runs, ports and start record. ``ports_lp_bad`` has no time
at 47a4bb6 to set against its 417 s here, taken at a load average of 30.

``capture_lp_bad`` ran its 13 stuck copies one after another, each a simulation of about
29 s on one core whatever thread count it was given (29 s at four threads, 30 s at one),
so about 377 s in all. Each copy is now a target of its own, and CI runs them side by side
at one thread each: 69 s alone and 92 s in the run above, with all 13 refused as before.
``make signoff`` still runs them in turn.

Whole run
---------

52 min 53 s and 12,565 CPU seconds, at a load average of 24 over the run, cannot be set
against r37's 23 min 17 s. The sign-off benches, which take most of the run, took 1.8 to
2.6 times their r37 times here; were the whole run to scale the same, it would take about
20 to 29 minutes alone. That is an estimate, not a measurement: CI has not been timed on a
machine of its own since it gained these steps.

Groups side by side
-------------------

Release 4.0's and the derivative's checks as two groups side by side, with half the
threads each, were tried on the two longest steps first: release 4.0's cluster bench took
636 s at four threads beside the top's bench, against 321 s alone at eight, and the top's
bench had not finished after 13 minutes, when it was stopped, against 405 s alone. The load
average was higher then (25, against 14 and 20), but not by enough to hide a gain. The
sign-off benches keep their threads busy, so halving them doubles their time, and CI keeps
its steps in turn.

Not shared
----------

* ``ports_lp_bad`` builds and runs release 1.2's reference copy again, as ``ports_lp`` has
  just done. Reusing it would save one of its four builds and a quarter of its runs, but
  the two targets would then share a folder and could not run at once.
* Both sign-off benches of a release run the same twelve bench runs of the whole top, each
  configuration for its own coverage and mutants.
