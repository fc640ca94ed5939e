r12: top full sign-off
======================

The first full sign-off run of ``rxe_top`` on the final database: the grid of r11,
the top's flops stitched behind each cluster's chain, and the route stage rebuilt
with a capacitance margin. The levels check read the cluster's own passing run on
its GDS. 29 checks passed and one failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           g_boundary[3].u_boundary.verdict_context[11]$_DFF_P_/Q 315.2 fF (at most 300)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL rxe_top (not signed off): 29 passed; failed: electrical

==================================  =====================================
figure                              value
==================================  =====================================
setup slack, slow / typ / fast      +0.803 / +2.233 / +2.804 ns
hold slack, slow / typ / fast       +0.304 / +0.123 / +0.016 ns
scan shift setup, slow              +15.55 ns
clock latency / skew / port skew    3.47 / 0.68 / 0.40 ns
IR drop                             0.437% (5.24 mV), clusters at 58.13 mW
power, full load                    242.0 mW (clusters 232.5 mW)
router violations, DRC, LVS         0, pass, pass
cells at both levels                67,079
==================================  =====================================

The run before this one (on the r11 database) found the same pin, and also that the
top's flops ahead of each cluster's chain changed the cluster's scan inputs, which
the equivalence and RTL checks refused; the flops now follow the cluster's chain.
The route stage was then given ``-design_args`` with a 15% capacitance margin, but
its repair runs repair_design only where its own extraction sees a broken limit, and
it reads about 281 fF on this wire, so the database came out the same. The fix still
to run is a larger margin at global route, or a buffer on that one wire by an ECO on
the routed database. The item stands in the pending list.

The kit's extra DRC rules and the density rules were not run (a release of over
10,000 cells leaves out the extra ones), and the cluster and SRAMs were black boxes
to DRC and LVS. The run took 22 minutes with eight jobs.
