r02: cluster placement
======================

The first placement of the full cluster at PAYLOAD_BYTES 96, with scan flops
stitched into two chains of 1,699 and 1,698 flops and the scan enable buffered.

=======================================  ==========
figure                                   value
=======================================  ==========
die                                      700.00 x 1,878.66 um
WNS / TNS, slow corner                   +0.632 / 0 ns
worst path                               table macro read to ``g_lane[0].u_lane.entry_q[57]``
lane next address into A_ADDR            about +3.2 ns
hold into SRAM pins (ideal clocks)       -0.46 ns
utilization (cells over core less
macros and halos)                        51.7%
=======================================  ==========

An earlier run of the same stage left the flow buffer region empty, because the
scan flop swap made new instances outside the region's group. With the swapped
flops put back into the group, WNS went from +0.39 to +0.79 ns; later RTL changes
moved it to +0.632 ns. The hold figure is for the clock tree stage to repair.
