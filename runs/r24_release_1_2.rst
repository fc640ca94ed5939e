r24: release 1.2, one make signoff from a clean checkout
=========================================================

Commit c4f759f, cloned into an empty folder with ``build/`` a link to an empty cache
folder, then ``make signoff SIGNOFF_JOBS=10``. make rebuilt the cluster, the release 1.0
top, the release 1.1 ECO and the release 1.2 metal ECO from the RTL to GDS, ran the sign-off
command on the cluster and on the 1.2 top (``signoff/rxe_top_metal.toml``), then every
project check with its bad input on the release 1.2 data and the hand-off views with
their check. ``make signoff`` exited 0 after 4,361 s (73 minutes).

Rebuilt databases
-----------------

The cluster's routed DEF and the 1.0 top's filled DEF are byte for byte those of the
release 1.0 run r18 (by way of r20), and the 1.1 ECO's final DEF is byte for byte that of
r22. The 1.2 DEF is byte for byte the one that the record was renewed from (r23, run e,
built by make from the same sources), so the record check compares like with like.

Sign-off
--------

Both levels end at SIGNOFF PASS (excerpts in ``runs/excerpts``).

::

  SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       13 of 13 items passed, 368 s
  PASS  drc          3 of 3 items passed, 1264 s
  PASS  lvs          10 of 10 items passed, 1284 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS rxe_top-metal: 32 passed; not applicable: rebuilt, faults

The top's frozen check reports 0 cells added, removed, resized and moved and 20 nets
rerouted, with ports, pins, pin order, outline, placement, base layers, clock tree and
the six held layers unchanged. equiv and rtl pass against the 1.2 synthesis and RTL. The
bench passes its 12 runs (16 items), coverage is 100% of lines and 99.7% of branches, and
sign-off's mutants are 28 of 30 and 19 of 20 in control logic. IR drop at full load is
0.449% on VDD and 0.407% on VSS at the top, 0.028% and 0.041% in the cluster.

Metal ECO
---------

====================================  ====================================================
item                                  release 1.2
====================================  ====================================================
cells added, removed, resized, moved  0, 0, 0, 0 (frozen check; fill included)
nets rerouted                         20: 12 of the 1.1 layout, 8 new
spares used                           island 2: four ``sg13g2_mux2_1``, four ``sg13g2_inv_2``
spares left                           island 2: 23 of 31; islands 0, 1, 3 to 11: 31 each
held layers                           Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
                                      unchanged (frozen check)
masks that differ from 1.1            Metal2, Metal3, Metal4, Via1, Via2, Via3
                                      (``make masks``: 103.4, 323.9 and 325.2 um2 of
                                      Metal2, Metal3 and Metal4)
====================================  ====================================================

The 12 start nets are the four DISPATCH_ENABLE data nets (``_04749_`` to ``_04752_``), the
four register outputs (``_00001_`` to ``_00004_``), the inverted pass net ``_19537_`` and
three tie nets of island 2. The 8 new nets are each bit's mux output to the flop's data
pin and its register output to the inverter and scan link. ``_00001_`` and ``_00003_``
keep their held wiring to the loads and ``_00004_``'s goes with the register's new net
(``metal_dispatch_enable_q_3``); each of the three gets its new pin by one branch. No
start cell is left without a load; the three tie cells keep 4, 5 and 3 of their 8 inputs.
Timing, hold and electrical repair found nothing to do, so no spare buffer was used.

====================================  ==============  ==============
figure (sign-off)                     release 1.1     release 1.2
====================================  ==============  ==============
setup slack, slow corner              +0.676 ns       +0.676 ns
hold slack, fast corner               +0.063 ns       +0.063 ns
power, full load (workload)           242.09 mW       242.09 mW
flat timing, setup and hold           +0.764, +0.023  +0.764, +0.023
====================================  ==============  ==============

The worst paths do not pass through the change. In the flow's own timing the paths from
the DISPATCH_ENABLE flops have 6.9 ns of setup slack and those into them 4.7 ns.

Project checks
--------------

Every project check passed with its bad input refused:

* scan shift: cluster 1,700 and 1,699 flops; top 8 chains of 2,305, 2,304, 2,304, 2,303,
  2,305, 2,303, 2,304 and 2,297 flops, chain 1 inverted
* four-state: cluster 7 of 7 control outputs known; top 6 of 6 over 400 cycles with
  DISPATCH_ENABLE written after reset and TREADY open on both ports
* netlist BIST: 20 macros in 5,131 cycles, DISPATCH_ENABLE 0 after an ended and a stopped
  pass; the 1.1 netlist is refused for keeping 0x5 and 0xa
* load-state power: idle 5.9% of full load (4.61 of 78.70 mW), one cluster busy 26.7%
  (58.15 of 217.95 mW, SRAMs estimated), typical corner
* flat timing +0.764 ns setup (slow) and +0.023 ns hold (fast); port register skew
  0.139 ns (slow) and 0.069 ns (fast) from the mean
* IR drop at 1.25 times full load summed over both levels: VDD 0.597%, VSS 0.560%
* layout targets: cluster utilization 53.0%, aspect 1.500:1, channels 29.60 um, keep-out
  4.01%
* mask comparison with 1.1: Metal2, Metal3, Metal4, Via1, Via2, Via3 differ; the added
  Metal5 box of the bad input is named on Metal5 alone
* views: 38 files, 153 of 153 items, within +0.003 ns of flat timing at the cluster pins

In the same clone after the run, on the RTL: ``make latency`` measured 1,359 segments with
a worst of 13 cycles against the limit of 13 (``latency-bad`` refused at 14), and
``make metal-mutants`` caught 8 of 8 mutants of the clear.

Extra DRC rules
---------------

The kit's extra rules are left out of the release configuration, as at a release of over
10,000 cells. They ran once on the 1.2 top GDS, outside ``make signoff``, in two ways.

The kit's own ``run_drc.py`` (the full deck with its extra rules; density left out, since
the layout has no fill; two processes) read the GDS of the working build, whose routed DEF
is byte for byte r24's, and took 10,289 s. It failed on one rule,
``metal1_pin_Offgrid``, with 4,352 markers, all in the cluster's frame (x 1.5 to
542.5 um, y 5.3 to 1,591.9 um) in a regular pattern, and on no other rule. A query of the
cluster's GDS for Metal1 pin shapes and labels off the 5 nm grid finds them in the kit's
SRAM macro layout alone: a Metal1 pin box at x = 0.001 um in ``RM_IHPSG13_1P_BLDRV`` (both
of its variants) and pin labels in ``RSC_IHPSG13_CBUFX8``, ``RSC_IHPSG13_WLDRVX4`` and
``RSC_IHPSG13_WLDRVX8``; every Metal1 pin shape in the layout's own cells is on the grid. The
script reads the macros flat, where sign-off takes the kit's SRAMs as black boxes. The
rule stays broken in that run; the cause is recorded, not waived.

Sign-off's own drc with the extra rules on the same GDS is run r25.

Not run
-------

``make signoff-1.1`` and ``make signoff-1.0`` were not run in this clone. Both earlier
tops were rebuilt as the metal ECO's start, and the frozen check holds the 1.2 layout to
the rebuilt 1.1 database. They ran on the same sources in r25.
