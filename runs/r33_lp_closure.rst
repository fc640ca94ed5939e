r33: the low-power build, from the gated RTL to sign-off
========================================================

The low-power build (release 4.0) from its first gated RTL to both levels passing sign-off,
built by ``make lp`` (RELEASE=4.0, build/lp). A whole build took under two minutes for the
cluster and four for the top, and the full sign-off runs about 16 minutes for the cluster
and 13 for the top. Each idea was judged by sign-off's power check on the workload (test
``workload``, seed 1) on a routed database before the next one.

Release 1.2 before
------------------

``make power-before-1.2`` ran sign-off's power check on release 1.2's final databases with
release 1.2's own bench (the cluster's release 1.2 configuration reads release 1.0's bench):
57.909 mW for the cluster, the same figure as r24, and 10.460 mW for the top's own logic, so
242.09 mW for the top. ``make power-groups-1.2`` splits it by group: the word store draws
7.16 mW, the clock tree 6.51 mW (4.51 mW in 527 leaf buffers), the lanes 4.64 mW, the
segment contexts 1.01 mW and the SRAMs 34.81 mW. ``make holding-registers`` finds 2,814 of
the 3,399 flops holding through their own D.

Ideas and what each saved
-------------------------

=====================================================  ============  ==================
change                                                 cluster (mW)  judged on
=====================================================  ============  ==================
release 1.2                                            57.909        sign-off, r24 layout
56 gates (words, heads, segments, access, verdicts),   48.056        first routed build
words as an array written on 24 gated clocks
words as registers of their own (see below)            47.071        sign-off, final build
cells on paths with slack sized down after global      no change     global route
routing (``repair_timing -recover_power 100``)
=====================================================  ============  ==================

* The gates saved 10.8 mW a cluster, inside ``make holding-saving``'s estimate of 10.4 to
  11.7 mW. The word flops still draw 1.0 mW: their D pins now follow the shared write-data
  bus, which the hold multiplexer used to keep still.
* The power recovery sized nothing down: the netlist's logic is at its least sizes, and the
  router took the repair back ("it saved no area, or it cost slack"). It was dropped from the
  flow rather than kept as a step that does nothing.

Sign-off's rtl check on the first build
---------------------------------------

The first sign-off of the cluster failed ``rtl``: the word array, written from 24 always
blocks on 24 gated clocks, came out of the RTL reader as one memory with 24 write ports
(``$mem_v2``) that its mapping could not take apart. Each word (and each segment slot) is
now a register of its own inside its generate block, and the words are read through the
same pointer multiplexer. The next run passed ``rtl`` and every other check.

Outline and congestion
----------------------

=========================================  =========  ===========  ============  ==========
build                                      die width  utilization  global route  detailed
                                           (um)       (final)      overflow      route
=========================================  =========  ===========  ============  ==========
13% growth (release 1.2's), density 0.62   652.32     58.5%        3,901         0
density 0.55, routability-driven           652.32                  3,293
Metal2 cut 0.35                            652.32                  11
24% growth (measured), Metal2 0.35         681.12     53.6%        4
Metal4 cut 0.1, no routability             681.12     53.1%        0             0
pins in release 1.2's order                681.12     53.1%        8             0
halo 12 um                                 686.40     53.9%        8
halo 14 um                                 691.20     53.7%        0             0
=========================================  =========  ===========  ============  ==========

* The first outline took release 1.2's 13% growth from the scan netlist to the routed
  database and came out at 58.5%. The gated build grows 24%: the subtrees behind the word
  gates took 1,884 tree buffers against 719, because the placer spreads a word's flops by bit
  rather than by word (a word's 35 flops spanned about 100 x 450 um), and hold repair took
  1,052 cells against 470. With the measured growth the cluster is 681.12 um wide.
* The overflow sat over the word store in the upper spine, on the vertical layers (Metal2
  1,973 and Metal4 1,317 tracks over at the 0.65 cut), while the foot of the spine stood
  empty. A lower placement density spread the cells; Metal2 took the derivative's 0.35 cut.
  The last edges, single tracks over on Metal4 along the east column's pin edge, went with
  the top's 0.1 cut on Metal4. Routability-driven placement made no difference that held
  from one build to the next and was left out.
* The pins had kept their groups' edges and order, but not each pin's order within a group.
  Dealing each edge's places out again in release 1.2's order (``order_pins_as``) moved the
  placement enough that Metal2 and Metal4 stood up to three tracks over along the east
  column's pin edge, x = 460 to 490 um, where the lanes' north-south nets pass the macros and
  the cells near the pins take Metal2 for their own pins. Wider halos give that edge room:
  8 tracks over at 12 um, none at 14 um. The derivation takes the halos in, so the cluster
  came out 691.20 um wide.
* In that build chain 1 of the cluster came to start at ``u_ring_node.ring_out_valid``, a flop
  of the ring clock. The top's scan link into the cluster then became a crossing from clk
  into ring_clk in the functional modes (sign-off's ``crossings`` failed at the top), and the
  port path from ``scan_in[1]`` the cluster's worst (+0.055 ns). Chains of the build now
  start on a flop of clk, as they already ended on one; the cluster's worst setup is back
  in the lanes.
* The same top failed ``electrical`` on a reset net behind ``rebuffer356`` (2.64 ns of slew
  against 2.507 ns at the slow corner), which the ECO's scaled extraction had read within
  the limit. The build's ECO judges slews against the limit less 10%.
* The top's global route ends 8 tracks over on 8 gcell edges, single tracks above the
  clusters' north edge where the boundary registers meet the cluster pins, as release 1.2's
  top did (7 to 9); the router clears them. It is listed open.
* Before repair, the tree's balance through the gates left no hold miss in a gated bank:
  the 568 ends below 0 ns were into the tables' A_DIN, A_BIST and A_ADDR pins and the input
  registers, as in release 1.2.
* The router writes no congestion report when nothing is over, so the stage now deletes the
  last run's before routing; an earlier report had stood beside a clean run.

Sign-off of the first full build
--------------------------------

=================  ===================================  =========  =======  =======
level              verdict                              power      setup    hold
                                                        (mW)       (ns)     (ns)
=================  ===================================  =========  =======  =======
rxe_cluster-lp     29 passed, record failed (no row);   47.071     +0.660   +0.075
                   then PASS with ``--record``
rxe_top-lp         29 passed, levels and record failed  198.75     (see
                   (the cluster's run was a copy)                  r34)
=================  ===================================  =========  =======  =======

* The top's own logic came to 10.46 mW, as in release 1.2, so the top reads 4 x 47.071 +
  10.463 = 198.75 mW against 217.8 mW (-17.9% from 242.09 mW).
* Gating setup slack at the slow corner is +2.95 ns at least (the segment gates, whose
  clock arrives earliest); the enables have about 6 ns of budget.
* The top's run with ``--record`` stopped when the disk filled and was run again. A later
  rebuild of the GDS gave other bytes for the same database, because the stream carried time
  stamps, and the top's levels and LVS checks then found the cluster's recorded GDS changed.
  The stream is now written without time stamps.

Project checks on the first full build
--------------------------------------

Every check of ``signoff-scripts`` passed but two: the load-state check's bad input, whose
variable the new gate bad inputs had taken (renamed), and the views check, whose pin tables
for release 4.0 were not yet written (``make pin-table``). Figures: flat timing +0.665 ns
setup and +0.054 ns hold, port register skew 0.114 ns slow and 0.061 ns fast, idle 9.3% and
one busy 26.8% of full load, utilization 53.1%, aspect 1.500, channels 29.76 um, keep-out
4.02%. The release run is r34.
