r07: top clock tree and the cluster clk pins
============================================

The tree builder put each cluster's clk pin right behind its clock gate and the boundary
registers on the same gated clock some 2 ns later, since the store's 37 gated branches
set the tree's depth:

.. code-block:: text

   u_clock_control.g_gate[1].u_gate  CLK   0.348 ns
   u_cluster1/clk                          0.793 ns
   g_boundary[1].u_boundary          CLK   2.941 to 3.037 ns

The cluster's view gives its own latency as ``max_clock_tree_path`` at clk (2.027 ns at the
sharpest slew in the routed cluster's slow view). The stage now buffers each clk pin until
the clock reaches it by that latency ahead of the mean arrival at that cluster's boundary
registers, so registers on both sides of the boundary are clocked together. With the
placed cluster's views, whose latency was 0, the same step added 20 buffers a cluster.

A first tree with a 200 um buffer distance and 60 um sink clusters had 2,494 buffers and
latencies from 1.5 to 7.9 ns, so the distance was left to the tree builder and the sink
diameter set to 100 um.

==========================  ===========  ===========  ===========
stage                       setup slow   hold slow    hold fast
==========================  ===========  ===========  ===========
tree, before repair         +0.216       -0.194       -0.311
tree, after repair          +1.175       +0.249       +0.080
==========================  ===========  ===========  ===========

Repair runs after the SDC is read again with the tree built, in every mode (func, mbist,
scan_shift) at the slow and fast corners. The tree has 1,464 buffers on clk and 21 on
ring_clk. The clock's latency is about 3 ns, from a root on the north edge to the store's
gated branches in the column. Skew between registers and
the gates above them is large by design. Skew at the port registers was not measured by
the flow and is left to sign-off's clocks check.
