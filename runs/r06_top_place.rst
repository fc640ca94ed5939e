r06: top floorplan and placement on the cluster's abstract
==========================================================

The top was laid out again on the cluster's abstract (700 x 1,905 um, pins on the north
edge). The outline comes from the synthesized area. The verdict store and egress, taken as
the fan-in and fan-out cones of their registers, hold about 350,000 um2 with scan flops and
the rest of the top about 150,000 um2. At 1.5:1 the east column widens by 15 um for every
10 um of strip, so a 320 um strip gives a 497 um column and a store region of 738,000 um2
above the keep-out.

===========================  ==========================================
item                         value
===========================  ==========================================
die                          3,385.44 x 2,256.66 um (1.50:1)
cluster pitch, channel       729.60 um, 29.60 um
keep-out                     496.64 x 616.14 um (4.0%), south-east
store region                 17,749 cells, 301,913 um2 before scan (41%)
===========================  ==========================================

The first placements ran on the netlist before the store's clock gates (26,575 logic
cells). With every register of ``u_reorder`` in the store region, the worst path ran from
``s1_axis_tvalid`` through the store's head and tail pointers, placed in the column, and
back to ``u_ingress1.ready_q`` on the west edge:

.. code-block:: text

   s1_axis_tvalid (in)                      3.763
   _54631_/Y (sg13g2_a21oi_1) at x 2443     6.402
   u_ingress1.ready_q/D at x 142            8.269   slack -0.545

With both pointers kept by ingress instead, ``m_axis_tready`` to ``u_reorder.head_q[5]``
crossed the die the other way (slack -0.076). The tail pointer counts first beats in the
cycle of the ingress TVALID and the head pointer counts releases in the cycle of the
m_axis TREADY, so the tail pointer stays out of the store region and the head pointer stays
in it.

==============================================  ==========  ===========
store region members                            WNS (ns)    netlist
==============================================  ==========  ===========
all of ``u_reorder`` and ``u_egress``           -0.545      no gates
head and tail pointers out, with ingress        -0.076      no gates
tail pointer out, head pointer in               +1.974      no gates
tail pointer out, head pointer in               +0.648      store gates
==============================================  ==========  ===========

Placed timing is at the slow corner with ideal clocks, 5% derates and 0.25 ns of setup
uncertainty. The last row is the committed flow: 29,803 instances, 532,759 um2 of cells,
hold +0.955 ns by ideal clocks. The early sign-off run on the placed DEF passes (lock, sdc,
constrained, exceptions).
