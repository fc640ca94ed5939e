Runs
====

One row for each run that decided something. Timing is at the slow corner with 5%
derates and 0.25 ns setup uncertainty; placement figures use estimated parasitics
and ideal clocks. Each record below the table gives cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - notes
   * - r01 cluster sizing
     - 2026-12-21
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,270 cells
     - PAYLOAD_BYTES 32, 64, 96 tried; 96 chosen (`r01_sizing`)
   * - r02 cluster placement
     - 2026-12-21
     - placement
     - +0.632
     - 0
     - -0.46 (ideal clocks, SRAM pins)
     - 
     - 
     - 51.7% utilization
     - worst path is the table macro's read (`r02_cluster_place`)
   * - r03 top placement, placeholder views
     - 2026-12-21
     - placement
     - -3.679
     - -100.5
     - 
     - 
     - 
     - 36,999 instances
     - verdict store read and verdict return (`r03_top_place_placeholder`)
   * - r04 bench
     - 2026-12-21
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 16 items, then 16 of 16 after fixes (`r04_bench`)
   * - r05 cluster route
     - 2026-12-21
     - detailed route, GDS
     - +0.866
     - 0
     - +0.048 (fast)
     - 1,698 tracks over the adjusted capacity, none short of tracks
     - 0 router violations
     - 52.8% utilization, 343,952 um2
     - flow buffer region removed after 103,352 tracks of overflow; growth allowance 0.13 (`r05_cluster_route`)
   * - r06 top placement, cluster abstract
     - 2026-12-21
     - placement
     - +0.648
     - 0
     - +0.955 (ideal clocks)
     - 
     - 
     - 532,759 um2, 29,803 instances
     - outline 3,385 x 2,257 um; store pointers split between ingress and store (`r06_top_place`)
   * - r07 top clock tree
     - 2026-12-21
     - clock tree
     - +1.175
     - 0
     - +0.080 (fast)
     - 
     - 
     - 1,485 clock buffers
     - cluster clk pins brought to the view's latency (`r07_top_cts`)
   * - r08 top route
     - 2026-12-21
     - detailed route
     - +0.991
     - 0
     - +0.023 (fast)
     - 7 edges by one track
     - 0 router violations
     - 570,716 um2, 34,155 cells
     - extracted by the router's rules (`r08_top_route`)
   * - r08 top sign-off so_1
     - 2026-12-21
     - sign-off, timing and layout
     - +0.418
     - 0
     - +0.019 (fast)
     - 
     - 0 router violations
     - 570,716 um2
     - electrical failed: two boundary register outputs over 300 fF, mbist_en unbuffered (`r08_top_route`)
   * - r08 top sign-off so_3
     - 2026-12-21
     - sign-off, timing and layout
     - +0.818
     - 0
     - +0.039 (fast)
     - 9 edges by one track
     - 0 router violations
     - 580,719 um2, 34,972 cells
     - 15 of 15 checks pass after repair on extracted wires; levels not run (`r08_top_route`)
   * - r08 top sign-off so_4
     - 2026-12-21
     - sign-off, power, drop and levels
     - 
     - 
     - 
     - 
     - 
     - 242 mW with the clusters' own runs
     - drop 1.54% VDD and 1.46% VSS against 0.8%; levels passes on the cluster's passing run (`r08_top_route`)
   * - r09 cluster sign-off
     - 2026-12-21
     - full sign-off
     - +0.879
     - 0
     - +0.035 (fast)
     - 
     - 0 (kit deck)
     - 344,235 um2
     - 27 checks pass; mutants fails on a pending row with nothing under it (`r09_cluster_signoff`)
   * - r10 cluster sign-off
     - 2026-12-21
     - full sign-off
     - +0.879
     - 0
     - +0.035 (fast)
     - 
     - 0 (kit deck)
     - 344,235 um2
     - SIGNOFF PASS, 29 checks (`r10_cluster_signoff_pass`)
   * - r11 top grid
     - 2026-12-21
     - sign-off, timing and layout
     - +0.803
     - 0
     - +0.016 (fast)
     - 
     - 0 router violations
     - 581,840 um2
     - north-south TopMetal2 with edge headers; drop 0.44% VDD and 0.41% VSS against 0.8%; electrical 1 pin over (`r11_top_grid`)
   * - r12 top sign-off
     - 2026-12-21
     - full sign-off
     - +0.803
     - 0
     - +0.016 (fast)
     - 
     - 0 router violations, DRC pass
     - 581,840 um2
     - 29 checks pass; electrical: one pin 315.2 fF against 300 fF (`r12_top_signoff`)
   * - r13 top sign-off
     - 2026-12-21
     - full sign-off
     - +0.870
     - 0
     - -0.010 (fast, one scan path)
     - 
     - 0 router violations
     - 582,840 um2
     - capacitance margin 35% at global route; electrical passes, one hold path 10 ps short (`r13_top_signoff`)
   * - r14 hold spread and ECO
     - 2026-12-21
     - route and ECO stages on r13's database
     - +1.071
     - 0
     - -0.096, then +0.042 (fast, own extraction)
     - 
     - 0 router violations
     - 
     - route stage read up to 0.175 ns more hold than sign-off (vias at 2 ohms); with the LEF's cut resistance +0.023 ns at most; ECO took 68 ends to none below 0.04 ns (`r14_hold_spread_eco`)
   * - r15 top global route
     - 2026-12-21
     - global route
     - 
     - 
     - 
     - 7 to 8 gcell edges, one track each
     - 0 router violations
     - 
     - five attempts left the overflow at the pin straps' via stacks in the strip; open (`r15_top_groute_overflow`)
   * - r16 load-state power
     - 2026-12-21
     - power on the routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - full load 218.2 mW (typ), idle 5.3% and one busy 26.5% of it (cluster 0 at line rate); 99.5% of top pins and 99.99% of cluster pins annotated (`r16_power_states`)
   * - r17 rebuild, third review RTL
     - 2026-12-21
     - full sign-off of each level
     - +0.730 (cluster)
     - 0
     - +0.087 (cluster, fast)
     - 
     - DRC, LVS pass
     - 53.2% cluster utilization
     - cluster outline held, port buffers kept and placed at the port, scan output net renamed, rows off the north edge (`r17_rebuild_third_review`)
   * - r18 closing and release
     - 2026-12-21
     - make signoff from a clean checkout
     - +0.754 (top), +0.762 (cluster)
     - 0
     - +0.063 (top), +0.021 (cluster)
     - 7 to 9 gcell edges
     - 0 router violations, DRC and LVS pass
     - 560,289 um2 top cells
     - SIGNOFF PASS at both levels, record check passes, databases identical to the recorded runs (`r18_closing_release`)

   * - r19 release 1.1 ECO stage
     - 2026-12-22
     - ECO on the routed top, sign-off slack runs
     - -11.87 to +0.691 (sign-off)
     - 
     - +0.062
     - 
     - 0 router violations
     - 1,489 cells added with 372 spares
     - counts with the read select by the ring head, tap buffers on start nets, gates two levels above the leaves (`r19_release_1_1_eco`)
   * - r20 release 1.1
     - 2026-12-22
     - make signoff from a clean checkout
     - +0.457 (top), +0.762 (cluster)
     - 0
     - +0.062 (top), +0.021 (cluster)
     - 
     - 0 router violations, DRC and LVS pass
     - 583,326 um2 top cells
     - cluster SIGNOFF PASS; top 31 checks pass, record fails on figures recorded from a trial build, renewed (`r20_release_1_1`)
   * - r21 release 1.1 top against the renewed record
     - 2026-12-22
     - sign-off of r20's top databases
     - +0.457
     - 0
     - +0.062
     - 
     - DRC and LVS pass
     - 
     - SIGNOFF PASS, 32 checks, record included (`r20_release_1_1`)
   * - r22 release 1.1 top, deterministic ECO plan
     - 2026-12-22
     - ECO of e5dec06 on r20's start, full sign-off and project checks
     - +0.676
     - 0
     - +0.063
     - 
     - 0 router violations, DRC and LVS pass
     - 584,799 um2 top cells
     - SIGNOFF PASS, 32 checks, record renewed from it; every project check passes (`r20_release_1_1`)
   * - r23 release 1.2 metal ECO, development
     - 2026-12-22
     - metal ECO on the rebuilt 1.1 top, sign-off of the layout and logic checks
     - +0.676
     - 0
     - +0.063
     - 
     - 0 router violations on the routed nets; routing passes after 5 fails at anchors and cut points
     - 584,799 um2 top cells, 0 added
     - scratch routing with every other net fixed; held wiring kept with its stubs cut; frozen passes (`r23_release_1_2_metal_eco`)
   * - r24 release 1.2
     - 2026-12-22
     - clean ``make signoff`` of c4f759f: both levels, 1.0, 1.1 and 1.2 tops to GDS, sign-off, project checks, views
     - +0.676
     - 0
     - +0.063
     - 
     - DRC and LVS pass at both levels
     - 584,799 um2 top cells, 0 added
     - SIGNOFF PASS at both levels (cluster 30 checks, top 32 with record); every project check and the views pass; make signoff exit 0 in 73 minutes (`r24_release_1_2`)

   * - r25 releases 1.1 and 1.0, extra DRC rules
     - 2026-12-22
     - sign-off
     - +0.676
     - 0
     - +0.063
     - 
     - extra rules: 862 rules, no marker on the 1.2 top
     - 
     - make signoff-1.1 exit 0 (SIGNOFF PASS rxe_cluster and rxe_top-eco); make signoff-1.0 exit 0 (SIGNOFF PASS rxe_cluster and rxe_top) (`r25_earlier_releases_extra_drc`)
   * - r26 release 1.2 at 7.142 ns
     - 2026-12-22
     - timing of the routed release 1.2 databases at the grade's period
     - -0.427 (cluster), -0.515 (top, sign-off)
     - 
     - +0.021
     - 
     - 
     - 
     - lane read fails on all 256 capture flops; top fails on the verdict return and three more classes (`r26_release_1_2_at_140`)
   * - r27 140 MHz grade, development
     - 2026-12-22
     - both levels to GDS at 7.142 ns, sign-off and project checks after each fix
     - cluster +0.30, top +0.34
     - 0
     - +0.050
     - 
     - DRC and LVS pass at both levels
     - cluster 53.9%
     - capture lag branch, spares at both levels, pins as in 1.2, seven layout fixes (`r27_grade_140`)
   * - r28 release 2.0 and release 1.2
     - 2026-12-22
     - clean ``make signoff`` and ``make signoff-1.2`` of bb0e0f3
     - cluster +0.292, top +0.261
     - 0
     - +0.040
     - 
     - DRC and LVS pass at both levels; extra rules, 862, no marker at both levels
     - cluster 53.9%
     - SIGNOFF PASS rxe_cluster-140 (30) and rxe_top-140 (31); every project check passes; release 1.2 SIGNOFF PASS at both levels; both targets exit 0 (`r28_release_2_0`)
   * - r29 derivative's corridor
     - 2026-12-23
     - global route of the derivative's cluster, then detailed route
     - 
     - 
     - 
     - 12,935 (release 1.2's ports) to 495 tracks
     - detailed route 0
     - cluster 830 x 2,241.54 um
     - 528 to 233 crossing nets; mirrored east tables; 16-bit read bus (`r29_s64_corridor`)
   * - r30 derivative to sign-off
     - 2026-12-23
     - full sign-off of both levels, ``--record``
     - cluster +0.455, top +0.923
     - 0
     - cluster +0.107, top +0.052
     - 
     - DRC and LVS pass at both levels
     - cluster 53.8%
     - SIGNOFF PASS rxe_cluster-s64 and rxe_top-s64; wake budget, hold margin after routing, ECO limits as sign-off extracts (`r30_s64_closure`)
   * - r31 release 3.0, with 2.0 and 1.2
     - 2026-12-23
     - clean ``make signoff``, ``signoff-2.0`` and ``signoff-1.2`` of c477781
     - derivative cluster +0.455, top +0.923
     - 0
     - +0.052
     - 
     - DRC and LVS pass at both levels of all three; extra rules, 862, no marker on the derivative's cluster
     - derivative cluster 53.8%
     - SIGNOFF PASS at both levels of all three products; every project check passes; all three exit 0; DEFs byte-identical to r28 and r30 (`r31_release_3_0`)
   * - r32 review of release 3.0
     - 2026-12-23
     - route and fill stages of all three products run again, views checks, mutants and benches of the derivative
     - 
     - 
     - 
     - 
     - 
     - 
     - unloaded inverters left by scan stitching now removed after the last repair, ``make unloaded-cells``; ring pin view pessimism came from ``node_id``, -0.241 to -0.006 ns; port records of the derivative's survivors; whole table writes, 30 of 30 mutants; DEFs byte-identical (`r32_review_3_0`)

   * - r33 low-power build to sign-off
     - 2026-12-23
     - sign-off of both levels
     - +0.660
     - 0.000
     - +0.075
     - 0
     - 0
     - 681.12 x 1,905.12 um
     - 56 clock gates, cluster 57.91 to 47.07 mW; outline from the measured 24% growth, global route with nothing over; per-word registers for the rtl check; GDS without time stamps (`r33_lp_closure`)

   * - r34 release 4.0, with 3.0, 2.0 and 1.2 rebuilt
     - 2026-12-23
     - clean ``make signoff`` of 7a534ae (one step failed) and of dcdfad9 (exit 0); ``make s64`` and ``make grade`` of 7a534ae
     - cluster +0.601, top +1.074
     - 0
     - cluster +0.044, top +0.055
     - cluster 0, top 8 tracks (open)
     - DRC and LVS pass at both levels; extra rules, 862, no marker at either level
     - cluster 53.2%, 691.20 x 1,905.12 um
     - SIGNOFF PASS at both levels, 198.72 mW against 217.8 mW (release 1.2 242.09 mW); every project check passes; DEFs of 3.0, 2.0 and 1.2 byte-identical to r31; the derivative's bench checker moved out of sign-off's bench; power grouping at the top takes the clusters (`r34_release_4_0`)
   * - r35 enable-mutant survivors built from their RTL
     - 2026-12-23
     - placement of 8 mutated cluster copies, ``make capture-survivors-built`` of 307037d
     - copies +0.458 to +0.855 (placement)
     - 0
     - 
     - 
     - 
     - 12,140 to 12,249 instances against 12,194
     - 8 of 8 copies refused (7 by the capture check, 1 by the scan shift check, which names no gate on that copy); the unmutated copy gives the build's placed netlist; the bad input refused (`r35_survivors_built`)

   * - r36 split table writes under load
     - 2026-12-23
     - bench, design, coverage and mutant checks of the derivative at both levels; ``make s64``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tear_free_under_load`` keeps the lanes reading a rewritten entry in every cycle and catches ``table_word3_alone`` at the ports with seeds 1 to 5, without the whole-write checker; ``make s64-split-write``; 30 of 30 mutants; DEFs as r31 (`r36_split_write`)

   * - r37 hand-off of release 4.0
     - 2026-12-23
     - routed databases of all four products in clean clones of d357919 and 3a3a3fa; CI
     - 
     - 
     - 
     - 
     - 
     - 
     - every released make target gives r34's DEFs; the README's commands work in a clean clone; CI 24 of 24 in 23 min 17 s (`r37_handoff_rebuild`)

   * - r38 ring read order in every product's bench
     - 2026-12-24
     - ``ring_read_order`` on the faulty and the mended ring bridge of all four products; bench, design, coverage and mutant checks of all eight sign-off configurations
     - 
     - 
     - 
     - 
     - 
     - 
     - the test joins the ``ring_access`` run of seed 6 in every design description, and the derivative's table read carries its address frame; faulty bridge 8 errors at 8.333 ns (releases 1.2 and 4.0) and 50 on the derivative, none at release 2.0's 7.142 ns, where the test cannot see the fault; mended bridge passes everywhere (`r38_ring_read_order`)

   * - r39 CI with release 4.0's cluster
     - 2026-12-24
     - ``make ci`` in a fresh clone of 032b3f6 with an empty HOME, ``THREADS=8``
     - 
     - 
     - 
     - 
     - 
     - 
     - 33 of 33 steps; release 4.0's cluster bench, coverage and mutants, placed checks, equivalence and early sign-off of both levels added; 52 min 53 s at a load average of 24 from other runs, so CI's time alone is not known (`r39_ci_release_4_0`)

   * - r40 every product laid out again
     - 2026-12-24
     - ``make lp``, ``s64``, ``grade``, ``layout-1.2``; sign-off of every level with ``--record``
     - cluster +0.294 to +0.781, top +0.301 to +0.935
     - 0
     - cluster +0.012 to +0.040, top +0.034 to +0.056
     - see the record's table, some never listed before
     - one M1.d marker in the derivative's cluster (fixed)
     - 
     - mbist crossing of the clusters' holding register listed as other; routing again after the routed repair; release 1.2 back on its pin tables; records of 2.0 and of 4.0 renewed (`r40_relayout`)
   * - r41 every product's sign-off target from a clean clone
     - 2026-12-24
     - ``make signoff-2.0``, ``signoff-3.0`` (``--record``), ``signoff-1.2`` (``--record``), ``signoff``
     - cluster +0.294 to +0.756, top +0.301 to +0.935
     - 0
     - cluster +0.012 to +0.110, top +0.034 to +0.056
     - cluster 0 to 1,566, top 10 to 25 tracks
     - DRC and LVS pass at every level
     - cluster 52.8% to 54.1%
     - release 2.0 signed off; 4.0 and 3.0 pass sign-off at both levels but miss project checks, 1.2's top fails one item on a fault of the command (`r41_signoff_every_product`)
   * - r42 hand-off figures, equivalence bad input, CI time
     - 2026-12-24
     - ``make signoff`` (release 4.0) of 1db4ba9; ``make layout-1.2 grade s64`` of d844eb1; ``make ci``
     - as r41
     - 0
     - as r41
     - as r41
     - as r41
     - as r41
     - every layout byte for byte as r41's; release 4.0's make signoff whole, exit 2 on its three pending checks; equivalence bad input refused; CI 35 of 35 in 2,152 s alone (`r42_handoff_figures`)

.. toctree::
   :glob:

   r*
