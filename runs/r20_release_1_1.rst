r20: release 1.1, make signoff from a clean checkout
====================================================

One ``make signoff THREADS=10`` in a fresh clone of commit 8bcd425 with an empty build
folder. It rebuilt the cluster and the release 1.0 top from the frozen sources, applied
the patches, synthesized the release 1.1 RTL, ran the ECO stage on the rebuilt 1.0 top,
streamed both GDS files, ran the sign-off command on the cluster and on the release 1.1
top, and ran every project check with its bad input and the hand-off views with their
check (65 minutes, with other runs on the machine).

Rebuilt databases
-----------------

=============================  ===================================================
file                           against release 1.0 (r18)
=============================  ===================================================
``build/cluster/7_route.def``  identical
``build/rxe_top/9_fill.def``   identical (the ECO's start)
=============================  ===================================================

Sign-off
--------

- ``rxe_cluster``: SIGNOFF PASS, 30 checks (DRC with the extra rules, LVS, record).
  Setup +0.762 ns, hold +0.021 ns, mutants 29 of 30 (the table 0 fail flag
  synchronizer now caught by the faulty-macro extra bench).
- ``rxe_top-eco``: 31 checks passed and one failed, the record check::

    fail excepted_endpoints: 1456, recorded as 1424 (within 0.02)
    fail power_mw: 242.08, recorded as 10.482 (within 0.21)
    fail setup_slack_ns: 0.45668, recorded as 0.69783 (within 0.167)

  The figures of ``runs/signoff.csv`` had been recorded by a ``--only`` run on a
  trial build of the ECO, not on this one. That run left out the levels check, so its
  power figure held the top's own cells alone (10.48 mW), and the trial layout differs
  from the clean build's, since the ECO's start database came from another history of
  stages there (its DEF was identical, the database's order of cells and nets was not).
  The figures were renewed from this run's databases with ``--record`` (the checks
  that give them, levels included). r21, a plain sign-off of these same databases
  against them, ended SIGNOFF PASS (32 checks).

Every other check of the top passed, frozen included:

=====================  ========================================================
item                   r20
=====================  ========================================================
setup, slow            +0.457 ns (release 1.0: +0.754)
hold, fast             +0.062 ns (release 1.0: +0.063)
power, full load       242.08 mW (release 1.0: 241.8)
IR drop, top           VDD 0.449%, VSS 0.407% (release 1.0: 0.444%, 0.407%)
frozen                 cells added 1,568, removed 74, resized 0, moved 0;
                       2,322 nets routed again; ports, pins, pin order, outline,
                       placement and clock tree held
equiv, rtl             pass (final netlist against the new synthesis and RTL)
DRC, LVS               pass, 0 violations (main rules)
mutants                top 28 of 30, control 19 of 20
=====================  ========================================================

In r20 the cells added are 91 new registers, 2 clock gates, 712 copied cone cells, 277 tap
buffers, 24 ties, 11 clock leaf buffers, 372 spare cells and 79 buffers and delay
cells of the repair (all named ``eco_*`` apart from the registers, gates and spares).

Project checks, release 1.1
---------------------------

=========================================  ==============================================
check                                      result
=========================================  ==============================================
scan shift, top                            8 chains of 2,297 to 2,305 flops shift intact;
                                           48 spare flops on no chain, by design
scan shift, cluster                        1,700 and 1,699 flops
four-state reset                           top 6 of 6, cluster 7 of 7 outputs known
memory BIST on the netlist                 done after 5,131 cycles, fail 0, STATUS 0x0008
                                           at nodes 0 to 4; refused on a stuck bit
layout targets                             utilization 53.0%, aspect 1.500:1, channel
                                           29.60 um, keep-out 4.01%, pins on their edges
idle over full load, cells, typ            5.8% (4.60 of 79.02 mW), limit 15%
one busy over full load, typ               26.6% (58.16 of 218.27 mW), limit 35%
                                           (SRAMs estimated)
IR at 1.25 times full load, both levels    VDD 0.597%, VSS 0.560%, limit 2%
timing across both levels                  setup +0.323 ns (slow), hold +0.023 ns (fast)
port register skew across the hierarchy    0.140 ns slow, 0.069 ns fast, limit 0.3 ns
hand-off views and check                   153 of 153 items pass, into build/eco/views
bad inputs                                 each refused
=========================================  ==============================================

The figures above are from ``make signoff``'s log; ``runs/excerpts`` keeps the
sign-off lines of both levels.

Pictures
--------

Made by ``make picture-eco`` (``flow/eco/picture.tcl``) from the final DEF.

.. figure:: pictures/rxe_top_eco.png
   :width: 600

   The release 1.1 top of r22, without fill and wires.

.. figure:: pictures/rxe_top_eco_change.png
   :width: 600

   The window from (1,000, 1,900) to (1,600, 2,256) um around the ring head, with the
   ECO's cells alone: the counts and read select (top), node 4's frame bits, the tap
   buffers beside their drivers, and spare islands 2 and 3 (left and right).

.. figure:: pictures/rxe_top_eco_zoom.png
   :width: 600

   The same window with every cell.

The ECO plan was not deterministic
----------------------------------

A second ``make eco`` from r20's own start databases gave another layout. The plan
ordered new flops that share a target by Python's string hashing, which is seeded anew
in every process, so the scan order and the nearest-neighbour chains changed from run
to run. Commit e5dec06 breaks every such tie by name and seeds the hashing; the plan is
then the same under any seed, and two ECO runs from the same start give the same DEF.
r20's own ECO database cannot be made again from 8bcd425.

r22 builds the release 1.1 top with e5dec06 on r20's start databases (the cluster and
the 1.0 top, which r20 had rebuilt byte for byte as released), renews the record from
it, and signs it off with every project check. It ended SIGNOFF PASS (32 checks, the
record check included, ``runs/excerpts/rxe_top_eco_signoff_r22.txt``):

=====================================  ======================================================
item                                   r22
=====================================  ======================================================
setup, slow; hold, fast                +0.676 ns; +0.063 ns
power, full load                       242.09 mW
IR drop, top                           VDD 0.449%, VSS 0.407%; at 1.25 times full load with the
                                       cluster, 0.597% and 0.560%
frozen                                 cells added 1,729 (240 of them repair cells), removed 74,
                                       resized 0, moved 0; 2,805 nets routed again
DRC, LVS, equiv, rtl                   pass
project checks                         all pass with their bad inputs refused: scan 2,297 to
                                       2,305 flops a chain, four-state, netlist BIST, layout
                                       targets, idle 5.8% (4.61 of 79.04 mW), one busy 26.6%,
                                       flat timing +0.764 / +0.023 ns, port skew 0.139 / 0.069
                                       ns, views 153 of 153 items
=====================================  ======================================================

The pictures above are of r22's layout.

Not run
-------

- A clean ``make signoff`` of commit e5dec06 as a whole: its cluster and start are
  r20's, since they do not depend on the change.

- The kit's extra DRC rules on the release 1.1 top (they passed on the 1.0 layout, r18).
- A second clean build of the ECO, to compare its database with this one.
