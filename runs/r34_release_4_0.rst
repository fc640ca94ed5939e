r34: release 4.0, the low-power build, with releases 3.0, 2.0 and 1.2 rebuilt
==============================================================================

Two clean runs of ``make signoff`` and one CI run at each of two commits, each in a clone
with ``build/`` a link to an empty cache folder, at ``THREADS=6`` (CI at 8):

===========  ========================================  ===========  =============================
commit       run                                       time         result
===========  ========================================  ===========  =============================
7a534ae      ``make signoff`` (release 4.0)            53 min 5 s   exit 2: every step passed but
                                                                    ``power-groups-4.0`` (below)
7a534ae      ``make s64`` in a clone of its own        2 min 0 s    exit 0, DEFs as r31's
7a534ae      ``make grade`` in a clone of its own      2 min 12 s   exit 0, DEFs as r31's
7a534ae      CI (``.ci/run``, empty HOME)              20 min 17 s  20 passed, 2 failed (below)
dcdfad9      ``make signoff`` (release 4.0)            56 min 11 s  exit 0, every step passed
dcdfad9      CI (``.ci/run``, empty HOME)              20 min 11 s  22 passed, 0 failed
===========  ========================================  ===========  =============================

The figures below are those of the run at dcdfad9, and equal those of the run at 7a534ae:
the commits between them change only the derivative's bench and mutant run and the power
grouping script; the build's routed DEFs of both runs are byte-identical (cluster
``7_route`` ``2c14f3e1``, top ``9_fill`` ``1f42c195``), and so are their GDS files
(``a9e96080``, ``41a907f1``); and every figure of both sign-off reports is the same but the
simulation's run time.
The clones stand beside the lock folder, so sign-off's ``lock`` check compared the locked
files at both levels and passed.

Sign-off and the project's checks
---------------------------------

=============================  ==================================================================
item                           release 4.0 (r34)
=============================  ==================================================================
sign-off, cluster              SIGNOFF PASS ``rxe_cluster-lp``, 30 checks (not applicable:
                               frozen, rebuilt, levels, faults)
sign-off, top                  SIGNOFF PASS ``rxe_top-lp``, 31 checks (not applicable: frozen,
                               rebuilt, faults)
setup, slow; hold, fast        cluster +0.601, +0.044 ns; top +1.074, +0.055 ns
power (sign-off, full load)    cluster 47.119 mW (goal 51.8), top 198.721 mW (goal 217.8;
                               release 1.2 242.09 mW, -17.9%)
IR drop, full load             top VDD 0.3835%, VSS 0.3665%; cluster VDD 0.0329%, VSS 0.0373%;
                               both levels at 1.25 x: VDD 0.521%, VSS 0.505%
timing across both levels      setup +0.601 ns, hold +0.045 ns (every mode, slow and fast)
port register skew             0.200 ns slow, 0.091 ns fast (limit 0.3 ns from the mean)
load-state power, typical      idle 8.8% (4.09 of 46.63 mW), one busy 26.7% (49.63 of
                               185.88 mW, SRAMs estimated)
netlist scan shift             cluster 2 chains of 1,700 and 1,699 flops, 2,143 behind 56
                               gates; top 8 chains of 2,300 to 2,304, 16,806 behind 279 gates
four-state                     cluster 7 of 7 control outputs and 56 of 56 gates known after
                               reset; top 6 of 6 and 279 of 279
memory BIST, netlist           cluster done after 5,128 cycles, top after 5,131; a stuck bit
                               fails it; DISPATCH_ENABLE cleared by an ended and a stopped pass
capture through the gates      13 of 13 cases, 718 bits written, the other banks held; 13
                               stuck-enable copies refused; the 8 survivors' netlist copies
                               refused (7 by the capture check, 1 by the scan shift check)
layout targets                 utilization 53.2%, aspect 1.500:1, channels 29.76 um, keep-out
                               4.02% (south half, east column); pins on their edges
pin order                      every pin of both levels in release 1.2's order and on its edge
unloaded cells                 none in either final DEF
latency                        1,359 segments, worst 13 cycles (limit 13)
views                          38 files; read back; pessimism at the cluster pins -0.008 to
                               +0.006 ns; pin tables of the integration notes the same
scan chain descriptions        every chain's length and polarity equal to the shift
port records against 1.2       the same in all 36 runs, 3,195,618 edges; three wrong enables
                               refused
enable mutants                 17 of 25 caught by the bench, 8 listed with their cause; the
                               idle test alone refused
holding registers              2,814 in release 1.2's synthesized cluster, 671 in the build's
bad inputs refused             52 in each run, each check's bad input refused as it must be
=============================  ==================================================================

Release 1.2, 2.0 and 3.0 databases
----------------------------------

