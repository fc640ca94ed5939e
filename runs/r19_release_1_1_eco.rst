r19: segment and verdict counts as a functional ECO on the routed top
=====================================================================

Release 1.1 adds SEGMENT_COUNT and VERDICT_COUNT to the top's registers (Rothesay-RXE
interface, section Segment and verdict counts) as an ECO on the routed release 1.0 top.
The cluster and every start cell of the top stay as released. This record covers the
runs that shaped the ECO stage; the release run that signs it off is r20.

Method
------

- ``make eco-sources`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy of the
  frozen sources. The copy's top is synthesized with the top's own script and its
  constraints less 4 ns of the core period (``constraints/eco``).
- ``flow/eco/start.tcl`` writes the netlist and places of the released database, and
  ``flow/eco/plan.py`` compares the new netlist with it. New registers are those the start
  lacks. A register input has changed where the registers, ports and macro pins its logic
  depends on differ between the old and new synthesis. For each, the fan-in cone of the new
  netlist is copied, register outputs and ports by name. A cone net whose random-simulation
  signature (2,048 patterns) and support both equal a start net's is taken from the start
  instead. Cells of the start that no longer drive anything are swept.
- New data loads on a start net hang on a tap buffer beside its driver. New flops are scan
  flops, stitched into the eight chains as one segment each (605, 605, 604, 604, 605, 604,
  604, 598 top flops, from 593 and 587). Clock pins join the start's tree by ECO: the 24
  frame bits on three new leaf buffers under branches of the ring clock, the three handshake
  registers on free loads of leaves beside them, and each count on its own clock gate two
  levels above the leaves with four leaf buffers.
- ``flow/eco/apply.tcl`` places the new cells with every start cell locked, routes the
  touched nets incrementally, and repairs on extracted wires with start cells under
  dont_touch. The start's hold rounds and ``flow/eco/finish.tcl`` (fill, netlist, SPEF)
  follow, then the GDS. Twelve islands of 31 spare cells each are added in the same stage.

Runs
----

Setup slack at the slow corner. "Flow" is the patch stage's own extraction, "sign-off"
sign-off's slack check on the same database.

=====  ==========================================================  ========  ========
run    change                                                      flow      sign-off
=====  ==========================================================  ========  ========
a      counts by the ingress and egress, sum of port handshakes     -2.72
b      sums selected by the handshakes                              -2.36
c      handshakes registered first, read adds them back             -3.52
d      counts with the read select by the ring head                 -11.87
e      cone targets kept off the clusters                           stopped
f      cones matched to start nets, synthesis with 3 ns in hand     -2.99
g      counts, handshake registers and sums by the ring head,       +0.10     -0.198
       roomiest window, gates one level above the leaves
h      gates two levels up, synthesis with 4 ns in hand             +0.33     -0.035
i      tap buffers on start nets                                    +1.03     +0.691
j      handshake registers on free loads of leaves beside them      +1.05
=====  ==========================================================  ========  ========

- a: ``m_axis_tready`` arrives 4.2 ns into the cycle and ran through the 32-bit add.
- b: synthesis folded the selected sums back into one carry chain from ``s0_axis_tvalid``
  (2.36 ns short). The RTL now holds each cycle's handshakes in a pending register and adds
  them in the next cycle, and a read adds the pending count back, so the counts read as
  specified while no port input reaches an adder.
- c: the three handshake registers shared one new leaf buffer although they sat 2,000 um
  apart (clock slew 1.75 ns), and the verdict count's sum crossed the die to the read
  select.
- d and e: cone cells whose targets fell over the clusters were legalized into channels,
  and repair rounds were undone for the route violations they left.
- f: with 172 cone nets taken from the start and 3 ns in hand the copied logic shrank, but
  a sum still crossed the die from the egress to the read select.
- g: the counts launched 0.94 ns after the read data registers, from their clock gate and
  its two buffers.
- h: the start's own paths through nets that had gained new loads slowed, for example
  ``u_ingress0.head_q[36]`` to ``g_boundary[2].u_boundary.disp_flow`` at +0.33 ns.
- i: sign-off passed slack, frozen and electrical (setup +0.691, hold +0.062 ns). The full
  sign-off run failed only port skew: the handshake registers' clock came 0.571 ns after the
  mean of the port registers (limit 0.5), on a leaf of their own.
- j: the handshake registers hang on leaves beside them. One clone of each clock gate for
  every eight registers, driving them without buffers, was tried and left out, since the
  gate's output slew reached 323 ps against sign-off's 150 ps.

The full sign-off run of i, with ``--record`` for the ECO's configuration, passed every
other check it reached before this record was written; its results and those of j are
in r20.

What failed or was left
-----------------------

- The counts sit with the read select by the ring head, not by the ingress and egress:
  every placement that put a count's sum on the far side of the die from the read select
  missed setup by 2.3 to 4.1 ns, while a handshake crosses it with one gate in its path.
- Node 4's frame bits 15:4, which release 1.0 never read, are 24 more free-running flops
  on the ring clock (202 against the plan's budget of 200).
- The cluster has no spare cells in this release.
