r27: the 140 MHz grade, development
===================================

Both levels built anew from the release 1.2 sources at 7.142 ns (``make grade``,
``build/g140``), then timed by sign-off and checked by the project's scripts, build by
build. Each build takes two to three minutes from RTL to GDS, so every fix below was judged
on a full build and sign-off's timing of it. Two builds of the same commit into different
folders gave byte-identical DEFs at both levels.

Cluster
-------

The capture lag was first built by a delay chain ahead of the capture flops of every leaf
net: 0.76 to 0.77 ns in four stages, but 344 cells (about 5,000 um2), since the 64 flops
of a lane sat on 19 to 25 leaf nets. A branch of its own for each lane (one delay stage, a
root buffer and eight drivers) gives 0.66 to 0.68 ns with 40 cells (617 um2). Sign-off's
timing of that first build passed (setup +0.186 ns, hold +0.085 ns).

The first full sign-off of the cluster failed one check, ``crossings``: scan stitching had
ended both chains on ring-clock flops (``u_ring_node.ring_out_valid``,
``u_ring_node.u_bridge.pending_q``), which makes ``scan_out`` a crossing in func and
mbist. The stitcher now moves any ring-clock flop away from a chain's end, as it did the
synchronizers' first stages; release 1.2's chains, which ended elsewhere, are unchanged.

Top
---

===============================================  ===============  ====================
build                                            flow, final      sign-off setup, hold
===============================================  ===============  ====================
first build, no spares                           +0.619 ns        +0.175, +0.045 ns
spare islands added                              +0.298 ns        -0.111, +0.058 ns
repair may trade area for slack                  +0.091 ns        (not run)
reset synchronizer under its pin                 +0.561 ns        +0.477, +0.045 ns
column islands spread above the keep-out         +0.298 ns        +0.014, +0.053 ns
no ``sg13g2_buf_1`` from repair                  +0.393 ns        +0.337, +0.050 ns
===============================================  ===============  ====================

* With the spare islands the worst path became the verdict return's clock-gate enable
  (``g_boundary[2].u_boundary.verdict_valid`` to ``u_reorder.g_return[2]``): a
  ``sg13g2_nor2b_1`` and three ``sg13g2_buf_1`` drove 87 to 162 fF at slews of 1.0 to
  1.65 ns. Repair had stopped with room to spare (RSZ-9933, 213% of the cell area free)
  because further steps gained less than the area they cost. The grade's top takes the
  router's setting that lets it trade area for slack (``tools/repair_settings.tcl``).
* The core reset synchronizer then went beside the store, 2.5 mm from cluster 0's
  ``rst_n`` pin, and its tree missed by 0.3 ns in the flow. It now stands under the
  ``rst_n`` pin in the middle of the strip.
* The column's spare spots had been computed above every blockage, and the channels' soft
  blockages reach the strip, so all five column islands sat in the strip's last 300 um.
  With the spots above the keep-out, the verdict return from cluster 0 read +0.014 ns in
  sign-off against about +0.4 ns in the flow: ``sg13g2_buf_1`` repeaters again, each
  driving 89 to 140 fF. Repair may no longer add ``sg13g2_buf_1`` at the grade's top, and
  the route stage keeps every round of routed repair that gains.

Project checks
--------------

The first run of every project check on the grade found four more faults:

* Timing across both levels failed on port paths: setup -0.311 ns into
  ``s1_axis_tready`` and hold -0.122 ns at the fast corner. The cluster's view gives the
  capture flops' lagged clock as its ``max_clock_tree_path`` (2.74 ns against 2.06 ns
  min), and the top, which delays each cluster's ``clk`` pin by that latency, clocked the
  clusters 0.6 ns early. The port registers stood 0.395 ns from the mean arrival across
  both levels (limit 0.3 ns), and the flat mean that the port budgets count from moved
  with them. The top now balances the pins to the min path: port register skew 0.238 ns
  (slow) and 0.108 ns (fast), flat setup +0.244 ns.
* Flat hold on the verdict outputs was then 0.03 to 0.04 ns short at the fast corner. The
  grade's layout flow holds them 0.1 ns harder than their budget; flat hold +0.011 ns.
* Two clock nets of each cluster had no wires: the capture branch had emptied tree
  buffers whose drivers then drove nothing. They are removed level by level now.
* The layout targets' bad input could not remove cells that are ``dont_touch`` (spares);
  it clears the flag first.

* The views check found the grade's pins moved against the pin tables of the integration
  notes: 58 of the top's rows and 23 of the cluster's, since the pin placer follows the
  netlist, which the grade synthesizes anew. Every signal pin of both levels is now placed
  from a table written from release 1.2's routed DEFs; both levels' pins then equal
  release 1.2's to the database unit.
* With the pins back, the cluster came out at 54.3% utilization: a 0.011 ns hold miss at
  global route had started the whole repair, which also resized paths that met and added
  3,200 um2. A hold miss with setup met now gets hold repair alone (53.9%). Release 1.2's
  cluster never entered that repair, so its layout is unchanged.

Runs of this record: sign-off's timing (``--only slack`` and some checks) after each build;
full sign-off of the cluster after the scan fix (SIGNOFF PASS, 29 checks, record written);
the project checks on the fixed databases.
