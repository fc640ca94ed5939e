r15: the top's global route overflow
====================================

The top's global route ends with a few gcell edges one track over, and detailed routing
starts from it. On the rebuilt top (flow commit cee62be) the final global route reads::

   Metal2          322331         89685           27.82%             0 /  1 /  2
   Metal3          422849        170753           40.38%             1 /  0 /  5
   Metal4          455854        137121           30.08%             0 /  1 /  1
   Total          1763726        611457           34.67%             1 /  2 /  8

Where the edges are
-------------------

The congestion report puts the eight edges in four places:

- Five edges stacked in the gcell columns at x = 489.6 to 496.8 um and 1,216.8 to
  1,224.0 um, from y = 1,929 to 2,030 um, in the strip above clusters 0 and 1. Each of these
  columns holds one of the cluster's supply pin straps (TopMetal1, 4 um), which the core
  grid carries up through the strip with a via stack down to every rail. The stacks land
  across the gcell edge. Cells cover 61% of the 50 x 120 um around the first column, against
  under 20% for the strip as a whole: boundary registers, their scan-path hold buffers and
  the diodes at the cluster pins.
- Two edges at x = 2,887 to 2,923 um, the mouth of the channel east of cluster 3 where the
  strip's wires turn down into the verdict store. Cells there cover 74% (clock and repair
  buffers).
- One or two edges at x = 3,334 to 3,355 um, beside the verdict pins on the east edge.

Attempts
--------

r08 had already taken the overflow from 3,961 edges to 7 with the regions, layer
adjustments and rail via width. Each change below was judged at global route on the
same placement and clock tree.

==============================================================  ====================
change                                                          edges over (final)
==============================================================  ====================
none (Metal2 0.35, Metal3 0.30, Metal4 and up 0.10)             8
Metal2 0.30 and Metal3 0.25 (3.8% more capacity)                 7
buffers and delay cells padded by two sites at each repair       7
rail via stacks two cuts wide instead of four                    7
100 congestion rounds, no early end                              8
a region cut in the strip (the command cuts capacity further)   698
==============================================================  ====================

None removed the overflow: the same columns stay one track over whatever the capacity
around them, which points at the via stacks of the pin straps under the strip's densest
cells. The settings were put back as they were in r13. Detailed routing from this global
route ends with no violation, as it did in every earlier run. The item stays open: a
fix would take the strip's rails off the pin straps there (feeding them from the channel
pairs instead), which changes the grid that the IR figures rest on.
