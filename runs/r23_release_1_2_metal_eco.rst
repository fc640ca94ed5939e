r23: DISPATCH_ENABLE clear as a metal-only ECO on the routed 1.1 top
====================================================================

Release 1.2 clears DISPATCH_ENABLE at a core reset and through a handed-over BIST pass
(Rothesay-RXE interface, Dispatch and Memory BIST) with the spare cells of release 1.1,
changing the metal layers alone. This record covers the runs that shaped the stage; the
release run is r24.

Method
------

- ``make metal-sources`` applies ``eco/1.2/rtl.patch`` and ``eco/1.2/bench.patch`` after
  the 1.1 patches. The 1.2 RTL is synthesized with the 1.1 settings as the reference for
  equivalence only.
- ``flow/metal/plan.tcl`` queries the routed 1.1 database for the four DISPATCH_ENABLE
  flops, the inverter on the BIST pass register and the spares, and takes for each bit
  the nearest free ``sg13g2_mux2_1`` and ``sg13g2_inv_2``. It checks that every input it
  takes is on a spare tie net (Rothesay-RXE specification, Release 1.2).
- ``flow/metal/prune.py`` splits the changed nets. A net on Metal1 to Metal4 only is
  rerouted whole. A net with wiring on Via4 or above keeps it, cut back at the pins it
  loses, and gets its new pin by a branch.
- ``flow/metal/route.tcl`` reads the 1.1 DEF, rewires, makes every other net special with
  its wiring as special shapes, and routes the changed nets on Metal2 to Metal4, then the
  branches. ``flow/metal/splice.py`` puts the new wiring into the 1.1 DEF, and
  ``flow/metal/finish.tcl`` writes the database, netlist and SPEF.

Runs
----

=====  ===============================================================  =======================
run    change                                                           result
=====  ===============================================================  =======================
a      router on the changed nets, their old wiring left as it was      held wiring moved
b      held wiring as special shapes of its own net                     pins shut in (DRT-0073)
c      every other net fixed, held nets cut at the pins they lose       pins shut in by trunks
d      cut also removes Metal1 and Metal2 over lost pins, branch to     5 routing fails
       the nearest kept pin
e      side chosen so that no held wiring is left unused, branch to a   routing passes
       held wire taken as a block pin, one-sided vias cut
=====  ===============================================================  =======================

- a: with its own wiring regular, the router rerouted part of the pass register's net,
  Metal5 included ("1 nets have wire above the top routing layer and are routed anew"
  with Metal4 as the top layer; 15 of 30 shapes moved with Metal5 allowed). The router
  does not hold a net's wiring, so every net that keeps its wiring is taken out of its
  hands. The clear was then moved off the pass register's net, which has Metal5 wiring,
  onto the net of the inverter beside it (Metal1 to Metal3), with a mux in place of a
  NOR gate.
- b: the router treats a net's own special shapes as fixed metal, so the pins under them
  have no access point.
- c: three register outputs have Metal5 wiring. Where the stub to a lost pin was cut, a
  Metal2 trunk of the kept wiring still passed over the pin, and the router found no
  access point on the load pins of ``_00003_``.
- d: the branch's via at the anchor pin fell beside the kept wiring's via on the same
  pin (Cut_Short on Via1 and Via2, Metal2 spacing), and vias left at cut points and at
  the ends of unused held wiring broke Min_Area on Metal2 and Metal4 (sign-off routing,
  5 of 10 items).
- e: each branch now lands on a Metal2 or Metal3 wire of at least 2 um of the held
  wiring, which the router takes as a block pin. A via that the kept wiring reaches on
  one metal only is cut with its stub. For each held register output the plan takes the
  first side that leaves no held wiring unused: ``_00001_`` keeps its wiring to the
  loads, ``_00004_`` to the register and its scan link, ``_00003_`` to the loads and the
  scan link, so that scan flop (chain 1) now shifts the inverted value. With the loads
  alone, ``_00003_`` and ``_00004_`` would have left 72 um and 292 um of held wiring
  without a pin.

In e the router left no violation on the routed nets in either pass. Its reports also
list violations among the fixed shapes (off-grid and spacing faults of the special
shapes, which stand in only for the wiring of the scratch session) and between a held
net's pins and its own held shapes. The stage counts only those that touch a routed net
and are not of one net, and stops on any.

Sign-off of run e (so_m2, ``--only`` every layout, logic and timing check but the bench):
structure, placement, antenna, grid, parasitics, electrical, slack, corners, macros,
crossings, equiv, rtl, constrained, exceptions, clocks, sdc, frozen and routing pass. LVS
stopped on the cluster, whose GDS had been streamed again since its sign-off, so nothing
showed it clean. The cluster was signed off again, and r24 runs both in order.

The project's own checks on run e: the netlist scan check traces and shifts all eight
chains (2,297 to 2,305 flops, as in 1.1; chain 1 is inverted), flat timing +0.764 ns
setup and +0.023 ns hold, port register skew 0.139 ns slow and 0.069 ns fast, and the
mask comparison with 1.1 names Metal2, Metal3, Metal4, Via1, Via2 and Via3.
