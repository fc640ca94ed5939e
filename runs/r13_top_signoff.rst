r13: top full sign-off after the capacitance margin
===================================================

r12 failed electrical on one boundary register output (315.2 fF against 300 fF).
The route stage's repair on extracted wires could not catch it, since its extraction
read about 281 fF and it calls repair_design only where its own extraction sees a
broken limit. The capacitance margin at global route went from 20% to 35% (routed
wires come out 11% over the estimate, and sign-off extracts 12% more than the
router), with the slew margin kept at 20%. The rebuilt top routed with no violation
and its route stage read +1.31 ns setup at the slow corner and +0.10 ns hold at the
fast one.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   FAIL  slack        69 of 72 items passed
         fail hold/func/fast_1p32V_m40C: -0.01007 ns (at least 0),
           u_reorder.context_q[1250]$_DFF_P_/Q to u_reorder.data_q[396]$_DFF_P_/SCD;
           1 of 9828 endpoints miss

The capacitance miss is gone, and one short scan-chain path inside the verdict store
now misses hold by 10 ps at the fast corner in every mode. The route stage repairs
hold with a 0.1 ns margin by its own extraction, which reads about 0.05 ns more hold
than sign-off on such paths. A delay cell on that one scan input by an ECO on the
routed database is the fix still to run; the item stands in the pending list.

All other checks passed, DRC and LVS among them, and the levels check read the
cluster's own passing run. Setup slack is +0.870 ns at the slow corner, IR drop
0.437% with each cluster at its own run's power, and full-load power 242.1 mW. The run
took 24 minutes with ten jobs.

.. code-block:: text

   SIGNOFF FAIL rxe_top (not signed off): 29 passed; failed: slack

