r29: the derivative's corridor and floorplan
============================================

The derivative's four 1024x64 tables stand turned in two columns, and every net between
the cluster's north end and lanes 2 and 3 runs down the corridor between them, beside the
logic of lanes 0 and 1 (design review, V1). Each build below went from synthesis to global
route of the cluster (``make s64-make S64_TARGETS=groute-cluster``, under a minute), and
the congestion is the router's final report before repair, in tracks over capacity summed
over all gcell edges. ``make crossing-nets`` counts the nets between the lanes and the north
end on the elaborated RTL.

Builds
------

===========================================  =====  =======  ===========  ==============
build                                        width  nets     overflow     worst area
===========================================  =====  =======  ===========  ==============
release 1.2's lane ports at 6 bits (trial)   810    528      12,935       122%
first derivative RTL, east tables R270       810    281      19,774       136%
same, east tables mirrored (MXR90)           810    281      15,507       129%
same, Metal2 adjustment 0.45                 810    281      9,730        129%
same, cluster 830 um wide                    830    281      6,003        116%
read bus folded to 32 bits (experiment)      830    (249)    2,611        114%
read bus folded to 16 bits (experiment)      830    (233)    155          108%
final RTL, 16-bit read bus, Metal2 0.35      830    233      495          110%
===========================================  =====  =======  ===========  ==============

* Counts in parentheses are the first RTL's less the read bus bits taken out, not counted.
* The trial is release 1.2's RTL with only ``STATE_BITS`` set to 6, the entry fields moved
  and the 1024x64 wrapper, so that its lane ports are release 1.2's at a 6-bit state. It was
  made from an edited copy of the sources and is not committed.
* The first derivative RTL cut the nets to 281 but made the corridor worse: each lane gained
  a 48-bit staging register and the read bus's gates, and with the east tables turned R270
  the data pins of lanes 1 and 3 run in the opposite order to those of lanes 0 and 2, so the
  read bus between lanes 1 and 0 ran half a macro length along the corridor for every bit.
  Mirrored east tables put every table's data pins in the same order, and the bus crosses
  straight.
* Even at 15,507 tracks over, the detailed router finished the 810 um cluster with no
  violation, so the global route's Metal2 reservation of 0.65 overstates what the corridor's
  cells take. The derivative keeps 0.35.
* The congestion stayed over lanes 0 and 1, where the nets of lanes 2 and 3 pass (picture
  before and after below). Widening the cluster to 830 um widens the corridor to 157 um and
  narrows the top's east column by 80 um to 480.88 um, where the verdict store region is
  still 42% full; 850 um would have left a column of about 300 um and a keep-out reaching
  past the die's south half.
* The folded experiments (the read bus narrowed by XOR of its words, for routing only) showed
  the bus width as the largest lever, so the RTL narrowed it to 16 bits with the entry's
  upper 48 bits unloaded from the lane's staging register over three more cycles.
* Two other tries made it worse and were dropped: raising the east column 42 rows to part
  the two lanes' next-address logic (6,186 tracks over), and moving the north end's registers
  out of the corridor after placement, which left 715 nets to cross the macros' north edge
  where 430 tracks are counted.

Final build
-----------

The final cluster routes with no violation: the detailed router starts from 633 and ends at
0. Its global route leaves 495 tracks over on 297 gcell edges in the middle of the upper
corridor (271 on Metal2, 223 on Metal4, at most 3 on any edge), where the next-address logic
of lanes 0 and 1 stands. Detailed routing was started from that global route, against the
rule of starting only from one with no overflow, since on this corridor the detailed router
cleared far more.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          113285         47384           41.83%             0 /  3 / 271
  Metal3          119708         41969           35.06%             1 /  0 /  1
  Metal4          152640         71814           47.05%             0 /  2 / 223
  Metal5          302900         27182            8.97%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (432.0, 1209.6) (460.8, 1238.4) um: 110% of what detailed
  routing can fill; 1.4% of the die is above 100%.

Outline: cluster 830.00 x 2,241.54 um (1,860,478 um2, limit 1,950,000), top 3,889.92 x
2,593.08 um (1.50:1, 10,086,918 um2, limit 10,600,000), channels 29.68 um, keep-out 480.88 x
839.16 um (4.0%).

.. image:: pictures/rxe_cluster_s64_congestion_before.png
   :width: 150

.. image:: pictures/rxe_cluster_s64_congestion.png
   :width: 150

Left, the trial at 810 um; right, the final cluster at 830 um (``make congestion-cluster``:
macros blue, gcell edges over capacity red).
