r14: hold spread between the route stage and sign-off, and the ECO stage
========================================================================

r13 failed one hold path by 10 ps at the fast corner, where the route stage had read
+0.10 ns on its own extraction. We compared the two over every hold end, not only the
worst one.

Spread
------

On the r13 database, sign-off's func mode at the fast corner has 2,141 hold ends below
0.2 ns. For each of them we took the route stage's slack on its own SPEF and the slack of
a session of our own on sign-off's SPEF, and subtracted sign-off's figure.

==============================================  ========  ========  ========  ========  ========
slack minus sign-off's (ns)                     min       median    p95       p99       max
==============================================  ========  ========  ========  ========  ========
route stage's extraction                        -0.094    +0.000    +0.074    +0.095    +0.175
own session on sign-off's SPEF                  -0.044    -0.024    -0.002    -0.002    -0.002
route stage's extraction, kit cut resistance    -0.105    -0.021    +0.001    +0.002    +0.023
the same with sign-off's fast scale (0.88 C)    -0.075    -0.022    -0.002    -0.001    +0.015
==============================================  ========  ========  ========  ========  ========

The timing engine agrees with sign-off on sign-off's own parasitics, so the excess came
from extraction. The ends that read most optimistic were scan paths between registers
on different clock gates of the verdict store, whose capture branch runs through long
clock wires with a via at every turn. The platform's estimate settings, sourced at every
stage, set each cut layer's resistance in the database to 2 ohms (Via1 to Via4), a tenth of
the technology LEF's 20 ohms, and extraction used that figure. With each cut layer's LEF
resistance restored before extraction, the stage's excess over sign-off is at most
+0.023 ns and +0.002 ns at the 99th percentile. The cluster's route stage extracts the
same way now, so its SPEF and its timing views carry the same correction.

Margins
-------

- The route stage repairs hold to 0.05 ns on the corrected extraction, twice the largest
  excess.
- A new stage, 8_eco, on the routed top finds in a session of its own every hold end
  below 0.04 ns in any mode and corner, and every pin over a slew or capacitance limit.
  It puts a delay cell (sg13g2_dlygate4sd1_1) before each hold end whose setup slack is
  at least 0.6 ns, repairs limits with the route stage's margin, legalizes only new and
  resized cells, takes the wires off every net that they touch and routes them again.
  It runs up to two rounds. Fill follows in its own stage, 9_fill, which writes the final
  database, netlist and SPEF.

ECO on the r13 database
-----------------------

The stage was first run on r13's routed database, which still held its 10 ps miss.

==========================================  ===============  ===============  ===============
figure (own extraction, fast corner)        before           after round 1    after round 2
==========================================  ===============  ===============  ===============
hold ends below 0.04 ns                     68               3                0
worst hold slack                            -0.096 ns        -0.016 ns        +0.042 ns
delay cells added                                            68               3
nets routed again                                            136              6
router violations                                            0                0
setup slack, slow                           +1.071 ns        +1.071 ns        +1.071 ns
==========================================  ===============  ===============  ===============

On the rebuilt top (flow commit cee62be, current RTL) the route stage itself closed hold
at +0.050 ns by its corrected extraction, and the ECO stage found no end below 0.04 ns
and no pin over a limit, so the routed database passed through it unchanged.

Liberty revision
----------------

The timing across both levels then showed a further 22 ps at the fast corner between
the flow and sign-off on hold into the table macros: the flow read the kit's cell Liberty
(revision 0.1.4), sign-off the open flow's copy (revision 0.1.3), which is also where the
flow's LEF views come from. The flow now reads the same Liberty as sign-off.
