r05: cluster clock tree and routing
===================================

The first run of the cluster past placement: clock tree, repair in every mode at
the slow and fast corners, global route, detailed route and GDS.

Global route overflow
---------------------

With the flow buffers held in a region at the top of the spine, the clock tree and
its repair closed (setup +0.633 ns, hold +0.100 ns at the fast corner), but global
routing did not converge. The router reported::

   [WARNING GRT-1285] 4609 nets must cross the edge of the area from (0.0, 1396.8)
   to (511.2, 1878.7) um, but at these settings the router counts 1748 tracks across it
   Metal2           55357         90051          162.67%
   Total           554405        361109           65.13%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion map showed nearly every gcell of the spine between y = 1,220 and 1,600 um
over capacity, with about 3,000 vertical wires crossing y = 1,400 um against about 740
usable tracks. Of the nets crossing there, 1,034 were driven by flow buffer flops and
1,500 more by unnamed logic cells. The region was 297 x 484 um (143,700 um2), and the
1,536 word flops and the other flow buffer registers alone took 128,700 um2 of it
(89.5%). Synthesis names only registers after their module, so the region held the
flops while their read multiplexers and write enables, some 60,000 um2 more, were
placed below it. Every word bit then ran out of the region across its lower edge.

The region was planned for buffers of 64 bytes. At 96 bytes a region that holds the
buffers and their logic at a routable density would take most of the spine, so the
region was removed and the placer spreads the buffers.

Growth allowance
----------------

The first routed database without the region reached 54.7% utilization, against the
53% target. Its cell area had grown 12.9% over the scan netlist (tree, hold buffers,
repair and port diodes), against an allowance of 10%. With an allowance of 0.13 the
die grew from 1,878.66 to 1,905.12 um and the routed database came to 52.8%.

Figures
-------

==================================  =====================  =====================
figure                              with the region        without, growth 0.13
==================================  =====================  =====================
die (um)                            700.00 x 1,878.66      700.00 x 1,905.12
setup WNS after the tree, slow      +0.633 ns              +0.869 ns
global route overflow (tracks)      103,352, not routed    1,698 over the
                                                           adjusted capacity
                                                           on edges with free
                                                           tracks
router violations                   not reached            0
antenna violations                  not reached            0
setup WNS routed, slow              not reached            +0.866 ns
hold WNS routed, slow / fast        not reached            +0.151 / +0.048 ns
utilization, routed                 not reached            52.8%
==================================  =====================  =====================

Routed slacks are the router's own, on its extraction with the flow's rules, in the
modes func, mbist and scan_shift. The first routed run printed hold at -0.745 ns,
because the timer had not been given the extracted wires; the route stage now reads
its SPEF back before reporting. The region of the architecture note no longer exists
in the floorplan, and the floorplan check no longer looks for it.
