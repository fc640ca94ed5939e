r36: split table writes under load
==================================

The derivative writes a table entry as four 16-bit words. The north end sends words 0 to 2
to the target lane's staging register, word 3 stays on the word bus, and the lane writes all
64 bits to its macro in its table cycle. The interface document (Rothesay-RXE interface,
Ring in release 3.0) promises that a byte scanned at the same time as a write to the entry
it reads uses either the old or the new entry whole. ``tear_free`` checks this with one-byte
segments, so it sees a write that lands in two parts only when a byte reads the entry
between them. The mutant ``table_word3_alone`` writes word 3 in the table cycle and words 0
to 2 in the macro's next free cycle, which under ``tear_free``'s light load mostly follows
at once. The sign-off bench caught it only where a byte happened to fall into that window
(run r32). The whole-write checker catches it on every write, but it watches the macro pins,
so it runs in ``make s64-mutants`` alone.

The new test
------------

``tear_free_under_load`` makes the window certain. One cluster at a time is enabled, and
both ports send 48-byte segments of one letter from a fixed context. Both flows of the
cluster then have a byte in every turn, so each lane reads its table in every cycle, and
every byte reads the rewritten entry of its group. While this traffic runs, one entry in each
group is rewritten four times, alternately with two versions, by broadcast writes at
RING_SPACING. A write that leaves part of the entry for a free cycle finds none until the
traffic stops, and the next byte of either flow reads the part-written entry. The writes
start 200 to 295 cycles after the traffic, drawn for each cluster, which moves them to
another phase of the segments with each seed.

The two versions of each group's entry are drawn so that a mixture shows at the ports:

============================  ========================  ==========================
field                         first version             second version
============================  ========================  ==========================
default (word 1)              escape state              entry's own state
alternative (word 1)          entry's own state         escape state
mask (words 1 and 2)          0                         0
value (word 2)                0, so the guard holds     1 to 255, so it fails
rule (words 2 and 3)          drawn                     drawn
report (word 3)               0                         1
set, clear (word 0)           drawn                     drawn
============================  ========================  ==========================

Whole versions keep every byte on the entry. A byte that reads the guard of one version with
the next states of the other goes to the escape state, whose entry holds it there, and no
whole version reaches it. A byte that reads the second version's word 3 with the first's
words 1 and 2 reports a rule that neither version gives, and since the first version never
reports, that byte gives the segment's rule wherever the write falls.

The bench computes for each group every outcome (verdict byte, state and flags) that some
sequence of whole versions gives over a 48-byte segment, and fails a verdict outside that set.
Before the traffic starts it checks, for each group, that every mixture the test is built to
show gives an outcome outside the set when a single byte at any of the 48 positions reads it,
with the old version before it and the new after. These are 18 of the 28 mixtures (14 word
patterns in each direction): the 16 whose words 1 and 2 come from different versions, and,
where the second version replaces the first, the 2 that join the second's word 3 to the
first's words 1 and 2. The test also fails when the cluster scanned less than 0.9 bytes a
cycle over the writes (least-squares slope of released bytes against time), when no verdict
of a group read both versions, and when any cluster's entry does not read back as the last
version written.

The test runs in the sign-off bench's run ``+test=gated_latency,tear_free,tear_free_under_load
+seed=10`` at both levels, and in ``make s64-mutants``.

Results
-------

``make s64-split-write`` runs ``table_word3_alone`` alone against ``tear_free_under_load``
alone, without the whole-write checker, with seeds 1 to 5, and fails if the unmutated copy
fails or the mutant survives with any seed. ``make s64-split-write-bad`` puts ``states_64``
in its place, which rewrites nothing under load, and must see the mutant survive.

====  ==========  ===========================  ========================  ====================
seed  unmutated   rate by cluster, 0 to 3      verdicts that read both   ``table_word3_alone``
                  (bytes a cycle)              versions, groups 0 to 3
====  ==========  ===========================  ========================  ====================
1     BENCH PASS  0.974, 0.977, 0.975, 0.977   32, 32, 30, 31            caught at cycle 922
2     BENCH PASS  0.973, 0.976, 0.978, 0.977   31, 32, 32, 30            caught at cycle 924
3     BENCH PASS  0.975, 0.974, 0.976, 0.975   31, 32, 32, 32            caught at cycle 828
4     BENCH PASS  0.976, 0.974, 0.975, 0.973   32, 32, 32, 30            caught at cycle 926
5     BENCH PASS  0.973, 0.976, 0.976, 0.975   31, 32, 29, 32            caught at cycle 924
====  ==========  ===========================  ========================  ====================

Each mutant run stopped at the bench's limit of 50 errors. Seed 1's first::

  tear_free_under_load: ERROR cycle 922 (7688.1 ns): group 0: verdict byte 9a, state 41, flags 28, which no sequence of whole entries gives (the first alone gives 00 41 2e, the second 99 41 a9)

The verdict byte 9a is a hit with rule 1a, where the second version reports 19: the upper
rule bits of the second version with the lower ones of the first. A sweep of seeds 1 to 30
in the simulator, outside make, gave the same: every unmutated run passed, at 0.960 to 0.979
bytes a cycle, and every mutant run failed.

=====================================  =======  ==============================================
run                                    time     result
=====================================  =======  ==============================================
``make s64-split-write``               7 s      caught with seeds 1 to 5, unmutated passes
``make s64-split-write-bad``           3 s      ``table_word3_alone: survived``, refused as it
                                                must