Every released make target gave the routed DEFs of r31 (MD5, first eight digits):

=========================  ==============================  ==========
database                   built by                        MD5 of DEF
=========================  ==============================  ==========
release 1.2 cluster        ``make signoff`` (7a534ae)      34f10332
release 1.0 top, 9_fill    ``make signoff`` (7a534ae)      860dac6f
release 1.2 top, 11_metal  ``make signoff`` (7a534ae)      c4e18639
release 2.0 cluster        ``make grade``                  c5225b6e
release 2.0 top            ``make grade``                  ecd9f2ad
release 3.0 cluster        ``make s64``                    1b4cfb34
release 3.0 top            ``make s64``                    080ec8f2
=========================  ==============================  ==========

``make signoff`` builds release 1.2's databases for ``power-before-1.2``, which measured
57.909 mW for the cluster and 10.460 mW for the top's own logic on the build's workload, as in
r33.

Power by group
--------------

``make power-groups-4.0`` groups sign-off's per-instance power of release 1.2 (from
``power-before-1.2``) and of the build (from its sign-off) by function, on the same workload
and window. The tables are written by that target (``build/power_groups/4.0``); the cluster's:

==========================  ======  ======  =======  ======  ==========  =============  ======
group                       before   after    delta   clock  sequential  combinational   macro
==========================  ======  ======  =======  ======  ==========  =============  ======
word store                   7.160   1.261   -5.898  +0.090      -5.901         -0.087  +0.000
head words                   0.397   0.130   -0.267  +0.007      -0.247         -0.027  +0.000
segment contexts and tags    1.010   0.036   -0.974  +0.008      -0.978         -0.003  +0.000
other flow-buffer logic      0.247   0.246   -0.001  +0.000      -0.006         +0.005  +0.000
SRAMs                       34.807  34.810   +0.003  +0.000      +0.000         +0.000  +0.003
lanes                        4.642   4.740   +0.098  +0.000      +0.081         +0.016  +0.000
class map path               0.521   0.517   -0.004  +0.000      +0.009         -0.013  +0.000
verdict registers            0.472   0.089   -0.383  +0.002      -0.386         +0.001  +0.000
BIST controller              0.249   0.248   -0.001  +0.000      -0.001         +0.000  +0.000
clock tree                   6.506   3.624   -2.881  -2.881      +0.000         +0.000  +0.000
ring node                    0.719   0.727   +0.008  +0.000      +0.000         +0.007  +0.000
access register              0.395   0.005   -0.390  +0.002      -0.392         +0.000  +0.000
input and output registers   0.526   0.517   -0.009  +0.000      -0.006         -0.003  +0.000
spare cells                  0.000   0.000   +0.000  +0.000      +0.000         +0.000  +0.000
shared logic                 0.257   0.167   -0.090  +0.000      +0.000         -0.090  +0.000
other                        0.000   0.000   -0.000  +0.000      +0.000         -0.000  +0.000
--------------------------  ------  ------  -------  ------  ----------  -------------  ------
total                       57.909  47.119  -10.790  -2.772      -7.827         -0.194  +0.003
==========================  ======  ======  =======  ======  ==========  =============  ======

The top's own logic (the clusters carry no power in its table; the product draws
10.460 + 4 x 57.909 = 242.09 mW before and 10.246 + 4 x 47.119 = 198.72 mW after):

=========================  ======  ======  ======  ======  ==========  =============  ======
group                      before   after   delta   clock  sequential  combinational   macro
=========================  ======  ======  ======  ======  ==========  =============  ======
clusters                    0.000   0.000  +0.000  +0.000      +0.000         +0.000  +0.000
ingress                     1.424   1.283  -0.141  -0.000      -0.052         -0.089  +0.000
dispatch                    0.473   0.442  -0.030  +0.000      +0.004         -0.034  +0.000
reorder and verdict store   0.920   0.906  -0.015  -0.000      +0.002         -0.016  +0.000
egress                      0.164   0.184  +0.020  -0.000      +0.005         +0.015  +0.000
clock tree                  3.429   3.315  -0.114  -0.114      +0.000         +0.000  +0.000
ring head and tail          0.749   0.737  -0.011  -0.001      +0.005         -0.015  +0.000
boundary registers          2.720   2.856  +0.137  -0.000      -0.007         +0.144  +0.000
clock control and gates     0.211   0.219  +0.009  +0.007      +0.001         +0.001  +0.000
BIST sequencer              0.047   0.046  -0.000  +0.000      +0.000         -0.000  +0.000
spare cells                 0.000   0.000  -0.000  +0.000      +0.000         -0.000  +0.000
shared logic                0.325   0.256  -0.068  +0.000      +0.000         -0.068  +0.000
other                       0.000   0.000  +0.000  +0.000      +0.000         +0.000  +0.000
-------------------------  ------  ------  ------  ------  ----------  -------------  ------
total                      10.460  10.246  -0.214  -0.107      -0.042         -0.064  +0.000
=========================  ======  ======  ======  ======  ==========  =============  ======

