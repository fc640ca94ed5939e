r31: release 3.0, the 64-state derivative, with releases 2.0 and 1.2 at the same commit
=======================================================================================

Commit c477781, cloned three times into empty folders, each with ``build/`` a link to an
empty cache folder, and run side by side with ``THREADS=5``. ``make signoff`` applied the
release 1.2 and derivative patches, built both levels of the derivative from its RTL to
GDS, ran the sign-off command at both levels and every project check of the derivative with
its bad input, and wrote the hand-off views with their check; it exited 0 after 52 min 11 s.
``make signoff-2.0`` did the same for the 140 MHz grade (45 min 44 s, exit 0) and
``make signoff-1.2`` for release 1.2 (42 min 59 s, exit 0).

The clean clones have no lock folder beside them, so sign-off's ``lock`` check had nothing
to compare and counted as not applicable in all six runs; ``signoff lock`` in the working
checkout, which has it, passes (6 locked files, none missing or changed). Each level's
other checks all passed, ``record`` among them.

=============================  ===============================  ===========================
item                           derivative (release 3.0)         releases 2.0 and 1.2
=============================  ===============================  ===========================
sign-off, cluster              SIGNOFF PASS, 29 checks          SIGNOFF PASS, 29 checks each
sign-off, top                  SIGNOFF PASS, 30 checks          2.0: 30 checks; 1.2: 31
                               (levels, record)                 (frozen)
setup, slow; hold, fast        cluster +0.455, +0.107 ns;       as r28 and r24
                               top +0.923, +0.052 ns
power (sign-off, full load)    296.11 mW (cluster 71.27)        as r28 and r24
IR drop, full load             top VDD 0.492%, VSS 0.505%;      as r28 and r24
                               cluster 0.048%, 0.064%
timing across both levels      +0.456 ns setup, +0.055 ns hold  2.0: +0.159, +0.055 ns
port register skew             0.281 ns slow, 0.109 ns fast     2.0: 0.223, 0.118 ns
capture lag per lane           0.519 to 0.583 ns slow,          2.0: 0.663 to 0.721 ns,
                               0.212 to 0.235 ns fast           0.266 to 0.289 ns
load-state power, typical      idle 5.0% (4.29 of 85.54 mW),    2.0: 5.1%, 26.5%
                               one busy 26.2% (70.53 of
                               268.82 mW)
netlist scan, four-state,      pass; 8 chains of 2,472 to       pass
BIST                           2,479 flops, cluster 1,850 and
                               1,850; BIST done after 10,251
                               cycles at the top
scan chain descriptions        every chain's length and         pass
                               polarity equal to the shift
layout targets                 utilization 53.8%, aspect        as r28 and r24
                               1.500:1, channels 29.68 um,
                               keep-out 4.00%
views                          40 files, check and pin tables   pass
                               pass
bad inputs refused             25                               2.0: 25; 1.2: 27
=============================  ===============================  ===========================

The routed DEFs of all three products are byte-identical to those of the working builds:
the grade's and release 1.2's to r28's (cluster ``c5225b6e``, top ``ecd9f2ad``; release 1.2
cluster ``34f10332``, top ``c4e18639``), the derivative's to r30's (cluster ``1b4cfb34``, top
``080ec8f2``). Figures of releases 2.0 and 1.2 equal r28's.

Also on the derivative's databases (the working build, whose DEFs equal r31's):

* ``make latency``: 1,359 segments, worst 13 cycles against 13.
* ``make crossing-nets``: 233 nets between the lanes and the north end against 300;
  ``crossing-nets-bad`` refuses release 1.2's cluster at 518.
* ``make s64-mutants``: 29 of 29 mutants caught; ``s64-mutants-bad`` refuses with 9
  survivors.
* The kit's extra DRC rules, sign-off's drc with ``extra_rules = true`` on copies of the
  derivative's configurations (``--only drc``): 862 rules and no marker on the cluster in
  1,275 s (the SRAMs as black boxes), and 862 rules and no marker on the top in 3,716 s (the
  cluster as a black box).

Synthesis counts against release 1.2: the cluster has 13,756 cells (3,700 registers),
against 13,381 (3,399); the staging registers of the lanes (192), the read gather (51) and
unload (12) and the wider states and contexts moved it. The top has 25,196 cells (5,025
registers) against 24,242 (4,829); the verdict store's wider contexts (32 entries of four
more bits, 128 registers) moved most of it, and synthesis added 1,572 more buffers and ties.

Excerpts: ``runs/excerpts/r31_release_3_0.txt``, ``r31_release_2_0.txt`` and
``r31_release_1_2.txt``, written from the logs by ``scripts/runs/excerpt.py`` (the extra DRC lines
after it copied from their own runs' logs); lines printed
while a check read a bad input begin with ``[bad input]``.
