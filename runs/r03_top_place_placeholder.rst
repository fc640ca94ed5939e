r03: top placement on placeholder cluster views
===============================================

The top was placed before the cluster had views, on a 700 x 1,870 um placeholder
whose Liberty arcs were the port budgets. WNS was -3.679 ns (TNS -100.5 ns, 20
endpoints) against the placement target of -0.42 ns.

======================================================================  ========
path                                                                    slack
======================================================================  ========
``u_reorder.head_q[0]`` to ``u_egress.data_q[29]`` (32-entry read mux)  -3.68 ns
``g_boundary[0].u_boundary.verdict_tag`` to ``u_reorder.data_q[436]``   -2.92 ns
``u_cluster1`` to ``g_boundary[1].u_boundary.verdict_data``             -2.94 ns
======================================================================  ========

The read mux was about 25 cells deep with 0.2 to 0.4 pF wires, and a verdict from
cluster 0 crossed about 2.5 mm to the verdict store and decoded its write in the
same cycle. Each boundary register bit also fed all 32 store entries, which pulled
it away from its cluster. The RTL got one register stage on the verdict return
(loaded only when valid) and a one-hot head pointer with an AND-OR read; in
synthesis the head read went from 18 cells deep to 11. The latency budget of 13
cycles took the extra stage with no cycle to spare (Rothesay-RXE specification,
Latency budget).
