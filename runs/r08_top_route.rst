r08: top global and detailed route
==================================

The first global route overflowed by 3,961 gcell edges, 2,646 of them on Metal3, around a
region that held ingress and dispatch at the west end of the strip. Every net that left
that region eastward crossed its edge, and a wider region that also held their logic cones
was worse (10,757). Without the region the placer spread them over the strip, and the
overflow moved into the store's column, nearly all of it vertical:

.. code-block:: text

   Metal2   206895   77213   37.32%   0 / 3 / 804
   Metal4   416814  151152   36.26%   0 / 3 / 1058

It lay in bands under the column's TopMetal1 pairs, whose stacked vias from the rails took
the strap's whole width on Metal2 to Metal5. Vias four cuts wide ended that. The rest sat
at the pin rows of the clusters and along cluster 3, where wires from the strip turn down
into the store. A channel's width now separates the store region from cluster 3, 5 um
above each cluster stay free of rows, and the boundary band is 60 um tall. The global
route is made again whole after its timing repair, since the incremental one left more
overflow.

=========================================================  ==========
change                                                     overflow
=========================================================  ==========
ingress region 250 um wide, adjustments 0.5 / 0.4 / 0.15   3,961
ingress region 500 um wide with its cones                  10,757
no ingress region                                          2,010
Metal2 0.35, Metal3 0.3, Metal4 and Metal5 0.1             953
rail vias four cuts wide                                   11
store 30 um from cluster 3                                 9
5 um free above the clusters, 60 um boundary band          7
=========================================================  ==========

The remaining edges are each over by one track, at cluster pins in the boundary bands and
where the strip meets the store region (7 here, 9 after the later repairs on global routes).
Detailed routing ends with no violation in about half a minute. The top has 958 diodes at
the cluster pins (one beside each cluster input and each gate that a cluster output
drives), 53 clock gates and 34,155 cells besides fill, 570,716 um2 in all. check_antennas
and check_power_grid on both rails are clean.

=====================  ===========  ===========
stage                  setup slow   hold fast
=====================  ===========  ===========
global route           +1.122       -0.032
routed, extracted      +0.991       +0.023
=====================  ===========  ===========

Sign-off
--------

Each run is ``signoff run signoff/rxe_top.toml --only timing,layout``, 15 minutes on 4
threads. The first failed electrical only:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
     g_boundary[3].u_boundary.verdict_context[35]$_DFF_P_/Q 333.5 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en

The long wires from the boundary registers to the store's return registers met the
limit by the stage's estimate and missed it extracted. Capacitance and slew are now
repaired on global routes with a 20% margin. buffer_ports leaves out inputs under case
analysis, so each input that still meets logic directly gets a buffer at placement
(mbist_en, scan_en, test_mode). The second run passed all 15 checks, but with 0.19 ns of
setup and 0.7 ps of hold:

.. code-block:: text

   u_clock_control.ran_q[3] -> u_dispatch.segments_q[13]         setup 0.194 ns
     _19899_ (sg13g2_inv_1) 180 fF, _19900_ (sg13g2_nand2_1) 129 fF,
     remap13141 (sg13g2_nor2_1) 125 fF
   u_reorder.return_data_q[65] -> u_reorder.context_q[1042]/SCD  hold  0.0007 ns (fast)

Sign-off takes 12% more capacitance at the slow corner and 12% less at the fast one than
the router's extraction, which this flow reads as nominal. The stage read the same
setup path at +0.81 ns. The routed design is now repaired on extracted wires with margins
of 1.2 ns for setup and 0.1 ns for hold before the fill goes in.

=======  ===========  ===========  ==========  ============================
run      setup slow   hold fast    electrical  other checks
=======  ===========  ===========  ==========  ============================
so_1     +0.418       +0.019       4 failed    14 passed
so_2     +0.194       +0.0007      passed      15 passed
so_3     +0.818       +0.039       passed      15 passed
=======  ===========  ===========  ==========  ============================

In the third run the routed top has 34,972 cells besides fill (580,719 um2), clock latency
3.21 ns, skew at the port registers 0.44 ns and clock slew 108 ps, and every mode passes at
the three corners.

Without the cluster's own run the clusters draw nothing in sign-off's power, and the drop
read 1.5 mV (0.13%) at 9.6 mW. Given the cluster's passing run (``-D cluster_run``), each
cluster counts with 58.13 mW and the levels check passes, but the drop misses:

.. code-block:: text

   PASS  power   each rxe_cluster counts with the 58.13 mW of its own run
   FAIL  ir      drop/VDD: 1.5379 % (at most 0.8), 18.5 mV at u_cluster0 (345, 967.68)
                 drop/VSS: 1.4553 % (at most 0.8), 17.5 mV at u_cluster0 (345, 967.731)

Of 242 mW, the south VDD taps carry 71 and 55 mA. The drop in channel 0 grows from 1 to 2 mV
in the strip to 17 mV at mid-height, and steps by 11 mV where the channel leaves the strip.
Only TopMetal1 runs north-south. Over the clusters it is the 4 um straps on their supply
pins, and between the clusters the grid generator drew the channel straps 2.5 um wide
instead of 10. The top's analysis also draws each cluster's whole current at its centre.
The miss stands in the pending list. A grid with north-south TopMetal2 over the clusters,
or wider channel straps, was not tried. Crossings, equivalence, DRC and LVS were not run
here.
