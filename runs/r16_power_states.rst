r16: load-state power from the routed netlists
==============================================

The load-state figures had rested on RTL activity, with 34% of the top's nets and
26% of the cluster's annotated and the rest propagated by the timer, so they were
estimates. ``make power-states`` now simulates each state's own testbench run on the
routed netlists: the top's, with the cluster's under each of the four cluster
instances, the kit's cell models and the kit's SRAM models. Each run starts from
reset, and the full-load and one-busy runs load the tables over the ring before their
traffic (the idle run has none). The load is over before 27.5 us, where the one-busy
traffic starts, and a whole run takes a few seconds at gate level, so no backdoor was
needed. Each run is repeated and dumped over the steady window that its first pass
prints, and the router's timer reads the dump with both levels' routed SPEF and the
function-mode constraints. The full-load run is cut to 640 segments. Its window of
3,086 cycles, run again with 1,280 segments and 8,186 cycles, moved no cluster's cell
power by more than 0.05% and the top's by 0.2%.

.. code-block:: text

   workload: window 35598.6 to 61314.2 ns (3086 cycles), 252 of 106709 net bits unknown at its start
   one_busy: window 37606.8 to 147219.1 ns (13154 cycles), 26821 of 106709 net bits unknown at its start
   idle: window 595.9 to 42863.1 ns (5072 cycles), 55015 of 106709 net bits unknown at its start
   annotated pins, workload, typ, rxe_top: 99.49% (118993 of 119607), limit 95%: PASS
   annotated pins, workload, typ, rxe_cluster: 99.99% (258572 of 258588), limit 95%: PASS
   idle cells over full-load cells, typ: 5.3% (4.16 of 78.95 mW), limit 15%: PASS
   one busy over full load, cells and SRAMs, typ: 26.5%* (57.79 of 218.22 mW), limit 35%: PASS
   power-states: PASS

Every state reads the same shares. The pins left are those of the clock tree ahead of
the gates, which take the clock's own rate once the constraints define it.

Power by instance, in mW, with SRAM power marked as an estimate (*):

==========  ==============  ======  ========  ======  ========
state       instance        typ     typ       slow    slow
                            cells   SRAMs*    cells   SRAMs*
==========  ==============  ======  ========  ======  ========
workload    ``rxe_top``      7.889     0       6.337     0
workload    ``u_cluster0``  17.782    34.818  14.150    28.292
workload    ``u_cluster1``  17.758    34.818  14.131    28.292
workload    ``u_cluster2``  17.760    34.817  14.131    28.292
workload    ``u_cluster3``  17.762    34.818  14.133    28.292
workload    all             78.951   139.270  62.882   113.169
one_busy    ``rxe_top``      3.751     0       3.008     0
one_busy    ``u_cluster0``  17.825    34.814  14.185    28.290
one_busy    ``u_cluster1``   0.466     0.002   0.383     0.011
one_busy    ``u_cluster2``   0.466     0.002   0.383     0.011
one_busy    ``u_cluster3``   0.467     0.002   0.384     0.011
one_busy    all             22.975    34.819  18.343    28.322
idle        ``rxe_top``      2.318     0       1.854     0
idle        ``u_cluster0``   0.460     0.002   0.378     0.011
idle        ``u_cluster1``   0.460     0.002   0.378     0.011
idle        ``u_cluster2``   0.460     0.002   0.378     0.011
idle        ``u_cluster3``   0.460     0.002   0.378     0.011
idle        all              4.158     0.007   3.367     0.043
==========  ==============  ======  ========  ======  ========

==========================================  =================  ================
figure                                      before (RTL)       after (netlist)
==========================================  =================  ================
annotated, top / cluster                    34% / 26% of nets  99.49% / 99.99%
                                                               of pins
full load, cells / SRAMs, typ               82.25 / 139.27 mW  78.95 / 139.27 mW
idle cells over full-load cells, typ        5.1%               5.3%
one busy, light traffic, typ                22.1%              22.0%
one busy, cluster 0 at line rate, typ       not measured       26.5%
idle cells over full-load cells, slow       not measured       5.4%
one busy, cluster 0 at line rate, slow      not measured       26.5%
==========================================  =================  ================

The bad inputs are refused: idle simulated with the four cluster clock gates' enables
tied high reads 83.4% (65.88 of 78.95 mW) against the 15% limit, and the idle dump
without the four cluster scopes annotates 0.56% of the cluster pins.
``make power-states`` took 3 min 35 s and ``make power-states-bad`` 1 min 24 s, at
four threads.

What limits accuracy:

* SRAM power is the internal power of the kit's Liberty alone. It is 64% of full
  load and counts in the one-busy ratio, which is an estimate for that reason.
* The simulation has no delays, so glitches are not counted.
* Registers that no run writes stay unknown and hold still (about half of the net
  bits in idle and 0.2% at full load). They add no switching, and their state moves
  only leakage, which is 0.03 mW of the full load.
* One extraction, the router's, serves both corners. Sign-off's typical extraction
  gave 0.5% less cluster cell power on the same dump.
* Sign-off's own full-load run counts 58.13 mW for the cluster, 23.3 mW of it in cells,
  against 52.6 and 17.8 mW here. The gap is in the flops' internal power: one
  flow-buffer flop with the same pin activities reads 2.59 uW in the router's timer
  and 4.23 uW in OpenROAD's, and its clock pin's tables in the kit's Liberty give
  2.5 uW by hand. It was not traced further. Both ratios are taken within one timer.

The one-busy state is the testbench's ``one_busy`` run after the merge of the bench
that sends every segment to cluster 0 alone (DISPATCH_ENABLE 0x1, 16 flows, 480
segments), which scanned 0.9600 Gb/s at gate level, its line rate. Cluster 0 then
draws 52.64 mW against 52.58 to 52.60 mW per cluster at full load. The light-traffic
run that it replaced read 22.0% with this method (48.06 mW), against 22.1% on RTL
activity. The netlists are those of the present databases, which predate the RTL
changes that came with that merge (BIST drain and stop, ring holds during a pass).
None of them acts in these three runs, and all three passed on the netlists.