The cluster saves 10.79 mW: 7.83 mW of flop power behind the gates, 2.77 mW in the clock
tree, and 0.19 mW of logic. ``make holding-saving``
had estimated 10.4 to 11.7 mW. The top's own logic is 0.21 mW lower; its RTL is release 1.2's,
and the shift is spread over its groups (the boundary registers rose by 0.14 mW, the ingress
fell by 0.14 mW).

Holding registers left without a gate (``make holding-saving``, their power in release 1.2):
671 flops, 2.36 mW of flop internal power and 0.68 mW of leaf share a cluster, in the lanes
(284), the ring node (311), the flow buffers' other logic (48), the BIST controller (26) and
the class map path (2).

Synthesis
---------

The cluster has 8,471 cells (7,936 logic, 3,399 registers, 530 buffers and ties, 5 macros)
against 13,381 (11,913 logic, 1,463 buffers and ties) in release 1.2's synthesis of the same
run: the hold multiplexers of the 2,143 gated flops are gone, and the 56 clock gates came in.
The top has 24,224 cells (20,283 logic, 4,829 registers, 3,941 buffers and ties), from release
1.2's top RTL synthesized against the build's cluster view with the top's constraints. Release
1.2's top itself was made by ECO and metal change from release 1.0's; the ECO's synthesis of
release 1.1's top RTL in the same run gives 24,257 cells (21,312 logic, the same 4,829
registers, 2,945 buffers and ties), from constraints of its own and release 1.2's cluster view.
What moved the split between logic cells and buffers was not traced.

The kit's extra DRC rules
-------------------------

``make lp-make LP_TARGETS=extra-drc`` ran on a copy of the 7a534ae run's ``build/lp`` (the
same GDS bytes: cluster ``a9e96080``, top ``41a907f1``): sign-off's drc with
``extra_rules = true``, ``--only drc``, one core each. Both runs passed, and the target then
failed in its closing lines, on ``tail -3`` with two files, which this machine's ``tail``
refuses. The verdict is now a target of its own, ``extra-drc-verdict``, which reads both logs
(and refuses a log whose drc line is a failure, and a missing log); it passed on the two
runs' logs.

=========  =====================================================  ==========
level      result                                                 time
=========  =====================================================  ==========
cluster    862 rules, no marker; the SRAMs as black boxes         1,048 s
top        862 rules, no marker; the cluster as a black box         3,173 s
=========  =====================================================  ==========

What failed, and why
--------------------

* ``power-groups-4.0`` failed at the top in the run at 7a534ae: the table's groups summed to
  10.246 mW against sign-off's 198.721 mW. The build's top run counts its four clusters as
  macros at the cluster run's power, 4 x 47.119 mW, which release 1.2's top run, taken with
  ``--only power``, does not. The script compared each side with its own report alone. At
  dcdfad9 it takes each side's cluster report and accepts the groups plus the clusters, exactly
  (within 1 uW), and ``power-groups-bad`` also refuses a top table without its ingress. The
  target was run again on the 7a534ae run's databases and passed before the second run.
* CI at 7a534ae failed ``bench_s64_top`` and ``bench_s64_cluster``: sign-off's ``design`` check
  refused the derivative's bench (``bench/inside``, the bench reaches inside the design), at
  the ``bind`` of the whole-write checker to the table macros that r32 had added to the bench
  patch. r32 had run only sign-off's ``bench`` check on it. The checker now stands in a file of
  its own that only ``make s64-mutants`` adds (30 of 30 caught; its bad input refused with 21 of
  30), and the derivative's bench patch is r31's again. At 4d5e094 sign-off's lock, design,
  bench, coverage and mutants checks pass for ``rxe_top-s64`` and ``rxe_cluster-s64``.

Open
----

* The top's global route ends 8 tracks over on 8 gcell edges (single tracks above the clusters'
  north edge), as r33 and release 1.2's top; detailed routing starts from it and ends with no
  violation. The cluster's ends with nothing over.
* Cluster hold +0.044 ns at the fast corner, into a table's ``A_DIN`` from the gated access
  register.

Excerpts: ``runs/excerpts/r34_release_4_0.txt`` (the run at dcdfad9) and
``r34_release_4_0_7a534ae.txt`` (the run at 7a534ae), written from the logs by
``scripts/runs/excerpt.py --low-power``; lines printed while a check read a bad input begin
with ``[bad input]``.
