r28: release 2.0, the 140 MHz grade, and release 1.2 at the same commit
=======================================================================

Commit bb0e0f3, cloned twice into empty folders, each with ``build/`` a link to an empty
cache folder. In one clone ``make signoff SIGNOFF_JOBS=6`` built the release 1.0 top and
the release 1.1 ECO (whose netlist is the BIST check's bad input), applied the release 1.2
patches, built both levels of the grade from that RTL to GDS, ran the sign-off command at
both levels and every project check of the grade with its bad input, and wrote the
hand-off views with their check. It exited 0 after 44 min 53 s. In the other clone
``make signoff-1.2 SIGNOFF_JOBS=6`` rebuilt release 1.2 and signed it off with every
project check; it exited 0 after 43 min 41 s. Both ran side by side.

=====================================  ============================  ==========================
item                                   140 MHz grade                 release 1.2
=====================================  ============================  ==========================
sign-off, cluster                      SIGNOFF PASS, 30 checks       SIGNOFF PASS, 30 checks
                                       (record 27/27)
sign-off, top                          SIGNOFF PASS, 31 checks       SIGNOFF PASS, 32 checks
                                       (levels, record 27/27)        (frozen, record)
setup, slow; hold, fast                cluster +0.292, +0.062 ns;    as r24
                                       top +0.261, +0.040 ns
power, full load                       282.82 mW (cluster 67.69)     as r24
timing across both levels              +0.159 ns setup, +0.055 ns    passes
                                       hold
port register skew                     0.223 ns slow, 0.118 ns fast  passes
capture lag per lane                   0.663 to 0.721 ns slow,       (none)
                                       0.266 to 0.289 ns fast
load-state power, typical              idle 5.1%, one busy 26.5%     passes
netlist scan, four-state, BIST         pass, 8 chains of 2,300 to    pass
                                       2,304 flops
scan chain descriptions                every chain's length and      pass (chain 1 inverted)
                                       polarity equal to the shift
layout targets                         utilization 53.9%, aspect     pass
                                       1.500:1, channels 29.60 um,
                                       keep-out 4.01%
views                                  40 files, check passes        pass
bad inputs refused                     18                            19
=====================================  ============================  ==========================

Excerpts: ``runs/excerpts/r28_release_2_0.txt`` and ``runs/excerpts/r28_release_1_2.txt``.

Bad inputs in the excerpts
--------------------------

Seven lines of the grade's excerpt were printed by checks reading their bad inputs, not the
release's data, and stood among the results unmarked. They now begin with ``[bad input]``.
Each check prints its usual lines for a damaged copy and is refused on another line of the
same log, which the excerpt had left out:

=========================================  =====================================  ==========================================
line in the excerpt                        bad input                              refused on
=========================================  =====================================  ==========================================
flat setup slack func_fast 1.372 ns,       the cluster's fast SPEF without its    flat parasitics of u_cluster0 to
flat hold slack func_fast 0.007 ns         clock tree nets                        u_cluster3, 653 nets without wires
flat setup slack scan_shift_slow           the top's shift constraints with the   flat ring paths cluster to cluster,
14.743 ns                                  ring clock muxes cut                   102 checks untimed
rxe_cluster chain 0 described inverted     the cluster's description without one  chain 0: inverted at scan_out described,
(1 inversions)                             inversion of chain 0                   same shifted
rxe_cluster chain 1 described 1698 flops   the cluster's description without one  chain 1: 1698 flops described, 1699
                                           flop of chain 1                        shifted
rxe_top chain 1 described inverted         the top's description without one      chain 1: inverted at scan_out described,
(29 inversions)                            inversion of chain 1                   same shifted
rxe_top chain 0 described 2303 flops       the top's description without one      chain 0: 2303 flops described, 2304
                                           flop of chain 0                        shifted
=========================================  =====================================  ==========================================

The release's own lines for the same checks are those just above them in the excerpt: flat
timing at func_fast +1.584 ns setup and +0.055 ns hold, at scan_shift_slow +14.746 ns setup,
and every chain described as it shifted. No figure of this record comes from a bad-input
line. The release 1.2 excerpt holds no line of a bad input; its last line only counts the
bad inputs refused.

The kit's extra DRC rules
-------------------------

Sign-off's drc with ``extra_rules = true`` (copies of the grade's configurations, ``--only
drc``, which signs nothing off) ran once on each level's GDS of the main build, whose
routed DEFs are byte-identical to r28's: 862 rules and no marker on the cluster in 557 s,
the first time the extra rules ran inside the cluster (the SRAMs taken as black boxes), and
862 rules and no marker on the top in 1,480 s, the cluster taken as a black box.

After the run
-------------

CI on the release commit failed two steps on the grade's placed cluster: the spare cells
had no supply connections until global route, and the floorplan and placed-design checks
counted the tied-off spare flops as flops off the chains and without a clock. Commit
55ab953 connects the spares' supplies when they are placed and takes the spare flops
apart in both checks. A rebuild of the grade at that commit gave the same routed DEF at
both levels as r28, byte for byte, so r28's sign-off holds for it.

Not run
-------

- The extra DRC rules inside the SRAM macros (black boxes in sign-off).
- ``make mutant-ports`` on the grade for release 1.0's surviving mutants; the grade's one
  new survivor was run alone (``make mutant-ports-140``, same ports).
