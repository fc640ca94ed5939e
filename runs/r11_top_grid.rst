r11: top power grid with north-south TopMetal2
==============================================

The top's drop analysis sees each cluster only as 48.4 mA (58.13 mW, the cluster's own
run) drawn at the middle of its supply pin straps, 953 um above the south edge and
1,289 um below the north edge. In the grid of r08 only TopMetal1 ran north-south. Over a
cluster that was the 4 um straps laid on its pins, the TopMetal2 straps ran east-west, and
the channel straps came out 2.5 um wide, because the 10 um pair did not fit in the 19.36 um
that the rows leave between two clusters and the grid generator filled the channel with
narrow straps instead. The drop missed the top's share of 0.8% on both rails:

.. code-block:: text

   FAIL  ir      drop/VDD: 1.5379 % (at most 0.8), 18.5 mV at u_cluster0 (345, 967.68)
                 drop/VSS: 1.4553 % (at most 0.8), 17.5 mV at u_cluster0 (345, 967.731)

Grid
----

TopMetal2 now runs north-south. An 18 um strap lies over every 4 um pin strap of every
cluster, from the south edge to the north edge, with vias along the length of the pin, and
8 um straps lie over the column's TopMetal1 pairs and cross the keep-out. The channel pair
is 7 um wide. A strap and its pin conduct 18 / 0.0145 + 4 / 0.021 = 1,431 um/ohm, so the 11
VDD straps of a cluster carry its current 1,289 um to the north edge for 4.0 mV, or 953 um to
the south edge for 2.9 mV. The straps cover 60% of the row, under the kit's global
TopMetal2 density limit of 70%, and stand 12 um apart.

At each end of a cluster one rail gathers its straps in a TopMetal2 header 28 um deep along
the edge, and its tap stands in the middle of the header. The other rail's straps and their
via arrays stop 6 um short of it, so the rails never meet in TopMetal2. VDD holds the north
end of clusters 0 and 2 and the south end of clusters 1 and 3, and VSS the other ends. The
column's north edge is shared, VDD on its west half and VSS on its east half. Each cluster
thus has one tap of each rail, and each rail has three taps on the north edge and two on the
south edge.

=====  ====================================================  ==================================================
rail   north taps (um)                                       south taps (um)
=====  ====================================================  ==================================================
VDD    (350.0, 2242.7), (1809.2, 2242.7), (3014.5, 2242.7)    (1079.6, 14.0), (2538.8, 14.0)
VSS    (1079.6, 2242.7), (2538.8, 2242.7), (3262.8, 2242.7)   (350.0, 14.0), (1809.2, 14.0)
=====  ====================================================  ==================================================

Three things in the grid generator had to be worked around. It lays a layer's straps along
the layer's preferred direction, so TopMetal2 is set vertical while the grid is made. It
dropped the column's TopMetal2 straps unless they extend to the boundary. It also laid
TopMetal1 straps and vias over the clusters' obstruction beyond the ends of their pins,
which the router counted as 92 shorts, so those straps are removed and the vias end with
the pins.

Results
-------

The layout was rebuilt whole from the floorplan. With the clusters counted at their own
run's 58.13 mW each, the drop is about a third of the limit on both rails:

.. code-block:: text

   PASS  ir      drop/VDD: 0.43658 % (at most 0.8), 5.24 mV at u_cluster1 (1074.6, 967.68)
                 drop/VSS: 0.40992 % (at most 0.8), 4.92 mV at u_cluster0 (345, 967.731)

=================================  ==================  ==================
figure                             r08 grid (so_3/4)   this grid
=================================  ==================  ==================
drop VDD, full load                1.54% (18.5 mV)     0.44% (5.24 mV)
drop VSS, full load                1.46% (17.5 mV)     0.41% (4.92 mV)
power, workload (mW)               242.11              242.02
router violations                  0                   0
setup slack, slow (ns)             +0.818              +0.803
hold slack, fast (ns)              +0.039              +0.016
electrical                         pass                1 pin over
=================================  ==================  ==================

The worst drop now sits at the ends fed from the south (VDD of cluster 1, VSS of cluster 0),
although the estimate put the longer run to the north edge worst. The grid script's
estimate of 4.0 mV for the straps and about 2 mV for the header is within 1 mV of both
figures.

Runs and what was not checked
-----------------------------

The final sign-off run (``--only timing,layout``, 14 minutes on 4 jobs) passed placement,
antenna, grid, macros, routing, slack, corners and the SDC checks, and failed electrical on
one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     g_boundary[3].u_boundary.verdict_context[11]$_DFF_P_/Q 315.2 fF (at most 300)

This is the long wire from a boundary register of cluster 3 to the store, which r08 met
with a 20% repair margin. The new grid moved the placement (placed WNS +0.98 ns against
+0.65 ns), and this net came out 5% over. It is not repaired here.

In that run the clusters drew no power, because the cluster's views in the build were
written again after the cluster's passing run judged them, so that run no longer matches
them (the levels check reports the same). The drop figures above come from a run of power
and drop on the same routed top with ``power.macro_mw`` set to the cluster run's 58.13 mW
per copy (5 minutes). DRC, LVS, TopMetal2 density and current density were not run on the
new grid.
