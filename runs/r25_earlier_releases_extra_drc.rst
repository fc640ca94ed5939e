r25: releases 1.1 and 1.0 signed off at the release sources, and the kit's extra DRC rules
==========================================================================================

Commit 0f0bfeb (the same RTL, patches, constraints, flow, configurations and tool scripts
as the release commit c4f759f; only records differ), cloned into an empty folder with
``build/`` a link to an empty cache folder on a fresh machine.

Rebuild
-------

``make gds-cluster gds-top eco metal`` rebuilt both levels, the release 1.1 ECO and the
release 1.2 metal ECO from the RTL to GDS and exited 0. The 1.2 top's DEF has md5
``c4e186391368a2c30057e5056be01cfb``, the same bytes as in r24 and in the build the
record was renewed from.

Release 1.1: make signoff-1.1
-----------------------------

``make signoff-1.1 SIGNOFF_JOBS=8`` exited 0::

  SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 157 s
  PASS  drc          3 of 3 items passed, 524 s
  PASS  lvs          10 of 10 items passed, 571 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxe_top-eco: 32 passed; not applicable: rebuilt, faults

The 1.1 top's figures are those of its record: setup +0.676 ns (slow), hold +0.063 ns
(fast), 242.09 mW, IR drop 0.449%. Every project check on the 1.1 data passed with its bad
input refused (layout targets, load-state power, flat timing +0.764 ns setup and +0.023 ns
hold, clock skew, the netlist scan, four-state and BIST checks, views and their check).

Release 1.0: make signoff-1.0
-----------------------------

``make signoff-1.0 SIGNOFF_JOBS=8``, started after signoff-1.1 in the same clone::

  SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rxe_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project check of release 1.0 then passed with its bad input refused, and the target
exited 0.

The kit's extra DRC rules on the 1.2 top
-----------------------------------------

Sign-off's drc with the extra rules: ``signoff run --only drc`` with a copy of
``signoff/rxe_top_metal.toml`` that sets ``extra_rules = true``, on the rebuilt 1.2 GDS,
with the cluster's drc and lvs taken from this clone's cluster run.

::

  PASS  drc          3 of 3 items passed, 1242 s
          note: black boxes, not checked inside: rxe_cluster (passed in the cluster's run)
          note: density was not checked
  deck: ran 862 KLayout rules; drc_violations 0

So the extra rules pass on the top's own layout. They did not run inside the cluster: the
top takes the cluster as a black box checked by the cluster's own run, and that run left
the extra rules out (over 10,000 cells). The run is ``--only drc`` and so no sign-off.

The kit's own ``run_drc.py`` on the same layout is recorded in r24 (Extra DRC rules): it
fails ``metal1_pin_Offgrid`` on shapes inside the kit's SRAM macro layout.