``make s64-mutants``                   97 s     30 of 30 caught, unmutated passes;
                                                ``table_word3_alone`` caught by
                                                ``table_address_table_packets``,
                                                ``states_64``,
                                                ``tear_free_tear_free_under_load``
``make s64-mutants-bad``               29 s     21 of 30 caught, 9 survived, refused as it must
=====================================  =======  ==============================================

Sign-off
--------

Each check ran alone with ``-j 4`` and its own ``--out`` folder, on the sources of this commit
applied in ``build/s64/src``.

=======  ========  ====================================  =====  ========================================
level    check     ``--out`` under ``build/``            time   verdict lines
=======  ========  ====================================  =====  ========================================
cluster  bench     ``signoff_split/cluster_bench``       39 s   ``PASS bench 16 of 16 items passed``;
                                                                ``SIGNOFF PARTIAL rxe_cluster-s64``
cluster  design    ``signoff_split/cluster_design``      1 s    ``PASS design 14 of 14 items passed``;
                                                                ``SIGNOFF PARTIAL rxe_cluster-s64``
cluster  coverage  ``signoff_split/cluster_coverage``    77 s   ``PASS coverage 3 of 3 items passed``
                                                                (lines 99.819%, branches 99.559%);
                                                                ``SIGNOFF PARTIAL rxe_cluster-s64``
cluster  mutants   ``signoff_split/cluster_mutants``     205 s  ``PASS mutants 2 of 2 items passed``
                                                                (30 of 30, control 19 of 20);
                                                                ``SIGNOFF PARTIAL rxe_cluster-s64``
top      bench     ``signoff_split/top_bench``           50 s   ``PASS bench 16 of 16 items passed``;
                                                                ``SIGNOFF PARTIAL rxe_top-s64``
top      design    ``signoff_split/top_design``          2 s    ``PASS design 14 of 14 items passed``;
                                                                ``SIGNOFF PARTIAL rxe_top-s64``
top      coverage  ``signoff_split/top_coverage``        42 s   ``PASS coverage 3 of 3 items passed``
                                                                (lines 99.892%, branches 99.492%);
                                                                ``SIGNOFF PARTIAL rxe_top-s64``
top      mutants   ``signoff_split/top_mutants``         265 s  ``PASS mutants 2 of 2 items passed``
                                                                (29 of 30, control 19 of 20);
                                                                ``SIGNOFF PARTIAL rxe_top-s64``
=======  ========  ====================================  =====  ========================================

Times are wall-clock times of the whole command. PARTIAL is the verdict of every run that
``--only`` narrows.

The new test adds 0.26 s to its run (0.69 s against 0.43 s in the simulator outside
sign-off). Excerpts: ``runs/excerpts/r36_split_write.txt``.

``make s64`` rebuilt both levels from synthesis after the change, with the derivative's
source, cluster and top folders removed first (2 min 4 s, exit 0). The routed DEFs are those
of run r31: cluster ``7_route.def`` ``1b4cfb34``, top ``9_fill.def`` ``080ec8f2``. The same
build before the change (2 min 43 s) gave the same two.

Failed on the way
-----------------

* The simulator's parser refused ``use`` and ``before`` as argument names, both keywords of
  SystemVerilog.
* The first rate figure, released bytes over the time from the first verdict to the last,
  read 1.052 bytes a cycle, more than a cluster can scan: the two flows' verdicts leave in
  pairs. The least-squares slope replaced it.
* With a fixed start the writes fell at the same phase of the segments with every seed, and
  the verdict counts of seeds 1 to 5 and 10 were equal. The start is now drawn.
* The first draft also asked for a verdict from the second version alone in each group. Such
  a verdict needs a whole segment between two writes of the group, which the spacing of the
  writes does not ensure, so that check was dropped before any run failed on it.

Each of the test's own checks was seen to fail once on a bad copy of the test (seed 10):

======================================  ====================================================
bad copy                                result
======================================  ====================================================
one port, one segment at a time         ``cluster 0 scanned 0.408 bytes a cycle while its
                                        tables were rewritten, less than 0.90``
first version reports too               ``group 0: no two versions of the entry found whose
                                        mixtures show (16 of 18)``
writes before the traffic starts        0.000 bytes a cycle, and ``group 0: no verdict read
                                        both versions, so no write fell inside a segment``
======================================  ====================================================

On the one-port copy the mutant was still caught, by writes whose table cycle fell in the
idle flow's turn. That is chance, which the rate check rules out.

Unchecked
---------

* 10 of the 28 mixtures are not shown by this test: a split of word 0 alone, and the first
  version's word 3 written apart from the second's words. Such a byte changes only the flags
  or drops a report that an earlier byte of the segment made, so a sequence of whole versions
  can give the same verdict. ``tear_free`` shows all 14 mixtures of its one-byte segments, but
  only when a byte falls into the window.
* A split made of two whole writes, the first with stale words, does not use the bit mask, so
  the whole-write checker misses it. This test should see it as it sees any mixture, but no
  mutant of that kind was run.
* Sign-off's ``gatesim``, the full runs at both levels and the top's ``levels`` check were not
  run with the new test.
* ``make s64-split-write`` runs the top's bench. The cluster's sign-off bench is the same
  bench with the same run.
