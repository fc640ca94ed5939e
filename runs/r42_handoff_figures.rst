r42: hand-off figures, equivalence bad input and CI time
=========================================================

No layout changed in this run. The integration notes now give every product's clock
insertion delays, drops and full-load power from the layouts of run r41, the package's
comment on SEGMENT_BYTES uses the interface's words, equivalence has a bad input, and CI
leaves the derivative's mutants to its sign-off target. Release 4.0's ``make signoff`` ran
whole for the first time since it gained the survivors built from RTL.

Figures for the integration notes
---------------------------------

Every figure was read from r41's reports, views and final databases, with no new layout:

* insertion delays from the top's func Liberty views at the slow and fast corners, the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and ``ring_clk`` for a
  rising edge at zero transition;
* drops from sign-off's ir check of each level (``drop/VDD``, ``drop/VSS``), the block's
  drop at 1.25 x as 1.25 times the sum of top and cluster, and the chip grid's share as 2%
  less that;
* full-load power from sign-off's power check;
* spare island boxes from the final DEFs with the cells' LEF sizes, and release 1.2's views
  check figures from its ``check-views`` log and flat timing tables.

A second reading checked each figure against these sources and found no difference. It
pointed out a claim about the 140 MHz grade's latest registers that the sources did not
show, which was taken out, and run r34 figures in the specification that needed their run
named.

===========  =================  ==================  ===========================
product      block at 1.25 x,   left to the chip's  full load, cluster / block
             VDD / VSS          grid, VDD / VSS
===========  =================  ==================  ===========================
1.2          0.614% / 0.550%    1.386% / 1.450%     57.75 / 241.3 mW
2.0          0.699% / 0.655%    1.301% / 1.345%     67.63 / 282.7 mW
3.0          0.664% / 0.726%    1.336% / 1.274%     71.49 / 297.6 mW
4.0          0.556% / 0.576%    1.444% / 1.424%     48.37 / 203.4 mW
===========  =================  ==================  ===========================

Layouts and netlists at the new commits
---------------------------------------

The SEGMENT_BYTES comment is the only RTL change. Synthesis of release 1.2's cluster and top
after it gave netlists byte for byte as before, and the derivative's and the low-power
build's source patches still apply. In clean clones, ``make layout-1.2 grade s64`` of d844eb1
(17 min 27 s at six threads) gave routed DEFs and GDS of both levels of releases 1.2, 2.0 and
3.0 byte for byte as r41's, and release 4.0's ``make signoff`` of 1db4ba9 did the same for
release 4.0. The integration notes' figures therefore hold at these commits.

Release 4.0's make signoff, whole
---------------------------------

``make signoff`` of 1db4ba9 in a clean clone, eight jobs, alone on the machine but for the CI
run below in its second half: exit 2 after 7,482 s (2 h 5 min). Sign-off gave SIGNOFF PASS
rxe_cluster-lp (30 passed) and rxe_top-lp (31 passed), with every figure in both reports as
r41's. Three project checks failed, as in r41 and listed in ``signoff/pending``:

* ``flat-timing``: hold -0.029 ns at the slow corner and -0.006 ns at the fast corner in func
  and mbist, -0.007 ns in scan shift at the fast corner;
* ``check-netsim-cluster-bad`` and ``capture-survivors``: the gate bad inputs are refused with
  chains lost, but no gate is named.

Every other step passed, among them the four that had not ended in r41:

=============================  ==============================================================
step                           result
=============================  ==============================================================
``power-before-1.2``           release 1.2's layout at 57.75 / 241.34 mW (sign-off's power
                               check alone, at ``build/lp_before``)
power tables by group          cluster 57.749 -> 48.375 mW (-9.374), groups equal to sign-off's
                               split; top 241.34 -> 203.41 mW with the clusters counted; both
                               bad inputs refused
``holding-registers``          2,815 holding flops in release 1.2's cluster, 672 left ungated
                               in release 4.0's (2,143 behind 56 gates); bad input refused
``holding-saving``             expected saving 10.38 to 11.65 mW
``capture-survivors-built``    8 of 8 survivors built from their RTL refused; with the
                               unmutated netlist in their place 0 of 8, as it must
=============================  ==============================================================

The measured saving, 9.37 mW, is below the estimate's least figure of 10.38 mW. In run r34
it was 10.79 mW against 10.4 to 11.7. The word store, segment contexts, verdict and access
registers save as before, but the clock tree of release 4.0's cluster draws 4.90 mW against
3.62 mW in r34, and it accounts for nearly all of the cluster's 1.25 mW rise since then
(47.12 -> 48.37 mW). The cause was not traced. The cluster still meets its goal of 51.8 mW.

The excerpt (``excerpts/r42_release_4_0.txt``, written by ``scripts/runs/excerpt.py``) leaves
one bad-input line unmarked: ``scan_shift rxe_cluster: 2 chains,  flops, 2 lost ... FAIL`` near
its end is the scan shift check on the survivor copy ``word_test_enable_tied_low`` built from
RTL, which must fail there.

Equivalence bad input
---------------------

``make equiv-cluster-bad`` makes the first connected ``sg13g2_nand2_1`` of the placed cluster
outside the spare islands a ``sg13g2_nor2_1`` and passes only when the equivalence check
proves the netlist different from the RTL:

=======  ===========================  ===========================  ==============
product  edited instance              verdict                      time
=======  ===========================  ===========================  ==============
4.0      ``_05481_`` (BIST address)   not equivalent, instance     9 s in CI
                                      named as the suspect
3.0      ``_10441_``                  not equivalent               9 s in CI
=======  ===========================  ===========================  ==============

With an identity edit (a NAND left a NAND) the target failed with "the bad netlist passed".

CI
--

CI in a fresh clone with an empty HOME, ``THREADS=8``:

=======  =====  ===================  ========  =====================================
commit   steps  load                 time      note
=======  =====  ===================  ========  =====================================
3c75919  33/33  alone                2,397 s   the derivative's steps 916 s
d844eb1  35/35  beside make signoff  1,861 s   load average near 9
d844eb1  35/35  alone                2,152 s   36 min, over the 20-minute aim
=======  =====  ===================  ========  =====================================

At 3c75919 the four sign-off bench steps took 1,563 s and the port records with their bad
input 449 s, mostly in mutant runs. The derivative's two bench steps now leave its mutants
to ``make signoff-3.0``, which runs them with the rest of sign-off (916 s -> 265 s), and the
two equivalence bad inputs add 18 s. Alone on the machine CI of d844eb1 still took 2,152 s:
the steps that did not change ran slower than at 3c75919 (release 4.0's top bench 484 s
against 383 s, its port records' bad input 296 s against 242 s), which was not traced. CI's
time stays open, at nearly twice the 20-minute aim.

What was not checked
--------------------

* The layouts were not signed off again for releases 1.2, 2.0 and 3.0. Their DEFs and GDS
  are r41's byte for byte, so r41's results stand for them.
* The clock tree's rise in release 4.0's cluster since r34, above, was not traced.
